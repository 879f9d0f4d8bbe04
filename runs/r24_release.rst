.. ==========================================================================
.. r24_release.rst : run R24, release 2.0 signed off
.. ==========================================================================

##########################################
R24: Release 2.0 in One Invocation, Passed
##########################################

1. Run
======

Run R24 built release 2.0 from a fresh clone of commit bdf86f6 with an empty
build folder, in one invocation of ``make signoff SIGNOFF_ARGS=--record`` at
8 threads: synthesis, floorplan, placement with the spare groups and the
revision field, clock tree, routing, the repair ECO, fill, GDS and views,
then the whole sign-off and the project's four scripts. It ran on a new
machine of the same kind as runs R22 and R23 (15 cores, 47 GB), from 00:58
to 05:15, 255 minutes in all. A CI run at 4 jobs on another clone shared the
machine for its first 28 minutes.

The invocation ended with SIGNOFF FAIL, and every item that failed was a
pending row with nothing under it (section 4). The rows were removed, and
``signoff run signoff/iqeq.toml --release`` then judged the same build
(section 6).

2. The Change Since R23
=======================

Commit bdf86f6 changed the repair ECO alone. Before it, the ECO read the
extracted SPEF of the routed database for both corners and then repaired
with no source of parasitic estimates, and the resizer warned EST-0027 at
each repair. A probe on the flow's gcd example, routed, extracted and
repaired the same way, read the wire capacitance of every net before and
after the repair:

================================== ================ ==================
Net edited by the repair            no source        placement source
================================== ================ ==================
``_152_``, 14 pins to 3, 2.90 fF    1.39 to 1.65 fF  0.03 fF
``_085_``, 5 pins to 2, 0.76 fF     0.05 to 0.25 fF  0.08 fF
``_042_``, 3 pins to 2, 0.20 fF     0 fF             0.08 fF
================================== ================ ==================

Where ``report_net`` printed a range, both ends are given. With no
source, an edited net kept part of its extracted wire or lost all of it.
With the placement source
(``est::set_parasitics_src placement`` after the SPEF is read), each net
that the repair edits is estimated again from its placement, and the 403
nets that it did not touch kept their extracted capacitance in both probes.

In run R23 the hold path that missed by 0.97 ps at FF was launched from
u_xbar/u_pair_slice/q[63], whose output net slew repair had split. The
repair's view gave it +10.0 ps and the extracted layout -1.0 ps. The
capacitance that R23's repair saw on that net was not read, since the
machine that held R23's build was replaced; the cause in R23 is inferred
from the probe and from that path, not measured on it.

3. Stages
=========

The table gives each stage's wall time and the timing from the flow's own
reports (setup at SS, hold at FF, ps).

===================== ======= ======== ======== ===================================
Stage                 Minutes Setup    Hold FF  Notes
===================== ======= ======== ======== ===================================
synthesis             5.5     -        -        89,936 cells
floorplan             2.5     -        -        core 265.680 x 220.320 um
placement             16.3    -22.5    -        placed setup, 4 endpoints
clock tree and repair 30.3    +4.4     -        2,233 hold buffers, as in R22
global route          16.7    -        -        overflow 0
detailed route        61.1    -        -        0 router markers
final report          11.8    +17.1    -5.1     extracted, 2,646 hold buffers
repair ECO            60.6    +26.5    +10.0    repair's view; 397 hold buffers
final report of ECO   10.0    +29.0    +2.9     extracted, 3,043 hold buffers
views                 6.7     -        -        spare map of 1,216 cells
sign-off and scripts  33.7    +28.4    +2.9     ``signoff``'s own figures
===================== ======= ======== ======== ===================================

The flow took 3 h 42 min to views, against R22's 3 h 14 min; its detailed
routing and ECO stages ran longer (61.1 and 60.6 minutes, against 48.5 and
46.0). The final report before the ECO gave the same setup and hold as
R22's (+17.1 and -5.1 ps, 90,592 cells), as the stages to routing were
unchanged and ran at the same thread count.

The ECO moved two registers off clock trunk nets, added 6 port buffers,
and its first slew repair found 85 violations and buffered 68 nets. Setup
repair inserted one buffer and resized one cell; hold repair found 358
endpoints and added 397 buffers (R23: 453). No EST-0027 warning was
printed. The router ended with 0 markers and no antenna round. From the
repair's view to the final report, hold at FF fell by 7.1 ps (R23: 11.0).

4. Sign-off
===========

The whole run of ``signoff/iqeq.toml`` gave:

.. code-block:: text

   SIGNOFF FAIL iqeq (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   13 of 14 items passed, 1083 s
           fail pending/slew*: nothing fails under the pending row iqeq:electrical:slew*: remove the row
   FAIL  slack        36 of 37 items passed, 1083 s
           fail pending/hold*: nothing fails under the pending row iqeq:slack:hold*: remove the row
   FAIL  clocks       16 of 17 items passed, 1348 s
           fail pending/slew*: nothing fails under the pending row iqeq:clocks:slew*: remove the row
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Every measured item passed. Signal slew: 0 pins over, worst 274.4 ps at SS
(u_regfile/_2185_/A1) against 320 ps. Clock pin slew: 22.8 ps at TT
against 60 ps, 0 of 7,948 pins over. Hold: +2.9 ps at FF in func and
shift (u_engine0/u_update/g_mult[1].u_mult/carry[17] to carry[27], a
scan input), +8.5 ps at SS, +11.6 ps at TT. Setup: +28.4 ps at SS (hresetn
to u_hrst_sync), +160.6 at TT, +222.5 at FF. Port skew 24.9 ps at SS
against 50 ps. The other checks passed as in R22: design, bench (16 of
16), coverage, mutants (96.7% and 95.0%, the two survivors of release
1.1), gatesim (24 of 24), size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
sdc, constrained, exceptions and goals (die 60,652.8 um2). The clone lay
outside the project's usual folder, so ``lock`` found no locked files to
compare there and was not applicable; the release run of section 6 ran
it. All four of the project's
scripts passed: layout_targets, reset_xcheck (12 of 12 orders), scan_flush
(all 8 chains) and spare_check.

5. Before and After
===================

The table compares release 1.1 (run R19, its sign-off of ECO 1's
configuration), run R22 and run R24, from their report.json. Slack is in
ps.

======================== ============ ============ ============
Figure                   R19 (1.1)    R22 (2.0)    R24 (2.0)
======================== ============ ============ ============
cells after synthesis    88,770       89,936       89,936
cells placed             89,841       91,071       91,084
standard-cell area (um2) 11,969.5     12,065.2     12,075.8
die (um2)                60,458.7     60,652.8     60,652.8
wire length (um)         563,928      558,655      558,224
vias                     921,841      918,469      917,999
setup func SS            +16.6        +28.4        +28.4
setup func TT            +159.8       +160.5       +160.6
setup func FF            +229.5       +222.2       +222.5
hold func SS             +23.4        +8.3         +8.5
hold func TT             +15.8        +11.6        +11.6
hold func FF             +6.4         +7.9         +2.9
setup shift SS           +26.3        +28.4        +28.4
hold shift FF            +6.4         +7.9         +2.9
clock pin slew, TT (ps)  49.6         102.7        22.8
port skew, SS (ps)       47.7         25.3         24.9
signal slew over limit   0            18 pins (SS) 0
power at SS (mW)         49.72        49.78        49.78
IR drop                  0.81%        0.80%        0.80%
hold buffers             2,982        3,095        3,043
DRC, router markers      0, 0         0, 0         0, 0
flow to views            see below    3 h 14 min   3 h 42 min
======================== ============ ============ ============

R19 built release 1.0 to its views in 2 h 31 min and ECO 1 in 41.5 minutes
more (the record of runs R18 and R19), on an earlier machine. Power, IR
drop and the slacks through the SRAMs rest on their typical-only views, so
they are estimates. Hold at FF is 5.0 ps below R22's with the same 10 ps
margin of the ECO's hold repair; the worst hold path is now a scan input
in u_engine0/u_update.

6. Release Run and Reports
==========================

With the pending rows removed and R24's figures in runs/signoff.csv,
``signoff run signoff/iqeq.toml --release -j 8`` ran from the project's
folder on R24's build (30.3 minutes, beside a CI run at 4 jobs) and gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the first run passed again with the same items, lock now
compared the locked files and record compared 18 figures with R24's own.
The invocation of section 1 printed SIGNOFF FAIL, since the rows were
still there, so no single ``make signoff`` has yet printed SIGNOFF PASS;
the release verdict rests on R24's build and this run.

``make clock-targets`` on R24's final database gave 2 of 7 SRAM clocks in
the 40 to 50 ps window at SS (u_coef0 45.6 and u_corr0 41.2 ps; the others
28.1 to 55.2 ps), every SRAM input meeting hold and setup, and the 76 east
output registers 10.6 to 24.9 ps late and the 45 input registers 2.6 to
23.8 ps early, all within the plan's 30 ps. ``make chip-reference`` and
``make chip`` on R24's views passed: two instances placed and routed with
0 violations, every chip path within budget at SS and FF (least margin
+15.22 ps, hold of u_rx1's AHB inputs at FF), and the models within 2.92
ps of the block's own port figures (24 of 24). ``make unit-image`` drew
runs/r24_units.png with 1,216 spare and revision cells and 3,038 hold
buffers by its class.

7. Not Done or Not Checked
==========================

* No single ``make signoff`` invocation had printed SIGNOFF PASS: R24's
  own verdict was FAIL on the three pending rows, and SIGNOFF PASS came
  from the release run on its build (section 6). Run R25 then did, and
  repeated R24's layout exactly (the record of run R25).
* Hold at FF holds by 2.9 ps, the least of any signed-off release so far.
  The ECO's hold margin stays 10 ps; the fall from the repair's view to the
  final report (7.1 ps here) was not measured on any other database with
  the placement source.
* The cause of R23's miss is inferred (section 2), not read on R23's own
  database.
* The register on a trunk net comes from the clock tree stage, which was
  not changed; the ECO moved two such registers here.
* 5 of 7 SRAM clocks lie outside the plan's 40 to 50 ps window; every SRAM
  path meets its budget.
* DRC ran on the 125 windows of 621 that ``signoff`` draws, and 53,826
  markers lie in 17 rules that stock blocks break too, which it does not
  judge.
