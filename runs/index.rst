.. ==========================================================================
.. index.rst : run records of the iqeq block
.. ==========================================================================

#########
iqeq Runs
#########

1. Run Table
============

Each run that decided something has a record of its own. Timing is setup at
SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty on clk, from placement
parasitics before the clock tree and extracted parasitics after routing;
hold is at FF. A dash means that the stage was not
reached, so the figure does not exist. WNS and TNS are those of the flow's
SDC, scan_en paths included; each record gives the register paths too. From
run R7 on, that SDC times scan_en at ten core periods, and the sign-off
figures of each run are in its record. runs/signoff.csv is written by
``signoff run --record`` and holds the figures of run R31 for release
3.0, of run R26 for ECO 2's configuration of release 2.1 and of run R19
for ECO 1's configuration of release 1.1, against which later whole runs
are compared; release 2.0's figures of runs R24 and R25 stand in commit
3876c2d's copy. R28's hold is the flow's at FF; its sign-off missed hold
in shift at SS by 6.2 ps (the record of run R28). R26a's DRC count is that of ``signoff``'s routing check. R11's
figure is setup on the synthesized netlist with no wires, and R10's area is
from global placement.

===== ============================== ============ ========== ============ ====== ======== ===== ===========
Run   Design                         Stage        WNS (ps)   TNS (ps)     Hold   Overflow DRC   Std area
                                                                                                 (um2)
===== ============================== ============ ========== ============ ====== ======== ===== ===========
R1    two engines, first RTL         placed       -159.9     -58,531      -      -        -     18,371
R2    two engines                    placed       -61.9      -38,919      -      -        -     21,865
R3    one engine                     resized      -45.3      -21,772      -      -        -     11,616
R4    one engine, LVT only           resized      -33.8      -4,789       -      -        -     11,365
R5    CI, lambda table               resized      -125.1     -181,727     -      -        -     11,587
R6    R3 routed, first pass          final        -113.7     -60,814      -12.9  0        0     12,484
R7    committed flow, LVT only       final        +14.2      0            -9.0   0        0     12,504
R8    ECO on R7, first version       final        -7.4       -17.3        -4.1   0        0     12,534
R9    ECO on R7, handed off before   final        -29.0      -157.4       +11.3  0        0     12,713
R10   engine stages flattened        placed       -213.2     -22,308      -      -        -     11,699
R11   leaf arithmetic flattened      synthesized  +84.3      0            -      -        -     -
R12   constants across hierarchy     final        -5.1       -5.1         +1.1   0        0     11,922
R13   ECO on R12, signed off         final        +20.4      0            +6.7   0        0     12,035
R14   ECO on R12, hold margin 10 ps  final        +17.2      0            +6.9   0        0     11,934
R15   clean checkout, released       final        +17.2      0            +6.9   0        0     11,934
R16   ECO 1 on R15, development      final        -8.3       -35.7        -7.4   0        -     11,974
R17a  ECO 1, trunks at min spacing   final        -3.0       not kept     -7.5   0        -     11,968
R17   ECO 1, release 1.1 candidate   final        -4.7       -9.4         +6.1   0        4     11,968
R18   ECO 1, new loads, patches      final        +16.6      0            +6.4   0        0     11,970
R19   clean build, release 1.1       final        +16.6      0            +6.4   0        0     11,970
R20   spares, development            placed       -22.5      -60.8        -      -        -     11,536
R21   clean clone, release 2.0       final        +29.1      0            +8.9   0        0     12,100
R22   one invocation, slew misses    final        +28.4      0            +7.9   0        0     12,065
R23   ECO again on R22, slew fix     final        +28.5      0            -1.0   0        0     12,075
R24   one invocation, signed off     final        +28.4      0            +2.9   0        0     12,076
R25   one invocation, SIGNOFF PASS   final        +28.4      0            +2.9   0        0     12,076
R26a  ECO 2 on R25, first reroute    final        +28.4      0            +2.9   0        2     12,076
R26   ECO 2 on R25, release 2.1      final        +28.4      0            +2.9   0        0     12,076
R27a  ECO 2 on R25, rule check       final        +28.4      0            +2.9   0        0     12,076
R27   one invocation, both releases  final        +28.4      0            +2.9   0        0     12,076
R27b  recipe of 2.0 and 2.1, R27's   final        +28.4      0            +2.9   0        0     12,076
      build copied
R28   release 3.0, new RTL and tree  final        +12.9      0            +8.0   0        0     12,078
R28a  ECO again on R28, release 3.0  final        +1.6       0            +7.1   0        0     12,079
R29   clean clone of 3397d43        final        +1.6       0            +7.1   0        0     12,079
R30   reset repairs, clean clone     final        -15.2      -264.6       +6.4   0        0     12,007
R30a  setup repair after R30's ECO   final        +30.3      0            +7.9   0        0     12,007
R31   clean clone, release 3.0       final        +30.0      0            +8.3   0        0     12,016
===== ============================== ============ ========== ============ ====== ======== ===== ===========

2. Records
==========

The release history gives each release's function, sign-off and figures, and
the known weaknesses list what the runs left open. The run records follow
them.

.. toctree::

   releases
   weaknesses
   r31_release
   r30_release
   r1_first_synthesis
   r2_two_engines
   r3_one_engine
   r4_lvt_only
   r5_ci_clean
   r6_first_route
   r7_full_pass
   r8_eco
   r9_eco
   r12_closure
   r13_worst_paths
   r15_release
   r15_worst_paths
   r17_eco1
   r18_eco1
   r20_spares
   r21_release
   r22_release
   r24_release
   r25_release
   r26_eco2
   r27_release
   r28_release
   r28a_worst_paths
   constants
   reset_order
   setup
   hold_buffers
   clock_targets
   mutants
   eco_incremental
   chip_two_instances
