.. ==========================================================================
.. r9_eco.rst : second ECO on run R7, the handed-off database
.. ==========================================================================

###################################
R9 ECO, Handed-off Database
###################################

``make flow-eco`` (8 threads, commit 5d10fe4) ran the changed flow/eco.tcl on a
fresh copy of run R7's final database, then the variant's final report and
GDS, in 56 minutes. ``make views`` wrote the hand-off views from it, and
``signoff run signoff/iqeq.toml --record`` judged it: every check, both modes,
SS, TT and FF. This is the database handed off, and it is not signed off.

.. image:: r9_route.png

The ECO set the lockup latch back to DLLx1, put a port buffer on scan_out[0],
scan_out[4] and scan_out[7] with each port keeping its own net, repaired
slew (17 nets), setup to a 30 ps margin (4 endpoints under it) and hold to a
15 ps margin (2,025 hold buffers on 2,042 endpoints), slew again (2 nets), and
routed the whole design again (724,879 um of global route, no overflow;
27,998 router markers to 0 in eight passes).

================= ========= ========= ======== ======== ============ ===========
Database          Setup WNS Setup TNS Hold WNS Hold TNS Hold buffers Std area
                  (ps)      (ps)      (ps)     (ps)                  (um2)
================= ========= ========= ======== ======== ============ ===========
R7 final          +14.2     0         -9.0     -30.7    4,672        12,504
R8 final          -7.4      -17.3     -4.1     -4.1     4,948        12,534
R9 final          -29.0     -157.4    +5.0     0        6,697        12,713
================= ========= ========= ======== ======== ============ ===========

The figures are the flow's own, from the SPEF of each final report. Hold now
meets with room at both corners, but setup is worse than in R8. The 20 worst
endpoints are the u_update q22 registers of the engine (q22[41] -29.0 ps,
q22[38] -25.4 ps, q22[35] -21.0 ps), paths that had met before the new
routing. The 30 ps setup margin was applied to R7's wires, and the 1,750 more
hold buffers than in R8 and the new routing around them moved these paths by
more than that. Each round of this ECO reroutes everything, so it cannot
converge on its own. What comes next is an ECO that keeps the routed wires and
routes only the changed nets, and setup repair on the q22 paths ahead of the
hold repair.

At the final report the SRAM clocks were 53.8, 48.7, 56.3, 46.3, 32.8, 37.4
and 39.9 ps early at SS (u_coef0, u_coef1, u_coef2, u_corr0, u_corr1, u_buf,
u_prof), so five lie outside the 40 to 50 ps window. 65 of the 121 clk port
registers lie more than 30 ps from the mean at SS (latest +37.8 ps), none at
FF.

1. Sign-off
===========

The whole run took 41 minutes on 11 threads, with an empty pending list. Its
verdict was SIGNOFF FAIL with 26 checks passed (lock, size, structure, bench,
design, coverage, placement, equivalence, mutants at 96.7% and 95.0%,
gate-level simulation, LVS, crossings, DRC, RTL match, grid, power, macros,
parasitics, corners, constrained, exceptions, clocks, sdc, IR drop, routing
and goals) and two failed. The pending list as committed holds those two.

=========== ==================================================================
Check       Result
=========== ==================================================================
slack       setup func SS -29.0 ps on 11 of 16,456 endpoints (157.4 ps in
            all), from a carry register of u_gain's multiplier 2 to u_update
            q22[41]; every hold item met
electrical  914 pins over the 320 ps slew limit at SS (908 at TT, 872 at
            FF), worst 1.468 ns, all on constant nets where a TIEHIx1 feeds
            an INVx1 that drives up to 100 multiplier gates; every port now
            has a buffer
=========== ==================================================================

The table gives the worst slack in each mode and corner (ns).

====== ====== ====== ====== ====== ====== ======
Mode   Setup                Hold
------ -------------------- --------------------
\      SS     TT     FF     SS     TT     FF
====== ====== ====== ====== ====== ====== ======
func   -0.029 +0.156 +0.219 +0.018 +0.015 +0.010
shift  +0.044 +0.156 +0.219 +0.001 +0.010 +0.010
====== ====== ====== ====== ====== ====== ======

The constant nets were not seen for what they are until this run: the flow's
slew repair counted few violating nets at every stage while the timer showed
the same slews, and only the netlist showed the TIEHIx1 at the inverter's
input. The netlist points to hierarchical synthesis, which keeps a constant
operand bit as a tie cell and an inverter inside the multiplier module; this
was not traced further. One tie cell for each load, or constants propagated
through those modules at synthesis, would remove them.

Other figures: 96,859 cells, 12,713.2 um2 of cells, wire 569,940 um; power
49.7 mW at SS on the workload, 39.7 mW of it the SRAMs' stated figures, so an
estimate; static IR drop 0.71% (4.4 mV) fed at the M9 supply pins; clock
latency 373 ps, skew 81 ps, port skew 37.8 ps, clock-pin slew at most
44.2 ps at TT. ``--record`` wrote these figures to runs/signoff.csv.

2. Own Scripts
==============

``scan_flush.sh`` shifted 3,041 or 3,042 bits through each of the 8 chains of
the final netlist and passed; repair had sized one scan flop to SDFHx4, and
the chain check now accepts another drive strength of the same scan flop
while it still holds the lockup latch to DLLx1. ``layout_targets.sh`` passed
with the figures of run R7 but 96,859 cells and 2,720 macro data nets (worst
8.8 um). ``reset_xcheck.sh`` passed.
