.. ==========================================================================
.. r15_release.rst : run R15, clean rebuild and release 1.0
.. ==========================================================================

###################################
R15 Release Run
###################################

1. Run
======

Run R15 is ``make signoff FLOW_CORES=8`` in a fresh clone of commit 44d4eda
with an empty build folder. It built every stage from synthesis through the
ECO to the views, then ran the whole ``signoff run signoff/iqeq.toml`` in
modes func and shift at SS, TT and FF, and the project's own scripts. The
make target ended with status 0 after 156.7 minutes.

Commit 44d4eda differs from the flow of run R13 only in the ECO's hold
margin, 10 ps in place of 15 (runs/hold_buffers.rst, section 9). A first
clean run of the commit before it was stopped in its clock-tree stage once
run R14 had shown the effect of that margin, and nothing of it was kept.

2. Stages
=========

The table gives the time of each stage. Every stage report up to the final
report of the base flow is identical to run R12's, byte for byte, and the
ECO's repair and final reports are identical to run R14's, since the tools
repeat a result at a fixed thread count.

====================== ========= ============================================
Stage                  Minutes   Result
====================== ========= ============================================
synthesis              3.0       88,473 cells
floorplan              1.7       die 269.136 x 224.640 um
global placement       7.0       setup +16.6 ps at SS (placement parasitics)
placement checks       2.0       no tie net over 4 loads
clock tree and repair  22.3      same report as R12
global and detailed    39.2      no overflow, 0 router markers
route
final report and GDS   8.2       setup -5.1 ps, hold +1.1 ps at FF
ECO                    43.6      102 hold buffers, setup +17.2 ps, hold +6.9
                                 ps at FF
views                  5.1       GDS, LEF, Liberty at SS and FF, netlist,
                                 SPEF, SDC
sign-off and scripts   24.7      SIGNOFF PASS, own scripts PASS
====================== ========= ============================================

The ECO's detailed route took 27.8 minutes in seven passes, with 28,292,
4,812, 3,793, 175, 28, 3 and 0 markers. From the repair's view (+27.4 ps
setup at SS, +10.0 ps hold at FF) to the final report, setup fell by
10.2 ps and FF hold by 3.1 ps.

3. Sign-off
===========

The whole sign-off ended as follows.

.. code-block:: text

   SIGNOFF PASS iqeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone lay outside the project's usual folder, so the lock check found no
locked limits to compare and was not applicable. The record and release
runs of section 4 ran from the working checkout with this run's build
folder, and there the lock check passed.

The table gives the main figures.

=================================== ======================================
Figure                              R15
=================================== ======================================
setup, func, SS                     +17.2 ps (u_update q22[41])
setup, shift, SS                    +26.2 ps (hresetn synchronizer)
hold, func, SS                      +21.9 ps
hold, shift, SS                     +11.2 ps
hold, worst of both modes           +6.9 ps at FF
output setup, func, SS              +259.6 ps (scan_out[4])
slew and capacitance                0 pins over (worst slew 295 ps at SS)
port skew, clk, SS                  47.5 ps (bound 50 ps)
clock-pin slew, TT                  50.1 ps (bound 60 ps)
IR drop                             0.81% VDD, 0.70% VSS (estimate)
power, workload, SS                 49.7 mW, 39.7 mW of it SRAM (estimate)
DRC                                 0 violations in 125 of 621 windows
LVS                                 0 opens of 89,498 nets, 0 shorts
cells placed, logic cells           89,543, 81,403
cell area                           11,934.4 um2
mutants                             96.7% and 95.0%
coverage                            100% of lines and branches
die area                            60,459 um2 (goal at most 61,500)
=================================== ======================================

The own scripts passed. The layout targets gave utilization 0.551 at the
floorplan, outline 1.198:1, the keep-out clean, 0 misplaced pins, 8 chains
of 990 to 991 flops (0.10%), bit slices at 0.000 um and in order, macro data
nets at most 8.7 um, 0% SLVT and signals on M2 to M7. The four-state reset
simulation passed in every release order, and the scan flush shifted its
patterns through all 8 chains.

4. Record, Release and Two Instances
====================================

``signoff run signoff/iqeq.toml --record`` on R15's build wrote
runs/signoff.csv, and ``--release`` then gave:

.. code-block:: text

   SIGNOFF PASS iqeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make chip-reference`` and ``make chip`` on R15's views passed. The models
matched the block's own figures at the named ports within 1.61 ps (eq_pos_i[0]
at SS) against the 5 ps tolerance, and the routed chip met every port budget
at SS and FF. The record of that check is runs/chip_two_instances.rst.

The pictures runs/r15_route.png and runs/r15_units.png are
build/views/iqeq.png (``make views``) and the picture of ``make unit-image``,
each scaled down by ImageMagick (``convert -resize 640x -colors 48`` and
``-resize 800x -colors 32``). The worst paths are in runs/r15_worst_paths.rst.

5. Not Run
==========

DRC ran on the 125 windows that the sign-off draws, not on the whole die. No
DRC deck and no LVS ran on the merged GDS of the two-instance check.
