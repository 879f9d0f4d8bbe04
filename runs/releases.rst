.. ==========================================================================
.. releases.rst : release history of the iqeq block
.. ==========================================================================

####################
iqeq Release History
####################

iqeq has four releases. Releases 1.0 and 1.1 build from commit a7462f5, and
releases 2.0 and 2.1 from commit 3876c2d. Release 3.0 builds from commit
f4814ae on the main line. Each release below gives its function, the runs that built and judged
it, and its figures.

1. Release 3.0
==============

Release 3.0 writes ECO 2's function into the RTL. The copy of CTRL.UPDATE_EN
is an input-stage register, STATUS bit 3 (UPDATE_ACTIVE) reads it, and ID
reads 0x49510003. The function is release 2.1's at every port, and the lock
holds release 2.1's testbench and cases, which judge it. The block is
implemented afresh from synthesis to GDS in run R28, whose sign-off missed
hold in shift at SS by 6.2 ps at one scan input. Run R28a ran the repair
ECO again on R28's routed database, with the port budgets chosen on the
routed wires as sign-off chooses them, and reached SIGNOFF PASS with the
four scripts passing (the record of run R28). Run R29, one ``make
signoff`` from a clean clone of commit 3397d43 with an empty build folder,
repeated R28a's recorded figures with SIGNOFF PASS.

Release 3.0 then took two core reset repairs into the RTL: an accepted last
bin of a negative-half group is stored also at the first reset edge, and a
transfer cut by a core reset never runs after it or twice. Run R30 laid it
out from a clean clone and missed setup in its ECO stage, and run R30a, with
the setup repair that now ends the ECO stage run by hand, reached SIGNOFF
PASS (the record of run R30). Run R31, one ``make signoff`` from a clean
clone of commit f4814ae with an empty build folder, rebuilt every stage,
the ECO stage with its setup repair and its port clock trunk included, and
signed release 3.0 off with SIGNOFF PASS and the five scripts passing (the
record of run R31).

ECO 2's patches, its patch table, its flow stages, its configuration
(``signoff/iqeq_eco2.toml``), its ``eco2-*`` make targets and its CI step
left the main line with this release. They stay at commit 3876c2d, which
builds release 2.1 (section 2.4). A CI step compares release 3.0's RTL with
release 2.1's by lockstep simulation (``scripts/rtl_lockstep.sh``).

2. Release 2.1 (ECO 2)
======================

2.1 Function and Method
-----------------------

Release 2.1 is release 2.0's final database changed by ECO 2 in V1 and the
layers above it. Every layer up to and including M1, every cell and its place
are kept, and the LEF equals release 2.0's (the specification, section 14).
CTRL.UPDATE_EN takes effect for whole pairs of symbols through a copy held in
spare cells, STATUS bit 3 (UPDATE_ACTIVE) reads that copy, and ID reads
0x49510003 (the interface datasheet, sections 3.5 and 8).

At commit 3876c2d the main line kept release 2.0's sources. ECO 2's RTL,
model and bench changes were patches in ``eco/``, which ``make`` applied to a
copy under ``build/eco2/src``. The metal change was the patch table
``eco/connections.tsv``. ``flow/eco2_apply.tcl`` applied it to release 2.0's
final database, and ``flow/eco2_route.tcl`` routed the changed nets with every
other wire held.

The figure below is release 2.1's layout from run R27. The spare cells that
ECO 2 uses are red, the three kept cells with a new connection cyan, and
revision bit 0 purple.

.. figure:: r27_eco2.png
   :width: 400

   Release 2.1, run R27

2.2 Sign-off
------------

Release 2.1 is not signed off by ``signoff``. Its verdict is SIGNOFF OPEN on
one ``tool:`` row. Run R27 built releases 2.0 and 2.1 from a fresh clone of
commit cee4633 with an empty build folder, in one invocation of ``make -j2
signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6``. For release 2.1, ``signoff
run signoff/iqeq_eco2.toml`` passed 27 checks and left only the frozen
check's M1 item open.

That check counts each VIA12 added or removed as a change of M1, so no change
made in V1 can pass it. The row stood in ``signoff/pending`` with the reason
``tool:``. Run R26a saw 29 changes, all VIA12, and signoff 1.6d, tried on run
R26's database, in run R27 and twice on run R27a's database, saw 25 of the
same kind. The layout XOR of every GDS layer below V1 between the two
releases (``flow/eco2_layers.py``) stands in for it and passed in runs R26
and R27.

The four scripts passed on release 2.1, its LEF equals release 2.0's, and
``make chip`` and ``make chip-flat`` passed on its views. ``signoff run
signoff/iqeq_eco2.toml --release`` failed on the frozen item alone, with 29
checks passed (the record of run R27). Run R26's routing and DRC misses on
the rerouted nets are gone, because the reroute now checks its result with
the router's rule checker against release 2.0 and keeps new corners off held
wires.

2.3 Targets and Results
-----------------------

Every figure in the table below is from run R27 unless the row names another
run. Run R27a made the same databases on run R25's build (the record of run
R27). Slacks, power and IR drop through the SRAMs rest on their typical-only
views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 26 44 16

   * - Target
     - Specification or goal
     - Measured, run R27
     - From
   * - Function
     - release 2.0's, with UPDATE_EN per symbol pair, STATUS bit 3 and ID
       0x49510003
     - 16 of 16 bench runs of the patched bench on the patched model's
       cases, ``update_pairs`` (DR-16) and ``update_stop`` (DR-19) among
       them, both seen to fail on release 2.0's RTL. Gate-level simulation
       24 of 24. Final netlist proved equal to the resynthesized patched RTL
       and to the patched RTL.
     - ``signoff`` bench, gatesim, equiv, rtl
   * - Mutants, coverage
     - 85% and 70%, 90% of lines and branches
     - 96.7% and 95.0%. 100% of lines and branches (99.7% and 99.4% from the
       bench list alone).
     - ``signoff`` mutants, coverage
   * - Metal only
     - every layer up to M1 kept, no cell added, removed, moved or resized
     - 0, 0, 0 and 0 cells. 35 nets rerouted (at most 36). XOR of the 19 GDS
       layers below V1 empty. Frozen passes ports, pins, pin order, outline,
       placement, base layers and clock tree, and its M1 item stays open
       (``tool:`` row).
     - ``signoff`` frozen, goals, ``make eco2-layers``
   * - LEF
     - equal to release 2.0's
     - byte for byte equal
     - ``make views``
   * - Setup, func and shift
     - 1000 ps, 30 ps uncertainty, 5% OCV
     - +28.4 ps at SS, +160.3 at TT, +222.5 at FF
     - ``signoff`` slack
   * - Hold, func and shift
     - 8 ps uncertainty
     - +8.5 ps at SS, +11.4 at TT, +2.9 at FF. New paths at least +29.5 ps
       at FF.
     - ``signoff`` slack, ``make eco2-taps``
   * - Routing, DRC
     - clean
     - clean (run R26 had 2 corner spacings, 1 minimum area and 1 M3.S.6
       marker on rerouted nets). The reroute's own rule check found R26's two
       corners in its first round and none in its second.
     - ``signoff`` routing, drc, ``make eco2``
   * - Scan
     - 8 chains within 5%, all flushed
     - 985 to 996 flops, the copy's flop in chain 5 (994). All 8 chains
       flushed.
     - ``layout_targets.sh``, ``scan_flush.sh``
   * - Four-state reset
     - no control output unknown, the copy 0 after reset
     - 12 of 12 orders on the RTL and 12 of 12 on the final netlist, ID
       0x49510003
     - ``reset_xcheck.sh``
   * - Spares
     - used cells exactly as the patch table, every other spare as release
       2.0
     - 12 spare cells in groups 27 and 28, revision 0x03 read from the
       layout
     - ``spare_check.sh``
   * - Power, IR drop
     - at most 2% per rail
     - 49.78 mW, 0.80% (estimates)
     - ``signoff`` power, ir
   * - Two instances from the views
     - placed, routed and timed by the chip
     - Run R27a, whose views equal R27's. ``make chip`` PASS, least chip
       margin +15.22 ps, models within 2.92 ps. ``make chip-flat`` PASS, hold
       changed by -0.00 to +0.80 ps flat in both instances, worst +2.93 ps at
       FF.
     - ``make chip``, ``make chip-flat``

2.4 Commands at Commit 3876c2d
------------------------------

Commit 3876c2d builds releases 2.0 and 2.1 together. The table gives the
targets whose meaning differs from the main line's, and the ``eco2-*``
targets that exist only there.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make views``
     - hand-off views of release 2.0 in ``build/views`` and of release 2.1 in
       ``build/views_eco2``. Release 2.1's LEF is compared with 2.0's and
       must equal it, and its spare map marks the used cells.
   * - ``make eco2``
     - the patched copy of the sources and its cases (``eco2-source``), the
       patched RTL's synthesis (``eco2-synth``, the reference of
       equivalence), then the patch table applied to release 2.0's final
       database. The changed nets are routed with every other wire held and
       checked with the router's rule checker against release 2.0 in the
       boxes of the change. A corner too near a held wire is rerouted with a
       keepout, up to 3 rounds, and any other new marker stops the stage.
       The final report and GDS follow (flow variant ``eco2``).
   * - ``make eco2-views``
     - release 2.1's views, after release 2.0's
   * - ``make eco2-taps``
     - kept paths through the changed nets at SS and FF in both modes,
       releases 2.0 and 2.1 side by side
   * - ``make eco2-layers``
     - the layout XOR of every layer below V1 between the two releases' GDS
   * - ``make signoff``
     - everything above from a clean checkout for both releases, then the
       whole ``signoff`` run of each configuration and the project's own
       scripts on each, and for release 2.1 the layout XOR. ``make -j2
       signoff`` runs release 2.1's chain beside release 2.0's views and
       sign-off once release 2.0's final database exists, while the flow's
       own targets still run one at a time.
   * - ``make release``
     - ``signoff --release`` of both configurations, after ``make signoff``
   * - ``make chip-reference``, ``make chip``
     - as on the main line, on release 2.1's views unless ``RELEASE=2.0`` is
       given

For release 2.1, ``make signoff`` runs each script with the settings of
``ECO2_SCRIPT_ENV`` in ``flow/eco2.mk`` (variant ``eco2``, the patched RTL,
ID 0x49510003, the patch table and revision 0x03). ``reset_xcheck.sh`` also
simulates the final netlist and checks that the UPDATE_EN copy is 0 after
reset.

3. Release 2.0
==============

3.1 Function and Method
-----------------------

Release 2.0's function is release 1.1's at every port and in every cycle (ID
0x49510002, SAT_COUNT at offset 0x28, latency 12). ECO 1's RTL, model and
bench changes are part of its sources, and release 1.1's testbench and cases
judge it unchanged. It is a new implementation, from synthesis to GDS, that
carries 50 spare groups and an 8-bit revision field settable in V1 and M2
(the specification, section 13), so that the next change can be made in
metal alone (the integration notes, section 14).

The repair ECO of release 2.0 moves registers off clock trunk nets, repairs
slew to 25% below the limit, and estimates each net that it edits from its
placement. Run R23 lacked the last of these when it missed hold by 0.97 ps.

3.2 Sign-off
------------

Release 2.0 is signed off by run R25. Run R25 built it from a fresh clone of
commit c068621 with an empty build folder, in one invocation of ``make
signoff SIGNOFF_ARGS=--record``, which printed SIGNOFF PASS (27 passed), and
its four scripts all passed. ``signoff run signoff/iqeq.toml --release`` on
R25's build then gave SIGNOFF PASS with 29 checks passed, lock and record
among them (the record of run R25).

R25 repeated run R24 (commit bdf86f6, the same flow scripts) exactly. Every
database compared had R24's SHA-1, and 96 of the 97 figures of ``signoff``
equal R24's (the other is a simulation time), so the figures below are those
of both runs. R24's own verdict had been SIGNOFF FAIL only on three pending
rows with nothing under them (the record of run R24). ``make chip`` and
``make chip-flat`` passed on R25's views.

Run R27 (commit cee4633, one ``make -j2 signoff`` from an empty folder that
built release 2.1 too) repeated R25's release 2.0 databases exactly (final
database SHA-1 7e35830e) and printed SIGNOFF PASS (27 passed) for
``signoff/iqeq.toml``, with the four scripts passing. ``signoff run
signoff/iqeq.toml --release`` with signoff 1.6d on R25's build at that
commit gave SIGNOFF PASS (29 passed).

3.3 Targets and Results
-----------------------

Every figure in the table below is from run R25 and its whole sign-off run,
and equals run R24's, unless the row names another run. Slacks, power and IR
drop through the SRAMs rest on their typical-only views, so they are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 26 44 16

   * - Target
     - Specification or goal
     - Measured, run R25
     - From
   * - Function
     - release 1.1's, at every port and cycle
     - 16 of 16 bench runs of release 1.1's frozen testbench on the locked
       cases, the three power-up runs and ``sat_stop`` among them. Gate-level
       simulation of the synthesized and final netlists (24 of 24). Final
       netlist proved equal to the synthesized one and to the RTL.
     - ``signoff`` bench, gatesim, equiv, rtl
   * - Throughput, latency
     - 250 M pairs/s, at most 13 cycles
     - 250 pairs/us, 12 cycles for every pair
     - bench run ``workload``
   * - Mutants, coverage
     - 85% and 70%, 90% of lines and branches
     - 96.7% and 95.0% (the two survivors of release 1.1). 100% of lines and
       branches, 99.7% and 99.4% from the bench's twelve runs alone.
     - ``signoff`` mutants, coverage
   * - Setup, func
     - 1000 ps, 30 ps uncertainty, 5% OCV
     - +28.4 ps at SS, +160.6 at TT, +222.5 at FF
     - ``signoff`` slack
   * - Hold, func and shift
     - 8 ps uncertainty
     - met at SS, TT and FF in both modes, worst +2.9 ps (FF), +8.5 at SS,
       +11.6 at TT
     - ``signoff`` slack
   * - Shift mode
     - 100 MHz
     - setup +28.4 ps at SS
     - ``signoff`` slack
   * - Slew, capacitance, port buffers
     - Liberty's limits, a buffer at each port
     - 0 pins over at SS, TT and FF, worst 274.4 ps at SS against 320 (run
       R22: 18 pins of one net over, worst 341.3 ps). Capacitance 0 pins
       over. 0 ports without a buffer.
     - ``signoff`` electrical
   * - Clock pins, port skew
     - 60 ps slew at TT, port registers within 50 ps of their mean
     - clock pin slew 22.8 ps at TT, 0 of 7,948 pins over (run R22: 102.7 ps
       at one pin). Port skew 24.9 ps at SS.
     - ``signoff`` clocks
   * - Port budgets
     - FFT 450 ps, demapper 400 ps, AHB 2.0 ns
     - met at every corner
     - ``signoff`` slack, sdc
   * - Cells
     - about 91,000 with one engine
     - 89,936 after synthesis, 91,084 placed (82,236 logic cells)
     - ``signoff`` size
   * - Outline
     - 54% starting utilization with the spares, 1.2:1, die at most 61,500
       um2
     - core 265.680 x 220.320 um, die 270.000 x 224.640 um, 60,652.8 um2.
       Utilization 0.551 with scan cells, 1.202:1.
     - ``signoff`` goals, ``layout_targets.sh``
   * - Keep-out, pins, layers, SLVT
     - 40 x 40 um NE clean. FFT west, demapper east, AHB and scan south.
       Signals M1 to M7. SLVT at most 35%.
     - clean, 0 pins misplaced, signals on M2 to M7, 0% SLVT
     - ``layout_targets.sh``
   * - Scan
     - 8 chains within 5%, all flushed
     - 985 to 996 flops (1.10%), 1 lockup latch, 50 spare flops apart. All 8
       chains flushed.
     - ``layout_targets.sh``, ``scan_flush.sh``
   * - Four-state reset
     - no control output unknown after reset, every release order
     - 12 of 12 orders pass, ID 0x49510002
     - ``reset_xcheck.sh``
   * - Bit slices
     - within 1.5 um, in order, macro nets at most 40 um
     - PASS
     - ``layout_targets.sh``
   * - Spare groups
     - groups on a grid of about 30 um, every logic region within about
       25 um, about 1% of the cell area, fixed and held
     - 50 groups (1,200 cells) on a 9 x 7 grid of 29.5 x 31.5 um, every row
       site within 21.8 um of a group, 97.7 um2 (0.81% of the standard-cell
       area). All at their sites, fixed, inputs on their own ties, outputs
       open, none resized or buffered.
     - ``spare_check.sh``
   * - Revision field
     - ID bits 7:0 from TIEHI and TIELO pairs, settable in V1 and M2
     - 8 pairs side by side and fixed, 0x02 read from the layout, ID
       0x49510002
     - ``spare_check.sh``, bench
   * - SRAM clocks early
     - 40 to 50 ps at SS
     - 2 of 7 inside (28.1 to 55.2 ps), plan missed. Every SRAM path meets
       setup and hold.
     - ``make clock-targets``
   * - Port registers
     - within 30 ps of the mean arrival
     - 45 input registers within 23.8 ps. 76 east output registers 10.6 to
       24.9 ps late, all within 30 ps.
     - ``make clock-targets``
   * - DRC, LVS
     - clean
     - DRC clean on ``signoff``'s 125 of 621 windows, LVS clean
     - ``signoff`` drc, lvs
   * - Power, IR drop
     - at most 2% per rail
     - 49.78 mW at SS on the workload, 0.80% (estimates)
     - ``signoff`` power, ir
   * - Two instances from the views
     - placed, routed and timed by the chip
     - ``make chip`` PASS with 0 violations, least chip margin +15.22 ps,
       models within 2.92 ps of the block's own figures (24 of 24). ``make
       chip-flat`` PASS, the block's own endpoints flat in both instances,
       hold changed by -0.00 to +0.80 ps, worst +2.93 ps at FF in OpenSTA.
     - ``make chip``, ``make chip-flat``

The record of run R24 compares release 2.0 with release 1.1 (run R19) and
with run R22 figure by figure, and the record of run R25 sets R25 beside R24
stage by stage.

4. Releases 1.0 and 1.1
=======================

Releases 1.0 and 1.1 build from commit a7462f5, whose README gives their
targets and results tables. Release 1.0 was signed off by run R15 (a clean
checkout of commit 44d4eda, the record of run R15). Release 1.1 is release
1.0 with ECO 1, which adds SAT_COUNT at offset 0x28 and sets ID to
0x49510002, and it was signed off by runs R15 and R19 (ECO 1 on R15's
database, the record of runs R18 and R19). Their run records stay in this
folder, each naming the commit of its scripts.

5. Continuous Integration
=========================

``make ci`` runs the flow's placement check (``make flow-check``) on the
placed database. That check fails on an unconstrained endpoint, an unmatched
constraint, an illegal macro, an unconnected supply, a tie cell that reaches
more than 4 loads or an unclocked register other than a spare flop. CI skips
the flow's metric reports (``SKIP_REPORT_METRICS=1``) and the placement
timing report and picture (``make flow-place-report``), which no check reads.
Its placed database had the same SHA-1 as run R25's, which made them. The
five checks of the placed database run side by side, and each step's log is
printed when it ends.

At commit 3876c2d CI also made release 2.1's patched copy of the sources and
its cases, ran the patched model's tests, and ran ``signoff`` for lock,
design, bench, mutants and coverage with ``signoff/iqeq_eco2.toml``, beside
the flow. The table gives CI's measured times, each at 8 jobs.

=========== ============ ========== ===============================================
Commit      Steps        Minutes    Conditions
=========== ============ ========== ===============================================
b55ed4d     8 of 8       18.6       alone, clean clone, before release 2.1's steps
b55ed4d     8 of 8       20.6       beside run R25's global route
cc61c93     9 of 9       16.3       beside a run of the ECO 2 stage at 8 threads
60ecd65     9 of 9       15.3       beside a routing probe of up to 6 threads,
                                    flow to placement 12.8 minutes, release
                                    2.1's steps 3.2 minutes beside it
9c4c3dd     9 of 9       15.4       alone, clean clone, empty HOME, 15 cores
=========== ============ ========== ===============================================

CI's aim is 20 minutes. Its time with the lockstep step of release 3.0 has
not been measured.

6. RTL Freeze
=============

The RTL was frozen at commit 13ed279. One change followed, at commit 8b10c34,
for the power-up handshake fault of review row R-17, which the four-state
reset simulation showed (run record Power-Up Reset Order). For release 2.0,
ECO 1's change was rolled into the sources (commit e6de24a, review row R-19),
and the spare groups and revision field were added (commit b9f25d0, review
rows R-20 and R-21). Release 3.0 writes ECO 2's function into the RTL
(section 1). A later RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

7. Sign-off Scripts
===================

The project's own scripts in ``signoff/scripts`` cover what ``signoff`` does
not measure, and ``make signoff`` runs each of them. The table lists what
each checks.

=================== ==========================================================
Script              Checks
=================== ==========================================================
scan_flush.sh       four patterns shifted through all 8 chains of the final
                    netlist in Icarus
reset_xcheck.sh     four-state simulation from an all-X start, both resets at
                    their minimum lengths released in either order, with no
                    control output unknown after reset, and MEM_CMD writes cut
                    by a core reset, at T(hclk) = 4 T(clk) and T(clk)
scan_enable.sh      scan_en timed free at SS and FF against its test rule
                    (steady from 3 ns before until 1 ns after each rising
                    clock edge) at every SE and clock-gate test-enable pin of
                    the final database
layout_targets.sh   utilization, outline, keep-out, pin edges, macros and
                    chains, bit-slice sites, order and macro data nets, SLVT
                    share, signal layers and routing in the keep-out, on the
                    final database
spare_check.sh      every spare group at its grid site and fixed, spare inputs
                    on their own tie nets, outputs open, no spare resized or
                    buffered, each revision pair side by side and reading the
                    release's revision, every row site within 25 um of a
                    group, on the final database. For release 2.1 the used
                    cells hold exactly the patch table's connections and every
                    other spare release 2.0's rules.
=================== ==========================================================

iqeq is one flat level, so its own sign-off is flat, and ``make chip-flat``
uses OpenSTA's ``sta`` to time its paths inside the two-instance chip.

The constraints set no slew limit on clock paths (no ``set_max_transition
-clock_path``), so no clock-path slew script is needed. ``signoff``'s clocks
check holds clock-pin slew to 60 ps at TT. The figure was 50.1 ps in run R15,
58.2 ps in run R21, 102.7 ps at one pin in run R22, and 22.8 ps in runs R24
and R25.

8. Status
=========

Releases 1.0 and 1.1 were closed by runs R12 to R19, each class of violation
fixed at its cause with a record in this folder. The classes were constant
logic in the multipliers, the power-up reset order, setup after the ECO, hold
buffers, the clock targets and the mutant survivors, and runs R16 to R19 made
ECO 1.

For release 2.0, ECO 1 was rolled into the sources, and the frozen testbench
passes on them. Run R20 took the spare groups and revision field to placement
in a development folder and found eight faults of the new cells in the flow
and checks, each fixed (the record of run R20). Run R21 implemented release
2.0 from a fresh clone in two invocations and failed only the port skew (the
record of run R21). The stitch was changed for it, and run R22, one
invocation of ``make signoff`` from an empty folder, passed the port skew and
failed two slew items (the record of run R22). Run R23 tried a changed ECO on
R22's routed database. The slew items passed, and one hold path missed by
0.97 ps at FF. The ECO then estimated its edited nets from their placement,
and run R24, one invocation of ``make signoff`` from an empty folder at commit
bdf86f6, passed every item, so the pending rows were removed and
``signoff/pending`` was left empty (the record of run R24). Run R25, one
invocation of ``make signoff`` from a fresh clone of commit c068621 with an
empty build folder, printed SIGNOFF PASS and repeated R24's databases
exactly, and the release run on its build gave SIGNOFF PASS (the record of
run R25). runs/signoff.csv holds the figures of R24 and R25 for
``signoff/iqeq.toml`` from ``--record``, beside R19's for ECO 1's
configuration of release 1.1. What stayed open for release 2.0 is in the
known weaknesses (hold at FF holds by 2.9 ps, and 5 of 7 SRAM clocks lie
outside the plan's window).

For release 2.1 (ECO 2), the patches, the patch table and the stage that
applies it in metal alone were written and run on run R25's build. Run R26a's
reroute changed the mask of M1 at twelve via enclosures, which the layout XOR
showed, and the stage was changed so that every old pin via stays in place
and every new one lies inside its pin. Run R26's XOR then passed. R26's
sign-off left three routing misses and one DRC marker of the rerouted nets,
because the reroute's router holds every other net as special shapes and does
not check corner spacing against them. The reroute then checked its result
with the router's rule checker against release 2.0 and rerouted with
keepouts beside held wires. Run R27, one invocation of ``make -j2 signoff``
from a fresh clone of commit cee4633 with an empty build folder, built both
releases. It gave SIGNOFF PASS for release 2.0 and SIGNOFF OPEN for release
2.1, with routing and drc clean, the four scripts passing on both and the
layout XOR passing on release 2.1 (the record of run R27). What stays open
for release 2.1 is the frozen check's M1 item, a ``tool:`` row.

Release 3.0 follows in runs R28 to R30a (section 1).
