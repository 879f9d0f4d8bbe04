.. ==========================================================================
.. weaknesses.rst : known weaknesses of the iqeq releases
.. ==========================================================================

#####################
iqeq Known Weaknesses
#####################

The weaknesses below are known from the runs of releases 1.0 to 3.0, and each
names the runs that show it. Release 3.0 with its two core reset repairs was
implemented afresh and signed off in run R31 (the record of run R31).

1. Function and Verification
============================

Two mutants survive (run record Surviving Mutants). One inverts the clock of
the pairing buffer's write-path clock gate. It moves the write-assembly
capture by half a cycle while its data is stable, so no cycle-based test can
see it. The other drops and restages a held AHB memory write one cycle later
with the same data. The interface datasheet bounds a memory command at 8 to
11 wait states, and the buffer-write testbench checks that bound, but with
the mutant the memory commands stay inside it (mutant run at commit
955a7f8). The bound of 11 comes from the port schedule's worst case and was
not reached in any run, which saw 8 or 9.

The bench's power-up runs stand in ``[[extra_bench]]``, which the mutants and
coverage checks run and the bench check does not, because the bench's list of
twelve runs is full. In twenty random starts each, the early request of the
old RTL always carried an address outside the register map, so these runs pass
on the old RTL too. The four-state simulation is the check that fails there.

The register map has no way to read the pairing buffer.

The locked testbench gives every operation its own clk cycle, so its
reset_last_bin case cannot put the core reset's first low sample on the edge
of the group's last bin, and it passes on the RTL before the buffer repair
too. Only ``tb/iqeq_reset_bin_tb.sv`` shows that repair, at one hclk phase
and with identity coefficients rather than the model. The locked testbench
still names the removed handshake logic in a comment on its waits after a
core reset (an orphaned answer).

The four-state reset simulation cannot tell a hold-off of 6 to 13 cycles
from the 14 of the derivation: RTL copies with 2 to 5 failed and 6 to 13
passed. The lockstep comparison runs at T(hclk) = 4 T(clk) only, where the
longer hold-off never shows at the ports, and its runs against release 2.1
without the repairs stop at their first difference.

The power-up rule bounds when the resets fall. hresetn must fall no more than
one hclk period after rst_n (the interface datasheet, section 7.2), and the
resets can be released in either order.

2. Timing and Clocks
====================

Release 3.0 (run R31) holds setup at SS by 30.0 ps and hold at FF by
8.3 ps. Its ECO draws every wire again, and in run R30 it lost 46 ps of
setup on a net that its slew repair had split, so the ECO stage ends with a
setup repair on the extracted wires; in R31 that repair resized 4 cells.
The east output registers' leaf buffers hang on a trunk of their own that
the ECO adds and sizes on estimated wires, which came out 40 ps earlier
than the routed wires in R31 (the record of run R31, section 2). Their
latest register lies 26.7 ps after the mean arrival at SS, within the
plan's 30 ps, and the SRAM leads at FF lie from 48.6 to 53.2 ps; a later
layout is not held to these by any check, only by ``make clock-targets``.

The clock-tree stage writes the port budgets from the registers that it
finds at the mean arrival on placement parasitics, and the routing and
final stages read them. Only the ECO chooses them again on the routed wires,
as sign-off does; in run R28, before it did, hold in shift at SS missed by
6.2 ps at scan_in[0].

Hold at FF holds by 2.9 ps in runs R24 and R25, the least of any signed-off
release (6.4 ps in release 1.1), on a scan input in u_engine0/u_update. The
repair ECO repairs hold to 10 ps, and from its view to the final report hold
at FF fell by 7.1 ps in R24 and by 11 ps in run R23. R25 repeated R24's
database exactly, so with the placement estimates that fall is measured on one
database only. The cause of R23's miss, an edited net that kept part of its
extracted wire, was shown on the flow's gcd example and inferred for R23's
path. R23's database was not read for it (the record of run R24).

Flat in both instances of the two-instance chip, no hold endpoint of the block
fell (-0.00 to +0.80 ps, worst +2.93 ps at FF in OpenSTA, ``make chip-flat``
on the views of runs R24 and R25). That chip's clock ports are ideal, and a
chip tree with a slower slew at the block's clock pin was not analysed.

Five of the seven SRAM clocks lie outside the 40 to 50 ps window at SS after
routing in runs R24 and R25. The table below gives both clock targets by
run, from each run's record.

============== ========================== ====================================
Runs           SRAM clocks inside window  East output registers within 30 ps
============== ========================== ====================================
release 1.x    0 of 7                     no (35.0 to 47.5 ps late in R15)
R21            3 of 7                     no (47 of 76 beyond)
R22            3 of 7                     yes
R24, R25       2 of 7 (28.1 to 55.2 ps)   yes (10.6 to 24.9 ps late in R25)
============== ========================== ====================================

Every SRAM and port path meets its budget with room. The clock tree builds
neither target by structure, so the figures move from one tree to the next,
and the specification states the measured figures (section 10.6).

The clock tree can leave a register on a net beside leaf buffers, as it did in
runs R22, R24 and R25 (102.7 ps at one clock pin in R22). The repair ECO moves
each such register to the nearest leaf buffer (two in R24 and R25). The clock
tree stage itself was not changed.

The SRAM inputs meet hold at FF through hold buffers. The lead at FF is 23.8
to 38.8 ps against 50 ps of SRAM hold, and without their buffers the worst
input paths of u_prof and u_corr0 would miss by 9.5 and 0.4 ps. The hold
buffers on SRAM inputs are the second largest class (426 in run R15).

The repair ECO draws every signal wire again along the held global route
(27.8 minutes of detailed routing in run R15). Keeping the old wires made the
router strip them and crash (run record Incremental ECO on Run R7). From the
repair's view to the final report, setup fell by 10.2 ps and hold at FF by
3.1 ps in R15.

The input delays of rst_n and hresetn count from a reference register's clock
arrival, so their bounds leave the pin-to-synchronizer path only the bound
less the mean arrival. Setup in shift at SS is +26.2 ps on hresetn.

Placed setup fell from +16.6 ps (release 1.1's run R19) to -22.5 ps (run R20
and CI). A multiplier register of u_pi drives 17.7 fF of wire, and scan flops
are barred from sizing, so the repair after the clock tree buffers it.

3. Size and Physical Checks
===========================

Each engine is about 73,600 cells, so the block is near twice the 50,000 cells
of the requirements' estimate even with one engine. The specification corrects
the planned size to about 91,000.

DRC ran on the windows that ``signoff`` draws (125 of 621 in run R15), not on
the whole die. ASAP7's deck has 17 rules that stock blocks break too, which
``signoff`` does not judge (53,086 markers in run R15).

The two-instance check builds no supply grid at the chip level, so the chip's
M9 straps to the block's pins and the monitor's supply are not tried there
(the integration notes, section 5).

4. Spare Cells
==============

The spare cells are not tested before they are used. Their inputs are tied,
and the spare flops are off the scan chains with their clocks tied, so no scan
pattern reaches them. A metal change therefore relies on cells that no test
has exercised. Release 2.1 puts group 27's flop into chain 5, and the other 49
spare flops stay apart.

The spare count is a constant of the RTL (50), and the grid follows the
outline. A change that moves the outline can change the number of grid points
in the standard-cell area, and the flow then stops (FLW-0961) until the RTL's
count is changed.

The 25 um reach of a group is derived in the specification (section 13.2),
not measured on a fix. In the spare map, the free neighbours of a spare are
the groups within 30 um that have a free cell of its type, and 212 of the
1,200 spare cells list none (run R20).

The spare check compares the loads of the revision nets by cell, not by pin,
so a swap of equivalent pins on a revision load is not flagged. It takes the
used spares from the patch table through the ECO stage's own script and its
report, so it inherits that script's choice of the nearest leaf. It holds kept
nets only to the table's pins, not to their whole pin sets. Overlap and
legality are left to ``signoff``'s placement check.

5. Release 2.1 (ECO 2)
======================

``signoff``'s frozen check compares M1 by its wire and via objects. It counts
each VIA12 added or removed as a change of M1 and cannot pass a change made in
V1, so the item stood in ``signoff/pending`` with the reason ``tool:``, and
the layout XOR below V1 (``make eco2-layers``) stood in for it.
``signoff --release`` of release 2.1 therefore fails on that open row (run
R27a, 29 checks passed), and release 2.1's verdict is SIGNOFF OPEN, not PASS.
Tried again with signoff 1.6d, the item found the same 25 changes.

The reroute's rule check runs the router's checker only in the boxes of the
change (4 boxes, 1,700 um2, in run R27). It repairs only a corner too near a
held wire, and any other new marker stops the stage for a change by hand.
``signoff``'s routing and drc checks judge the whole database.

The mutant draws of release 2.1 put no mutant in the copy's logic, so the
mutant figure says nothing of it. The evidence there is that ``update_pairs``
and ``update_stop`` fail on release 2.0's RTL, and that three wrong rules of
the copy, replayed in the model, fail them too.

The model takes a CTRL write to land 10 to 29 cycles after it is issued. That
bounds how near a bin -2048 a test can place it, so an RTL that sampled the
copy a few cycles away from that bin's accept would not be caught. Release
2.0's model applies a CTRL write that is issued before a sample and lands
after it at its issue time, and the ECO 2 model patch applies it when it
lands. The same flaw stays in both models for LAMBDA, and no case exercises
it.

Release 2.1's bench list holds the two new runs, so ``convergence`` and
``dropout`` moved to ``[[extra_bench]]``. Mutants and coverage run them, and
gate-level simulation does not.

The reroute reads cell LEFs cut to one M1 bar a pin, which leaves the router
fewer access points, and a later change could stop with DRT-0073. The scratch
database holds the clock trunks without their double spacing rule, so new
wires kept only the LEF spacing to them, which is also what ``signoff``'s
routing check judges. The stage's own spacing check of kept vias types its
31 nm and 20 nm from the technology LEF.

The four-state check of the final netlist is zero-delay and does not check
scan_out.
