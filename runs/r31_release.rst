.. ==========================================================================
.. r31_release.rst : run R31, release 3.0 from a clean checkout
.. ==========================================================================

##############################################################
R31: Release 3.0 from a Clean Checkout, Clock Targets Restored
##############################################################

1. Run
======

Run R31 is one ``make signoff FLOW_CORES=14 SIGNOFF_ARGS=--record`` in a
fresh clone of commit f4814ae with an empty build folder, at 14 flow
threads, from 03:11 to 06:36 on 2026-12-29 (sign-off 05:52 to 06:20, the scripts after it). It built every stage from
synthesis to the views, the ECO stage in one piece with its setup repair
(``flow/eco.tcl``, then ``flow/trim.tcl``), and ran the sign-off and the
five scripts of that commit. ``make clock-targets``, ``make unit-image``,
``make chip`` and ``make chip-flat`` then ran on its build.

Its databases from synthesis to routing (``1_synth.odb``,
``3_4_place_resized.odb``, ``4_cts.odb`` and ``5_route.odb``) are byte for
byte those of run R30, which ran the same stage inputs at 8 threads, and the
ECO's first report (extracted parasitics, setup +4.5 ps at SS) is the same.
The runs differ from the ECO stage on, whose script commit f4814ae changed.

2. Clock Changes in the ECO Stage
=================================

Two sections of ``flow/eco.tcl`` changed, both before the ECO's timing
repair, so that the repair sees the clocks as they will be.

Port register clocks. In R30 the leaf buffers of the east output registers
hung at the far ends of trunk nets that run 80 to 130 um east from their
drivers, with up to 41 ps of wire delay on the trunk at SS. Every leaf
buffer whose port registers lie more than 28 ps after the mean arrival of
clk at SS is now taken off its trunk and driven by one new buffer
(``clkbuf_port_trunk``) placed among them and fed from the net one level up
the tree. Of nine sizes tried on estimated wires, the one that brings the
latest of them nearest the mean is kept. In R31 five leaf buffers moved,
those of eq_index, eq_neg_i and eq_neg_q and of part of eq_pos_i and
eq_pos_q, and the buffer was kept as BUFx2:

.. code-block:: text

   eco: clkbuf_leaf_166_clk_regs moved from clknet_5_30__leaf_clk_regs to clknet_port_trunk, port registers 41.1 ps late at SS
   eco: clkbuf_leaf_186_clk_regs moved from clknet_5_31__leaf_clk_regs to clknet_port_trunk, port registers 32.5 ps late at SS
   eco: clkbuf_leaf_183_clk_regs moved from clknet_5_31__leaf_clk_regs to clknet_port_trunk, port registers 31.2 ps late at SS
   eco: clkbuf_leaf_175_clk_regs moved from clknet_5_30__leaf_clk_regs to clknet_port_trunk, port registers 29.4 ps late at SS
   eco: clkbuf_leaf_165_clk_regs moved from clknet_5_30__leaf_clk_regs to clknet_port_trunk, port registers 41.0 ps late at SS
   eco: clkbuf_port_trunk fed from clknet_4_15_0_clk_regs at clkbuf_5_30__f_clk_regs
   eco: clkbuf_port_trunk kept as BUFx2, -17.2 ps late at SS on estimated wires

A move of the late leaf buffers to other trunks of the same level was
tried first on R30's routed database and not kept: those trunks run from
the same column of drivers and are as long, and the estimates of an edited
trunk differ from its extracted wires by more than the gain.

SRAM clock leads. The ECO gave an SRAM clock buffer outside the window one
size step and kept it if the lead came nearer the middle. The lead does not
follow the size in order: on R30's final database at FF, u_corr1's buffer
gave 52.3 ps as BUFx2, 62.1 ps as BUFx3 and 57.9 ps as BUFx4, so R30 kept
BUFx4. Each buffer outside the window now tries nine sizes and keeps the one
nearest the middle:

.. code-block:: text

   eco: u_corr_store/u_corr0/u_macro clock buffer BUFx6f to BUFx8, 56.4 to 50.7 ps early at fast
   eco: u_corr_store/u_corr1/u_macro clock buffer BUFx4 to BUFx2, 55.6 to 50.0 ps early at fast
   eco: u_pairbuf/u_buf/u_macro clock buffer BUFx5 to BUFx4, 56.1 to 50.8 ps early at fast

3. ECO and Setup Repair
=======================

The ECO added 206 hold buffers and 6 port buffers, and its repair view gave
+30.9 ps of setup at SS and +10.0 ps of hold at FF. Drawn again and
extracted, the ECO's result gave +8.1 ps at SS; the setup repair found 42
endpoints under its 30 ps margin, resized 4 cells and drew every wire again
with no router marker. The stage's final report (extracted parasitics):

.. code-block:: text

   corner      setup WNS      setup TNS     hold WNS       hold TNS
   slow             30.0            0.0         14.0            0.0
   fast            226.8            0.0          8.3            0.0

   cells 90335, cell area 12016.1 um2 (no macros, taps or fill)

The stage took from 04:37 to 05:45: the ECO 31 minutes, the setup repair 27
and the final report 10.

4. Sign-off
===========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 896 s
   PASS  clocks       16 of 16 items passed, 1265 s
   PASS  routing      6 of 6 items passed, 1646 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iqeq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable outside the project's folder. The five scripts
passed, and ``make signoff`` ended with status 0:

.. code-block:: text

   layout_targets: PASS
   RESET XCHECK PASS
   scan_enable: PASS
   SCAN FLUSH PASS
   spare_check: PASS

The sign-off gave setup +30.0 ps at SS and hold +8.3 ps at FF in func, hold
+14.7 ps at SS in shift, 89,970 synthesized cells, 12,016 um2 of standard
cells, 557,820 um of wire, 49.72 mW at SS on the workload and a static drop
of 0.71% on VSS and 0.80% on VDD. Power and drop rest on the SRAMs'
typical-only views and are estimates. Its ``--record`` wrote runs/signoff.csv
with these figures.

scan_en needs 0.683 ns before the edge and 0.326 ns after it at SS (0.442
and 0.200 ns at FF), within the rule of 3 ns and 1 ns. The 8 scan chains
hold 985 to 996 flops, 7,947 in all, with the UPDATE_EN copy flop 788 of
chain 5.

5. Clock Targets Before and After
=================================

The table sets run R30a, the layout before these changes, against run R31,
from ``make clock-targets`` on each final database with its SPEF, one
corner a session. The SRAM leads and the port register offsets rest on the
SRAMs' typical-only views only where a path passes an SRAM, which these
clock arrivals do not; the slacks of the SRAM paths in the reports do and
are estimates.

================================ ======================= =======================
Figure                           R30a                    R31
================================ ======================= =======================
SRAM leads at FF (45 to 55 ps)   49.1 to 57.9 ps, 6 of 7 48.6 to 53.2 ps, 7 of 7
                                 (u_corr1 outside)
SRAM leads at SS                 80.6 to 108.6 ps        70.2 to 109.5 ps
clk output registers at SS       7.0 to 41.9 ps          11.0 to 26.7 ps
(76, limit 30 ps)                after the mean, 16 over after the mean, 0 over
clk input registers at SS (45)   -14.3 to -6.6 ps        -14.9 to -7.5 ps
eq_index at SS                   41.9 ps                 23.1 ps
clk output registers at FF       7.0 to 33.3 ps, 11 over 2.0 to 19.1 ps, 0 over
setup at SS, hold at FF (func)   +30.3 ps, +7.9 ps       +30.0 ps, +8.3 ps
================================ ======================= =======================

The latest output registers are now eq_pos_i[2], eq_pos_i[3] and
eq_pos_q[2] at 26.7 ps, on a leaf buffer that stayed on its trunk. Every
SRAM input still meets hold at FF without hold buffers (14.9 ps at worst,
u_coef0), and the outputs keep at least 112.5 ps of hold at FF.

The moved registers came out 23.1 ps late once routed, where the ECO's
estimate gave 17.2 ps early, 40 ps apart. The size was chosen on that
estimate, and no other feed was tried.

6. Two Instances
================

``make chip-reference``, ``make chip`` and ``make chip-flat`` ran on R31's
views and database. ``make chip`` passed: both instances placed and routed
clean (314 nets), every chip path met its budget at SS and FF with the least
margin +15.82 ps (hold of u_rx1's fft inputs at FF), and the models' figures
lay within 2.56 ps of the block's own (24 of 24, within 5.0 ps).
``make chip-flat`` passed: setup at SS worst +30.04 ps alone and in both
instances (change -1.01 to +2.12 ps), hold at FF worst +8.26 ps alone and
in both (change -0.92 to +0.79 ps).

``make release`` on R31's build then gave SIGNOFF PASS, 28 passed, lock not
applicable in the clone, record 18 of 18.

7. Not Done and Open
====================

* The worst-path and hold-census reports were not run on R31's build.
* The integration notes' sections 3, 4, 6.3, 11 and 12 still give release
  1.0's and 2.0's figures (runs R15, R24 and R25) for the rules that
  release 3.0 keeps; R31's two-instance figures stand here and in the
  README only.
* The new port trunk is chosen on estimated wires: in R31 its registers were
  -17.2 ps on the ECO's estimate and 23.1 ps late once routed. The choice of
  nine sizes is the only trim; no second buffer or other feed was tried.
* ``flow/trim.tcl`` repeats ``flow/eco.tcl``'s extraction, locking and
  routing set-up.
