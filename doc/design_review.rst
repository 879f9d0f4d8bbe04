.. ==========================================================================
.. design_review.rst : review findings on the iqeq plan
.. ==========================================================================

############################
iqeq Design Review Findings
############################

1. Findings
===========

The block plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan later found
four more cases (R-13 to R-16), the project's four-state reset simulation
found one more (R-17), and the first routed sign-off run found one in the
clock plan (R-18). Rows R-19 to R-21 cover the changes of release 2.0: the
roll-in of release 1.1's change, the spare cells and the revision field. Each
row gives the failing case, its severity, the fix taken, and the testbench run
or flow check that covers it. Testbench runs are named as the bench's
``+test=`` argument, and flow checks by the script that makes them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A core reset released at bin -1000 leaves buffer words from before the
       reset. Bins 1000 to 2047 pair with them, and the engines write wrong W
       and P for 1048 pairs. A dropped negative bin does the same to one pair.
     - high
     - Negative-half complete flag: set only when the whole negative half
       arrived in order since the last core reset with nothing dropped.
       Without it pairs are filtered and output but not dispatched, and
       counted in SKIP_COUNT.
     - ``reset_core`` (reset in mid-negative-half), ``random`` (dropped
       negative bin); both compare every later output with the model.
   * - DR-2
     - With one buffer read register filled in natural order, bin 0 pairs
       with the previous symbol's bin -2048, and a reset or a dropped bin
       leaves up to eight pairs on the wrong word.
     - high
     - The buffer word is read for every pair from the arriving index and
       lane-selected into the filter operands, like the coefficients.
     - ``extremes`` (symbol start, pair 0 with bin -2048), ``reset_core``
       (reset in mid-positive-half), ``random`` (dropped positive bin).
   * - DR-3
     - Clock-gate enables come from dispatch state that the reset clears, so
       gated valid and write-back flops keep their start values through the
       reset and the first dispatch writes them.
     - high
     - The synchronized core reset is ORed into every clock-gate enable; the
       minimum core reset length covers the gated pipeline.
     - ``reset_core`` (reset in mid-update); sign-off gate-level simulation
       from all ones and random starts.
   * - DR-4
     - P1 flush north with its pin edge at the keep-out puts 21 pins in the
       keep-out's band, so their slices fall in the placement blockage.
     - high
     - P1's pin edge stays at least 6 um west of the keep-out.
     - ``scripts/check_floorplan.tcl`` in CI; ``flow/bitslice_report.tcl``.
   * - DR-5
     - Conjugating x(-k) with Q = -32768 wraps to -32768 and flips two product
       signs; conjugating a saturated output again saturates twice.
     - medium
     - Conjugation folded into product signs; the second output row is
       negated on the full-precision sum and rounded and saturated once.
     - ``extremes`` (-32768 on every input, outputs into saturation).
   * - DR-6
     - At 4-cycle spacing a whole symbol gives 125 pairs/us, so 250 is never
       reached over whole symbols.
     - medium
     - The figure is taken over each positive half and the lowest is printed.
     - ``workload`` (FIGURE pairs_per_us).
   * - DR-7
     - At 204.8 Msps each engine starts pairs 8, 9 or 10 cycles apart, and a
       modulo-8 schedule collides.
     - medium
     - Each shared engine unit is used only within one 8-cycle window of a
       pair's schedule.
     - ``spacing`` (4/5-cycle pattern), ``random`` (random spacing of 4 or
       more).
   * - DR-8
     - 1/lambda has no finite binary form, so the division has no exact
       result.
     - medium
     - Multiply by c_n, 1/lambda rounded half to even to 20 fraction bits.
     - ``midsymbol`` and ``convergence`` (n from 4 to 8), ``model/test_model.py``
       (c_n table).
   * - DR-9
     - A one-sided reset during a transfer makes the core write reset values
       or the fabric read a cleared value.
     - medium
     - Four-phase handshake with unreset payload registers copied on the
       synchronized edge; each reset drops only its own side; ERROR for a
       transfer that saw the core in reset.
     - ``cdc_sweep`` (each reset at every clk offset across a transfer, both
       together, long core resets across a write), ``reset_fabric``,
       ``reset_core``.
   * - DR-10
     - n changed in mid-symbol mixes two values of lambda in one update.
     - medium
     - n is copied from a shadow register at bin -2048 and travels with each
       pair; a write outside 4 to 8 gets ERROR.
     - ``midsymbol``.
   * - DR-11
     - scan_en held at 1 in the flow's SDC leaves gated registers untimed.
     - medium
     - The flow reads the SDC with scan_en free; only the sign-off mode files
       hold it.
     - CI flow through global placement (no unconstrained endpoint);
       sign-off hold in mode shift.
   * - DR-12
     - With balanced SRAM clocks about 600 SRAM inputs miss the 50 ps hold
       at FF.
     - medium
     - Each SRAM clock arrives 40 to 50 ps before its slice registers.
     - Post-CTS and sign-off hold at FF (runs R7 and R9).
   * - R-13
     - The second row of W was updated with e_neg unconjugated. Since
       y2 = conj(eq_neg), an imaginary error on bin -k grows instead of
       shrinking, while a model built from the same equations agrees.
     - high
     - e = (e_pos, conj(e_neg)), with the conjugation folded into the product
       signs, in the specification and the model.
     - ``convergence``: the model's generator asserts that the error power of
       both bins falls; the bench compares the RTL bit-exactly.
   * - R-14
     - Separate saturation of the P terms after a signal dropout makes P
       indefinite, so the gain changes sign when the signal returns.
     - high
     - Hold case: when scaling by c_n would saturate any P term, the update
       stores P - g pi^H without the scaling.
     - ``dropout``: P stays positive definite through several hundred
       symbols without signal, and the error falls after recovery.
   * - R-15
     - Pilot pairs were dispatched. Constant pilots never excite one
       direction of u, so P grows there until it clips and the gain changes
       sign.
     - high
     - A pair is dispatched only when both profile codes are QAM; pilots are
       still sliced.
     - ``dropout`` (a pair of constant pilots over several hundred symbols
       keeps its P).
   * - R-16
     - An AHB write whose address phase ends while the fabric reset
       synchronizer still holds the slave in reset is completed by the reset
       outputs with OKAY and lost.
     - medium
     - The address-phase capture takes priority over the synchronized fabric
       reset; a transfer captured in the reset's tail is held with hreadyout
       low and served.
     - ``reset_fabric`` and ``cdc_sweep`` (an access whose address phase is
       sampled at each of the first three hclk edges after hresetn rises).
   * - R-17
     - Both resets applied together at power-up at their minimum lengths:
       the core leaves reset about 22 ns in, before the fabric reset has
       cleared the handshake's request register. The core can then start a
       transfer from an unknown request with an unknown payload.
     - high
     - The core half of the handshake (``iqeq_cdc_core``) treats the
       request as idle for 14 clk cycles after every core reset (a counter
       reset by the core reset), by which time the fabric reset has cleared
       the request and the core's synchronizer shows it. The resets may be
       released in either order; their minimum lengths are unchanged
       (iqeq Interface Datasheet, sections 7.2 and 7.5).
     - ``signoff/scripts/reset_xcheck.sh`` (four-state simulation from an
       all-X start, both resets falling together at their minimum lengths
       and released core first, together and fabric first, at three hclk
       phases, core first with hresetn falling 3.8 ns after rst_n, and a
       fabric reset then a core reset; core first fails on the unchanged
       RTL), the bench's reset runs ``+test=reset_core`` and
       ``+test=reset_fabric``, and its power-up runs ``+test=power_core``,
       ``+test=power_fabric`` and ``+test=power_together`` (random start,
       minimum lengths, run by the mutants and coverage checks).
   * - R-18
     - In mode shift one tester clock drives clk and hclk, but the hclk tree
       reached its registers at 116 ps against 412 ps for clk at SS (run R6),
       so the handshake payload from hclk into clk registers missed hold by
       208 ps.
     - medium
     - BUFx2 delay buffers at the hclk root bring its mean arrival within
       10 ps of clk's, and the flow keeps the same-edge hold checks between
       the clocks, so that repair covers the crossing paths for mode shift.
     - Sign-off hold in mode shift at SS, TT and FF (runs R7 and R9).
   * - R-19
     - Release 1.1's change stood as patches to release 1.0's RTL, model and
       bench, applied to a copy at build time, so the main line did not
       describe the released function and every later change had to be kept
       against two source trees.
     - medium
     - The patches are applied to the RTL, model, bench and tests of the main
       line, and the 30 case files (``sat_stop`` among them) generated again,
       equal to release 1.1's frozen bench and cases. The patches, ECO 1's
       sign-off configuration, its stage scripts and make targets are
       removed. Releases 1.0 and 1.1 build from commit a7462f5 (iqeq
       Widely-Linear IQ-Image Equalizer Datasheet, section 12.2).
     - ``signoff run signoff/iqeq.toml --only lock,design,bench`` with the
       rolled-in sources on the locked cases (16 of 16 bench runs passed);
       ``signoff lock`` (34 of 34 files passed).
   * - R-20
     - The change after release 2.0 is to be made in metal alone, but a
       layout without spare cells has no gate to make it with, and spares
       left to the flow would be moved, resized, buffered, given new tie
       cells or stitched into the scan chains, so a change would reach the
       base layers.
     - medium
     - 50 spare groups of 12 cells, each with a TIELOx1 of its own, fixed
       before global placement on a 9 x 7 grid and held from repair and
       sizing; the spare flop stays off the chains with its clock and inputs
       tied low (iqeq Widely-Linear IQ-Image Equalizer Datasheet,
       section 13).
     - ``signoff/scripts/spare_check.sh`` on the final database, and in CI on
       the placed one (every group at its site and fixed, inputs on tie
       nets, outputs open, no spare resized or buffered): passed on run
       R20's placed database and on the final ones of runs R21, R22, R24
       and R25, and failed on six bad copies of R20's, each on its own
       item.
   * - R-21
     - ID is a constant of the RTL, whose bits synthesis folds into the
       read-data logic, so the revision could not be set in metal alone.
     - medium
     - ID bits 7:0 each come from a TIEHIx1 and TIELOx1 pair placed side by
       side beside the bit's loads, fixed and held, with the bit's net on
       one of the two. A bit changes in V1 and M2 alone; ID bits 31:8 stay
       constants of the RTL (iqeq Widely-Linear IQ-Image Equalizer
       Datasheet, section 13.4).
     - ``signoff/scripts/spare_check.sh`` (each revision pair side by side);
       the bench's ID reads, which expect 0x49510002; runs R21, R22, R24
       and R25 (0x02 read from the final layout).

2. Review of the ECO 2 Plan
===========================

ECO 2 makes release 2.1 in metal alone (iqeq Widely-Linear IQ-Image
Equalizer Datasheet, section 14). The table gives the rows of the review of
its plan, in the form of section 1. Run R26, which several rows name, made
and judged release 2.1 on run R25's build (the record of run R26).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - With one engine a pair is dispatched in one symbol of every two, the
       odd bins in symbols of parity 1 and the even bins in symbols of parity
       0. A copy of UPDATE_EN loaded at every bin -2048 and set for an odd
       number of symbols would give the odd pairs one update more than the
       even ones.
     - high
     - The copy is loaded only at a bin -2048 that starts a symbol of parity
       1, and is held through that symbol and the next. It replaces
       UPDATE_EN in every dispatch condition, so UPDATE_COUNT and SKIP_COUNT
       follow it (iqeq Widely-Linear IQ-Image Equalizer Datasheet, section
       14.1).
     - ``update_pairs`` (UPDATE_EN set and cleared in mid-symbol of either
       parity, and by writes that land just before, around and just after
       the accept of a bin -2048 of each parity, with UPDATE_COUNT,
       SKIP_COUNT and every pair's write-back compared with the model). On
       release 2.0's RTL it failed on UPDATE_COUNT, 0 where 4 was expected
       (run R26). The copy's tests in ``model/test_model.py``.
   * - DR-17
     - The copy and STATUS bit 3 are built from spare cells in the layout.
       RTL that described them as new logic would give registers and gates
       of other names, and equivalence and the rtl check could not match
       release 2.1's netlist to its RTL.
     - medium
     - The RTL patch connects the same spare cells under the layout's names.
       iqeq_spare_group takes a parameter ROLE (0 spare, 1 the copy, 2
       STATUS bit 3).
     - ``signoff`` equiv and rtl with release 2.1's configuration
       (``signoff/iqeq_eco2.toml``), release 2.1's final netlist against
       the patched RTL, run R26.
   * - DR-18
     - A kept net that gains a spare input as a load slows its kept paths,
       and a metal change can't resize or buffer them outside the spares.
       In the placement estimate the path from update_en, clocked about
       65 ps ahead of the copy's clock leaf, held by only 3.6 ps at FF into
       the copy without a buffer, and group 28's NOR2 alone gave a slew of
       265 ps at SS at u_regfile/core_rdata[3].
     - high
     - The kept paths through every net that gains a load were timed at SS
       and FF before the spares were chosen. That added group 27's BUFx4 on
       update_en for hold and group 28's BUFx4 for the slew. The same paths
       are timed again on the routed database.
     - ``make eco2-taps`` (``flow/eco2_taps.tcl``) on the routed databases
       of releases 2.0 and 2.1, in func and shift at SS and FF. The record
       of run R26 lists each net with its kept paths' slack before and
       after; no kept path fell below 189 ps of setup at SS or 11.7 ps of
       hold at FF.
   * - DR-19
     - The stream stops after bin -1 of a symbol whose copy is 1, and the
       firmware clears UPDATE_EN. No bin -2048 arrives to load the copy, so
       the symbol's pairs are still dispatched when it resumes, and a
       coefficient write made 100 clk cycles after the clear can be
       overwritten.
     - medium
     - STATUS bit 3 (UPDATE_ACTIVE) reads the copy. A coefficient write is
       safe after clearing UPDATE_EN, waiting until bit 3 reads 0, then 100
       clk cycles. With the stream stopped, the firmware waits for it or
       resets the core, which clears the copy (iqeq Interface Datasheet,
       section 8).
     - ``update_stop`` (the stream stopped with the copy at 1 and UPDATE_EN
       cleared, STATUS bit 3 read as 1, the same symbol resumed and its
       pairs dispatched, then a core reset after which STATUS reads 0, and
       the write procedure checked against the model). On release 2.0's
       RTL it failed on STATUS, 0x7 where 0xF was expected (run R26).
   * - DR-20
     - The spare check takes every spare as unused and the revision 0x02 as
       a constant, so it can't judge release 2.1's database. Told only to
       pass the used spares, it would miss a used spare left on its tie or a
       connection that the change does not make.
     - medium
     - The check takes the used spares and their connections from the patch
       table (``eco/connections.tsv``) and the revision from the release's
       configuration (iqeq Widely-Linear IQ-Image Equalizer Datasheet,
       section 13.5).
     - ``signoff/scripts/spare_check.sh`` with the patch table and revision
       0x03 on release 2.1's final database, run R26. It failed on edited
       copies with a used spare left on its tie, with an unused spare input
       on a net of the change, and with revision bit 0 left at 0, and on
       the right database when told to expect 0x02 (the record of run
       R26).

3. Review of the Release 3.0 Plan
=================================

Release 3.0 writes release 2.1's function into the RTL and implements the
block afresh (iqeq Widely-Linear IQ-Image Equalizer Datasheet, section 14).
Its plan was reviewed by reading before any work, and five rows (DR-31 to
DR-35) came of it. Rows DR-21 and DR-30 come from reviews of two earlier
plans that were not taken up, a faster speed grade and a power recovery, and
apply to release 3.0 as well. The table gives the rows in the form of
section 1. Runs R28 and R28a are release 3.0's implementation (the record
of run R28).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - The minimum core reset (7 edges) and the power-up hold-off (12 clk
       cycles) were derived at T(hclk) = 4 T(clk) alone. The reset needs
       3 + r edges (r = T(hclk) / T(clk)), so 7 fall short above r = 4, and
       the hold-off covers hresetn falling up to 17 - 3r clk periods after
       rst_n, one hclk period only up to r = 4.25. The four-state simulation
       ran at r = 4 alone and caught only a hold-off of 3 cycles or less.
     - medium
     - The reset lengths and the hold-off are stated with their ranges:
       rst_n 7 edges and the hold-off of 14 clk cycles for r from 1 to 4,
       hresetn 4 edges for r of 1 or more, and above r = 4 rst_n at
       4r - 10 edges, rounded up (iqeq Interface Datasheet, section 7.2;
       iqeq Integration Notes, section 7.1). The four-state simulation runs
       at r = 4 and r = 1, with two core-first runs in which hresetn falls
       0.95 and 0.99 hclk periods after rst_n.
     - ``signoff/scripts/reset_xcheck.sh`` (15 runs at each of r = 4 and
       r = 1, failing if any run fails): 30 of 30 on release 3.0's RTL. RTL
       copies with a hold-off of 2 to 5 cycles failed (core_req unknown in
       the 0.99 run at r = 4, or a MEM_CMD transfer taken after the reset)
       and copies with 6 to 13 passed. The 14 runs of release 2.0's script
       passed 56 of 56 on its RTL and run R25's final netlist with ID
       0x49510002, and failed on a copy whose UPDATE_EN copy had no reset.
   * - DR-30
     - The lock holds the testbench and cases of the release in work. Run
       from the project's folder, a build of release 2.0 or 2.1 fails the
       lock check, since release 2.0's testbench reads ID 0x49510002.
     - medium
     - Releases before the one in work are built and judged in a clone
       outside the project's parent folder, where the lock check does not
       apply. Their lock results are those of the runs that built them:
       R15 (1.0), R19 (1.1), R25 (2.0) and R27 (2.1). The README gives the
       commands.
     - The README's recipe for releases 2.0 and 2.1, tried in a clone of
       commit 3876c2d outside the project's parent folder, on a build
       folder copied from run R27 (run R27b, the record of run R28, section
       7): release 2.0 SIGNOFF PASS, release 2.1 SIGNOFF OPEN on the frozen
       M1 item, and ``make release`` failing release 2.1 on that item alone,
       as in run R27.
   * - DR-31
     - The locked cases let a CTRL write land 10 to 29 clk cycles after it
       is issued, so a copy loaded a few cycles late, or a STATUS bit 3 that
       reads a delayed copy, passes every case. Equivalence and the rtl
       check compare release 3.0's netlist only with its own RTL.
     - high
     - ``scripts/rtl_lockstep.sh`` simulates release 3.0's RTL beside
       release 2.1's (release 2.0's RTL with ECO 2's RTL patch) with the
       two reset repairs of release 3.0 applied as a patch of their own,
       kept as generated files in ``tests/release_2_1`` with the sums of
       the files both share, and compares every output port at every clk
       and hclk edge. CTRL writes and STATUS reads are placed at 81 offsets
       around bin -2048 of both parities, with streams, LAMBDA writes, core
       and fabric resets, a core reset at a negative-half group's last bin,
       a core reset in a write and stream stops with the copy at 1. Release
       2.1 without the repair patch, and with each repair taken out, must
       differ first in the reset phase of the missing repair.
     - ``make lockstep``, in CI: equal at every compared edge of its two
       parts. It failed on a copy loaded one cycle late and on STATUS bit 3
       read one cycle late (hrdata 0x6 against 0xE at offset +14), on a
       changed checksum, on a changed reference file, on a repair patch
       with one repair only and on a main line without the buffer repair.
   * - DR-32
     - The lock check reads the lock from beside the checkout's folder, so
       the README's recipe for older releases, a worktree beside the
       project, fails lock in ``make signoff`` and ``--release`` for every
       older release.
     - medium
     - The recipe clones into a folder outside the project's parent folder,
       and the README names the runs that checked each release's lock.
     - As DR-30.
   * - DR-33
     - The AHB wait states (7 or 8), the transfer windows around a core
       reset and the edge counts of the reset derivation add edges of both
       clocks, and were given without the clock ratio for which they hold.
       A four-state run sees only unknowns, so it cannot show a transfer
       applied twice or a wrong wait-state count.
     - low
     - Each figure is derived from the handshake RTL in terms of r and
       stated for the periods for which it holds: wait states and transfer
       windows at T(hclk) = 4 T(clk) only, the minimum resets and the
       hold-off over the range they cover (iqeq Interface Datasheet,
       sections 5.1, 7.2, 7.5 and 7.6; iqeq Integration Notes, sections 7.1
       and 7.2, which say what each four-state run can and cannot show).
     - The testbench's wait-state check at r = 4 (8 in every run);
       ``signoff/scripts/reset_xcheck.sh`` at r = 4 and r = 1 (first
       transfer OKAY at r = 4, ERROR at r = 1 when the core leaves reset
       last, as derived).
   * - DR-34
     - The ASAP7 scan flop has only QN, so a write-slice register's QN net
       drives the SRAM pin and the next scan input. A chain order chosen for
       hold would add wire to that net, which counts against 40 um.
     - medium
     - The slice columns keep their top-to-bottom chain order, and hold in
       them is repaired with buffers. The census of hold buffers by class
       is a figure, not a target.
     - ``flow/bitslice_report.tcl`` in ``signoff/scripts/layout_targets.sh``,
       runs R28 and R28a: 2,430 registers at their sites (worst 0.000 um), 0 of 52
       columns out of order, macro data nets at most 8.2 um against 40 um.
       ``make hold-census`` on runs R25 and R28a: 3,038 and 3,071 hold
       buffers, 1,160 and 1,101 of them on scan shift paths (the record of
       run R28, section 6).
   * - DR-35
     - Hold into the SRAMs is checked at FF, where the lead of the SRAM
       clock is about 60% of the SS lead. With 40 to 50 ps at SS an SRAM has
       24 to 30 ps at FF (run R25, u_corr0: 24.3 ps at FF, bare input hold
       -10.5 ps), so its input hold buffers stay.
     - medium
     - The lead is set at FF, 45 to 55 ps, by the clock-tree script's own
       buffer and tap for each SRAM; SRAM input setup at SS is checked at
       the resulting lead.
     - ``make clock-targets`` at SS and FF, run R28a: leads of 43.4 to
       54.4 ps at FF (6 of 7 in the window, u_coef0 at 43.4 ps) and 69.4 to
       102.9 ps at SS, bare input hold 14.7 to 39.4 ps at FF with no SRAM
       input hold buffer (run R25: -11.2 to 16.5 ps, 289 buffers on three
       SRAMs), input setup 70.0 to 132.2 ps at SS. The ECO steps a buffer
       outside the window one size towards it, which brought two of the
       three that run R28 left outside into it (the record of run R28,
       section 6).
