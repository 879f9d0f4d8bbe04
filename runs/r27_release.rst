.. ==========================================================================
.. r27_release.rst : run R27, releases 2.0 and 2.1 from one make signoff
.. ==========================================================================

###################################################################
R27: Releases 2.0 and 2.1 From One Invocation of ``make signoff``
###################################################################

1. Runs
=======

Run R27 built release 2.0 and release 2.1 from a fresh clone of commit
cee4633 with an empty build folder, in one invocation of ``make -j2 signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=6``, at 8 flow threads on this machine
(15 cores, 47 GB), from 18:16 to 22:30 on 2026-12-27 (4 h 13 min), alone
on the machine apart from run R27a. ``-j2`` lets release 2.1's chain (ECO
stage, views, kept-path timing) run beside release 2.0's views and
sign-off once release 2.0's final database exists; the flow's own targets
run one at a time (commit 7c2406a), and no stage hash depends on ``-j``.

Run R27a made release 2.1 with the same scripts (commit cee4633) on run
R25's build folder, whose release 2.0 databases ``make`` recognised as its
own, while R27 ran: ``make eco2``, ``make eco2-layers``, ``signoff run
signoff/iqeq_eco2.toml --only routing,drc -j 4``, ``make -j2 eco2-views
eco2-taps``, ``make chip-reference chip``, ``make chip-flat`` and ``make
release SIGNOFF_JOBS=6``, from 18:15 to 20:10.

2. Reroute With a Rule Check
============================

Run R26's sign-off found two corner spacings and one minimum area on M3
(routing) and one M3.S.6 marker (drc) on rerouted nets. The reroute routes
the changed nets in a scratch database in which every other net is a
special net with fixed shapes, and the router checks no corner spacing
against special shapes: on that scratch database ``drt::check_drc`` in a
box around both corners gave no marker, and on the spliced database it
gave both. The minimum area was a VIA23 of update_en's kept wire whose M3
had lost its wire to the trim.

``flow/eco2_route.tcl`` now works in rounds (``ECO2_ROUTE_ROUNDS``, 3 by
default). After each splice it runs the router's checker on the spliced
database, where every net is a regular one, in the 10 um tiles met by
every added or removed shape grown by 0.5 um, and on release 2.0's
database in the same boxes (``flow/eco2_route_check.tcl``).
``flow/eco2_route_rules.py`` compares the two lists. A new corner spacing
between a changed net and a held one widens the held shape by the corner
spacing less the layer's spacing, only within 40 nm of the marker, in the
next round's scratch database; any other new marker, or a keepout that
comes back, stops the stage, and so do markers left after the last round.
The trim now also drops a via whose upper or lower metal touches nothing
else (``flow/eco2_route_wires.py``). In run R27a:

.. code-block:: text

   Run time   416 s
   Router rule check of the result against release 2.0, in the boxes of the change
   Round 1: 8 markers on release 2.0, 10 on the result, 2 new, 2 keepouts added
     Corner Spacing   M3  86.2380 112.2170 86.2560 112.2190  net:u_input/_0201_ net:u_input/_0296_
     Corner Spacing   M3  94.6980 112.1230 94.7160 112.1230  net:u_regfile/_0841_ net:update_copy_n
   Round 2: 8 markers on release 2.0, 8 on the result, 0 new, 0 keepouts added
   Boxes for the rule check: 4, 1700 um2
   Nets whose wires differ from release 2.0: 35 (35 listed, 0 removed, 0 others)
   New VIA12 with their M1 enclosure inside the M1 of their pin: 13 of 13
   Release 2.0's VIA12 kept on pins of the change: 25
   M1 outside the cells, added 0 nm2 and removed 0 nm2
   Cells: 840879 in release 2.0, 840879 now, 0 added, moved or changed
   Detailed router, last pass: 0 violations
   check_antennas: 0 nets in violation

The two markers of round 1 are R26's two corner spacings; the minimum area
did not come back. update_en now keeps 8 of its 29 paths (9 in R26). The
stage took 14.7 minutes (``make eco2``), the reroute 416 s of them, beside
R27's clock tree stage.

The rule check was seen to fail. ``eco2_route_rules.py`` on copies of
R27a's reports stopped on an added minimum-area marker of update_en, on a
corner keepout that came back in the next round, and on a line that it
could not read; on the unchanged copies it passed:

.. code-block:: text

   eco2_route: 1 new rule markers cannot be repaired by a keepout, first Min Area on M3 at 95.0130 104.4450 95.0310 104.4630
   eco2_route: 1 new rule markers cannot be repaired by a keepout, first Corner Spacing on M3 at 86.2380 112.2170 86.2560 112.2190
   eco2_route: .../check_result.rpt line 25 not understood: garbage line

and the stage, run with ``ECO2_ROUTE_ROUNDS=1`` on R26's connected
database before the scripts were committed, stopped so:

.. code-block:: text

   eco2_route: new rule markers left after 1 rounds, see .../route/rules_1.txt

3. Release 2.1 on Run R25's Build (R27a)
========================================

``make eco2-layers`` passed (the XOR of the 19 GDS layers below V1 between
releases 2.0 and 2.1 is empty). ``signoff run signoff/iqeq_eco2.toml
--only routing,drc`` then passed both checks:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 886 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 1686 s
           note: the deck ran on 125 of the die's 621 windows; --seed draws others
           note: 53830 markers lie in 17 rules that stock blocks break too, and are not judged

``make chip-reference chip`` on R27a's views passed with 0 routing
violations, least chip margin +15.22 ps and every port figure of the
models within 2.92 ps of the block's own; ``make chip-flat`` passed (hold
-0.00 to +0.80 ps flat against alone, worst +2.93 ps at FF), as on R26's
views.

``make release SIGNOFF_JOBS=6`` (commit cee4633, with the README's
first edits of this record not yet committed) then ran ``signoff run
--release`` of both configurations, release 2.0 on R25's databases and
release 2.1 on R27a's:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   FAIL  frozen       8 of 9 items passed, 256 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL iqeq_eco2 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

The release bars allow no open row, so the frozen check's M1 item, which
``signoff/pending`` holds open with the reason ``tool:`` (section 5),
fails there; every other check of release 2.1 passed at the release bars,
routing and drc among them. R27's databases of both releases have R25's
and R27a's SHA-1 (section 4), so these verdicts stand for R27's.

4. Stages of Run R27
====================

The table gives each stage's wall time from the flow's stage stamps. The
databases that were compared have the SHA-1 of run R25 (release 2.0) and
of run R27a (release 2.1), so the flow repeated both exactly at 8 threads.

===================== ======= ======= =============================================
Stage                 R27     R25     Result of R27
                      (min)   (min)
===================== ======= ======= =============================================
synthesis             3.6     5.2     same
floorplan             1.6     2.5     same database (SHA-1 bd8d8125)
placement             7.0     17.2    same 3_4 database (8bafc545)
check, place report   2.0
clock tree and repair 24.6    31.8
routing               58.0    82.7    same routed database (05ca2a20)
final report          8.5     12.1
repair ECO, report    65.7    76.6    same final database (7e35830e) and netlist
views of release 2.0  7.2     8.1     LEF equal to release 2.1's
ECO 2 stage           22.0    (none)  same connected (0c970a9c) and final
                                      (a62f10ed) databases and netlist as R27a;
                                      SPEF equal but for its date line
views of release 2.1  7.4     (none)  Liberty, netlist, spare map and picture
                                      byte for byte R27a's
sign-off 2.0          37.7    40.9    beside release 2.1's chain; R25's figure
                                      includes the scripts
sign-off 2.1          44.4    (none)  from the end of release 2.1's views to its
                                      report; its scripts and the XOR ended at
                                      22:30
===================== ======= ======= =============================================

The ECO 2 stage shared the machine with release 2.0's views and sign-off
(``-j2``): its reroute took 603 s (416 s in R27a), in the same two rounds
with the same two keepouts. R25 shared its first 75 minutes with CI and
probes; R27 ran alone apart from R27a, which ended at 20:10.

5. Sign-off of Run R27
======================

The invocation ended with exit status 0. For release 2.0 it printed:

.. code-block:: text

   SIGNOFF PASS iqeq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and for release 2.1:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2335 s
   PASS  drc          3 of 3 items passed, 2154 s
   OPEN  frozen       8 of 9 items passed, 408 s
           fail layer/M1: 25 changes: g_spare[27].u_group.tie_aoi22 (wire new at 83.169 112.12), g_spare[27].u_group.tie_buf (VIA12 gone from 81.729 112.401), ... and 20 more [open: tool: ...]
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN iqeq_eco2 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because the clone lay outside the project's
usual folder, and ``record`` because ``--record`` writes runs/signoff.csv;
the file it wrote equals the committed one (R25's figures for release 2.0
and R26's for release 2.1, within the rounding of the file). The release
run of section 3 ran both.

Release 2.0's figures equal R25's: setup +28.4 / +160.6 / +222.5 ps and
hold +8.5 / +11.6 / +2.9 ps at SS / TT / FF in func and shift, 558,224 um
of wire, 49.78 mW, IR drop 0.80%, 53,826 stock DRC markers not judged.
Release 2.1's: setup +28.4 / +160.3 / +222.5 ps, hold +8.5 / +11.4 / +2.9
ps, 558,337 um of wire, 918,173 vias, 49.78 mW, IR drop 0.80%, slew 0 pins
over (worst 274.4 ps at SS), port skew 24.9 ps, bench 16 of 16, gatesim 24
of 24, mutants 96.7% and 95.0%, coverage 100% of lines and branches,
goals cells added, removed, moved and resized 0 and nets rerouted 35 (at
most 36), and 53,830 stock DRC markers not judged (4 more than release
2.0, in the 17 rules that ``signoff`` does not judge; section 8 reads
them).

The frozen check's M1 item is the one open row: it counts each VIA12 added
or removed, and the M1 piece kept on a tie net, as a change of M1, while
the layout XOR of the 19 GDS layers below V1, which ``make signoff`` ran
after the scripts, passed:

.. code-block:: text

   eco2_layers: PASS 19 held layers equal; not compared: M2 M2.PIN M3 M4 M4.LABEL M4.PIN M5 M5.LABEL M5.PIN M6 M7 M8 M9 M9.LABEL M9.PIN V1 V2 V3 V4 V5 V6 V7 V8

The project's four scripts passed on both releases. On release 2.1:

.. code-block:: text

   check_floorplan: scan chains                PASS  8 chains of 994/995/996/995/995/994/994/985 flops, spread 1.10% (at most 5%), 1 lockups, 0 flops off the chains , 49 spare flops apart
   layout_targets: signal layers          PASS  signal wires on M1, M2, M3, M4, M5, M6, M7; M8 and M9 carry power only
   RESET XCHECK PASS
   chain 5    994 flops  0 lockup  in phase    3055 bits  pass
   SCAN FLUSH PASS
   spare_check: table            PASS  0 of 40 pins off the nets of the table, 0 of 13 new nets with other pins, 12 spare cells used in groups 27, 28
   spare_check: revision value   PASS  0x03 read from the layout, 0x03 expected, 8 of 8 bits on one output only
   spare_check: PASS

M1 appears among the signal layers because of the two enclosure pieces
kept on tie nets (the record of run R26, section 4).

6. Release 2.0 Against Release 2.1
==================================

The table sets release 2.1 (run R27) beside release 2.0 (run R27, equal to
R25). The timing, power and IR figures are ``signoff``'s; slacks, power
and IR drop through the SRAMs rest on their typical-only views, so they
are estimates. The kept-path and clock-leaf figures are from ``make
eco2-taps`` in R27 (the same reports as R27a's).

=============================== ======================== ========================
Figure                          Release 2.0              Release 2.1
=============================== ======================== ========================
ECO stage run time              (none)                   22.0 min beside release
                                                         2.0's sign-off (R27a
                                                         alone but for R27: 14.7
                                                         min, reroute 416 s)
reroute rounds                  (none)                   2; round 1 found R26's
                                                         two corner spacings and
                                                         held two keepouts,
                                                         round 2 no new marker
nets rerouted                   (none)                   35 (goal at most 36)
cells changed                   (none)                   0 added, removed,
                                                         moved or resized
changed nets' wire (um)         M2 80.6, M3 105.0,       M2 100.2, M3 117.0,
                                M4 23.5, M5 14.4,        M4 71.5, M5 70.1,
                                M6 102.6, M7 39.4        M6 119.0, M7 0.4;
                                                         M1 0.044 (two kept
                                                         tie-via enclosures)
vias of the changed nets        V1 111, V2 270, V3 56,   V1 111 (36 added, 36
                                V4 13, V5 4, V6 2        removed), V2 352, V3
                                                         112, V4 35, V5 16, V6 4
layers touched                  (none)                   M1 (the two enclosure
                                                         pieces, mask unchanged),
                                                         V1 to M7
whole design wire length, vias  558,224 um, 917,999      558,337 um, 918,173
setup func, SS / TT / FF        +28.4 / +160.6 /         +28.4 / +160.3 /
                                +222.5 ps                +222.5 ps
hold func, SS / TT / FF         +8.5 / +11.6 / +2.9 ps   +8.5 / +11.4 / +2.9 ps
setup and hold shift            as func                  as func
new paths, worst                (none)                   setup +234.1 ps at SS,
                                                         hold +29.5 ps at FF
clock leaf 58 at SS, late       10 sinks, 397.0 to       11 sinks, 397.4 to
                                397.4 ps                 397.9 ps
clock leaf 58 at FF, late       239.9 to 240.4 ps        240.1 to 240.7 ps
clock pins, port skew           24.9 ps                  24.9 ps
scan chains                     994/995/996/995/995/     994/995/996/995/995/
                                993/994/985, 50 spare    994/994/985, 49 spare
                                flops apart              flops apart
power, workload at SS           49.78 mW                 49.78 mW
IR drop                         0.80%                    0.80%
slew, capacitance               0 over, worst 274.4 ps   0 over, worst 274.4 ps
routing, drc                    clean                    clean
LEF                             (reference)              byte for byte equal
=============================== ======================== ========================

The kept paths through the changed nets moved as in run R26 (its section
6): the worst change of setup is u_input/_0296_'s, from 427.4 to 338.8 ps
at SS, and no kept hold path lost more than 0.7 ps at SS or 0.3 ps at FF
(the copy's clock leaf, 35.3 to 34.6 and 12.0 to 11.7 ps).

7. Not Done and Open
====================

* Release 2.1's verdict is SIGNOFF OPEN, not PASS: the frozen check's M1
  item stays open as a ``tool:`` row, and ``signoff --release`` of
  ``signoff/iqeq_eco2.toml`` fails on it. The layout XOR below V1 stands
  in and passed.
* ``make release`` ran on R25's and R27a's databases, not on R27's build;
  the databases are the same by SHA-1.
* ``make chip`` and ``make chip-flat`` ran on R27a's views, which equal
  R27's byte for byte apart from the SPEF's date line and the GDS's date
  records (section 8).
* The reroute's rule check runs the router's checker in the boxes of the
  change only (4 boxes, 1,700 um2); ``signoff``'s routing and drc checks
  judged the whole database. It repairs only corner spacing against held
  wires.
* The four extra stock DRC markers of release 2.1 (53,830 against 53,826)
  lie in a rule that ``signoff`` does not judge, on vias of two rerouted
  nets (section 8); the ECO stage does not avoid that rule.
* The layout picture runs/r27_eco2.png is the one that R27 drew; it shows
  the cells, which equal R26's, not the wires.

8. Read After the Run
=====================

R27's and R27a's outputs were read further, with no stage run again.

Stock DRC markers. The sorted marker lists of R27's two ``signoff`` drc
checks (``violations.txt`` of release 2.0 and of release 2.1) differ
only by four markers that release 2.1 adds, and none that it removes. All four are V5.M6.AUX.2 (a V5 cut as wide as its M6 across
the wire), the rule that release 2.0 breaks 2,964 times, and each lies on
a VIA56 that the reroute added, found by its centre in the final DEF that
the frozen check writes:

.. code-block:: text

   V5.M6.AUX.2 103.632 57.536 103.656 57.568    read_bit3_drive_n  VIA56 ( 103644 57552 )
   V5.M6.AUX.2 106.608 57.344 106.632 57.376    read_bit3_drive_n  VIA56 ( 106620 57360 )
   V5.M6.AUX.2 106.608 57.536 106.632 57.568    read_bit3_drive_n  VIA56 ( 106620 57552 )
   V5.M6.AUX.2 91.68 111.936 91.704 111.968     update_copy        VIA56 ( 91692 111952 )

Release 2.0's 2,964 markers of the rule are left by the flow's own
routing, and the ECO stage, like the flow, does nothing to avoid the rule.
The windows of both checks are the same 125 (their GDS have the same
boxes).

Views of R27 and R27a. The GDS of both releases, read record by record,
are the same in R27's and R27a's build folders except for 110 library
and structure header records, which carry the dates; without the header
records their SHA-1 are equal (release 2.0 1e7ae9da5945, release 2.1 5bd0bafa781c). The
SPEF differ only in the ``*DATE`` line. The LEF, netlists, Liberty, SDC
and spare maps are equal byte for byte. ``make chip``, ``make chip-flat``
and ``make release`` therefore judged the same views and databases as R27
would have.

Frozen M1 item, tried again. ``signoff run signoff/iqeq_eco2.toml --only
frozen`` with signoff 1.6d on R27a's database (equal to R27's) took 206 s
and gave the same result: ports, pins, pin order, outline, placement, base
layers and clock tree passed, and layer/M1 counted 25 changes, the five
that it prints ``tie_aoi22 (wire new at 83.169 112.12)`` and ``VIA12 gone`` on
``tie_buf``, ``tie_flop``, ``tie_inv_a`` and ``tie_inv_b`` of group 27.
In the final DEF, group 27's tie_aoi22 net keeps only its M1 piece,
``M1 ( 83169 112120 0 ) ( * 112142 0 )``, the enclosure of the VIA12 that
release 2.0 had at (83169, 112131); it keeps the mask of M1 whole, and
the check counts it as a new wire.

Tried once more with the same version on the same database (output folder
``build/signoff/e5_frozen``): 190 s, the same eight items passed and the
same 25 changes of layer/M1, printed in the same words.

