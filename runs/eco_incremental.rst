.. ==========================================================================
.. eco_incremental.rst : ECO that holds the first global route
.. ==========================================================================

###################################
Incremental ECO on Run R7
###################################

iqeq is closed at SS with 5% OCV at 1.0 GHz on its core clock, and its ECO
stage repairs slew, setup and hold on a copy of the routed final database.
flow/eco.tcl routes the whole design again from a new global route, and in
run R9 that took the u_engine0/u_update q22 endpoints, fed from the carry
registers of the u_gain multipliers, from meeting setup to -29.0 ps.
The script recorded here was developed beside it as a second file and then
replaced it as flow/eco.tcl. It makes the same edits, keeps the global route
of every net that the edits leave alone, and draws the wires again along
it.

The script was run on a fresh copy of run R7's final database (the database
that R9 started from) in a flow work folder of its own, as ECO_RUN runs
flow/eco.tcl: flow variant eco, the flow's DONT_USE_CELLS, 4 threads. The
variant's final report (do-6_final.sdc, do-6_report) was to follow, but no
run reached it (section 4).

1. Steps
========

The script runs these steps in order:

* extraction of R7's wires, read once for each corner, as flow/eco.tcl does,
* remove_fillers, then global_route -start_incremental ahead of any edit,
* the edits of flow/eco.tcl: a BUFx4 on scan_out[0], scan_out[4] and
  scan_out[7], the lockup latch set back to DLLx1, slew repair, setup repair
  to a 30 ps margin, hold repair, and slew repair again,
* detailed_placement with every cell that kept its master and place set
  LOCKED, each set back to its own status afterwards,
* a report of slack as the repair leaves it (6_0_eco_repair.rpt), with the
  1,000 worst endpoints of each path group in 6_0_eco_repair_endpoints.rpt,
* global_route -end_incremental, which routes the changed nets and leaves
  every other net with the guides of the first global route,
* every signal wire destroyed and drawn again by detailed_route along those
  guides, then the antenna rounds, route_check.tcl, filler_placement and
  global_connect.

Hold repair is given the setup margin too (``repair_timing -hold
-setup_margin 30``), so that it inserts no buffer that would take a path
below that margin. R9's hold repair had none, and the engine's paths that
setup repair had brought to 30 ps were open to it.

2. Wires Kept in the Detailed Router
====================================

2.1 What Was Seen
-----------------

The first two runs of the script kept the wires of every net whose pins had
neither changed nor moved, and destroyed those of the 659 nets that the edits
had touched. Both stopped after the router's first pass. The lines below are
from the log of the first of them.

::

    [INFO DRT-0157] Number of guides:     854048
        Completing 30% with 1028325 violations.
        Completing 100% with 2621009 violations.
    Error: u_engine0/u_update/sum_im\[28\] 1 pin not visited #guides = 18
    Error: checkConnectivity break, net scan_in[3]
    Segmentation fault

The two runs differed only in the guides left to the router, as the table
shows.

===== ============== ============= ================ ============== =========
Run   Wires kept     Guides        Markers after    Nets with an   Outcome
                     (rectangles)  the first pass   unvisited pin
===== ============== ============= ================ ============== =========
A     all but 659    854,048       2,621,009        12,825         crash
      nets           (every net)
B     all but 659    7,000         2,621,085        12,869         crash
      nets           (659 nets)
===== ============== ============= ================ ============== =========

2.2 Diagnosis
-------------

The markers do not come from the edits. Placement moved only the 318 new and
resized cells, the largest move 17.3 um, and no old cell moved under an old
wire. Fillers were out of the design during routing. The guides make no
difference either, since the counts of runs A and B agree to within 0.003%.

The kept wires are clean as the router reads them. Its own checker
(``drt::check_drc_cmd``) found 6 markers in a 20 um square of the engine on
R7's database, on the order of 900 in the whole core. In the first pass the
count rose with each batch of routing windows (1.03 million at 30%, 1.65
million at 60%, 2.26 million at 80%), and the router's warnings named single
nets that the edits had not touched, with marker boxes of 18 by 36 nm on M3.
After the pass, 12,825 untouched nets had pins that their wires no longer
reached.

The first pass therefore takes up the kept wires inside each window, routes
again only the nets that it was given, and leaves the other wires cut at the
window's edges. The trial in run R8's record, which left 2,507,942 markers,
fits the same picture. Old wires across new cells, fillers and moved cells
do not account for them.

2.3 Fix
-------

In this OpenROAD the wires of untouched nets cannot be kept through the
detailed router, so the script keeps their global route instead. The
incremental global route gives new guides only to the changed nets, every
other net keeps the guides of R7's global route, and the detailed router
draws every wire again along them. R9 had routed globally from scratch after
the hold buffers went in, so its wires took new paths. Holding the wires
themselves would need the kept nets turned into special nets for the router,
which was not tried.

3. Results
==========

Three runs were made, all on fresh copies of R7's final database. Runs A and
B kept wires (section 2) and crashed in the router. Run C held the global
route and routed every wire again, with hold repaired to 10 ps. The router
converged in run C, but the session stopped before it wrote its database
(section 4), so neither its final report nor a GDS exists.

The table sets run C beside R9. The repair's view is the slack after
legalization, with R7's SPEF on every net that kept its connections and no
wire on the changed nets. R9 wrote no such report, so its figures are the
repair's own log lines (setup after setup repair, hold as the worst of both
corners).

======================== ============================ ==========================
Figure                   R9                           Run C
======================== ============================ ==========================
setup WNS, repair view   +30.1 ps                     +30.1 ps
setup TNS, repair view   0                            0
hold WNS SS, repair view +13.7 ps (both corners)      +13.7 ps
hold WNS FF, repair view \                            +10.0 ps
setup WNS, final         -29.0 ps                     not reached
setup TNS, final         -157.4 ps                    not reached
hold WNS SS, final       +5.0 ps                      not reached
hold WNS FF, final       +11.3 ps                     not reached
hold margin              15 ps, no setup margin       10 ps, setup margin 30 ps
hold buffers             2,025                        276
cells added              2,044                        295
cells moved by placement 94,418 movable               318 (new and resized)
router markers per pass  27,998, 4,508, 3,520, 180,   27,440, 4,419, 3,524, 135,
                         6, 1, 1, 0                   0
detailed routing         31.2 min, 8 threads          56.2 min, 4 threads
ECO step                 about 45 min, 8 threads      68 min to the stop,
                                                      4 threads
======================== ============================ ==========================

Run C converged in five passes against R9's eight, with about as many
markers after the first pass. Whether its slack after routing stays within a few ps of the
repair's view is not yet known. The router's first pass draws the untouched
nets along their old guides, but it draws them anew, so some change in their
delays is to be expected. The repair itself was the same as R9's up to the
hold repair. Hold repair with the setup margin left setup at +30.1 ps in the
repair's view, and the engine's q12_re[34] and delta_sum[36] endpoints lead
the setup list at that margin.

4. Stop at the End of Run C
===========================

Run C stopped after the antenna check, once routing had converged. The lines
are OpenROAD's own.

::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    [ERROR STA-0341] incomplete command at end of file.

While run C was routing, a set_dont_use line with the flow's DONT_USE_CELLS
was added near the top of the script, as in flow/eco.tcl. A session of its
own does not apply the dont-use list, and R9's final netlist holds all of
its 2,025 ECO hold buffers as HB4xp67, a cell on that list. Run C's repair
had run before the line was added. OpenROAD reads its command file line by line as it runs, so it went on
reading at the old offset in the new text and found an unfinished command at
the end. A seven-line script changed during a four-second pause showed the
same reading, since the commands after the pause ran twice. Run R8's record
gives STA-0341 for a second extraction, and whether its script changed
during that run is not known. A flow script must not be edited while a stage
runs it.

5. Hold Margin
==============

Hold margin should cover the fall of hold slack from the repair's view to the
final report. Two falls have been measured, both with a new global route
after the repair, as the table shows.

====== ================ ====================== =================== ========
Run    Hold margin      Repair's view (worst)  Final report        Fall
====== ================ ====================== =================== ========
R8     10 ps            +10.0 ps               -4.1 ps FF          14.1 ps
R9     15 ps            +13.7 ps               +5.0 ps SS          8.7 ps
====== ================ ====================== =================== ========

R8's view is taken as its margin, which the same 276 buffers reached in run
C. The script now repairs hold to 15 ps, above R8's fall, and keeps the setup
margin of 30 ps in hold repair. With the global route held the fall should
be smaller, but it has not been measured. 6_0_eco_repair_endpoints.rpt holds
the 1,000 worst endpoints of each group at SS setup, SS hold and FF hold as
the repair saw them, so the first round on a new database gives the fall
endpoint by endpoint against the final report, and the margin can then be
set from it.

6. Not Run
==========

The following were not run:

* the final report, GDS, views and sign-off on run C, which stopped first,
* the script as it now stands, with a 15 ps hold margin and the dont-use
  list, on any database,
* holding the wires of untouched nets as special nets in a DEF session, the
  only way left to keep them exactly.

Runs A and B crashed before the router wrote its marker report, so their
markers are known from the router's log and warnings only.
