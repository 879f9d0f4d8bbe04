.. ==========================================================================
.. r2_two_engines.rst : two engines, cell count
.. ==========================================================================

###########################
R2 Two Engines, Cell Count
###########################

The RTL with the split engine multipliers, NUM_ENGINES = 2, ran through
global placement with the bit-slice and scan scripts in place.

=========================== ===================
Figure                      Value
=========================== ===================
Cells after synthesis       164,611
Standard-cell area          21,865.1 um2
Flops                       11,890
SLVT share at synthesis     46.7%
Core width x height         306.720 x 254.880 um
Placed clk WNS / TNS        -61.9 ps / -38,919 ps (1,966 endpoints)
hclk WNS                    +1,613 ps
Flow time, synthesis to     25.5 min on 8 threads
placement check
=========================== ===================

Each engine holds about 73,600 cells, most of them in its fifteen 16 to 20 bit
multipliers, whose carry-save trees map to single gates because the adder map
is left empty for speed. The same RTL synthesized with NUM_ENGINES = 1 gave
91,017 cells (run R3). The specification asks for the engine count within 1 to
2 that comes nearest to 50,000 cells, so NUM_ENGINES is set to 1, and each pair
is updated every second symbol.
