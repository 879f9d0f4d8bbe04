.. ==========================================================================
.. r12_closure.rst : closure runs R12 (flow to GDS) and R13 (ECO)
.. ==========================================================================

###################################
R12 and R13 Closure Runs
###################################

1. Runs
=======

Run R12 is ``make flow-final`` (8 threads) from synthesis to GDS on commit
f85f95e: the RTL with the power-up hold-off (commit 8b10c34), synthesis that
propagates constants across the kept hierarchy, scan chains stitched by
clock branch, delay buffers ahead of early clock gates, the lockup latches
held at DLLx1 by the dont-use list, and an SRAM clock trim that stops at a
round with no change. Run R13 is ``make flow-eco`` on R12's final database
with the ECO of commit c20367e, which holds the first global route. R13's
database was signed off and stood as the release until run R15, the clean
rebuild with the ECO's hold margin at 10 ps, replaced it.

2. Stages
=========

The table gives the flow's own figures at each stage, setup at SS and hold at
FF with the flow's constraints, against run R7, the last run of the same
flow before the fixes.

============================ ================= =================
Stage                        R7                R12 and R13
============================ ================= =================
cells after synthesis        91,262            88,473
placed setup WNS (ps)        +8.6              +16.6
tree: setup, hold (ps)       +6.2, +6.2        +8.4, +7.2
tree: hold buffers added     4,212             2,534
global route: setup (ps)     -12.0 / -25.3     -5.0 / -5.0
global route: overflow       0                 0
detailed route markers       21,343 to 0       28,474 to 0
final: setup WNS (ps)        +14.2             -5.1
final: hold WNS, FF (ps)     -9.0              +1.1 (-5.8 at SS)
final cells                  94,815            89,403
ECO: setup, repair view      (R9) +30.1        +27.4
ECO: hold, repair view       (R9) +13.7        +7.3 SS, +15.0 FF
ECO: hold buffers added      (R9) 2,025        1,485
ECO final: setup WNS (ps)    (R9) -29.0        +20.4
ECO final: hold WNS (ps)     (R9) +5.0, +11.3  +9.6 SS, +6.7 FF
ECO final cells              (R9) 96,859       90,926
standard-cell area (um2)     (R9) 12,713       12,035
============================ ================= =================

R12's only setup miss before the ECO was u_engine0/u_update q22[41], -5.1 ps,
on the same multiplier-carry to q22 paths that R9 missed by 29.0 ps. Its hold
miss at SS (-5.8 ps) is on a path that the flow times with the same clock
edge on clk and hclk as a stand-in for mode shift.

The ECO added a BUFx4 on scan_out[0], scan_out[4] and scan_out[7], left the
lockup latch at DLLx1 (nothing to set back), repaired setup to a 30 ps
margin and hold to 15 ps with a 30 ps setup margin kept, and routed along the
held guides: 28,220, 4,556, 3,768, 151, 7 and 0 markers in six passes (28.8
minutes of detailed routing), no antenna round. From the repair's view to
the final report setup fell by 7.0 ps and hold at FF by 8.3 ps. In R9, with
a new global route, setup fell by 59.1 ps.

The whole ECO stage, its final report and GDS took 47 minutes. R12's stages
took 3.4 minutes (synthesis), 5.3 (global placement), 22.1 (clock tree and
repair), 10.1 (global route), 35.5 (detailed route) and 8.8 (final report).

3. Clock Tree
=============

One BUFx2 went ahead of the clock gates of engine windows 0 and 1. The table
gives each branch's mean arrival at SS after the ECO, against the free tree.

==================================== ============ ============
Branch                               R7 (tree)    R13 (final)
==================================== ============ ============
clk, free                            411.4        365.0
engine window 0                      386.5        366.1
engine window 1                      370.7        363.1
engine window 2                      391.0        354.5
pairing buffer write gate            409.3        376.1
hclk                                 396.3        388.1
==================================== ============ ============

R7's figures are from its tree stage (placement parasitics) and R13's from
the extracted final layout, so they differ in level. Within each column the
windows now lie within 11 ps of the free tree where R7's window 1 was 41 ps
early.

4. Sign-off
===========

The whole sign-off of R13's GDS and database ran three times, at 8 threads
(6 for the release run). The first, with the pending list of run R9 still
committed, failed only on those two stale rows, since nothing failed under
them:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 668 s
           fail pending/*: nothing fails under the pending row iqeq:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 670 s
           fail pending/*: nothing fails under the pending row iqeq:slack: remove the row
   SIGNOFF FAIL iqeq (not signed off): 26 passed; failed: slack, electrical

With the rows removed, the whole run and the release run both passed:

.. code-block:: text

   SIGNOFF PASS iqeq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table gives the main figures of that run (runs/signoff.csv holds them as
written by ``--record``).

=================================== ======================================
Figure                              R13
=================================== ======================================
setup, func, SS                     +20.4 ps (u_update q22[41])
setup, shift, SS                    +25.8 ps (hresetn synchronizer)
hold, worst of both modes           +6.7 ps at FF
slew and capacitance                0 pins over (worst slew 299 ps at SS)
port skew, clk, SS                  49.8 ps (bound 50 ps)
clock-pin slew, TT                  49.0 ps (bound 60 ps)
IR drop                             0.81% VDD, 0.70% VSS (estimate)
power, workload, SS                 49.7 mW, 39.7 mW of it SRAM (estimate)
DRC                                 0 violations in 125 of 621 windows
LVS                                 0 opens of 90,881 nets, 0 shorts
mutants                             96.7% and 95.0%
coverage                            100% of lines and branches
die area                            60,459 um2 (goal at most 61,500)
=================================== ======================================

The project's own scripts passed on R13: the scan flush of all 8 chains,
the four-state reset simulation in every release order, and the layout
targets (utilization 0.551 at the floorplan, outline 1.198:1, keep-out
clean, 0 misplaced pins, chains within 0.10%, bit slices at 0.000 um and in
order, macro data nets at most 8.7 um, 0% SLVT, signals on M2 to M7).
``make chip`` on R13's views passed.

The pictures runs/r13_route.png and runs/r13_units.png are
build/views/iqeq.png (``make views``) and the picture of ``make unit-image``,
each scaled down by ImageMagick (``convert -resize 640x -colors 48`` and
``-resize 800x -colors 32``). The unit picture leaves 3 top-level repair
buffers (max_cap7833 and two more) in no class.

5. Not Run
==========

``make signoff`` was not run from a clean checkout. The stages ran through
the same make targets in a working checkout, and every stage's content hash
matches the committed files of commit c20367e (views: 67849c6), so a clean
run repeats them at the same thread count.
