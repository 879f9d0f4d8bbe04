.. ==========================================================================
.. r18_eco1.rst : runs R18 and R19, ECO 1 signed off
.. ==========================================================================

###################################
R18 and R19: ECO 1 Signed Off
###################################

1. Runs
=======

Run R17 (the record of runs R16 and R17) left ECO 1 with a failing sign-off.
This record gives the causes found in R17's database, the changes to the
ECO stage that they led to, and two runs of the changed stage:

* **R18**, development: the stage and the ECO's whole sign-off in the
  development build, whose release 1.0 results are a copy of run R15's, at
  8 threads. The stage ran at the scripts of commit 130c723, before a
  change that only moved shared procedures into ``flow/eco1_names.tcl``;
  the placement and slew steps then wrote byte-identical databases.
* **R19**, clean: a fresh clone with an empty build folder. ``make
  views-release`` at commit 4070d21 built release 1.0 from nothing (2 h 31
  min, 8 threads); the clone was then brought to commit 4087a99, whose
  changes touch no input of a release 1.0 stage, and ``make -j2
  signoff SIGNOFF_ARGS=--record`` found every release 1.0 stage up to date
  by its content hash, signed release 1.0 off again and built and signed
  off ECO 1 (section 6).

2. Causes Found in Run R17
==========================

========================== ==================================================
R17 miss                   Cause, from R17's database and reports
========================== ==================================================
115 routing-rule markers,  Each marker lay within 0.1 um of a patch of the
the M4 short, 4 DRC        held net that it named. Patches are the small
markers                    rectangles (RECT in the DEF) that the release's
                           router added for minimum area and end-of-line
                           rules. The route step built each held net's
                           obstructions with the wire path iterator, which
                           gives segments and vias but no patches, so the
                           router saw 146,584 held rectangles too few. The
                           short: a clock leaf's M4 patch from 151.848 to
                           151.929 um at y 76.956 um, under a new VIA45 of
                           u_regfile/net10371. The DRC markers (M4.S.2,
                           M5.S.2) stood at two of the routing markers.
setup -4.7 ps              The reset net rst gained a branch to the new reset
                           logic and was routed again; the slew at its first
                           kept load rose from 92.6 to 133.8 ps.
14 slew pins over 320 ps   New nets were repaired with pin loads only; the
                           worst (385.5 ps) was a new cell on a 122 um net.
clock slew 61.0 ps at TT   The leaf clknet_leaf_77 of window_clk[0] kept its
                           wires, but new wires routed beside it at minimum
                           spacing raised it from 19.1 to 22.9 fF; its four
                           clock pins went from 50.1 to 61.0 ps.
netlist checks             New nets named like start cells (fixed after R17).
========================== ==================================================

3. Changes to the Stage
=======================

=================== ==========================================================
Step                Change
=================== ==========================================================
eco1_route.tcl      Each held net's patches join its obstructions (decoded
                    with the wire decoder, as offsets from the last point).
                    Every clock net's held shapes on M3 and above are one
                    spacing wider, not only the trunks with a non-default
                    rule.
eco1_cones.py       Lists the start nets that keep their start loads and gain
                    new ones: 300 candidates.
eco1_place.tcl      For each candidate, timed with the start's parasitics and
                    the new loads' pin capacitance: below 50 ps of setup slack
                    at SS on its start loads, the new loads move to the net
                    of its start buffer tree with the most slack, if that has
                    50 ps, and the net keeps its wires (2 nets: rst to
                    net6525, rst_sync to net6545); then the new loads go
                    behind one BUFx2 at the driver when the slack is still
                    under 50 ps, the driver's slew at SS is over 150 ps, or a
                    new load lies over 25 um from every start pin (31
                    buffers). New nets carry the capacitance of a wire as long
                    as their pins' bounding box (0.1733 fF/um) through the
                    repair.
eco1_slew.tcl       New step: a session of its own estimates every wire from
                    the placement, resistance included, and repairs slew and
                    capacitance with every start cell and net held (4 buffers
                    in 2 nets, the 122 um net among them). In the placement
                    session the start's parasitics, once read, stood in place
                    of that estimate.
=================== ==========================================================

A first R18 stage put all 300 candidates' new loads behind buffers (762
cells added, 1,980 nets routed); it was stopped during routing in favour of
the rule above. A second put the 31 buffers in but did not move rst's new
load down its buffer tree: rst was routed again beside held wires, gained
9 fF (20.3 to 29.3 fF) for a shorter wire, and the reset path to
u_coef_store/u_queue_slice/q[97] came out at +1.9 ps at SS (sign-off
+1.89 ps); its sign-off otherwise failed only on one slew pin (the 122 um
net, 352.9 ps), which led to eco1_slew.tcl.

4. Cones and Bounds
===================

The cone copy is that of run R17: 24 new and 17 changed registers, 462 cells
copied, 137 start nets taken in place of copied gates, 364 start cells in the
changed registers' cones, 205 of them removed, 418 start nets given new or
fewer pins, and 300 start nets that keep their start loads and gain new
ones. The goals of the ECO's sign-off follow from these counts.

============== ======= =====================================================
Goal           Bound   Derivation
============== ======= =====================================================
cells_moved    0       every start cell is LOCKED during placement
cells_resized  0       no repair may touch a start cell, and each step stops
                       if one changed its master
cells_added    810     462 copied cells, one buffer for each of the 300 start
                       nets that gain loads, and 48 repair buffers, one for
                       each scan hop that the 24 new flops add
cells_removed  364     every start cell of the changed registers' cones
nets_rerouted  2,850   one net for each added cell (810), the start nets the
                       cones touch (418), and two kept nets over each added
                       cell, whose wires on M1 to M3 may block its pins
                       (1,620)
============== ======= =====================================================

5. Run R18
==========

The stage (``make eco1``, 8 threads) took 33.5 minutes:

========================= =========
Step                      Minutes
========================= =========
netlists and cone copy    0.6
placement and repair      2.4
slew repair               0.9
changed nets              0.2
routing, one round        18.8
fill and checks           0.6
final report and GDS      9.8
wire check                0.3
========================= =========

Its tool lines:

.. code-block:: text

    eco1_cones: 462 cells added, 205 removed, 137 start nets reused
    eco1_place: 300 start nets gain loads, 2 moved down a buffer tree, 31 behind a buffer
    eco1_slew: 96443 start cells and 89293 start nets held
    [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
    eco1_nets: 909 nets changed, 205 removed, 503 cells added
    eco_route:  14 s  580 nets near new cells routed again, 1489 in all
    eco_route: 119 s  88305 nets held, 1555951 shapes and 147197 patches
    eco_route: 1117 s  0 router markers, 0 antenna violations, 0 changed nets unrouted
    eco1_wires: 88305 of 88305 kept nets have the start's wires exactly; 0 differ

The 503 added cells are the 462 copied ones, 31 buffers of new loads, 5
buffers of the placement session's slew repair, 1 hold buffer and 4 buffers
of the slew step. The router converged in one round (6,377 markers after its
first pass, 0 after the seventeenth). The wire check compares every kept net's wire
byte for byte with the start's, patches included; it failed on release 1.0's
own full-reroute ECO against its base (run R17), as a check must on a bad
input.

The ECO's whole sign-off (``signoff run signoff/iqeq_eco1.toml``, no
``--record``) passed every check but the record, which needs a run with
``--record`` first:

.. code-block:: text

    SIGNOFF FAIL iqeq_eco1 (not signed off): 29 passed; failed: record;
    not applicable: antenna, rebuilt, levels, faults
    error run: runs/signoff.csv has no row for iqeq_eco1: run once with --record, and commit it

The table sets its slack against release 1.0's own sign-off in run R17
(identical to R15's), release 1.0 first.

====== ====== ================ ================ ================
Mode   Check  SS (ps)          TT (ps)          FF (ps)
====== ====== ================ ================ ================
func   setup  +17.2 / +16.6    +159.7 / +159.8  +228.0 / +229.5
func   hold   +21.9 / +23.4    +16.4 / +15.8    +6.9 / +6.4
shift  setup  +26.2 / +26.3    +159.7 / +159.8  +228.0 / +229.5
shift  hold   +11.2 / +9.0     +10.9 / +9.6     +6.9 / +6.4
====== ====== ================ ================ ================

Worst setup at SS is the engine path of release 1.0 (q22[41]); worst hold at
FF moved 0.5 ps on a kept path, u_cdc/u_core/core_write to
u_regfile/memory_data[84]/SI, whose wires are the start's. Other figures,
release 1.0 and ECO: slew worst 301.9 ps at SS (limit 320), clock pin slew
50.1 and 49.6 ps at TT, port skew of clk 47.5 and 47.7 ps at SS, power 49.69
and 49.72 mW, drop 0.81% in both, cells 89,543 and 89,841, cell area 11,934
and 11,970 um2, wire 558.6 and 563.9 mm. Goals: 0 cells moved, 0 resized,
503 added (at most 810), 205 removed (at most 364), 1,674 nets rerouted (at
most 2,850). Frozen: ports, pins, pin order, outline, placement and clock
tree unchanged but for the 205 removed cells and the 24 new flops.

6. Run R19 and Release 1.1
==========================

Run R19 used a fresh clone of the repository with its build folder empty.

================ ========== ==================================================
Command          Time       Work (8 threads)
================ ========== ==================================================
views-release    2 h 31 min release 1.0 from synthesis to its views, at
                            commit 4070d21 (07:35 to 10:06)
-j2 signoff      69 min     at commit 4087a99 (10:08 to 11:18): release 1.0
                            found up to date and signed off; ECO 1's source
                            and synthesis (3.7 min), stage (32.3 min), views
                            (5.5 min) and sign-off, with ``--record``
chip             4 min      ``make chip-reference``, the block's own port
                            figures, then ``make chip``, two instances from
                            release 1.1's views
================ ========== ==================================================

The stage's tool lines were those of run R18, line for line, and its final
database was byte-identical to R18's (the GDS differs in its time stamp
only). Its final report gave setup +16.6 ps at SS and hold +6.4 ps at FF.

Both sign-offs passed, and every project script passed on each database:

.. code-block:: text

    SIGNOFF PASS iqeq: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS iqeq_eco1: 28 passed; not applicable: lock, antenna,
    rebuilt, levels, faults, record
    ECO 1: check_floorplan PASS (8 chains of 990 to 1,004 flops, spread
    1.39%), bitslice_report PASS, layout_targets PASS (SLVT 0.0%),
    RESET XCHECK PASS, SCAN FLUSH PASS (all 8 chains)

The lock is not applicable in a clone outside the project's folder; record
is not applicable under ``--record``, which wrote ECO 1's rows into
runs/signoff.csv and left release 1.0's unchanged. The ECO's figures are
those of run R18 in section 5: slack, slew, clocks, power, drop, goals and
frozen items alike.

``make chip`` on release 1.1's views (after ``make chip-reference``) placed
the two instances at R0 and MY, routed them with 0 violations, met every
chip budget at SS and FF (least margin +17.23 ps, hold of u_rx1's AHB
inputs at FF), and found the models within 1.61 ps of the ECO database's
own port figures (24 of 24, tolerance 5 ps).

The release run of the ECO's configuration followed, from the repository's
own folder with its build folder linked to R19's, at commit 156dae0, which
holds the recorded rows:

.. code-block:: text

    signoff run signoff/iqeq_eco1.toml -j 8 --release --out build/signoff/eco1_release
    PASS  lock         1 of 1 items passed, 0 s
    PASS  coverage     3 of 3 items passed (lines 99.711 %, branches 99.367 %, the bench's own runs)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iqeq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the README's release 1.1 table was compared line by line
with this run's report: slack, slew, clocks, power, drop, goals, frozen
items, coverage and mutants agree, and the scan, reset and layout rows come
from the project's scripts in ``make signoff`` above. Release 1.0's release
run stands in the record of run R15; its sign-off in R19 repeated R15's
recorded figures.

The picture runs/r19_eco1.png is ``make eco1-image`` on R18's final
database, which is byte-identical to R19's, scaled to 800 pixels and 64
colours with ImageMagick's ``convert``.

7. Weak and Open
================

* R19 built release 1.0 with ``make views-release`` and then ran ``make -j2
  signoff`` in the same build folder, at a later commit that changed only
  ECO 1's scripts, its sign-off configuration, the pending list and the
  specification, none of them an input of a release 1.0 stage; one ``make
  signoff`` from an empty folder, release 1.0's 2.5 hours included, was not
  run for this release.
* The rules of section 3 (50 ps, 150 ps, 25 um) were set from R17's and
  R18's misses, not derived; the bounds of section 4 hold whatever they
  pick.
* The new nets' wire capacitance in the placement session has no
  resistance; the slew step covers slew and capacitance, not setup or hold.
* Kept nets keep their wires but not their neighbours: coupling to new
  wires moved hold at FF by 0.5 ps on a kept path.
* Held clock shapes are widened on M3 and above only; on M2 new wires may
  still run at minimum spacing from a clock pin's landing.
