.. ==========================================================================
.. r22_release.rst : runs R22 and R23, release 2.0 and its ECO fix
.. ==========================================================================

##############################################
R22: Release 2.0 in One Invocation, and R23
##############################################

1. Run
======

Run R22 built release 2.0 from a fresh clone of commit 4bd9985 with an empty
build folder, in one invocation of ``make signoff SIGNOFF_ARGS=--record`` at
8 threads: synthesis, floorplan, placement with the spare groups and the
revision field, the scan stitch that ends each clk chain on a free-tree
register (commit c47867e), clock tree, routing, the repair ECO, fill, GDS
and views, then the whole sign-off and the project's own scripts. The
invocation took 228 minutes and ended with SIGNOFF FAIL. A CI run on another
clean clone shared the machine for the first 27 minutes.

2. Stages
=========

The table gives each stage's wall time and the timing from the flow's own
reports (setup at SS, hold at FF, ps).

===================== ======= ======== ======== ===================================
Stage                 Minutes Setup    Hold FF  Notes
===================== ======= ======== ======== ===================================
synthesis             4.5     -        -        89,936 cells
floorplan             2.5     -        -        core 265.680 x 220.320 um
placement             16.0    -22.5    -        8 chain ends moved to free-tree registers
clock tree and repair 29.9    +4.4     +3.9     2,233 hold buffers
global route          15.3    -2.7     -        overflow 0
detailed route        48.5    +17.1    -5.1     0 router markers
final report          12.2    +17.1    -5.1     extracted
repair ECO            46.0    +28.9    +7.9     449 hold buffers, 6 port buffers
final report of ECO   12.0    +28.9    +7.9     3,095 hold buffers in all
views                 7.0     -        -        spare map of 1,216 cells
===================== ======= ======== ======== ===================================

The flow took 3 h 14 min of wall time to views, against R21's 2 h 13 min of
stage time. Its clock tree and detailed routing ran longer (29.9 and 48.5
minutes, against 20.9 and 31.3).

3. Sign-off
===========

The whole run of ``signoff/iqeq.toml`` gave:

.. code-block:: text

   SIGNOFF FAIL iqeq (not signed off): 25 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   7 of 13 items passed, 1196 s
           fail slew/func/SS: 18 pins over; worst u_engine0/u_gain/g_mult[2].u_mult/_4333_/A 0.3413 ns (at most 0.32), ...
           fail slew/func/FF: 20 pins over; worst u_engine0/u_gain/g_mult[2].u_mult/_4333_/A 0.3528 ns (at most 0.32), ...
   FAIL  clocks       14 of 17 items passed, 1471 s
           fail slew/func/TT: 102.69 ps (at most 60), u_engine0/u_update/base_re[13]$_DFF_P_/CLK; 1 of 7948 pins over
           fail pending/port_skew*: nothing fails under the pending row iqeq:clocks:port_skew*: remove the row

The port skew of run R21 is gone: 25.3 ps at SS, 24.6 at TT and 24.5 at FF
against 50 ps, with 0 of 136 port registers over. The pending row for it was
removed. Every other check passed: design, bench (16 of 16), coverage,
mutants (96.7% and 95.0%, the two survivors of release 1.1), gatesim (24 of
24), size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack (36 of 36), sdc,
constrained, exceptions and goals (die 60,652.8 um2). ``--record`` wrote
R22's figures to runs/signoff.csv. All four of the project's scripts passed:
layout_targets, reset_xcheck (12 of 12 orders), scan_flush (all 8 chains)
and spare_check.

4. Causes
=========

**Clock pin slew.** The tree builder left u_engine0/u_update/base_re[13] on
a net of the u_engine0 window 2 branch that also feeds seven BUFx12 leaf
buffers. The net is driven by a BUFx16f repair buffer 44 um from the
register. Its clock pin read 103.2 ps before the ECO and 102.7 ps after it.
So the fault came from the clock tree stage, and the ECO left it.

**Signal slew.** A BUFx6f in u_engine0/u_gain/g_mult[2] drives 48 loads
(59 fF at FF). Its slew at the worst load was 287.1 ps at FF on the routed
database before the ECO, just under the 288 ps that the ECO's repair keeps
(a 10% margin on 320 ps), so the repair left it. The ECO draws every signal
wire again, and the same net then read 352.8 ps with 0.3 fF more wire, so
the wire resistance rose where it was drawn again.

5. Fix
======

The ECO stage now moves each register that it finds on a net beside leaf
buffers to the output of the nearest of those leaf buffers, and repairs
slew to 25% below the limit in place of 10% (commit 3b97418). Both changes
are in the ECO stage alone, so the stages up to routing and their results
stay as R22 made them.

Run R23 tried the fix in a development folder that held a copy of R22's
build: ``make flow-eco`` ran the ECO stage again on R22's routed database
(57 minutes with its final report), and ``signoff run signoff/iqeq.toml
--only clocks,electrical,slack`` judged the result. The ECO moved two
registers (u_engine0/u_update/base_re[13] and u_engine0/u_pi/pi[8]) to
leaf buffers, its first slew repair found 84 violations and buffered 67
nets, hold repair added 453 buffers, and the router ended with 0 markers.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 657 s
   FAIL  slack        34 of 36 items passed, 658 s
           fail hold/func/FF: -0.000965 ns (at least 0), u_xbar/u_pair_slice/q[63]$_DFFE_PP_/QN to u_engine0/u_pi/neg_im[15]$_DFFE_PP_/D; 1 of 16474 endpoints miss, by 0.000965 ns in all
           fail hold/shift/FF: -0.000965 ns (at least 0), ... 1 of 16479 endpoints miss
   FAIL  clocks       16 of 17 items passed, 967 s
           fail pending/port_skew*: nothing fails under the pending row iqeq:clocks:port_skew*: remove the row

The folder's checkout predated the removal of the port skew row, which is
the clocks item that failed. Both slew items passed: the worst clock pin
read 23.6 ps at TT (limit 60) and the worst signal pin 282.0 ps at SS
(limit 320). Setup stayed at +28.5 ps at SS and the port skew at 25.2 ps.

One hold path at FF now misses by 0.97 ps. In R22 the launch register
u_xbar/u_pair_slice/q[63] drove its hold buffer with a 115 ps slew, and the
path held +31.8 ps. In R23 the slew repair had split that load, the
slew fell to 23.7 ps and the data arrived 33.5 ps sooner. The capture
register sits on the gated window 0 branch, 56 ps after the launch
register's clock. The ECO's own report after repair gave +10.0 ps of hold
at FF everywhere, with estimated parasitics on the changed nets, and the
extracted layout gave -1.0 ps. Which of the changed nets took the 11 ps was
not found, so no fix of it is in the ECO yet.

6. Before and After
===================

The table compares release 1.1 (run R19, its sign-off of ECO 1's
configuration), release 2.0's first build (run R21) and run R22, from their
report.json. Slack is in ps.

======================== ============ ============ ============
Figure                   R19 (1.1)    R21 (2.0)    R22 (2.0)
======================== ============ ============ ============
cells after synthesis    88,770       89,936       89,936
cells placed             89,841       91,560       91,071
standard-cell area (um2) 11,969.5     12,100.0     12,065.2
die (um2)                60,458.7     60,652.8     60,652.8
wire length (um)         563,928      559,688      558,655
vias                     921,841      924,210      918,469
setup func SS            +16.6        +29.1        +28.4
setup func TT            +159.8       +157.8       +160.5
setup func FF            +229.5       +220.3       +222.2
hold func SS             +23.4        +23.7        +8.3
hold func TT             +15.8        +16.4        +11.6
hold func FF             +6.4         +8.9         +7.9
setup shift SS           +26.3        +29.4        +28.4
hold shift FF            +6.4         +8.9         +7.9
clock pin slew, TT (ps)  49.6         58.2         102.7
port skew, SS (ps)       47.7         64.3         25.3
signal slew over limit   0            0            18 pins (SS)
power at SS (mW)         49.72        49.78        49.78
IR drop                  0.81%        0.93%        0.80%
hold buffers             2,982        3,587        3,095
DRC, router markers      0, 0         0, 0         0, 0
======================== ============ ============ ============

Power, IR drop and the slacks through the SRAMs rest on their typical-only
views, so they are estimates.

``make clock-targets`` on R22's final database gave 3 of 7 SRAM clocks in
the 40 to 50 ps window at SS (28.3 to 55.1 ps), and the 76 east output
registers 10.5 to 25.1 ps late, all within the plan's 30 ps. ``make
chip-reference`` and ``make chip`` on R22's views passed: two instances
placed and routed with 0 violations, every chip path within budget at SS
and FF (least margin +15.49 ps, hold of u_rx1's AHB inputs at FF), and the
models within 2.92 ps of the block's own port figures.

7. Not Done or Not Checked
==========================

* Release 2.0 is not signed off. The two slew misses of R22 and the hold
  miss of R23 stand in signoff/pending with the figures above.
* The ECO fix of section 5 was judged only by the clocks, electrical and
  slack checks of R23. It was not carried by a whole ``make signoff`` from
  an empty folder, and ``signoff run signoff/iqeq.toml --release`` was not
  run.
* The cause of the register on a trunk net lies in the clock tree stage,
  which was not changed, so a later tree can leave such registers again for
  the ECO to move.
* DRC ran on the 125 windows of 621 that ``signoff`` draws, and 53,963
  markers lie in 17 rules that stock blocks break too, which it does not
  judge.
