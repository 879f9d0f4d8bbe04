.. ==========================================================================
.. constants.rst : constant logic in the multipliers, runs R10 to R12
.. ==========================================================================

#####################################
Constant Logic in the Multipliers
#####################################

1. Failure
==========

The whole sign-off of run R9 failed the electrical check on 914 pins over the
320 ps slew limit at SS (908 at TT, 872 at FF), worst 1.468 ns. Every one sat
on a constant net. A query of R9's final database for buffers and inverters
fed by tie cells gave 17, among them:

.. code-block:: text

   TIEHIx1 u_engine0/u_recip/u_mult_newton/_2622__600 -> INVx1 .../_2622_ fanout 100
   TIELOx1 u_engine0/u_update/u_mult_scale/_3514__493 -> INVx2 .../_3531_ fanout 144
   TIELOx1 u_engine0/u_pi/g_mult[0].u_mult/_1639__113 -> INVx1 .../_1649_ fanout 72

2. Diagnosis
============

In the synthesized netlist the multiplier of u_pi g_mult[0] buffers its
``negate`` port (``BUFx2 _1639_ (.A(negate))``) and inverts it once for all
72 Booth rows. The parent ties ``negate`` to 0, but synthesis keeps every
module as hierarchy, so the constant never reached the gates inside. The
floorplan's buffer removal and tie repair then left a tie cell on the
inverter. The same held for the multipliers' constant low product bits,
which reached the compressors of the next module (up to 136 loads on one tie
net in R7's placed database).

3. Fix and Trials
=================

A check was added first. ``flow/place_check.tcl`` fails on a tie net, or a
buffer or inverter behind a tie cell, that reaches more than 4 loads. On run
R7's placed database it failed 85 times.

Three ways to let the constants through were tried. The table gives each
one's cell count after synthesis and its setup slack at SS on the
synthesized netlist with no wires (OpenSTA on 1_synth.odb with the flow's
constraints), against run R7's netlist.

=========================================== ====== ========= ============ =========
Synthesis                                   Run    Cells     Setup, no    Constant
                                                             wires (ps)   check
=========================================== ====== ========= ============ =========
every module kept (R7, R9)                  R7     91,262    +100.1       fails 85
multiplier, compressor, rounding and sums   R11    90,096    +84.3        5 loads
flattened into their parents
the engine's stages flattened as well       R10    83,875    -195.7       passes
every module kept, SYNTH_OPT_HIER           R11    88,473    +153.5       passes
=========================================== ====== ========= ============ =========

Flattening the engine's stages (run R10) folded the most logic but made it
slower: after placement it missed setup by 213.2 ps on the same delta_sum to
reciprocal seed paths that met by 8.6 ps in R7 (depth 29 against 22), and
the run was stopped. Flattening only the leaf arithmetic left constant low
bits of the gain stage reaching 5 gates each of the update stage.
SYNTH_OPT_HIER keeps every module and propagates constants and unused
signals across the module boundaries. It was taken (commit f85f95e). After
the floorplan of run R12 every tie cell drives one load and no buffer or
inverter behind a tie drives more than 2, and R12's placed setup is +16.6 ps
(R7: +8.6 ps).

4. Before and After
===================

The table compares the handed-off run R9 with the closure run.

=========================== ================= =================
Figure                      R9                R12
=========================== ================= =================
cells after synthesis       91,262            88,473
tie nets over 4 loads       85 (R7, placed)   0
slew misses at SS           914 (sign-off)    0 (R13, sign-off)
worst slew at SS            1.468 ns          0.299 ns
=========================== ================= =================

5. Sign-off
===========

The whole sign-off of run R13 (the ECO on R12) passed its electrical check
at every corner and mode: 0 pins over the slew limit (worst 0.299 ns at SS
on u_corr_store/u_queue_slice, against 0.32 ns), 0 over the capacitance
limit, and a buffer at every port.
