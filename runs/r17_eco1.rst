.. ==========================================================================
.. r17_eco1.rst : runs R16 and R17, ECO 1 and release 1.1
.. ==========================================================================

###################################
R16 and R17: ECO 1
###################################

1. Change
=========

ECO 1 adds the saturation counter SAT_COUNT at offset 0x28 and sets ID to
0x49510002 (iqeq Interface Datasheet, sections 3.2, 4 and 9). It is made on
release 1.0's signed-off final database, the ``eco`` variant's 6_final.odb of
run R15, which make rebuilds from the committed files. The RTL, model and
bench changes are the patches eco/rtl.patch, eco/model.patch and
eco/bench.patch, which ``make eco1-source`` applies to a copy under
build/eco1/src. The patched RTL is synthesized with the release's script and
settings (``make eco1-synth``, flow variant eco1), and ``make eco1`` runs the
stage on top of release 1.0's database.

Run R16 is the development of that stage on a copy of run R15's build folder,
step by step, at 8 threads. Run R17 is the sign-off of both releases in a
fresh clone whose build folder held a copy of run R15's flow and views, at 8
threads. ``make -j2 signoff`` at commit 6c5b7d2 found every stage of release
1.0 up to date by its content hash, so it ran release 1.0's whole sign-off
again and started ECO 1's stages. ECO 1's stage was then stopped or failed
and was fixed three times (a copied reset inverter, ``reset_path``, which
OpenROAD lacks, and the missing bit-slice file of the final report's hook),
and once more after its final report (R17a, section 5). The last ``make
signoff-eco1 SIGNOFF_ARGS=--record`` at commit 1e4f7e9 found ECO 1's source
and synthesis up to date and ran the stage, the views and the ECO's whole
sign-off with the project's scripts. A build folder empty of release 1.0's
results was not used for this release, since release 1.0's stages alone take
2.2 hours.

2. Stage
========

The stage is ``make eco1`` (flow/eco1.mk). Each step runs in the flow's
environment at the flow's thread count, and the stage runs again only when
the content of one of its inputs changes.

==================== =========================================================
Step                 Work
==================== =========================================================
eco1_netlist.tcl     both synthesized netlists read into flat databases
eco1_cones.py        new registers found by name, changed registers from
                     eco/changed_registers.txt, their fan-in cones copied from
                     the new netlist into the start, dead cells swept, new
                     flops placed at their neighbours' mean, clocked from the
                     nearest free clk flop's leaf and stitched into the chains
eco1_place.tcl       repair of the new paths with every start cell and net held,
                     then detailed placement with every start cell LOCKED
eco1_nets.py         nets whose pins differ from the start, their wires removed
eco1_route.tcl       those nets routed with every other net's wires held
eco1_finish.tcl      router markers, layers, keep-out, antennas, fill
final report, GDS    the flow's own 6_report and gds steps on variant eco1
eco1_wires.py        every kept net's wires against the start, byte for byte
==================== =========================================================

Registers keep their names through synthesis, so the 24 new registers are
those of the new netlist that release 1.0's netlist lacks. Yosys maps each
module again from the changed RTL, and in run R16 18 unchanged modules, the
engine's multipliers among them, came out with other gates. A structural
comparison therefore called 2,581 registers changed, and the changed ones are
listed instead: core_rdata[15:0] and core_error of the register file, whose
read row and error decode the change alters. The list is checked by sign-off,
which proves the final netlist equal to the new netlist register by register.

A gate of the new netlist whose output net has the same name and the same
logic, gate for gate back to the same registers and ports, in release 1.0's
netlist is taken from the start database rather than copied. Without this the
copied reset inverters loaded the synchronizer flop u_rst_sync/q directly,
and its output slew of 125 ps cost every reset path 25 ps (setup -8.3 ps on
u_coef_store/u_queue_slice/q[97] in run R16's final report).

3. Cones and Bounds
===================

The cone copy reports these figures, which follow from the two netlists and
the start database alone.

=========================================== ========
Figure                                      Count
=========================================== ========
new registers                               24
changed registers                           17
cells copied, new registers included        462
start nets taken in place of copied gates   137
start cells in the changed registers' cones 364
start cells removed, driving nothing        205
start nets given new or fewer pins          418
=========================================== ========

The largest cones are the four lane saturation flags (rounding of a 32-bit
sum, about 35 cells each) and SAT_COUNT's increment, clear and stop logic.
The bounds of the ECO's sign-off goals are derived from these counts.

============== ======= =====================================================
Goal           Bound   Derivation
============== ======= =====================================================
cells_moved    0       every start cell is LOCKED during placement
cells_resized  0       the repair may not touch a start cell, and the stage
                       stops if one changed its master
cells_added    510     462 copied cells, and one hold buffer for each of the
                       48 scan hops that the 24 new flops add
cells_removed  364     every start cell of the changed registers' cones
nets_rerouted  1,950   one net for each added cell (510), the start nets the
                       cones touch (418), and two kept nets over each added
                       cell, whose wires on M1 to M3 may block its pins (1,020)
============== ======= =====================================================

4. Routing With the Kept Wires Held
===================================

Release 1.0's repair ECO draws every wire again, because the detailed router
takes up kept ordinary wires inside each routing window
(runs/eco_incremental.rst). ECO 1 routes only the changed nets in a scratch
copy of the patched database in which every other net's wires are held, and
copies the routed wires back into the patched database.

The table gives the attempts of run R16 on the cone copy of its first version
(620 new cells, 1,026 changed nets), all at 6 or 8 threads.

=== ======================================= ===================================
Try Held wires as                           Result
=== ======================================= ===================================
1   special wires, Liberty and SDC loaded   signal 11 in the global router's
                                            set-up (``initFastRoute``)
2   pins of one frozen block over the die   the global router saw none of them
                                            (0.6% of M2 in use); 5,954 markers
                                            after the first pass, 3,426 after
                                            eight; stopped
3   as 2, global route first                the global router skips nets that
                                            have wires; stopped
4   as 2, block placed before a global      30 overflow iterations with the
    route of every net                      held nets counted twice; stopped
5   as 2, block placed after that route     0 overflow, 7,877 markers after
                                            three passes; stopped
6   obstructions of one frozen block for    4,526, 1,429, 660, then 290 to 390
    each held net, special wires for the    markers from pass 20 to 28;
    global router                           stopped
7   as 6, and kept nets whose M1 to M3      1 marker after 64 passes (1,198 s),
    wires cross a new cell routed again     a short on M2 against a held wire
    (628 nets)
8   as 7 with a margin of 0.3 um            1,790 nets taken in, 8,823 markers
                                            after the first pass; stopped
9   as 7, and the three kept nets at the    0 markers (1,368 s); 88,255 kept
    marker                                  nets' wires identical to the start
=== ======================================= ===================================

The new cells stand where fillers stood, and the release's router had run
kept wires over those sites, so a new pin's only access points could lie
under a held wire. Tries 6 and 7 show that this, not congestion, kept the
router from converging. The stage therefore routes such kept nets again too,
and a marker against a held wire after the last pass puts that held net into
a second round (up to three). Clock nets are never taken in, because in
try 9 the ripped clock trunks moved hold at FF to -7.4 ps on paths that the
ECO does not touch.

A separate trial on 200 changed nets of release 1.0's database, routed as in
try 6 and checked with the router's own checker (``check_drc``) in windows
around the changed wires, found 18 corner and end-of-line markers between new
wires and held via landings that the router had passed. Routing the 14 held
nets involved again cleared them. That check is not part of the stage.

5. Run R17
==========

The ECO database of run R16 and the first one of run R17 (R17a) each showed a
fault in the final report on paths that the ECO does not touch, and the stage
was fixed and run again in the same clone each time. The table gives the
final report of each against release 1.0's (variant eco of run R15), from
the flow's own 6_report with the parasitics extracted from each layout.

======================= ============ ============ ============ ============
Figure                  Release 1.0  R16          R17a         R17
======================= ============ ============ ============ ============
setup, SS               +17.2 ps     -8.3 ps      -3.0 ps      -4.7 ps
hold, FF                +7.6 ps      -7.4 ps      -7.5 ps      +6.9 ps
cells added             -            602 + 18     462 + 23     462 + 23
nets routed             -            1,656        1,433        1,433
kept nets, wires same   -            88,255       88,343       88,343
======================= ============ ============ ============ ============

R16 copied the reset synchronizer's inverters (section 2) and routed clock
trunks again for its new cells (section 4). R17a took the inverters from the
start and held every clock wire, but the trunks gained capacitance from new
wires routed beside them at the minimum spacing, where the tree's own rule
keeps twice that: net7833 rose from 16.9 to 22.6 fF, clknet_1_1_0_clk by
6.3 fF and net7813 by 11.1 fF. In R17 the trunks' held shapes on M3 to M7
are widened by one spacing. In R17a 2,021 nets' capacitance changed through
coupling to new wires, since a kept wire keeps its shape but not its
neighbours.

R17's remaining miss is a reset path, u_rst_sync/q to
u_coef_store/u_queue_slice/q[97] at -4.7 ps. The start net rst, taken from
the start for the new reset logic of SAT_COUNT and sat_event, gained a branch
to those cells, and the slew at its first old load rose from 92.6 to 133.8 ps
(+14.1 ps of wire delay). The repair saw rst with its old wires only, so it
did not split the new loads off. The fix is to put the new loads of a kept
net behind a buffer of their own at the net's driver before the repair; it
was not run.

The stage's steps took these times in R17 (8 threads).

========================= =========
Step                      Minutes
========================= =========
netlists and cone copy    0.4
repair and placement      2.1
changed nets              0.2
routing, one round        19.9
fill and checks           0.5
final report and GDS      7.9
wire check                0.6
========================= =========

The router converged in one round: 5,771 markers after the first pass, 0
after the last, with 891 changed nets and 542 kept nets over new cells. The
wire check found all 88,343 kept nets' wires identical to the start's, byte
for byte, and it failed on release 1.0's own ECO database against its base
(43,024 of 89,356 nets differ), as a check must on a bad input.

6. Sign-off
===========

Release 1.0's whole sign-off in run R17 gave the same verdict as run R15:

.. code-block:: text

    SIGNOFF PASS iqeq: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

and every own script passed on it. The ECO's whole sign-off
(``signoff run signoff/iqeq_eco1.toml --record``) failed:

.. code-block:: text

    SIGNOFF FAIL iqeq_eco1 (not signed off): 12 passed; failed: gatesim,
    equiv, rtl, structure, crossings, frozen, routing, power, ir, drc, lvs,
    parasitics, slack, clocks, electrical, goals
    fail setup/func/SS: -0.004662 ns (at least 0), u_rst_sync/q$_DFF_P_/QN
        to u_coef_store/u_queue_slice/q[97]$_DFFE_PP_/D; 5 of 16481
        endpoints miss
    fail slew/func/SS: 14 pins over; worst eco1_cell702/A1 0.3855 ns
    fail slew/func/TT: 60.965 ps (at most 60),
        u_engine0/u_pi/pi[39]$_DFFE_PP_/CLK
    shorts: 1 shorts: clknet_5_19__leaf_clk_regs to u_regfile/net10371 on
        M4 at 151.848 76.956 um
    final.v:311912: ERROR: Cannot add cell `\u_filter/_129_' because a
        signal with the same name was already created

The table gives each miss and its cause.

============================ ================================================
Miss                         Cause
============================ ================================================
equiv, rtl, gatesim,         the cone copy named the new flops' output nets
structure, crossings,        after the new netlist's nets, and five of those
frozen, power, ir, goals,    names (u_filter/_129_ to _133_) are start cells'
parasitics                   names; Yosys refused the netlist and the SPEF
                             reader took the nets' nodes for pins
setup -4.7 ps                the kept net rst gained a branch (section 5)
14 slew pins, clock slew     the repair timed new nets with pin loads only,
61.0 ps at TT                and new wires coupled to a kept clock leaf
115 routing-rule markers,    new wires next to held ones: corner and
4 DRC markers                end-of-line spacing that the router does not
                             apply against obstructions
1 short on M4                between a clock trunk held at widened spacing
                             and a kept net routed again; the database shows
                             no overlap of the two nets' wires or pins, and
                             the cause was not found
scan flush                   the chain file gave the lockup latch a position
four-state reset             Icarus refused the patched RTL, whose flag
simulation                   pipeline had one bit assigned and the others
                             registered; the bench also expected ID
                             0x49510001
============================ ================================================

Passed: lock (N/A outside the project folder), design, bench (16 items, the
three power-up runs and sat_stop among them), coverage (100% of 691 lines and 316
branches), mutants (29 of 30, 19 of 20, the same two survivors as release
1.0), size (81,736 cells), placement, macros, grid, corners, constrained,
exceptions and sdc. Hold was met in both modes at every corner, worst +6.1
ps at FF. Of the own scripts, check_floorplan (8 chains of 990 to 1,004
flops, spread 1.39%), bitslice_report and layout_targets passed. ``make
chip`` on release 1.1's views passed, the models within 1.61 ps of the ECO
database's own figures.

After run R17 the cone copy names no new net after a start cell, the chain
file keeps '-' for the latch, the RTL patch assigns the flag pipeline in a
form that Icarus accepts, and the four-state simulation takes the expected
ID. That simulation then passed on the patched RTL in every release order,
and failed on it with release 1.0's ID. The ECO stage and its sign-off were
not run again, so the misses above stand. The figures that ``--record`` wrote
for iqeq_eco1 were not kept in runs/signoff.csv, since the run failed, and
``signoff run signoff/iqeq_eco1.toml --release`` was not run.

7. Next
=======

* New loads of a kept net behind a buffer of their own, and the repair timed
  with estimated wires on the new and changed nets.
* Held wires' spacing rules for the router (corner and end-of-line against
  obstructions), and the cause of the M4 short.
* Then the stage, the ECO's sign-off with ``--record``, and the release run.
