.. ==========================================================================
.. r5_ci_clean.rst : CI on a clean checkout
.. ==========================================================================

###########################
R5 CI on a Clean Checkout
###########################

The CI entry (.ci/run) ran on a fresh clone of commit 05fcd53 with an empty
HOME, on 8 threads: the model check, signoff lock, design, bench and mutants,
the flow through the resizer, signoff --early, and the floorplan and bit-slice
checks. All six steps passed in about 19 minutes (flow 14 minutes). The RTL
has the lambda table in the engine, and the flow maps to LVT only.

.. image:: r5_place.png

=========================== ==========================================
Figure                      Value
=========================== ==========================================
Cells after synthesis       91,262
Standard-cell area          11,587.2 um2 (SLVT 0%)
Core width x height         266.544 x 222.480 um, utilization 0.550
                            with the scan cells
Scan                        7,932 flops, 8 chains of 991 to 992, 1 lockup
Bit-slice registers         at their sites, 0 out of order, pin spans
                            at most 7.5 um before routing
clk WNS, register paths     -25.3 ps
clk WNS, flow SDC           -125.1 ps (scan_en to scan-enable pins)
hclk WNS                    +1,631.6 ps
=========================== ==========================================

The worst register path runs from the core reset synchronizer through the
input stage's accept logic and the correlation port scheduler's grant to the
load enable of the write-back queue slice (14 cells, -25.3 ps); the reset net
fans out widely before the tree is built. The next ones are the engine's c_n
multiplier operands (-8.9 ps). The lambda table removed the delta-sum misses
of runs R3 and R4.

The scan_en paths miss by up to 125.1 ps in this run against 45.3 ps in R3,
because placement spread the scan-enable pins differently and the flow does not
buffer the scan_en net before the clock tree. A fanout limit of 24 on the whole
design at the resizer, tried on the database of run R4, inserted 1,314 buffers
and made the functional paths worse (-154.7 ps), so it was not kept; a limit on
the scan_en port alone inserted nothing. These paths exist only with scan_en
free in the flow: sign-off holds scan_en at 0 in func and times it at 10 ns in
shift. They are left to the timing repair after the clock tree.
