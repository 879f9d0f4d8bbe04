.. ==========================================================================
.. r3_one_engine.rst : one engine, placed
.. ==========================================================================

#######################
R3 One Engine, Placed
#######################

The RTL with NUM_ENGINES = 1 ran through global placement and the resizer's
electrical repair (3_4_place_resized) on 8 threads, with scan flops swapped in
and stitched into 8 chains, the bit-slice registers placed and fixed, and the
clock gates in.

.. image:: r3_place.png

=========================== ==========================================
Figure                      Value
=========================== ==========================================
Cells after synthesis       91,017
Standard-cell area          11,616.3 um2
Macro area                  20,430.1 um2
Core width x height         266.976 x 222.480 um (utilization 0.549
                            with the scan cells)
Flops                       7,932 scan flops, 8 chains of 973 to 1,010
Bit-slice registers         2,441 at their sites, 0 out of order
clk WNS, flow SDC           -45.3 ps (scan_en to scan-enable pins)
clk WNS, scan_en held at 0  +23.4 ps
clk WNS before the resizer  -65.3 ps (3_3_place_gp)
hclk WNS                    +1,594 ps
=========================== ==========================================

The flow's SDC leaves scan_en free, so that shift paths get hold repair later.
Its func budget of 400 ps then leaves about 525 ps for the unbuffered net to
7,932 scan-enable pins, which misses by up to 45.3 ps. Sign-off holds scan_en
at 0 in func and times it at 10 ns in shift, so these paths exist in the flow
only; the clock-tree step's timing repair buffers them.

With scan_en held at 0, every functional path meets at the resized placement.
Before the resizer, the worst path (-65.3 ps) went from a pi multiplier's
register to the delta sum in the engine, 20 cells deep, launched by an SDFHx1
driving 34 fF at a slew of 431 ps. The resizer's slew repair removed that.
The next paths are the delta sum itself (+23.4 ps: a nine-row carry-save
reduction and a 40-bit carry-propagate add in one cycle) and the reciprocal's
seed lookup (+44.3 ps).

The SLVT share at synthesis was 39.3%, above the specification's 35%, because
ABC maps freely to both thresholds (run R4 follows this up). The figures rest
on typical-only SRAM timing views with a 10% derate, so the slacks through the
SRAMs are estimates.

``signoff run --early`` on this database passed lock, placement, constrained,
exceptions and sdc, and the project's floorplan check passed every item.
