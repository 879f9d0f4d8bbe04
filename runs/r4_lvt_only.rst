.. ==========================================================================
.. r4_lvt_only.rst : one engine, LVT only
.. ==========================================================================

#######################
R4 One Engine, LVT Only
#######################

Run R3 mapped 39.3% of its cells to SLVT at synthesis, because ABC was offered
both thresholds and chose SLVT wherever it was faster. The specification
allows at most 35%. This run repeats R3 on the same RTL with LVT alone
(ASAP7_USE_VT = LVT), through the resizer, on 8 threads.

=========================== ============== ==============
Figure                      R3 (LVT, SLVT) R4 (LVT)
=========================== ============== ==============
Cells after synthesis       91,017         91,235
SLVT share at synthesis     39.3%          0%
clk WNS, flow SDC           -45.3 ps       -33.8 ps
clk TNS, flow SDC           -21,772 ps     -4,789 ps
clk WNS, scan_en held at 0  +23.4 ps       -25.7 ps
clk TNS, scan_en held at 0  0              -75 ps
=========================== ============== ==============

With LVT alone, seven endpoints of the engine's delta sum miss by up to
25.7 ps with scan_en held at 0. That path had a subtractor forming
lambda = 1 - 2^-n ahead of a nine-row reduction and a 40-bit add. The RTL
now selects lambda from a table of constants, which gains about 150 ps on the
engine alone in synthesis; this run predates that change. The scan_en paths
improved as well, since the LVT cells load the unbuffered scan_en net less.

The flow now maps to LVT only. SLVT stays available for a later timing repair,
within the 35% limit, if the routed design needs it.
