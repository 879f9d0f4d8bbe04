.. ==========================================================================
.. r26_eco2.rst : run R26, release 2.1 made in metal on release 2.0
.. ==========================================================================

###########################################################
R26: Release 2.1, ECO 2 in Metal on Release 2.0's Database
###########################################################

1. Run
======

Run R26 made release 2.1 on run R25's build folder, whose release 2.0
databases ``make`` recognises as its own (every stage of release 2.0
reported up to date, since the stage hashes follow content). The commands
were ``make eco2`` (commit 8c10b3b), ``make -j2 signoff-eco2
SIGNOFF_ARGS=--record`` (release 2.1's views and ``eco2-taps`` side by
side, then the sign-off run of ``signoff/iqeq_eco2.toml`` and the
project's four scripts with release 2.1's settings, ``ECO2_SCRIPT_ENV`` of
``flow/eco2.mk``), ``make eco2-layers``, and ``make chip-reference chip`` and ``make
chip-flat`` on release 2.1's views, at 8 threads (the chip at 3) on the machine of run
R25 (15 cores, 47 GB), from 15:49 to 17:29. Run R26a is the first database
of the same stage, before the fix of section 4.

It is not the single ``make signoff`` from a clean clone that signs off a
release: release 2.0's part of such a run takes about 4 h 40 min (run R25),
and it was not started. The commit of every script is given with each
result below.

2. The Change
=============

ECO 2 changes one rule and the revision (specification, section 14).
CTRL.UPDATE_EN takes effect per pair of symbols: a copy is loaded at each
bin -2048 that starts a symbol of parity 1 and held through that symbol
and the next, and the copy replaces UPDATE_EN in every dispatch condition.
STATUS bit 3 reads the copy, and ID reads 0x49510003.

The patch table ``eco/connections.tsv`` gives the 40 pin connections of
the change. Spare group 27 (9.5 um from the dispatch-term register
u_input/terms_s1[1]) holds the copy in 7 cells, spare group 28 (8 um from
the register file's read decode) merges it into read-data bit 3 in 5
cells, three pins of kept cells change net, and revision bit 0 moves from
its TIELO to its TIEHI. ``flow/eco2_apply.tcl`` resolves every net of the
table on release 2.0's database before it changes anything, and stops on
a pin that is not on the net that the table says it leaves.

3. Choosing the Spares
======================

Every kept net that gains a load was timed at SS and FF, in a session of
each corner, with the resizer's placement estimate on release 2.0's
database and on the connected database, before the spares were fixed
(``flow/eco2_taps.tcl``). Two findings changed the choice:

* The CTRL register (u_regfile/update_en) is clocked 244.6 ps after the
  clock port at FF, and the copy's leaf (clknet_leaf_58_clk_regs) at
  309.5 ps. The path from update_en through the AOI22 and NOR2 into the
  copy held by 3.6 ps at FF. Group 27's BUFx4 was put on that input, and
  the path then held by 19.9 ps in the same estimate.
* Group 28's NOR2 drove the 70 um to the read-data register
  u_regfile/core_rdata[3] with a slew of 265 ps at SS, against the 320 ps
  limit. Group 28's BUFx4 now drives it (117 ps in the estimate).

No kept path lost more than 36 ps of setup (u_regfile/_0544_, a STATUS
decode net, from 320.9 to 285.1 ps at SS), and no kept hold path lost more
than 0.9 ps at FF in the estimate. Section 6 gives the same nets on the
routed databases.

4. Metal Reroute
================

``flow/eco2_route.tcl`` routes only the nets of the change. In a scratch
database read from a DEF, every other net becomes a special net with its
wires and vias as fixed shapes, which the router neither moves nor rips
up. A net that only gains a pin keeps its whole wire and gets a branch to
the nearest part of it, so the other sinks of the clock leaf and of the
reset and scan-enable leaves keep their wires and delays. New nets are
routed whole, and the spare tie nets, left with only their TIELO, lose
their wires. The routed paths alone are copied back into the connected
database, and the stage stops if any other net's pins or wires differ from
release 2.0's, if a wire is added on M1, or on a router or antenna
violation. Release 2.0 has no metal fill (the platform sets none, and the
final database holds 0 fill shapes), so there is no fill to redo.

Run R26a, the first database of the stage (commit ae97ddf), routed with 0
violations and 0 antenna nets in 245 s, but two checks found faults in it:

* The layout XOR of the two releases' GDS (``flow/eco2_layers.py``) failed
  on M1 by 0.002124 um2, in twelve pieces of 18 x 11 nm: five new VIA12s
  whose M1 enclosure (22 nm tall) stood past the end of a cell pin, and
  seven old VIA12s of the spare tie nets that had done the same and were
  gone. The mask of M1 therefore differed, which a change in V1 and above
  must not do.

  .. code-block:: text

     19/0     M1            3045516    3045515     0.002124
     eco2_layers: FAIL layer 19/0 (M1) differs over 0.002124 um2, first near 81.252 112.095

* ``signoff``'s routing check found two violations that the router of the
  scratch database, where the held nets are special, had not reported:

  .. code-block:: text

     fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: u_input/_0201_ and update_copy at 86.247 112.218 um
     fail rules/Min_Area/M3: 1 in .../routing/violations.txt: update_en at 95.013 104.445 um

The router keeps a via-in-pin enclosure inside the box around an ASAP7 pin,
not inside its M1 bars, and on the L-shaped pins it put via centres on the
edge of a bar. The routing session now reads work-folder copies of the cell
LEFs in which each signal pin keeps only its tallest bar, so every new
VIA12 lands inside a bar. Every pin that a changed net reaches keeps its
release 2.0 VIA12 as that net's access: the via is held in the scratch
database, its M2 is an anchor pin of the net, and the splice puts it back
into the net's wire. Where a removed tie via's M1 enclosure stood outside
its cell (u_tie_aoi22 of group 27 and u_tie_nor2_b of group 28), an M1 wire
covering exactly that enclosure stays on the tie net. The splice now stops
on a new via outside its pin and on any change of the M1 mask that it
estimates from the cells' LEF; run on R26a's routing it stopped with 18
problems. The routing of run R26 (commit 8c10b3b) ended so:

.. code-block:: text

   Run time   252 s
   Nets whose wires differ from release 2.0: 35 (35 listed, 0 removed, 0 others)
   M1 wire or patch shapes added or removed: 2, of them 2 the M1 of a removed VIA12 kept on a tie net
   VIA12, and so M1 enclosures, added 36 and removed 36
   New VIA12 with their M1 enclosure inside the M1 of their pin: 13 of 13
   Release 2.0's VIA12 kept on pins of the change: 25
   M1 outside the cells, added 0 nm2 and removed 0 nm2
   Cells: 840879 in release 2.0, 840879 now, 0 added, moved or changed
   Detailed router, last pass: 0 violations
   check_antennas: 0 nets in violation

and the layout XOR of the two GDS files (``make eco2-layers``) passed:

.. code-block:: text

   19/0     M1            3045516    3045518     0.000000
   eco2_layers: PASS 19 held layers equal; not compared: M2 M2.PIN M3 M4 ... V1 V2 ... V8

Nets that only gain a pin keep their wires: the clock leaf kept 63 of its
63 paths and gained 0.76 um, the reset leaf net6519 kept 244 of 244 and
gained 7.4 um, and the scan-enable leaf net7645 kept 290 of 290 and gained
1.4 um. update_en, which lost the dispatch gate's pin, kept 9 of its 29
paths. read_bit3_drive_n, from group 28's buffer to the read-data gate, is
the longest new net at 109.8 um.

5. Release 2.0 Against Release 2.1
==================================

The table sets release 2.1 (run R26) beside release 2.0 (run R25). The
timing, power and IR figures are ``signoff``'s; slacks, power and IR drop
through the SRAMs rest on their typical-only views, so they are estimates.

=============================== ======================== ========================
Figure                          Release 2.0, run R25     Release 2.1, run R26
=============================== ======================== ========================
ECO stage run time              (none)                   16.4 min: copy and
                                                         apply 0.2, reroute
                                                         4.2, final report
                                                         11.6, GDS 0.4
nets rerouted                   (none)                   35 (goal at most 36)
cells changed                   (none)                   0 added, removed,
                                                         moved or resized
changed nets' wire (um)         M2 80.6, M3 105.0,       M2 100.2, M3 117.1,
                                M4 23.5, M5 14.4,        M4 71.5, M5 70.0,
                                M6 102.6, M7 39.4        M6 119.0, M7 0.4;
                                                         M1 0.044 (two kept
                                                         tie-via enclosures)
vias of the changed nets        V1 111, V2 270, V3 56,   V1 111 (36 added, 36
                                V4 13, V5 4, V6 2        removed), V2 353, V3
                                                         114, V4 33, V5 16, V6 4
layers touched                  (none)                   M1 (the two enclosure
                                                         pieces, mask unchanged),
                                                         V1 to M7
whole design wire length        558,224 um               558,337 um
setup func, SS / TT / FF        +28.4 / +160.6 /         +28.4 / +160.3 /
                                +222.5 ps                +222.5 ps
hold func, SS / TT / FF         +8.5 / +11.6 / +2.9 ps   +8.5 / +11.4 / +2.9 ps
setup and hold shift            as func                  as func
new paths, worst                (none)                   setup +234.1 ps at SS,
                                                         hold +29.5 ps at FF
clock leaf 58 at SS, late       10 sinks, 397.0 to       11 sinks, 397.4 to
                                397.4 ps                 397.9 ps
clock pins, port skew           7,955 pins, 24.9 ps      7,956 pins, 24.9 ps
scan chains                     994/995/996/995/995/     994/995/996/995/995/
                                993/994/985, 50 spare    994/994/985, 49 spare
                                flops apart              flops apart
power, workload at SS           49.78 mW                 49.78 mW (49.7811
                                                         against 49.7799)
IR drop VDD / VSS               0.80% / 0.70%            0.80% / 0.70%
slew, capacitance               0 over, worst 274.4 ps   0 over, worst 274.4 ps
LEF                             (reference)              byte for byte equal
=============================== ======================== ========================

6. Kept Paths on the Changed Nets
=================================

``make eco2-taps`` timed every net of the change, one session a release,
mode and corner, with each release's extracted wires. The table gives the
worst slack of the paths through each kept net in func mode, release 2.0
against 2.1 (ps), and then the new nets. u_input/_0296_ and _0003_ are the
parity register's next state and inverted output, u_input/_0148_ is
expected[10]'s QN (the new flop's SI), u_regfile/_0544_ and _1020_ decode
register index bits 3:2 = 11 and 5:4 = 00, u_regfile/net4902 is the other
registers' bit-3 term, and the last row stands for the registers on the
copy's clock leaf. Shift mode gives the same hold slacks on these nets
(its setup has the 10 ns period), and its scan paths through the new flop
hold by 54.6 ps (into its SI) and 68.9 ps (out of its QN) at SS and by
23.3 and 29.5 ps at FF.

======================== =============== =============== =============== ===============
Net                      Setup SS        Setup FF        Hold SS         Hold FF
                         2.0 / 2.1       2.0 / 2.1       2.0 / 2.1       2.0 / 2.1
======================== =============== =============== =============== ===============
u_input/_0296_           427.4 / 338.7   681.1 / 636.4   87.2 / 113.6    39.7 / 52.8
u_input/_0003_           673.9 / 642.1   812.7 / 801.2   47.2 / 61.0     20.3 / 26.9
update_en                801.2 / 746.5   882.8 / 856.2   62.6 / 97.2     24.1 / 40.7
net6519 (reset leaf)     193.8 / 189.3   510.0 / 507.1   297.0 / 299.3   146.6 / 147.8
u_input/_0148_           620.0 / 618.4   787.8 / 786.9   53.9 / 54.6     22.8 / 23.3
u_regfile/_0544_         306.6 / 291.8   595.3 / 591.2   251.6 / 256.5   122.9 / 125.3
u_regfile/_1020_         346.3 / 326.7   646.0 / 635.1   229.8 / 242.9   113.8 / 120.2
u_regfile/net4902        248.7 / 234.1   578.5 / 571.3   216.4 / 219.9   101.9 / 107.6
clock leaf 58 registers  199.6 / 199.0   506.5 / 506.2   35.3 / 34.6     12.0 / 11.7
======================== =============== =============== =============== ===============

The scan-enable leaf net7645 and the revision net are held constant in
both modes, so no path is timed through them; net7645's worst slew went
from 174.6 to 179.8 ps at SS. The worst slew of the read-data term went
from 203.2 to 20.7 ps, since it now drives 3 um to group 28 in place of
the 70 um to the register. Of the new nets, the worst setup at SS is
234.1 ps (read_bit3_drive_n) and the worst hold at FF 29.5 ps
(update_copy_n, the copy's QN); the path from update_en through the
buffer into the copy holds by 40.7 ps at FF. The clock leaf's 11 sinks
arrive at SS from 397.4 to 397.9 ps (10 sinks, 397.0 to 397.4 ps, in
release 2.0), a spread of 0.5 ps, and at FF from 240.1 to 240.7 ps (239.9
to 240.4).

7. Sign-off
===========

The sign-off run of ``signoff/iqeq_eco2.toml`` on the final database of
run R26 (commit 8c10b3b, with ``--record``) ended:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 2307 s
           fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: u_input/_0201_ and u_input/_0296_ at 86.247 112.218 um, u_regfile/_0841_ and update_copy_n at 94.707 112.123 um
           fail rules/Min_Area/M3: 1 in .../routing/violations.txt: update_en at 95.013 104.445 um
   FAIL  drc          3 of 4 items passed, 1410 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (94.71, 112.12) in iqeq; stock blocks have none
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL iqeq_eco2 (not signed off): 26 passed; failed: routing, drc; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Equivalence with the resynthesized patched RTL and the rtl check against
the patched RTL passed (7,997 registers' next states, clocks and resets
proved; DR-17), as did the bench (16 of 16), gate-level simulation (24 of
24), mutants (96.7% and 95.0%, the two survivors of release 2.0), coverage
(100% of lines and branches, 99.7% and 99.4% from the bench list alone),
slack (36 of 36), clocks, electrical, LVS, power and IR. The frozen check
passed ports, pins, pin order, outline, placement, base layers and the
clock tree (its one exception is the copy's flop), and failed only on M1,
which counts each VIA12 as a change of M1; that row stands in
``signoff/pending`` with the reason ``tool:``, and the layout XOR stands in
for it (section 4). The three routing misses and the DRC marker are real
faults of the reroute: its router holds every other net as special shapes
and checked corner spacing only among the changed nets, and the trim of
update_en, which kept part of its wire, left an M3 piece under minimum
area. They stand in ``signoff/pending`` too, so the configuration's verdict
with the pending rows is SIGNOFF OPEN, not PASS. R26a had the minimum-area
miss and one corner spacing, at the same place with update_copy.

The project's four scripts passed on release 2.1 with its settings
(``ECO2_SCRIPT_ENV``). M1 appears among the signal layers because of the
two enclosure pieces kept on tie nets (section 4):

.. code-block:: text

   check_floorplan: scan chains                PASS  8 chains of 994/995/996/995/995/994/994/985 flops, spread 1.10% (at most 5%), 1 lockups, ...
   layout_targets: signal layers          PASS  signal wires on M1, M2, M3, M4, M5, M6, M7; M8 and M9 carry power only
   layout_targets: PASS
   reset_xcheck: netlist /work/main/build/flow/results/asap7/iqeq/eco2/6_final.v
   RESET XCHECK PASS
   chain 5    994 flops  0 lockup  in phase    3055 bits  pass
   SCAN FLUSH PASS
   spare_check: table            PASS  0 of 40 pins off the nets of the table, 0 of 13 new nets with other pins, 12 spare cells used in groups 27, 28
   spare_check: revision value   PASS  0x03 read from the layout, 0x03 expected, 8 of 8 bits on one output only
   spare_check: PASS

``make chip`` on release 2.1's views passed in 5.9 minutes: 0 routing
violations, least chip margin +15.22 ps, and every port figure of the
models within 2.92 ps of the block's own (``compare_ports: every figure
within 5.0 ps``), as on release 2.0's views. ``make chip-flat`` then timed
the block's own endpoints alone and flat in both instances of that chip at
SS and FF in 4.5 minutes and passed: no hold endpoint fell (-0.00 to
+0.80 ps, worst +2.93 ps at FF), and setup moved by -1.04 to +4.06 ps.

.. code-block:: text

   compare_flat: ff hold: u_rx1 worst 2.93 ps over 2366 endpoints; 2264 shared, change -0.00 to +0.80 ps (largest fall at g_pipe[1].u_pipe_slice/q[19]$_DFFE_PP_/D)
   compare_flat: PASS

The DR-16 and DR-19 runs were seen to fail on release 2.0's RTL with the
patched bench and cases:

.. code-block:: text

   fail run/test=update_pairs: BENCH FAIL: AHB read of 0x0001c (stim line 2116): hrdata 0x00000000, expected 0x00000004 (clk edge 10538)
   fail run/test=update_stop: BENCH FAIL: AHB read of 0x0000c (stim line 2104): hrdata 0x00000007, expected 0x0000000f (clk edge 10294)

and both fail when the model replays them with the copy loaded at every bin
-2048 or at the parity-0 bin, and update_stop when the copy survives a core
reset. The spare check (DR-20) failed on three edited copies of the
connected database and on the right one told to expect 0x02:

.. code-block:: text

   spare_check: table            FAIL  1 of 40 pins off the nets of the table, ...
   spare_check:   line 34: g_spare[27].u_group/u_inv_a/A on g_spare[27].u_group/tie_inv_a, update_load_n in the table
   spare_check: spare inputs     FAIL  1 of 1277 gate inputs off the own tie of their gate
   spare_check:   g_spare[27].u_group/u_nand2_b/A on update_copy with drivers {g_spare[27].u_group/u_inv_b/Y}, ...
   spare_check: revision value   FAIL  0x02 read from the layout, 0x03 expected, 8 of 8 bits on one output only
   spare_check: revision value   FAIL  0x03 read from the layout, 0x02 expected, 8 of 8 bits on one output only

8. Not Done and Open
====================

* Release 2.1 is not signed off. The three routing misses and the DRC
  marker of section 7 stay open, and the fix of the reroute was not made
  in this run.
* ``signoff run signoff/iqeq_eco2.toml --release`` was not run: it allows
  no open row, and release 2.1 has four.
* No clean single ``make signoff`` built both releases: release 2.1 was made
  on run R25's build, which ``make`` recognised as its own.
* The layout XOR ran as ``make eco2-layers``; ``make signoff`` runs it after
  the scripts since commit 86de050, which came after this run's
  sign-off had started.
* The mutant draws put no mutant in the copy's logic (section 7 of the
  README's weaknesses).
