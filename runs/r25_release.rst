.. ==========================================================================
.. r25_release.rst : run R25, release 2.0 signed off in one invocation
.. ==========================================================================

########################################################
R25: Release 2.0, SIGNOFF PASS from One Clean Invocation
########################################################

1. Run
======

Run R25 built release 2.0 from a fresh clone of commit c068621 with an
empty build folder, in one invocation of ``make signoff
SIGNOFF_ARGS=--record`` at 8 threads: synthesis, floorplan, placement with
the spare groups and the revision field, clock tree, routing, the repair
ECO, fill, GDS and views, then the whole sign-off and the project's four
scripts. The flow scripts were those of run R24 (commit bdf86f6); the
commits between them changed only run records, the README, the
specification and the integration notes, and emptied ``signoff/pending``.
It ran on the machine of run R24 (15 cores, 47 GB), from 06:17 to 10:54,
277 minutes in all, with three CI runs (up to 8 jobs) and OpenSTA probes on
the machine during its first 75 minutes.

The invocation ended with exit status 0 and printed:

.. code-block:: text

   SIGNOFF PASS iqeq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and each of the four scripts printed its PASS (section 3). It is the first
single ``make signoff`` of release 2.0 that printed SIGNOFF PASS: run R24's
own verdict was SIGNOFF FAIL on three pending rows with nothing under them.

2. Stages
=========

The table gives each stage's wall time, read from the flow's stage stamps
and log files, beside run R24's.

===================== ======= ======= ==========================================
Stage                 R25     R24     Result of R25 against R24
                      (min)   (min)
===================== ======= ======= ==========================================
synthesis             5.2     5.5     same
floorplan             2.5     2.5     same database (SHA-1 bd8d8125)
placement             17.2    16.3    same 3_3 and 3_4 databases (e9a65d5f,
                                      8bafc545)
clock tree and repair 31.8    30.3
global route          18.3    16.7
detailed route        64.4    61.1    same routed database (9deccd2a)
final report          12.1    11.8
repair ECO            64.3    60.6    397 hold buffers, 2 registers off
                                      trunk nets, 6 port buffers, as in R24
final report of ECO   12.3    10.0    same filled database (7e35830e)
views                 8.1     6.7     see below
sign-off and scripts  40.9    33.7    97 figures of ``signoff`` equal R24's
===================== ======= ======= ==========================================

The flow took 3 h 56 min to views, against R24's 3 h 42 min; it shared
the machine with CI and the probes of ``make chip-flat`` for longer than
R24 did. Every database that the stages wrote and that was compared had
the SHA-1 of R24's, so the flow repeated R24 exactly at 8 threads. Of the
views, the LEF, netlist, Liberty models of SS and FF with their early-arc
libraries, both SDCs, the spare map and the picture are byte for byte
R24's. The SPEF differs only in its ``*DATE`` line, and the GDS only in
the date stamps of the library and its 109 structures (SHA-1 of every
other record equal, read by a short script that was not committed).

3. Sign-off
===========

``signoff``'s report.json holds 97 figures, and 96 equal R24's; the one
that differs is the simulation time of the RTL. Every figure of R24's
record therefore stands for R25:

* setup +28.4 / +160.6 / +222.5 ps at SS / TT / FF, hold +8.5 / +11.6 /
  +2.9 ps, in func and in shift;
* signal slew 0 pins over (worst 274.4 ps at SS against 320 ps), clock pin
  slew 22.8 ps at TT, port skew 24.9 ps at SS;
* 89,936 cells after synthesis, 91,084 placed, 12,075.8 um2 of standard
  cells, die 270.000 x 224.640 um (60,652.8 um2), 558,224 um of wire,
  917,999 vias;
* 49.78 mW at SS on the workload, IR drop 0.80% (estimates);
* DRC clean on 125 of 621 windows (53,826 markers in 17 rules that stock
  blocks break too, not judged), LVS clean;
* bench 16 of 16, gatesim 24 of 24, coverage 100% of lines and branches,
  mutants 96.7% and 95.0% (the two survivors of release 1.1).

``lock`` was not applicable because the clone lay outside the project's
usual folder, and ``record`` because ``--record`` writes
runs/signoff.csv rather than comparing it; the file it wrote equals the
committed one (R24's figures). The release run of section 4 ran both.

The project's four scripts passed: layout_targets (utilization 0.551,
outline 1.202:1, keep-out clean, 0 pins misplaced, 8 chains of 985 to 996
flops, spread 1.10%, bit slices 0.000 um and in order, macro data nets at
most 8.0 um, 0.0% SLVT, signals on M2 to M7), reset_xcheck (12 of 12
orders), scan_flush (all 8 chains) and spare_check (1,216 cells at their
sites, fixed, held, revision 0x02).

4. Release Run and Reports
==========================

With main's build folder linked to R25's, ``signoff run
signoff/iqeq.toml --release -j 8 --out build/signoff/release`` ran from the
project's folder at commit b55ed4d, with this record's document edits not
yet committed (36.4 minutes, beside ``make chip`` at 3 threads), and gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock compared the locked files, and record compared 18 figures with
runs/signoff.csv. The commits after c068621 changed CI, the chip reports
and the documents, not the flow's stage inputs.

On R25's build, ``make chip-reference`` and ``make chip`` passed: two
instances placed and routed with 0 violations, every chip path within
budget at SS and FF (least margin +15.22 ps, hold of u_rx1's AHB inputs at
FF), and the models within 2.92 ps of the block's own port figures (24 of
24). ``make chip-flat`` passed: no hold endpoint of the block fell inside
either instance (-0.00 to +0.80 ps; worst +2.93 ps at FF, +28.66 ps at SS),
and setup moved by -1.04 to +4.06 ps. ``make clock-targets`` gave 2 of 7
SRAM clocks in the 40 to 50 ps window at SS (28.1 to 55.2 ps in all) and
the east output registers 10.6 to 24.9 ps late. Each of these logs equals
R24's, apart from paths and times. The layout picture of runs/r24_units.png
stands for R25, whose final database has R24's SHA-1.

CI (``.ci/run`` with an empty HOME) ran alone on a clean clone of commit
b55ed4d at 8 jobs after R25 ended: 8 of 8 steps passed in 18.6 minutes
(model 68 s, function 164 s and the flow to placement 955 s side by side,
then the placement check 162 s beside the other checks of the placed
database).

5. Not Done or Not Checked
==========================

* Hold at FF holds by 2.9 ps, the least of any signed-off release. R25
  repeats R24 exactly, so the fall from the repair's view to the final
  report (7.1 ps) is still measured on one database only. ``make
  chip-flat`` found no hold endpoint that falls inside the two-instance
  chip, whose clock ports are ideal; a chip clock tree with a slower slew
  at the block's clock pin was not analysed.
* 5 of 7 SRAM clocks lie outside the plan's 40 to 50 ps window; every SRAM
  path meets its budget.
* The GDS was compared with R24's record by record with the dates left
  out, not by a layout XOR.
* The README's release table was compared with R25's report.json and the
  logs of its scripts, ``make chip``, ``make chip-flat`` and ``make
  clock-targets`` figure by figure; the figures of other runs that it
  names (R15, R20, R21, R22) were not read again.
