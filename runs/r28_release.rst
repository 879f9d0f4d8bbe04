.. ==========================================================================
.. r28_release.rst : runs R28 and R28a, release 3.0 implemented afresh
.. ==========================================================================

###########################################################
R28: Release 3.0, Release 2.1's Function Implemented Afresh
###########################################################

1. Runs
=======

Run R28 implemented release 3.0 from synthesis to views on the project's
own checkout, in one invocation of ``make views`` at 8 flow threads, from
00:20 to 02:48 on 2026-12-28, with an empty build folder. Its stage inputs
are those of commit c32cb54: the RTL with the UPDATE_EN copy as an
input-stage register, STATUS bit 3 and ID 0x49510003, and the clock-tree
script that sets each SRAM's lead at FF. ``make signoff
SIGNOFF_ARGS=--record`` then found every stage up to date and ran the
sign-off and the four scripts, from 02:54 to 03:24.

Run R28a is the repair ECO run again on R28's routed database with the
ECO script of commit 493f665, which section 4 describes: ``make signoff
SIGNOFF_ARGS=--record`` from 03:25, which found synthesis to the final
report up to date and ran the ECO stage, its final report, the views, the
sign-off and the scripts. R28a's database is release 3.0's.

Run R27b tried the README's recipe for releases 2.0 and 2.1 (section 7).
CI and the reports of section 5 shared the machine with these runs.

2. Stages
=========

The table gives each stage's wall time in run R28, read from the flow's
stage stamps and logs, beside run R25 (release 2.0).

===================== ======= ======= ==========================================
Stage                 R28     R25     Result of R28
                      (min)   (min)
===================== ======= ======= ==========================================
synthesis             3.5     5.2     89,992 cells
floorplan             1.2     2.5     die 270.000 x 224.640 um, as R25
placement             9.1     17.2
placement checks      2.1
clock tree and repair 22.4    31.8    2,459 hold buffers, SRAM leads 40.7 to
                                      53.5 ps at FF
global route          11.8    18.3    overflow 0
detailed route        36.4    64.4    0 violations
final report          7.0     12.1    setup +7.5 ps at SS, hold +2.6 ps at FF
repair ECO            41.7    64.3    68 hold buffers, 6 port buffers
final report of ECO   7.7     12.3    setup +12.9 ps at SS, hold +8.0 ps at FF
views                 5.1     8.1
sign-off and scripts  30      40.9    SIGNOFF FAIL on one shift hold endpoint
===================== ======= ======= ==========================================

The flow took 2 h 28 min to views against R25's 3 h 56 min. Both ran at 8
threads, and R25 shared the machine with CI and probes for its first 75
minutes; no other cause was looked for.

3. Sign-off of Run R28
======================

``signoff`` gave:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 827 s
           fail hold/shift/SS: -0.006179 ns (at least 0), scan_in[0] to u_ahb/hrdata[20]$_DFFE_PP_/SI; 1 of 16481 endpoints miss, by 0.006179 ns in all
   SIGNOFF FAIL iqeq (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, and so did the four scripts: layout_targets,
reset_xcheck (28 runs on the RTL and 28 on the hand-off netlist),
scan_flush (all 8 chains) and spare_check (revision 0x03 read from the
layout).

The port budgets count from the register at the mean arrival of each clock
(``at_mean_arrival``). The clock-tree stage writes them with the register
that it found at the mean on placement parasitics, and every later stage
and the ECO read that file. Sign-off chooses the register again on the
extracted wires. For scan_in[0], whose chain starts at hclk registers,
the two choices put hold more than 16 ps apart: the ECO's view gave at
least +10.5 ps (its worst hold at SS), and sign-off's shift view at SS
-6.2 ps. The failing path runs from scan_in[0] through two hold buffers to the scan input of u_ahb/hrdata[20], captured by
hclk at 412.2 ps, with scan_in[0]'s input delay counted from clk's register
at the mean, 343.8 ps. A probe that read the flow's constraints afresh on
R28's final database gave -8.5 ps for the same endpoint in the flow's own
view, so the ECO could have seen it.

4. Fix and Run R28a
===================

The ECO now reads the floorplan's constraints, which have no reference
registers, and sources the block's constraints again once the routed wires
are extracted, so that it chooses the registers at the mean as sign-off
does. Its view before repair then showed hold -8.3 ps at SS, and it added
77 hold buffers where R28's added 68.

The same ECO steps each SRAM clock buffer that lies outside the window at
FF one size towards it, and keeps the new size if the lead comes nearer the
middle of the window:

.. code-block:: text

   eco: u_coef_store/u_coef0/u_macro clock buffer kept at BUFx6f, 43.6 ps early at fast
   eco: u_corr_store/u_corr0/u_macro clock buffer BUFx6f to BUFx5, 56.8 to 49.4 ps early at fast
   eco: u_profile/u_prof/u_macro clock buffer BUFx4 to BUFx5, 42.1 to 47.2 ps early at fast

``make signoff SIGNOFF_ARGS=--record`` then printed, for run R28a:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 716 s
   SIGNOFF PASS iqeq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the four scripts passed: layout_targets, reset_xcheck (56 runs),
scan_flush (all 8 chains) and spare_check (revision 0x03). Hold at SS in
shift went from -6.2 to +13.9 ps. Setup at SS fell from +12.9 to +1.6 ps,
on a register path of the engine (u_engine0/step_valid[16] to
u_engine0/u_coef_pipe2/q[38]), which no port budget reaches. The ECO draws
every signal wire again, and why this path lost 11 ps was not looked into.
The record file was written with R28a's figures.

``make release SIGNOFF_JOBS=6`` (``signoff run signoff/iqeq.toml
--release``) then ran on R28a's build from the project's folder, from
04:59 to 05:29, with the documents of this record not yet committed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5. Release 3.0 Beside Releases 2.0 and 2.1
==========================================

The table sets release 3.0 (run R28a) beside release 2.0 (run R25) and
release 2.1 (run R27). The timing, power and IR figures are ``signoff``'s;
slacks, power and IR drop through the SRAMs rest on their typical-only
views, so they are estimates.

=============================== ================= ================= =================
Figure                          2.0 (R25)         2.1 (R27)         3.0 (R28a)
=============================== ================= ================= =================
cells after synthesis           89,936            as 2.0            89,992
cells placed                    91,084            as 2.0            91,134
standard-cell area (um2)        12,075.8          as 2.0            12,079.1
die (um), area (um2)            270.000 x 224.640 as 2.0            270.000 x 224.640
                                60,652.8                            60,652.8
utilization at floorplan        0.551             as 2.0            0.552
setup func SS / TT / FF (ps)    +28.4 / +160.6 /  +28.4 / +160.3 /  +1.6 / +163.3 /
                                +222.5            +222.5            +224.5
setup shift SS (ps)             +28.4             +28.4             +38.8
hold func SS / TT / FF (ps)     +8.5 / +11.6 /    +8.5 / +11.4 /    +19.3 / +16.1 /
                                +2.9              +2.9              +7.1
hold shift SS / TT / FF (ps)    as func           as func           +13.9 / +12.8 /
                                                                    +7.1
worst setup path, SS            (record of R24)   as 2.0            u_engine0/
                                                                    step_valid[16] to
                                                                    u_coef_pipe2/q[38]
worst hold path, FF             scan input in     as 2.0            u_coef_store/
                                u_engine0/                          u_coef_pipe0/q[10]
                                u_update                            to u_engine0/
                                                                    u_coef_pipe0/q[10]
hold buffers (census)           3,038             as 2.0            3,071
SRAM clock lead at FF (ps)      21.7 to 32.3      as 2.0            43.4 to 54.4
SRAM clock lead at SS (ps)      28.1 to 55.2      as 2.0            69.4 to 102.9
SRAM bare input hold at FF (ps) -11.2 to 16.5     as 2.0            14.7 to 39.4
SRAM input setup at SS (ps)     81.1 to 192.5     as 2.0            70.0 to 132.2
port registers at SS (ps)       -23.8 to +24.9    as 2.0            -21.7 to +32.4
port skew (signoff, SS)         24.9 ps           24.9 ps           32.4 ps
scan chains (flops)             994 to 996, 985   994 to 996, 985   993 to 996, 985
wire (um), vias                 558,224, 917,999  558,337, 918,173  559,496, 921,141
power, workload at SS           49.78 mW          49.78 mW          49.77 mW
IR drop                         0.80%             0.80%             0.80%
slew                            worst 274.4 ps    worst 274.4 ps    worst 282 ps
stock DRC markers (not judged)  53,826            53,830            53,917
flow to views (min)             236               (ECO 2: 22)       148 (R28), ECO
                                                                    and views again
                                                                    66 (R28a)
=============================== ================= ================= =================

Release 2.0's SRAM and port-register figures are those of ``make
clock-targets`` on R25's database; release 2.1 keeps release 2.0's clock
tree but for the copy's leaf. The five worst endpoints of each path group, by mode
and corner, are in the record Worst Paths of Run R28a (``make
worst-paths`` on R28a's database).

On R28a's views ``make chip-reference`` and ``make chip`` passed: two
instances placed and routed with 0 violations, every chip path within
budget at SS and FF (least margin +17.12 ps, hold of u_rx1's AHB inputs at
FF), and the models within 5.0 ps of the block's own port figures.
``make chip-flat`` passed: flat in both instances, setup at SS moved by
-1.11 to +2.06 ps (worst +0.54 ps in u_rx1) and hold at FF by -1.00 to
+0.86 ps (worst +7.90 ps).

6. Clock Targets and Hold Buffers
=================================

``make clock-targets`` gave these SRAM figures on R28a's database. The
lead is the slice registers' mean arrival less the SRAM's clock pin, and
the bare input hold is the worst hold slack into the SRAM less the delay of
hold buffers on it, of which there are none.

================ ======== ======== ========== ========== =========
SRAM             lead FF  lead SS  input hold input      R25 bare
                 (ps)     (ps)     FF, bare   setup SS   hold FF
                                   (ps)       (ps)       (ps)
================ ======== ======== ========== ========== =========
u_coef0          43.4     79.4     14.7       132.2      11.5
u_coef1          47.2     83.5     17.7       120.6      16.1
u_coef2          50.9     102.9    20.7       105.0      -2.5
u_corr0          49.1     85.4     28.8       101.0      -11.2
u_corr1          54.4     84.0     25.1       106.6      10.3
u_buf            49.0     82.9     39.4       101.1      16.5
u_prof           47.0     69.4     25.0       70.0       -10.3
================ ======== ======== ========== ========== =========

Six of the seven leads lie in the window of 45 to 55 ps at FF. u_coef0
stays at 43.4 ps, since its buffer was kept when the next size did not
bring it nearer. No SRAM input has a hold buffer, where R25 had 289 on
three SRAMs. The leads at SS run from 69.4 to 102.9 ps, wider than the
75 to 92 ps that the plan expected, and every SRAM input keeps at least
70.0 ps of setup there.

The clk port registers keep their inputs within 21.7 ps of the mean at SS
and 19.5 ps at FF. Eleven of the 76 output registers, on the east edge,
lie more than 30 ps after the mean at SS, up to 32.4 ps, against the plan's
30 ps (R25: 10.6 to 24.9 ps), and all lie within 24.4 ps at FF. ``signoff``'s clocks
check, which allows 50 ps, passed with 32.4 ps.

``make hold-census`` counted the hold buffers by class:

======================================= ======= ======= =======
Class                                   R25     R28     R28a
======================================= ======= ======= =======
scan shift, into SI or a lockup latch   1,160   1,099   1,101
SRAM inputs                             289     0       0
input ports                             288     325     332
output ports                            0       2       2
scan shift and register path, one chain 109     69      69
crossings between hclk and clk          14      33      33
register paths, one clock               1,178   1,534   1,534
total                                   3,038   3,062   3,071
======================================= ======= ======= =======

The SRAM input buffers are gone, and the register paths of one clock gained
356, whose cause was not looked for. The census counts the cells named
``hold*``; R25's final report, which counts by another rule, gave 3,043. The slice columns keep their
top-to-bottom chain order: the bit-slice report gives 2,430 registers at
their sites (worst 0.000 um), 0 of 52 columns out of order, and macro data
nets at most 8.2 um against 40 um. The UPDATE_EN copy
(u_input/status_update) is flop 780 of chain 5.

7. The Recipe for Releases 2.0 and 2.1 (R27b)
=============================================

The README's recipe for the older releases was tried in a clone of commit
3876c2d at /var/cache/iqeq-rel21, outside the project's parent folder, from
00:31 to 02:48: ``make signoff SIGNOFF_JOBS=4``, then ``make release
SIGNOFF_JOBS=4``. To save about four hours of machine time the build folder
was a copy of run R27's, whose stage hashes ``make`` found equal to the
clone's inputs, so every flow stage was up to date and only the sign-off
runs, the scripts, the layout XOR and the release runs were made. A clone
that builds every stage from an empty folder was not tried.

``make signoff`` ended with exit status 0 and printed, for release 2.0 and
for release 2.1:

.. code-block:: text

   SIGNOFF PASS iqeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN iqeq_eco2 (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults

with the four scripts passing on both releases and the layout XOR of the
19 layers below V1 passing. ``make release`` printed SIGNOFF PASS for
release 2.0 (record 18 of 18) and SIGNOFF FAIL for release 2.1 on the
frozen check's M1 item alone, 25 changes as in run R27. These are run
R27's verdicts. Lock was not applicable in both configurations, since no
lock lies beside that folder; the lock results of releases 2.0 and 2.1 are
those of runs R25 and R27.

8. Not Done and Open
====================

* Release 3.0 is signed off only on the project's own checkout by runs
  R28 and R28a, not by one ``make signoff`` from a clean clone with an
  empty build folder. Commit 493f665's stage inputs are R28a's, so such a
  run should repeat R28a at 8 threads; it was not made.
* Setup at SS holds by 1.6 ps in func, the least of any release.
* One SRAM lead, u_coef0's, lies 1.6 ps short of the window at FF.
* Eleven east output registers lie up to 32.4 ps after the mean at SS,
  above the plan's 30 ps and within ``signoff``'s 50 ps.
* The SRAM leads at SS spread wider than the plan's 75 to 92 ps.
* The clock-tree stage still writes port budgets from its own reference
  registers, which the routing and final stages read; only the ECO now
  chooses them as sign-off does.
* The recipe for releases 2.0 and 2.1 was tried on a build folder copied
  from run R27, not from an empty one (section 7).
* Flat in the two-instance chip, setup at SS falls to +0.54 ps (u_rx1,
  against +1.65 ps for the block alone), which passes, with no margin
  left for a chip tree with a slower clock pin slew.
