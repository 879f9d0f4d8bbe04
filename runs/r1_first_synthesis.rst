.. ==========================================================================
.. r1_first_synthesis.rst : first synthesis, two engines
.. ==========================================================================

#################################
R1 First Synthesis, Two Engines
#################################

The first synthesis of the whole RTL, every unit and SRAM at full size, with
NUM_ENGINES = 2, ran through global placement on 8 threads.

=========================== ===================
Figure                      Value
=========================== ===================
Cells after synthesis       150,621
Standard-cell area          18,371.1 um2
Flops                       9,752
SLVT share at synthesis     30.7%
Core width x height         293.760 x 244.080 um
Placed clk WNS / TNS        -159.9 ps / -58,531 ps (812 endpoints)
hclk WNS                    +1,589 ps
=========================== ===================

The worst paths ran at a depth of 30 to 34 cells in the engine's multiplier
stage: the operand-select multiplexer, fanout buffering, partial products and
their compression all in one cycle. The engine's multipliers were split into a
partial-product stage and a compression stage after this run. The bit-slice
registers were not yet placed by script in this run.
