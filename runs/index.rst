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
``signoff run signoff/iqeq.toml --record`` and holds the figures of run R9,
against which later whole runs are compared.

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
R9    ECO on R7, handed off          final        -29.0      -157.4       +11.3  0        0     12,713
===== ============================== ============ ========== ============ ====== ======== ===== ===========

2. Records
==========

.. toctree::

   r1_first_synthesis
   r2_two_engines
   r3_one_engine
   r4_lvt_only
   r5_ci_clean
   r6_first_route
   r7_full_pass
   r8_eco
   r9_eco
