.. ==========================================================================
.. r20_spares.rst : run R20, spare groups and revision field to placement
.. ==========================================================================

#################################################
R20: Spare Groups and Revision Field to Placement
#################################################

1. Run
======

Run R20 is the development build of release 2.0 through global placement, at
8 threads, in a build folder of its own. Its RTL is release 1.1's function
rolled into the sources (commit e6de24a) with the 50 spare groups and the
eight revision pairs, and its scripts are those of commit b9f25d0. It was
stopped and started again four times, each time at the stage that a fault
stopped. The figures below are from its last placement.

2. Faults and Fixes
===================

The table gives each fault in the order the run met it.

================================== =========================================
Fault                              Fix
================================== =========================================
FLW-0961: 50 grid sites in the     The RTL's count is 50. The count follows
standard-cell area, 49 groups in   the outline, so the flow stops when they
the netlist                        differ.
The floorplan held 0 spare cells,  Database names carry escaped brackets
so tie fanout repair would have    (``g_spare\[0\]``): the patterns match
given every spare input a tie of   ``g_spare*``. The floorplan then held
its own. The run was stopped.      1,216 cells, and tie repair added the 22
                                   TIELO and 9 TIEHI cells of the logic, as
                                   in release 1.1's run.
"Unknown placement status" in      The database has no FIXED status (DEF
spares.tcl                         FIXED is FIRM): the spares are FIRM.
place_check: the supply pins of    global_connect skips held cells. The
every spare cell were off VDD and  power grid step lets the spares go for
VSS                                global_connect and holds them again.
place_check: 50 unclocked          The spare flops' tied clocks. Exactly
register pins in check_setup       those 50 pins are allowed, by name.
place_check: ODB-0372 when the     The check lets the spares go before it
grid trace removed the cells       removes the cells.
scan_flush: 50 scan flops in no    The spare flops are counted apart, by
chain                              name.
reset_xcheck: Icarus had no models The script builds the kit's cell models
of the kit's cells                 from Liberty, as the scan flush does.
================================== =========================================

3. Results at Placement
=======================

The outline counts the spares. Synthesis gave 11,293.8 um2 of standard
cells (89,936 cells), and the core is 265.680 x 220.320 um, two 0.432 um
steps wider than release 1.1's. The die is 270.000 x 224.640 um (60,652.8
um2), within the 61,500 um2 goal.

The grid has 9 x 7 points at 29.5 x 31.5 um, and 50 of them keep a group.
``spare_check.sh`` on the placed database:

.. code-block:: text

   spare_check: netlist cells    PASS  1216 of 1216 cells (50 groups, 8 revision bits), 0 missing, 0 resized, 0 unexpected
   spare_check: sites            PASS  0 of 1216 cells off their site, largest offset 0.000 um
   spare_check: group boxes      PASS  every cell within 16.86 um of its grid point (15 um shift and half the 3.672 x 0.540 um group box), largest 11.44 um
   spare_check: spare inputs     PASS  0 of 1300 gate inputs off the own tie of their gate
   spare_check: revision value   PASS  0x02 read from the layout, 0x02 expected, 8 of 8 bits on one output only
   spare_check: coverage         PASS  50 groups, 97.69 um2 of spare cells, 0.85% of 11536 um2 standard cells, farthest row site 21.78 um from a group centre (at 90.16 33.62, at most 25 um)

The check was seen to fail on bad copies of this database, made in a
scratch folder, each on its own item and no other:

============================================ ==================================================
Bad copy                                     Failing items
============================================ ==================================================
one spare NAND2 moved 3.24 um east           sites, group boxes
one spare input moved to a filter signal net spare inputs, spare ties, nets unchanged, dont_touch
one revision low cell moved 1.08 um east     sites, revision pairs
a BUFx2 inserted on a spare tie net          nets unchanged, spare inputs, spare ties, dont_touch
revision bit 1 moved to its low cell         revision value (0x00 read), nets unchanged
a short line in the site file                site file (line not parsed)
============================================ ==================================================

The other checks on the placed database gave:

* place_check: clean; check_setup reports only the 50 spare flop clocks.
* check_floorplan: utilization 0.551, outline 1.202:1, keep-out clean,
  pin edges 0 misplaced, 8 chains of 993 to 994 flops (0.10%), 1 lockup
  latch, 50 spare flops apart.
* scan_flush on the placed netlist: all 8 chains pass.
* ``signoff --early``: lock, placement, constrained (19 of 19), sdc and
  exceptions pass. The unclocked spare flops raise no item.
* Setup at SS with placement parasitics: -22.5 ps on 4 endpoints of
  u_engine0/u_pi (release 1.1's run: +16.6 ps). The start flop
  g_mult[1].u_mult/sum[21] (SDFHx1) drives 17.7 fF of wire, so its
  clock-to-output is 160.6 ps. Scan flops are barred from sizing, and
  repair after the clock tree is left to buffer the net.

The logic checks were run on this placed database as if it were the final
one, through a configuration that differed from ``signoff/iqeq.toml`` only
in its file paths and was not kept: size and structure (7 of 7) passed, and
equiv (6 of 6), rtl (6 of 6), gatesim (24 of 24) and crossings (5 of 5)
passed with the spare and revision cells in both netlists. No [[allow]]
entry was needed for them. Lock, design, bench (16 of 16), coverage and
mutants (96.7% and 95.0%, the two survivors of release 1.1) passed on the
RTL, and the four-state reset simulation passed 12 of 12 runs.

4. Not Done Here
================

The clock tree, routing, the ECO, views and the whole sign-off ran in run
R21 from a clean clone, not in this build.
