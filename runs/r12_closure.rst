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
database is the one signed off and handed off.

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
