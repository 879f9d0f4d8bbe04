.. ==========================================================================
.. r30_release.rst : runs R29, R30 and R30a, release 3.0 repaired
.. ==========================================================================

##############################################################
R30: Release 3.0 with Two Core Reset Repairs, Laid Out Afresh
##############################################################

1. Runs
=======

Run R29 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 3397d43 (release 3.0 before the repairs) with an empty build folder,
at 8 flow threads, from 18:09 to 22:06 on 2026-12-28. It built every stage
from synthesis to the views and ran the sign-off and the four scripts of
that commit.

Run R30 is the same command in a fresh clone of commit 9b58ce3, the RTL with
the two repairs of section 2, with an empty build folder, from 18:16. It ran
beside R29 at 8 threads each on 15 cores. Its stage inputs are those of
every later commit up to the ECO's setup repair (section 4): the commits in
between changed the model, cases, testbenches, scripts and documents only.
R30 was stopped in its views stage once its ECO had missed setup.

Run R30a is R30's build continued with the setup repair that the ECO stage
now runs after ``eco.tcl`` (``flow/trim.tcl``, commit f0fc48d). Its commands
were run by hand on the ECO's result, ``eco/6_1_fill.odb`` of R30, as the
stage runs them, followed by the stage's final report and GDS. The stage's
stamp was then written from its input hash, computed by the Makefile's own
function, so that ``make signoff`` found the stage current and went on from
the views. A rebuild from an empty folder runs ``eco.tcl`` and the setup
repair in one stage; that was not run. The clone was moved forward to
commit f79537f before ``make signoff SIGNOFF_ARGS=--record``.

2. The Repairs
==============

A negative-half group whose last bin is sampled at clk edge t is written to
the pairing buffer at edge t+2. The write was gated by the core reset, so a
group was lost when t+2 was the first reset edge a+2, although bin -9 had
been accepted at t and t+1. The write now goes ahead (``iqeq_pairbuf``),
since the core reset keeps the stored negative half.

A transfer that the slave ended with ERROR because of a core reset kept its
request raised in the fabric half of the handshake, and the core took it
after its 12-edge hold-off and ran it on the register file as the reset
left it: a MEM_CMD write then wrote zeros to coefficient word 0. A request
that the core had answered just before the reset, with the acknowledge
cleared before hclk saw it, ran a second time the same way. The fabric half
now withdraws its request in the edge in which the slave sees the core in
reset and raises none while it does (``iqeq_cdc_fabric``), and the core's
hold-off grows to 14 edges (``iqeq_cdc_core``), so that the withdrawal
reaches the core before it can take a request at any ratio from 1 to 4.

The table gives the checks that show each repair, each seen to fail on the
RTL of commit 3397d43 and to pass on commit 9b58ce3 and later.

========================== ============================== =========================================
Check                      Before the repairs             After
========================== ============================== =========================================
``iqeq_reset_bin_tb``      a = t fails: eq_neg of pairs   a = t-1 to t+8 pass
(extra bench)              16 to 9 from the older group
``reset_memory`` case      word 0 reads 0 after a cut     88 cuts at four hclk phases pass, word 0
(extra bench)              MEM_CMD write; LAMBDA reads 8  kept, LAMBDA 6
                           after a cut write
reset simulation,          53 of 65 cuts fail at r = 4,   65 and 57 cuts pass; RTL copies with a
MEM_CMD cut                35 of 57 at r = 1              hold-off of 2 to 5 fail, 6 to 13 pass
lockstep with release 2.1  3.0 differs from 2.1 in the    equal to release 2.1 with the repair patch
                           two reset phases               at every edge; 2.1 without it, and with
                                                          either repair taken out, differs first in
                                                          the phase of the missing repair
========================== ============================== =========================================

The ``reset_last_bin`` case of the locked testbench's format puts the reset
at a = t-1 and a = t+1 to t+8 and passes on both RTLs, because that
testbench gives every operation its own clk cycle and cannot make the
reset's first low sample fall on the bin's own edge. The bench of 16 runs,
the twelve locked cases and the power-up runs pass on both. Mutants stay at
29 of 30 and 19 of 20 with the same two survivors, and coverage at 694 of
694 lines and 319 of 319 branches.

The ID stays 0x49510003. The revision field is what a change made in metal
alone sets, and release 3.0 is a new implementation (iqeq Interface
Datasheet, section 9).

3. The scan_en Rule
===================

The interface allowed scan_en to change only at least 10 ns from any clock
edge while both clocks run at 100 MHz, which no tester can meet. The rule is
now that scan_en is steady from 3 ns before until 1 ns after every rising
clock edge. ``signoff/scripts/scan_enable.sh`` times scan_en free at SS and
FF on the final layout, against every SE pin of the 7,948 scan flops and
the 4 clock gates' test enables:

.. code-block:: text

   scan_enable: SS setup      PASS  scan_en steady from 3.0 ns before the edge, worst slack 2319.3 ps, met down to 0.681 ns
   scan_enable: SS hold       PASS  scan_en steady until 1.0 ns after the edge, worst slack 672.8 ps, met down to 0.327 ns
   scan_enable: FF setup      PASS  scan_en steady from 3.0 ns before the edge, worst slack 2556.3 ps, met down to 0.444 ns
   scan_enable: FF hold       PASS  scan_en steady until 1.0 ns after the edge, worst slack 799.5 ps, met down to 0.200 ns

Those are R30a's figures: the latest arrival is 933.4 ps at SS and the
earliest 44.0 ps at FF. The integration notes give R29's, which need
0.753 ns and 0.310 ns at SS, within the same rule.

It failed on R29's layout with the rule set to 0.5 ns and 0.1 ns (SS setup
-253.3 ps, SS hold -209.6 ps), with the SPEF missing and with a cut SPEF.

4. Setup After the ECO, and Run R30a
====================================

R30's final report before the ECO gave setup +4.5 ps at SS (R29: +7.5).
The ECO repaired setup to +30.9 ps in its own view and drew every signal
wire again, and its final report gave:

.. code-block:: text

   corner      setup WNS      setup TNS     hold WNS       hold TNS
   slow            -15.2         -264.6         14.1            0.0
   fast            227.3            0.0          6.4            0.0

All 20 failing endpoints were registers of u_coef_store/u_queue_slice. The
worst path runs from the core reset synchronizer through u_input's
accept_pos and the coefficient store's port schedule to the queue slice's
load, whose last net, load_slew9922, a BUFx24 that the ECO's slew repair
had inserted, drives 115 loads with 96.6 ps of wire delay and 291 ps of
slew at the far pin. The ECO estimates the nets that it edits from their
placement, and this one came out far longer once routed.

The ECO stage now runs a setup repair after ``eco.tcl``: it extracts the
ECO's wires, repairs setup to the same 30 ps margin with only the nets that
it edits estimated, legalizes new and resized cells with every other cell
locked, and draws the wires again along the held guides. In R30a it found
47 endpoints under the margin and resized 6 cells, and its view gave
+30.2 ps at SS. A first version kept every unedited wire and routed only
the edited nets; the router's first pass then put 1,000,197 markers on
kept wires inside its windows, as the ECO had seen before, and was stopped.
The second version draws every wire again:

.. code-block:: text

   corner      setup WNS      setup TNS     hold WNS       hold TNS
   slow             30.3            0.0         13.1            0.0
   fast            226.3            0.0          7.9            0.0

5. Sign-off
===========

R29, on commit 3397d43:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 802 s
   SIGNOFF PASS iqeq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the four scripts passed. Lock is not applicable outside the project's
folder. Its ``--record`` wrote runs/signoff.csv unchanged, so R29 repeated
run R28a's recorded figures exactly, setup +1.6 ps at SS and hold +7.1 ps
at FF among them. ``make release`` on R29's build then gave SIGNOFF PASS,
28 passed, with record 18 of 18 and lock not applicable in the clone.

R30a, on commit f79537f:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 726 s
   SIGNOFF PASS iqeq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The five scripts passed: layout_targets, reset_xcheck (RTL and hand-off
netlist, with the MEM_CMD cuts), scan_enable, scan_flush (all 8 chains) and
spare_check (revision 0x03). Its ``--record`` wrote runs/signoff.csv with
R30a's figures. ``make release`` was not run on R30a's build.

6. Before and After
===================

The table sets release 3.0 before the repairs (R29, equal to R28a) against
release 3.0 as repaired (R30a). Slacks, power and IR drop rest on the
SRAMs' typical-only views and are estimates.

================================ ======================= =======================
Figure                           R29 (= R28a)            R30a
================================ ======================= =======================
setup at SS (func)               +1.6 ps                 +30.3 ps
hold at FF (func)                +7.1 ps                 +7.9 ps
synthesized cells                89,992                  89,970
standard-cell area               12,079 um2              12,007 um2
wire length                      559,496 um              557,460 um
power at SS                      49.77 mW                49.72 mW
SRAM leads at FF (45 to 55 ps)   6 of 7, 43.4 to 54.4    6 of 7, 49.1 to 57.9
                                                         (u_corr1 outside)
SRAM leads at SS                 69.4 to 102.9 ps        80.6 to 108.6 ps
east output registers at SS      11 over 30 ps, up to    16 over 30 ps, up to
                                 32.4 ps                 41.9 ps
scan_en needs before / after     0.753 / 0.310 ns        0.681 / 0.327 ns
================================ ======================= =======================

7. Not Done and Open
====================

* ``make release``, the worst-path and hold-census reports were not run on
  R30a's build.
* R30a is not one uninterrupted ``make signoff``: the setup repair was run
  by hand on R30's ECO result and the stage's stamp written from its hash
  (section 1). A rebuild from an empty folder with the repair inside the
  ECO stage has not been run.
* ``flow/trim.tcl`` repeats ``flow/eco.tcl``'s extraction, locking and
  routing set-up.
* Sixteen east output registers lie up to 41.9 ps after the mean arrival at
  SS, against the plan's 30 ps (sign-off's 50 ps passes), and u_corr1's SRAM
  lead is 57.9 ps at FF, above the window of 45 to 55 ps.
