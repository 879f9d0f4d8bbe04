.. ==========================================================================
.. r6_first_route.rst : first pass through clock tree and routing
.. ==========================================================================

##############################
R6 First Routed Pass
##############################

The placed database of run R3 (one engine, LVT and SLVT, 7,932 scan flops in
8 chains) was carried through the clock tree, global and detailed routing,
fill, the final report and GDS, with the hooks flow/cts.tcl, post_cts.tcl,
route.tcl, route_check.tcl, final.tcl and final_report.tcl, on 8 threads.
It is a first pass however dirty, and not a result of the committed flow as
it stands: the flow was switched to LVT only (run R4) while this run was under
way, so its clock-tree and global-route stages loaded only the LVT Liberty,
and their timing repair could not see the 29,690 SLVT cells of the R3
netlist. Fill, the final report and the sign-off timing below read both
thresholds. The next pass starts from an LVT-only synthesis.

.. image:: r6_route.png

The table gives the flow's own figures by stage. Setup is at SS with the
flow's SDC (scan_en free), hold at FF.

================= ========= ========== ======== ============ ======== =======
Stage             Setup WNS Setup TNS  Hold WNS Hold buffers Overflow Markers
                  (ps)      (ps)       (ps)     (total)
================= ========= ========== ======== ============ ======== =======
placed, detailed  -43.3     -21,550    -6.6     -            -        -
tree, repaired    -154.3    -221,138   +9.8     3,321        -        -
global route      -159.9    -91,701    +9.5     3,683        0        -
detailed route    -         -          -        3,683        -        0
final (SPEF)      -113.7    -60,814    -12.9    3,683        -        -
================= ========= ========== ======== ============ ======== =======

The final design holds 93,232 cells in 12,484 um2 (56% utilization). Detailed
routing took 36 minutes and 16.7 GB, and went from 27,725 markers to 0 in five
iterations, with no antenna violation. Signal wires lie on M2 to M7 only, with
none on M1 to M4 in the keep-out.

``signoff run --only timing`` on the final database (SPEF extracted afresh,
every mode and corner) gave these items:

============================ ==================================================
Check                        Result
============================ ==================================================
sdc, constrained, exceptions pass
corners, parasitics          pass
setup, func, SS              -34.4 ps, 21 of 16,456 endpoints, in the engine's
                             reciprocal seed lookup and delta sum
hold, func, FF               -12.9 ps, 116 endpoints
hold, shift, SS              -208.2 ps, 60 endpoints, handshake payload
                             registers between the hclk and clk halves
clocks                       one clock pin at 88.4 ps slew at TT (at most 60)
electrical                   823 pins over the slew limit at SS, worst 1.39 ns;
                             scan_in[0] and scan_out[2] without a port buffer
============================ ==================================================

The scan_en paths that dominate the flow's figures (-113.7 ps at final) are
absent in sign-off, which holds scan_en at 0 in func. In the flow they took
418 s of repair at global route for no gain: scan_en carries a func budget of
400 ps and reaches 7,932 scan-enable pins through a 520 ps buffer tree. The
long-wire slew misses and the func hold misses are nets that the blind repair
left alone. The shift-mode hold misses sit on the handshake payload, whose
clocks are one tester clock in shift; they need hold repair in shift or a
constraint that the shift SDC does not yet hold.

The SRAM clocks were disconnected during the tree build and rejoined early.
The table gives the final offsets (slice registers minus SRAM, ps); the window
is 40 to 50 at SS.

========= ======== =======
SRAM      SS       FF
========= ======== =======
u_coef0   49.2     29.1
u_coef1   51.5     29.1
u_coef2   69.7     41.8
u_corr0   38.3     21.8
u_corr1   46.6     30.4
u_buf     40.5     29.1
u_prof    38.8     24.0
========= ======== =======

Four of seven miss the window at SS, because the rejoins share taps and move
each other's arrivals. Only 119 of the 3,683 hold buffers drive SRAM pins.
61 of the 121 clk port registers are up to 46 ps later than the mean arrival
(limit 30); the hclk ones are within 5.6 ps. The flow's own IR estimate, with
its default sources, read 14.9% and is not a sign-off figure. DRC, LVS, IR
drop, power, equivalence, gate-level simulation and the project's scan flush
were not run on this database. The figures through the SRAMs rest on
typical-only views and are estimates.
