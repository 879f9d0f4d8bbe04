.. ==========================================================================
.. setup.rst : setup at SS after routing, runs R9 to R13
.. ==========================================================================

#####################################
Setup at SS after Routing
#####################################

1. Failure
==========

The whole sign-off of run R9 failed setup in mode func at SS by 29.0 ps on
11 of 16,456 endpoints (157.4 ps in all), every one an u_engine0/u_update
q22 register fed from a carry register of an u_gain multiplier:

.. code-block:: text

   setup/func/SS  -0.029 ns  u_engine0/u_gain/g_mult[2].u_mult/carry[16] to u_engine0/u_update/q22[41]

The same paths met by 14.2 ps in run R7, the routed database that R9's ECO
started from.

2. Diagnosis
============

R9's ECO repaired setup to a 30 ps margin (+30.1 ps in its own view) and then
routed the whole design again from a new global route, which moved setup by
up to 59.1 ps on these paths, more than any margin could hold. Its 2,025
hold buffers, all HB4xp67 because the ECO session lacked the dont-use list,
added load on the same nets. The launch branch of the path (engine window of
u_gain) also reached its registers 46 ps after the capture branch in R9.

3. Fixes
========

The table lists the changes, each at one of those causes.

================================ ============================================
Change                           Effect on the q22 paths
================================ ============================================
ECO holds the first global route only the changed nets get new guides, so
(commit c20367e)                 the wires follow the same routes; setup fell
                                 7.0 ps from the repair's view in R13
hold repair keeps a 30 ps setup  no hold buffer takes a path below the setup
margin (commit c20367e)          margin
dont-use list in the ECO         hold buffers are BUFx2, as in the flow
(commit c20367e)
delay ahead of early clock gates engine windows within 11 ps of the free
(commit f97a567)                 tree at SS after routing
constants across the hierarchy   placed setup +16.6 ps against +8.6 ps in R7
(commit f85f95e)
================================ ============================================

No path had under 5% margin at placement in run R12 (+16.6 ps worst, on the
delta_sum registers), so no RTL restructuring was made. SLVT was not needed:
the design stays LVT only (0% SLVT against the specification's 35%).

4. Before and After
===================

The table gives setup in mode func at SS on the worst q22 endpoint.

============================ ========== ========== ==========
Point                        R9         R13        R15
============================ ========== ========== ==========
ECO repair view (flow)       +30.1      +27.4      +27.4
final report (flow)          -29.0      +20.4      +17.2
sign-off, setup/func/SS      -29.0      +20.4      +17.2
endpoints failing (sign-off) 11         0          0
============================ ========== ========== ==========

The worst path of R13 starts at u_engine0/u_gain/g_mult[3].u_mult/carry[23]
and ends at u_engine0/u_update/q22[41], the same family as in R9
(runs/r13_worst_paths.rst). Run R15, the release, repaired hold to 10 ps in
place of 15 (runs/hold_buffers.rst, section 9). Its repair view matched
R13's, and setup fell by 10.2 ps from there to the final report, on the same
endpoint (runs/r15_worst_paths.rst).
