.. ==========================================================================
.. hold_buffers.rst : hold buffers of runs R7 and R9 by the paths they serve
.. ==========================================================================

#####################################
Hold Buffers by Class, Runs R7 and R9
#####################################

The database handed off in run R9 holds 6,697 hold buffers among its 96,859
cells. 4,672 of them came from the committed flow in run R7 (4,212 from the
repair after the clock tree and 460 from the repair after global routing, by
the stage logs), and the R9 ECO added 2,025. This draft record sorts them by
the paths they serve and traces the larger classes to their cause. It is a
diagnosis, and nothing in the flow was changed or run again for it.

flow/hold_census.tcl was run once on each final database through the ORFS
``run`` target (2 threads), as the hand-off views are run, with the database,
its SPEF and the report file given by IQEQ_CENSUS_DB, IQEQ_CENSUS_SPEF and
IQEQ_CENSUS_REPORT. The classes come from the netlist alone. The timing
section reads both corners' Liberty, flow/config.mk's corners and the flow's
own constraints (constraints/iqeq_func.sdc with scan_en free and the
same-edge checks between the clocks kept), since repair worked to those.
Sign-off's constraints give other slacks, and no figure here is a sign-off
figure.

1. Recognition
==============

The resizer names each hold buffer hold<N> inside the hierarchy it joins
(u_engine0/u_update/hold9853, for example). The census takes every instance
whose last name part matches exactly that pattern and fails on one that is
not a buffer. The masters tell the two repairs apart.

=========== ========== ============================================== =======
Master      Run        Source                                         Count
=========== ========== ============================================== =======
BUFx2       R7         flow repair after the tree and after routing   4,672
HB4xp67     R9         ECO hold repair                                2,025
=========== ========== ============================================== =======

HB4xp67 is one of the *xp* cells that the platform's dont-use list takes out
of every flow stage. flow/eco.tcl loads the design without that list, so the
ECO's repair chose the delay cell. The 8 HB1xp67 cells in R9 are named
wire<N> and load_slew<N> and come from the ECO's slew repair, not from hold
repair.

2. Classes
==========

Each buffer is followed forward through buffers and logic to the timing ends
it feeds, and back through buffers and logic to the registers, ports and
SRAMs that feed it. The first class in the table whose rule holds is taken,
and a buffer that meets none falls in other, which stayed empty.

============================== ==============================================
Class                          Rule
============================== ==============================================
scan shift                     every end is a scan input (SI) or a lockup
                               latch
SRAM inputs                    an end is an SRAM pin
SRAM outputs                   the buffer chain starts at an SRAM output
output ports                   an end is an output port
input ports                    an input port is in the fan-in
scan shift and register path   ends at SI and at a data pin on one chain
crossings                      hclk and clk registers on the two sides
register paths, one clock      registers of one clock on both sides
============================== ==============================================

The census gave these counts. The ends column counts the timing ends served
in R9, and the longest chain is given in buffers, port buffers included.

============================== ======= ========== ======= ======= =========
Class                          R7      R9 ECO     R9      R9 ends R9 longest
                               (BUFx2) (HB4xp67)  total           chain
============================== ======= ========== ======= ======= =========
scan shift                     2,334   1,408      3,742   2,318   9
register paths, one clock      1,135   116        1,251   835     4
SRAM inputs                    248     412        660     498     3
scan shift and register path   480     37         517     248     8
input ports                    423     36         459     8,034   8
crossings                      52      16         68      98      2
SRAM outputs                   0       0          0       0       0
output ports                   0       0          0       0       0
total                          4,672   2,025      6,697
============================== ======= ========== ======= ======= =========

The ends of the input-port class are mostly scan enables, behind the two
buffers on scan_en. The other 457 input-port buffers serve fft_i, fft_q,
fft_index and fft_valid (261) and the AHB inputs (196). The census's own lines on R9 were:

.. code-block:: text

   class                                         BUFx2    HB4xp67  total   ends  chain
   scan shift, into SI or a lockup latch          2334       1408   3742   2318      9
   SRAM inputs                                     248        412    660    498      3
   SRAM outputs                                      0          0      0      0      0
   output ports                                      0          0      0      0      0
   input ports                                     423         36    459   8034      8
   scan shift and register path on one chain       480         37    517    248      8
   crossings between hclk and clk                   52         16     68     98      2
   register paths, one clock                      1135        116   1251    835      4
   other                                             0          0      0      0      0

3. Slack Before Repair
======================

For every served end the census keeps, of its ten worst hold paths, the first
that passes a hold buffer. It gives the slack, the cell delay of the hold
buffers on that path, the slack without them (an estimate, since the loads
they took off the driver are not put back), and the skew (capture clock less
launch clock, each midway between early and late). The table gives the
medians at FF of run R7's final database, on its own SPEF.

============================== ===== ====== ======== ======= ======= ======
Class                          Ends  Slack  Buffers  Without Without Skew
                                     (ps)   (ps)     (ps)    min     (ps)
============================== ===== ====== ======== ======= ======= ======
scan shift                     1,194 19.3   17.8     0.9     -70.2   1.8
register paths, one clock      727   32.4   22.1     4.2     -55.1   21.1
SRAM inputs                    151   13.9   21.7     -8.7    -21.7   -24.4
scan shift and register path   216   32.4   50.7     -24.8   -70.2   28.1
crossings                      72    35.0   11.6     21.6    -5.3    4.8
============================== ===== ====== ======== ======= ======= ======

The table gives the same medians at FF of run R9's final database.

============================== ===== ====== ======== ======= ======= ======
Class                          Ends  Slack  Buffers  Without Without Skew
                                     (ps)   (ps)     (ps)    min     (ps)
============================== ===== ====== ======== ======= ======= ======
scan shift                     2,318 47.2   37.0     9.0     -70.1   0.5
register paths, one clock      835   43.2   31.9     9.8     -55.1   19.0
SRAM inputs                    498   44.0   32.4     11.3    -19.6   -26.7
scan shift and register path   248   40.3   47.2     -12.2   -70.1   13.5
crossings                      98    46.5   20.9     34.8    -3.5    0.0
============================== ===== ====== ======== ======= ======= ======

The flow repairs to a 10 ps margin over the 8 ps hold uncertainty of the
constraints, so every end whose slack without buffers lies below 10 ps took
some. The SRAM-input figures rest on the SRAM's typical-only view (50 ps
hold on every input) and are estimates.

4. Causes
=========

4.1 The ECO's margin
--------------------

R9's ECO repaired hold to 15 ps where the flow repairs to 10 ps. Its 2,025
buffers serve 2,236 ends, whose hold slack on R7's final database (the ECO's
starting point, flow constraints, FF) was as follows.

==================== =====
R7 slack at FF (ps)  Ends
==================== =====
below 0              16
0 to 10              258
10 to 15             1,744
15 and above         218
==================== =====

Only 16 of these ends failed (the R7 hold misses, worst -9.0 ps). Most of the
ECO's buffers brought ends from 10 ps to 15 ps, and the delay cell overshot
that: the ends they serve sit at a median of 49.6 ps in R9 for scan shift
(1,408 ends) and 44.3 ps for SRAM inputs (432 ends). The 15 ps margin was
set because the whole reroute of run R8 moved hold by up to 4.1 ps.

4.2 Scan hops between clock branches
------------------------------------

The scan stitch orders flops by placement within each clock domain, and
takes the engine's three window gates and the pairing buffer's gate as part
of clk. A chain therefore passes between gated and free branches at many
serpentine turns. The census splits R7's scan-shift buffers by the branch
(clock gate or port) of launch and capture.

======================= ===== ======= ================ ===============
Hops                    Ends  Buffers Without (ps)     Skew (ps)
======================= ===== ======= ================ ===============
within one branch       552   653     4.7 to 6.7       0.4 to 3.2
between branches        635   1,668   -28.1 to 5.2     -5.6 to 22.8
from scan_in ports      7     13      -27.7 to -10.7   -
======================= ===== ======= ================ ===============

The ranges run over the branch pairs, medians at FF in R7. Hops between
branches carry 71% of R7's scan-shift buffers at 2.6 a hop. Their mean skew
is small for most branch pairs, yet the hold check takes the early launch
clock against the late capture clock with the 5% derate on each, and two
branches share only the trunk, so the derate applies to nearly the whole
insertion delay of about 230 ps at FF. The worst pairs start in window 1,
whose branch arrives early (window 1 to window 2, 91 ends, skew 22.8 ps;
window 1 to free clk, 95 ends, 17.0 ps).

Hops within one branch show the floor of a direct QN to SI hop: 4.7 to 6.7 ps
of slack at FF with no buffer in R7, under the 10 ps margin, so each takes
about one buffer. In R9 the same hops of clk, hclk and the window branches lie
at 9.8 to 12.4 ps without their buffers, the band that the ECO's 15 ps
margin took in.

4.3 The early window-1 branch
-----------------------------

R7's register paths and shared chains fall mostly between branches. Window 1
of the engine launches early into window 2 and the free tree, whose
registers it feeds in the engine's schedule.

============================== ===================== ===== ========= ============
Class                          Launch to capture     Ends  Skew (ps) Without (ps)
============================== ===================== ===== ========= ============
register paths, one clock      window 1 to window 2  84    59.1      -51.6
register paths, one clock      window 2 to free clk  357   21.6      -3.3
register paths, one clock      free clk to window 0  159   9.3       6.5
register paths, one clock      free clk to free clk  72    29.8      8.5
scan shift and register path   window 1 to window 2  87    59.0      -52.4
scan shift and register path   window 1 to free clk  31    37.3      -49.3
============================== ===================== ===== ========= ============

The final report of R9 gives the group means at SS as 335.9 ps for window 1,
362.3 ps for window 0, 355.1 ps for window 2 and 376.0 ps for the free tree
(211.2, 227.9, 226.9 and 229.0 ps at FF). The tree builder levels the
gated branches with the free tree only roughly.

4.4 SRAM inputs
---------------

The specification's window puts each SRAM clock 40 to 50 ps ahead of its
slice registers at SS, where the input hold is not at risk. At FF the same
tree gives about 60% of that lead (24.4 ps median on the buffered paths of
R7) against the view's 50 ps hold plus 8 ps of uncertainty, so the read
address and write data paths still need hold buffers at FF (median -8.7 ps
without them in R7). The SRAM output paths need none: the view's 218 ps clock
to output covers the early SRAM clock many times over.

4.5 Input ports
---------------

The FFT and AHB input budgets give a minimum input delay of 0 from the
mean-arrival register, so a port register needs its hold time, the 8 ps
uncertainty and the margin from its own port path. The FFT input registers
also sit 12.3 to 23.2 ps after the mean at SS in R9. The ECO added only 36
buffers here, and the need follows from the budget.

5. Fixes
========

The changes below act at the cause of each large class. Those marked taken
went into the flow for run R12 (section 7).

======================== ===================== ==========================================
Class                    Script                Change
======================== ===================== ==========================================
ECO buffers (2,025)      flow/eco.tcl          repair hold to HOLD_SLACK_MARGIN (10 ps)
                                               and read DONT_USE_CELLS with set_dont_use
                                               after load_design, once the ECO keeps
                                               the routed wires and reroutes only the
                                               changed nets
scan hops between        flow/scan_stitch.tcl  order each clock gate's flops as a domain
branches (1,668 in R7)                         of its own, after hclk and before the
                                               free clk flops, taking the gate from the
                                               clock trace as iqeq_clock_root does, so
                                               that a chain changes branch at a few
                                               points only
window 1 branch          flow/post_cts.tcl     after the hclk delay buffers, give the
(202 ends in R7)                               clock input of each engine window gate
                                               BUFx2 delay buffers in the same loop
                                               until the mean arrival of its registers
                                               is within 10 ps of the free tree's at SS
SRAM inputs (660)        flow/post_cts.tcl,    take the SRAM lead at the fast corner in
                         flow/config.mk        iqeq_sram_early and set
                                               IQEQ_SRAM_EARLY_MIN and _MAX to 45 and
                                               55 ps there
======================== ===================== ==========================================

The SRAM lead at FF follows from run R7's buffered input paths, which lack
21.7 ps at worst and 8.7 ps at the median at a 24.4 ps lead. Another 20 to
25 ps brings the worst to about 0 and the median above the 10 ps margin. The
lead costs the same time from the setup slack into the SRAM pins, whose worst
was 79.3 ps at SS in R9 (u_prof, Clock Targets of Run R9, section 1), and
gives it to the read paths.
The hops within one branch (about 650 buffers) and the input ports (459) are
left. They follow from the 10 ps margin and from the port budget, and a
change there would belong to the whole flow or to the interface.

The ECO change (dont-use list, repair over a held global route) was taken in
commit c20367e, with the hold margin kept at 15 ps (runs/eco_incremental.rst
gives the reason). The scan order by clock branch and the delay ahead of
early gates were taken in commit f97a567. The SRAM lead at FF was not taken,
since it would move the specification's window, and the SRAM inputs stay a
large class (section 7).

6. Not Run
==========

The census was not run on run R7's database after the tree (4_cts.odb), so
the split of R7's classes between the repair after the tree and the one
after routing is not given.

7. After the Fixes, Run R12
===========================

``make hold-census`` was run on the final database of run R12 (the committed
flow with the fixes above, before its ECO), with the same script and
constraints. The table compares it with run R7's final database, the same
stage of the flow.

============================== ======= =======
Class                          R7      R12
============================== ======= =======
scan shift                     2,334   785
register paths, one clock      1,135   1,196
SRAM inputs                    248     426
scan shift and register path   480     53
input ports                    423     396
output ports                   0       7
crossings                      52      17
total                          4,672   2,880
============================== ======= =======

The scan class fell by two thirds. Its remaining buffers sit on hops inside
one branch (362 inside the free clk tree, 405 inside the engine's three
windows), where a direct QN to SI hop has only 4.7 to 6.7 ps of slack at FF
against the 10 ps margin. The SRAM-input class grew. The SRAM leads at FF in
R12 are 23.6 to 38.9 ps against 50 ps of hold and 8 ps of uncertainty, so
most address and write-data paths need a buffer or two. The register class
is unchanged, as expected, because it follows from the logic's shortest
paths and not from the tree.

8. After the ECO, Run R13
=========================

``make hold-census`` on run R13's final database, the signed-off one, gives
the counts below against run R9, the database handed off before.

============================== ======= ======= =======
Class                          R9      R12     R13
============================== ======= ======= =======
scan shift                     3,742   785     2,073
register paths, one clock      1,251   1,196   1,283
SRAM inputs                    660     426     437
scan shift and register path   517     53      70
input ports                    459     396     463
output ports                   0       7       17
crossings                      68      17      22
total                          6,697   2,880   4,365
============================== ======= ======= =======

All 4,365 are BUFx2 now. The ECO added 1,485 of them, 1,288 on scan shift
paths. It repairs hold to a 15 ps margin, above the flow's 10 ps, because
hold fell by up to 14.1 ps between the repair and the final report in the
earlier ECO runs, and a direct QN to SI hop holds only 4.7 to 6.7 ps at FF.
In R13 hold fell by 8.3 ps at FF, so a margin near 10 ps would have served
and saved most of those buffers, and the count against R9 still fell by a
third. Run R14 (section 9) set the margin to 10 ps.

9. Hold Margin of 10 ps, Run R14
================================

Run R14 repeated the ECO on run R12's final database with the hold margin
at 10 ps and nothing else changed (commit 44d4eda, 8 threads). The repair
found 101 endpoints under the margin instead of 1,436 and added 102 buffers
instead of 1,485. The repair stopped with 7.3 ps at FF on u_ahb's hrdata[30]
scan input, met but under the margin (RSZ-0064); the cause was not read.

.. code-block:: text

   [INFO RSZ-0046] Found 101 endpoints with hold violations.
       final |       0 |     102 |            0 |    +0.0% |   7.265 |   0.000 | u_ahb/hrdata[30]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 102 hold buffers.

The whole sign-off of R14 passed (SIGNOFF PASS, 28 checks). The table
gives its figures against R13's sign-off.

============================== ========= =========
Figure                         R13       R14
============================== ========= =========
hold buffers added by the ECO  1,485     102
hold buffers in the design     4,365     2,982
cells                          90,926    89,543
cell area (um2)                12,035.3  11,934.4
setup, func, SS (ps)           +20.4     +17.2
setup, shift, SS (ps)          +25.8     +26.2
hold, func, SS (ps)            +34.0     +21.9
hold, shift, SS (ps)           +13.1     +11.2
hold, worst, FF (ps)           +6.7      +6.9
============================== ========= =========

``make hold-census`` on R14's final database gave the table below, and on
the final database of run R15, the release, the same counts:

============================== ======= ======= =======
Class                          R12     R13     R14
============================== ======= ======= =======
scan shift                     785     2,073   864
register paths, one clock      1,196   1,283   1,205
SRAM inputs                    426     437     426
scan shift and register path   53      70      53
input ports                    396     463     407
output ports                   7       17      8
crossings                      17      22      19
total                          2,880   4,365   2,982
============================== ======= ======= =======

The 1,288 scan buffers that the 15 ps margin had added are gone, and the
worst FF hold at sign-off is 0.2 ps better than R13's. Setup at SS is 3.2 ps
lower, on the same u_gain to u_update multiplier paths. The 10 ps margin is now the ECO's setting, and the release
run R15 was built with it.
