.. ==========================================================================
.. r7_full_pass.rst : committed flow from synthesis to GDS, whole sign-off
.. ==========================================================================

###################################
R7 Committed Flow to GDS
###################################

The committed LVT-only flow ran from synthesis to GDS through its make
targets (``make flow-final``, 8 threads), on the RTL of commit 13ed279 and the
flow of commit a594c93. ``signoff run signoff/iqeq.toml -D variant=base`` then
judged the routed database ahead of any ECO, every check in both modes at SS,
TT and FF. Three changes since run R6 came from its reports:

* scan_en paths get ten core periods in the flow only, since scan_en is static
  in func and changes only at the tester's 10 ns rate in test. In R6 they led
  the flow's figures at -113.7 ps and took repair time.
* The hclk root gets delay buffers until its mean arrival is within 10 ps of
  clk's, and the flow keeps the same-edge hold checks between the clocks. In
  R6 the skew between the trees failed hold in shift by 208 ps.
* Timing repair no longer removes buffers, which had taken the port buffers off
  two scan ports in R6.

.. image:: r7_route.png

The table gives the flow's own figures by stage. Setup is at SS with the
flow's SDC, hold at FF.

================= ========= ========= ======== ============ ======== ======= ===========
Stage             Setup WNS Setup TNS Hold WNS Hold buffers Overflow Markers Std area
                  (ps)      (ps)      (ps)     (total)                       (um2)
================= ========= ========= ======== ============ ======== ======= ===========
placed, resized   +8.6      0         -        -            -        -       11,967
tree, repaired    +6.2      0         +6.2     4,212        -        -       12,466
global route      -12.0     -25.3     +8.5     4,672        0        -       12,504
detailed route    -         -         -        4,672        -        0       12,504
final (SPEF)      +14.2     0         -9.0     4,672        -        -       12,504
================= ========= ========= ======== ============ ======== ======= ===========

The stage times were 3.8 minutes for synthesis, 5.9 for global placement,
29.5 for the clock tree with its repair, 9.8 for global routing, 31.6 for
detailed routing (16.7 GB) and 8.9 for the final report. Detailed routing went
from 21,343 markers to 0 in five passes (4,259, 3,364, 150, 1, 0). Signal wires
lie on M2 to M7, with none on M1 to M4 in the keep-out.

1. Clock Tree
=============

14 BUFx2 delay buffers at the hclk root brought hclk to 389.8 ps against
397.1 ps for clk at SS after the tree. The table gives the final arrivals
(SPEF, ps).

========================= ======= ======= ======= =======
Group                     SS mean SS span FF mean FF span
========================= ======= ======= ======= =======
clk, free tree            376.1   48.8    229.4   42.1
clk, engine window 0 gate 363.3   50.9    229.0   43.5
clk, pairing buffer gate  378.3   1.4     231.4   1.8
hclk                      372.2   11.5    209.2   9.0
========================= ======= ======= ======= =======

The SRAM clocks missed their window at SS for five of seven SRAMs (ps early
against the slice registers: u_coef0 52.8, u_coef1 47.4, u_coef2 54.6,
u_corr0 45.5, u_corr1 33.5, u_buf 36.3, u_prof 38.2). The trim by buffer size
does not converge. With one load, a smaller buffer barely slows the pin while
its smaller input load speeds up the shared tap, so four rounds after the
joins changed nothing and took about 15 of the 29.5 minutes of the stage.
65 of the 121 clk port registers lie more than 30 ps from the mean at SS, the
latest the east output registers at +37.8 ps; none at FF. The hclk port
registers lie within 5.6 ps.

2. Sign-off of the Routed Database
==================================

The whole sign-off run took 23 minutes on 6 threads. Every check of function,
logic, layout, decks and the constraints passed: bench, coverage (90% bar),
mutants (96.7% and 95.0%), gate-level simulation, equivalence, RTL match,
structure, crossings, placement, macros, grid, routing, antenna, power, IR
drop, DRC, LVS, corners, parasitics, clocks, sdc, constrained, exceptions and
goals. The table gives what did not.

=========== ==================================================================
Check       Result
=========== ==================================================================
slack       hold at SS and TT on one endpoint (scan_in[7] to a scan input,
            -2.0 and -5.1 ps), at FF on 16 endpoints (-9.0 ps, 36 ps in all);
            every setup item met
electrical  939 pins over the 320 ps slew limit at SS (worst 1.466 ns), on
            nets where an INVx1 drives up to 100 partial-product gates of
            an engine multiplier (100 to 114 fF); scan_out[4] and
            scan_out[7] with no port buffer
record      no runs/signoff.csv yet
=========== ==================================================================

The table gives the worst slack in each mode and corner (ns).

====== ====== ====== ====== ====== ====== ======
Mode   Setup                Hold
------ -------------------- --------------------
\      SS     TT     FF     SS     TT     FF
====== ====== ====== ====== ====== ====== ======
func   +0.014 +0.155 +0.219 -0.002 -0.005 -0.009
shift  +0.045 +0.155 +0.219 -0.002 -0.005 -0.009
====== ====== ====== ====== ====== ====== ======

The worst hold path in both modes at FF runs from u_slicer/equalized[19] to
the scan input of u_engine0/u_update/en_im[1], and at SS and TT from
scan_in[7] to the scan input of u_engine0/u_pi/pi_total[6]. The shift mode's
worst hold is now a shift path, where in R6 it was the handshake payload at
-208 ps. Other figures: 94,815 cells, 12,503.7 um2 of cells in a
59,300.7 um2 core, power 49.7 mW at SS on the workload (39.7 mW of it the
SRAMs' figures, so an estimate), static IR drop 0.71% (4.4 mV), clock latency
372 ps, skew 80 ps, port skew 37.8 ps, clock-pin slew at most 50.8 ps at TT.
The DRC deck ran on 129 of the die's 644 windows, as signoff draws them.

The flow's own report of the final layout shows the same 939 pins, and the
ECO's slew repair found them on 17 nets, yet the global-route repair had
counted only 4 violating nets. Whether the repairs did not see these nets or
the nets arose after the last repair was not found. The scan stitch joins
each chain end to its flop's output net, and scan_out[4] and scan_out[7] were
left on such nets with logic loads and no buffer. Which step left them so was
not found. The remaining
hold misses, the slews and the two port buffers are the work of the ECO
(runs R8 and R9).

3. Own Scripts
==============

``layout_targets.sh`` passed on this database: utilization 0.550 at the
floorplan, outline 1.194:1, keep-out clean of cells, rows, supply shapes and
signal wires on M1 to M4, pins on their edges, 7 macros upright in the row,
8 chains of 991 to 992 flops with 1 lockup latch, SLVT 0% of 94,815 cells,
signal wires on M2 to M7, every slice register at its site (worst 0.000 um)
and in order, and every macro data net at most 8.8 um. ``reset_xcheck.sh``
passed. ``scan_flush.sh`` failed before simulating: timing repair had upsized
the lockup latch to DLLx3, and the chain file names DLLx1.
