# iqeq

iqeq is a per-subcarrier widely-linear IQ-image equalizer for a DOCSIS 3.1
cable-modem receiver. The FFT delivers bins -2048 to 2047 on a valid-only
stream, a pairing buffer holds the negative half of each symbol, each bin pair
(k, -k) is equalized by its own 2x2 complex matrix, and a decision-directed RLS
engine refreshes the matrix and the pair's inverse correlation. The block is one
flat hard macro on ASAP7 at 1.0 GHz with seven SRAMs, closed with
OpenROAD-flow-scripts driven by the project's own Tcl hooks.

![Layout of release 2.1, run R27: the spare cells that ECO 2 uses in red, the three kept cells with a new connection in cyan and revision bit 0 in purple](runs/r27_eco2.png)

Release 2.1 is the next release. It is release 2.0's final database
changed by ECO 2 in V1 and the layers above it, with every layer up to and
including M1, every cell and its place kept, and a LEF equal to release
2.0's (specification, section 14). CTRL.UPDATE_EN now takes effect for
whole pairs of symbols through a copy held in spare cells, STATUS bit 3
(UPDATE_ACTIVE) reads that copy, and ID reads 0x49510003 (interface
datasheet, sections 3.5 and 8). The main line keeps release 2.0's
sources. ECO 2's RTL, model and bench changes are patches in `eco/` that
`make` applies to a copy under `build/eco2/src`, and the metal change is
the patch table `eco/connections.tsv`, which `flow/eco2_apply.tcl` applies
to release 2.0's final database before `flow/eco2_route.tcl` routes the
changed nets with every other wire held.

**Release 2.1 is not signed off by `signoff`: its verdict is SIGNOFF OPEN
on one `tool:` row.** Run R27 built releases 2.0 and 2.1 from a fresh clone
of commit cee4633 with an empty build folder, in one invocation of `make
-j2 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`. For release 2.1,
`signoff run signoff/iqeq_eco2.toml` passed 27 checks and left only
the frozen check's M1 item open: that check counts each VIA12 added or
removed as a change of M1, so no change made in V1 can pass it, and the
row stands in `signoff/pending` with the reason `tool:`. The layout XOR
of every GDS layer below V1 between the two releases (`flow/eco2_layers.py`)
stands in for it and passed. The four scripts passed on release 2.1, its
LEF equals release 2.0's, and `make chip` and `make chip-flat` passed on
its views. `signoff run signoff/iqeq_eco2.toml --release` failed on that
item alone, with 29 checks passed (the record of run R27). Run R26's
routing and DRC misses of the rerouted nets are gone: the reroute now
checks its result with the router's rule checker against release 2.0 and
keeps new corners off held wires.

Release 2.0 is the block of this main line's sources. Its function is release 1.1's
exactly, at every port and in every cycle (ID 0x49510002, SAT_COUNT at
offset 0x28, latency 12): ECO 1's RTL, model and bench changes are part of
the sources, and release 1.1's testbench and cases judge it unchanged. It is
a new implementation, from synthesis to GDS, that carries 50 spare groups
and an 8-bit revision field settable in V1 and M2 (specification, section
13), so that the next change can be made in metal alone (integration notes,
section 14).

**Release 2.0 is signed off by run R25.** Run R25 built it from a fresh
clone of commit c068621 with an empty build folder, in one invocation of
`make signoff SIGNOFF_ARGS=--record`, which printed SIGNOFF PASS (27
passed) and whose four scripts all passed. `signoff run signoff/iqeq.toml
--release` on R25's build then gave SIGNOFF PASS with 29 checks
passed, lock and record among them (the record of run R25). R25 repeated
run R24 (commit bdf86f6, the same flow scripts) exactly: every database
compared had R24's SHA-1, and 96 of the 97 figures of `signoff` equal
R24's (the other is a simulation time), so the figures below are those of
both runs. R24's own verdict had been SIGNOFF FAIL only on three pending
rows with nothing under them (the record of run R24). `make chip` and
`make chip-flat` passed on R25's views. Run R27 (commit cee4633, one `make
-j2 signoff` from an empty folder, building release 2.1 too) repeated R25's
release 2.0 databases exactly (final database SHA-1 7e35830e) and printed
SIGNOFF PASS (27 passed) for `signoff/iqeq.toml`, with the four scripts
passing; `signoff run signoff/iqeq.toml --release` with signoff 1.6d on
R25's build at that commit gave SIGNOFF PASS (29 passed). The repair ECO that release 2.0
carries moves registers off clock trunk nets, repairs slew to 25% below
the limit, and estimates each net that it edits from its placement, which
run R23 lacked when it missed hold by 0.97 ps.

Releases 1.0 and 1.1 build from commit a7462f5, whose README gives their
tables:

```
git worktree add ../iqeq-1.1 a7462f5
cd ../iqeq-1.1
make views-release    # release 1.0: flow, repair ECO and views
make -j2 signoff      # release 1.0 and ECO 1 (release 1.1), each signed off
```

Release 1.0 was signed off by run R15 (a clean checkout of commit 44d4eda,
the record of run R15) and release 1.1 by runs R15 and R19 (ECO 1 on R15's
database, the record of runs R18 and R19). Their run records stay in
`runs/`, each naming the commit of its scripts.

The documents in `doc/` are the block specification (iqeq Widely-Linear
IQ-Image Equalizer Datasheet), the iqeq Interface Datasheet, the iqeq Design
Review Findings and the iqeq Integration Notes. `runs/` holds the run table
and a record of each run that decided something.

## Release 2.1: targets and results, run R27

Every figure is from run R27, one invocation of `make -j2 signoff` from an
empty folder that built both releases, unless the row names another run;
run R27a made the same databases on run R25's build (the record of run
R27). Slacks, power and IR drop through the SRAMs rest on their
typical-only views, so they are estimates.

| Target | Specification or goal | Measured, run R27 | From |
|---|---|---|---|
| Function | release 2.0's, with UPDATE_EN per symbol pair, STATUS bit 3 and ID 0x49510003 | 16 of 16 bench runs of the patched bench on the patched model's cases, `update_pairs` (DR-16) and `update_stop` (DR-19) among them, both seen to fail on release 2.0's RTL; gate-level simulation 24 of 24; final netlist proved equal to the resynthesized patched RTL and to the patched RTL | `signoff` bench, gatesim, equiv, rtl |
| Mutants, coverage | 85% and 70%; 90% of lines and branches | 96.7% and 95.0%; 100% of lines and branches (99.7% and 99.4% from the bench list alone) | `signoff` mutants, coverage |
| Metal only | every layer up to M1 kept, no cell added, removed, moved or resized | 0, 0, 0, 0 cells; 35 nets rerouted (at most 36); XOR of the 19 GDS layers below V1 empty; frozen passes ports, pins, pin order, outline, placement, base layers and clock tree, and its M1 item stays open (`tool:` row) | `signoff` frozen, goals; `make eco2-layers` |
| LEF | equal to release 2.0's | byte for byte equal | `make views` |
| Setup, func and shift | 1000 ps, 30 ps uncertainty, 5% OCV | +28.4 ps at SS, +160.3 at TT, +222.5 at FF | `signoff` slack |
| Hold, func and shift | 8 ps uncertainty | +8.5 ps at SS, +11.4 at TT, +2.9 at FF; new paths at least +29.5 ps at FF | `signoff` slack, `make eco2-taps` |
| Routing, DRC | clean | clean (run R26 had 2 corner spacings, 1 minimum area and 1 M3.S.6 marker on rerouted nets); the reroute's own rule check found R26's two corners in its first round and none in its second | `signoff` routing, drc; `make eco2` |
| Scan | 8 chains within 5%, all flushed | 985 to 996 flops, the copy's flop in chain 5 (994); all 8 chains flushed | `layout_targets.sh`, `scan_flush.sh` |
| Four-state reset | no control output unknown, the copy 0 after reset | 12 of 12 orders on the RTL and 12 of 12 on the final netlist, ID 0x49510003 | `reset_xcheck.sh` |
| Spares | used cells exactly as the patch table, every other spare as release 2.0 | 12 spare cells in groups 27 and 28, revision 0x03 read from the layout | `spare_check.sh` |
| Power, IR drop | at most 2% per rail | 49.78 mW; 0.80% (estimates) | `signoff` power, ir |
| Two instances from the views | placed, routed and timed by the chip | run R27a, whose views equal R27's: `make chip` PASS, least chip margin +15.22 ps, models within 2.92 ps; `make chip-flat` PASS, hold changed by -0.00 to +0.80 ps flat in both instances, worst +2.93 ps at FF | `make chip`, `make chip-flat` |

## Release 2.0: targets and results, run R25

Every figure is from run R25 and its whole sign-off run, and equals run
R24's, unless the row names another run. Slacks, power and IR drop through the SRAMs rest on their
typical-only views, so they are estimates.

| Target | Specification or goal | Measured, run R25 | From |
|---|---|---|---|
| Function | release 1.1's, at every port and cycle | 16 of 16 bench runs of release 1.1's frozen testbench on the locked cases, the three power-up runs and `sat_stop` among them; gate-level simulation of the synthesized and final netlists (24 of 24); final netlist proved equal to the synthesized one and to the RTL | `signoff` bench, gatesim, equiv, rtl |
| Throughput, latency | 250 M pairs/s, at most 13 cycles | 250 pairs/us, 12 cycles for every pair | bench run `workload` |
| Mutants, coverage | 85% and 70%; 90% of lines and branches | 96.7% and 95.0% (the two survivors of release 1.1); 100% of lines and branches, 99.7% and 99.4% from the bench's twelve runs alone | `signoff` mutants, coverage |
| Setup, func | 1000 ps, 30 ps uncertainty, 5% OCV | +28.4 ps at SS, +160.6 at TT, +222.5 at FF | `signoff` slack |
| Hold, func and shift | 8 ps uncertainty | met at SS, TT and FF in both modes, worst +2.9 ps (FF), +8.5 at SS, +11.6 at TT | `signoff` slack |
| Shift mode | 100 MHz | setup +28.4 ps at SS | `signoff` slack |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | 0 pins over at SS, TT and FF, worst 274.4 ps at SS against 320 (run R22: 18 pins of one net over, worst 341.3 ps); capacitance 0 pins over; 0 ports without a buffer | `signoff` electrical |
| Clock pins, port skew | 60 ps slew at TT; port registers within 50 ps of their mean | clock pin slew 22.8 ps at TT, 0 of 7,948 pins over (run R22: 102.7 ps at one pin); port skew 24.9 ps at SS | `signoff` clocks |
| Port budgets | FFT 450 ps, demapper 400 ps, AHB 2.0 ns | met at every corner | `signoff` slack, sdc |
| Cells | about 91,000 with one engine | 89,936 after synthesis, 91,084 placed (82,236 logic cells) | `signoff` size |
| Outline | 54% starting utilization with the spares, 1.2:1; die at most 61,500 um2 | core 265.680 x 220.320 um, die 270.000 x 224.640 um, 60,652.8 um2; utilization 0.551 with scan cells, 1.202:1 | `signoff` goals, `layout_targets.sh` |
| Keep-out, pins, layers, SLVT | 40 x 40 um NE clean; FFT west, demapper east, AHB and scan south; signals M1-M7; SLVT at most 35% | clean; 0 pins misplaced; signals on M2 to M7; 0% SLVT | `layout_targets.sh` |
| Scan | 8 chains within 5%, all flushed | 985 to 996 flops (1.10%), 1 lockup latch, 50 spare flops apart; all 8 chains flushed | `layout_targets.sh`, `scan_flush.sh` |
| Four-state reset | no control output unknown after reset, every release order | 12 of 12 orders pass, ID 0x49510002 | `reset_xcheck.sh` |
| Bit slices | within 1.5 um, in order, macro nets at most 40 um | PASS | `layout_targets.sh` |
| Spare groups | groups on a grid of about 30 um, every logic region within about 25 um, about 1% of the cell area, fixed and held | 50 groups (1,200 cells) on a 9 x 7 grid of 29.5 x 31.5 um, every row site within 21.8 um of a group, 97.7 um2 (0.81% of the standard-cell area); all at their sites, fixed, inputs on their own ties, outputs open, none resized or buffered | `spare_check.sh` |
| Revision field | ID bits 7:0 from TIEHI and TIELO pairs, settable in V1 and M2 | 8 pairs side by side and fixed, 0x02 read from the layout, ID 0x49510002 | `spare_check.sh`, bench |
| SRAM clocks early | 40 to 50 ps at SS | 2 of 7 inside (28.1 to 55.2 ps), plan missed; every SRAM path meets setup and hold | `make clock-targets` |
| Port registers | within 30 ps of the mean arrival | 45 input registers within 23.8 ps; 76 east output registers 10.6 to 24.9 ps late, all within 30 ps | `make clock-targets` |
| DRC, LVS | clean | DRC clean on `signoff`'s 125 of 621 windows, LVS clean | `signoff` drc, lvs |
| Power, IR drop | at most 2% per rail | 49.78 mW at SS on the workload; 0.80% (estimates) | `signoff` power, ir |
| Two instances from the views | placed, routed and timed by the chip | `make chip` PASS: 0 violations, least chip margin +15.22 ps, models within 2.92 ps of the block's own figures (24 of 24); `make chip-flat` PASS: the block's own endpoints flat in both instances, hold changed by -0.00 to +0.80 ps, worst +2.93 ps at FF in OpenSTA | `make chip`, `make chip-flat` |

The record of run R24 compares release 2.0 with release 1.1 (run R19) and
with run R22 figure by figure, and the record of run R25 sets R25 beside
R24 stage by stage.

## Test command

```
make ci
```

`make ci` (called by `.ci/run`) regenerates the model's vectors and compares
them with the committed ones, runs `signoff` for lock, design, bench, mutants
and coverage, runs the flow through global placement (`make flow-place`),
then its placement check (`make flow-check`, failing on an unconstrained
endpoint, an unmatched constraint, an illegal macro, an unconnected supply,
a tie cell that reaches more than 4 loads or an unclocked register other
than a spare flop), `signoff --early` on the placed database, the project's
floorplan, scan and bit-slice checks, and the spare check on the placed
database. For release 2.1 it makes the patched copy of the sources and its
cases, runs the patched model's tests, and runs `signoff` for lock,
design, bench, mutants and coverage with `signoff/iqeq_eco2.toml`. The
model and function steps of both releases run beside the flow, and the
five checks of the placed database run side by side; each step's log is
printed when it ends. CI skips the flow's metric reports (`SKIP_REPORT_METRICS=1`)
and the placement timing report and picture (`make flow-place-report`),
which no check reads: its placed database had the same SHA-1 as run R25's,
which made them.

CI took 15.4 minutes (9 of 9 steps) alone on a clean clone of commit
9c4c3dd at 8 jobs with an empty HOME on this machine (15 cores). On commit
60ecd65 it took 15.3 minutes beside a routing probe of up to 6 threads; the
flow to placement took 12.8 of them, and release 2.1's steps 3.2 beside it. On commit cc61c93, beside a run of the
ECO 2 stage at 8 threads, it took 16.3 minutes. Before release 2.1's steps were added,
it took 18.6 minutes alone (commit b55ed4d) and 20.6 minutes beside run
R25's global route.

## Other targets

| Target | What it does |
|---|---|
| `make flow` | flow through global placement into `build/flow` |
| `make flow-final` | clock tree, routing, fill, final report and GDS |
| `make flow-eco` | the repair ECO on the routed database, with its own final report and GDS (flow variant `eco`, the signed-off database) |
| `make views` | hand-off views of release 2.0 in `build/views` and of release 2.1 in `build/views_eco2`: GDS, LEF (release 2.1's is compared with 2.0's and must equal it), Liberty at SS and FF with their early-arc libraries, netlist, SPEF, SDC of both modes, spare map (`iqeq_spares.tsv`, with the used cells marked in release 2.1's) and layout picture |
| `make eco2` | release 2.1: the patched copy of the sources and its cases (`eco2-source`), the patched RTL's synthesis (`eco2-synth`, the reference of equivalence), then the patch table applied to release 2.0's final database, the changed nets routed with every other wire held and checked with the router's rule checker against release 2.0 in the boxes of the change (a corner too near a held wire is rerouted with a keepout, up to 3 rounds; any other new marker stops the stage), the final report and GDS (flow variant `eco2`) |
| `make eco2-taps`, `make eco2-layers` | kept paths through the changed nets at SS and FF in both modes, releases 2.0 and 2.1 side by side; the layout XOR of every layer below V1 between the two releases' GDS |
| `make signoff` | everything above from a clean checkout for both releases, then the whole `signoff` run of each configuration and the project's own scripts on each; for release 2.1 also the layout XOR. `make -j2 signoff` runs release 2.1's chain beside release 2.0's views and sign-off once release 2.0's final database exists (the flow's own targets still run one at a time) |
| `make release` | `signoff --release` of both configurations, after `make signoff` |
| `make chip-reference`, `make chip` | the block's own port figures, then two instances placed, routed, timed and merged from the views alone (after `make views`); release 2.1's views unless `RELEASE=2.0` is given |
| `make chip-flat` | the block's own setup and hold endpoints at SS and FF, alone and flat in both instances of the routed chip (after `make chip`) |
| `make unit-image`, `make worst-paths`, `make clock-targets`, `make hold-census` | reports on the final layout: units shaded with the spares in red, worst paths per mode and corner, SRAM clock leads and port skew, hold buffers by class |
| `make worst-paths-record RUN=N` | the worst-path excerpts as the run record runs/rN_worst_paths.rst |
| `make cases`, `make bench`, `make mutants` | vectors from the model, and those checks alone |

Each flow stage runs again only when the content of its inputs changes, and
the thread count (`FLOW_CORES`, 8 by default) is one of those inputs, because
the tools repeat a result exactly only at a fixed count.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this block: only its verdict SIGNOFF PASS counts as signed off. It also needs
Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts and the ASAP7
platform in `$FLOW_HOME`, KLayout, Verilator, Icarus Verilog, Python 3,
ImageMagick's `convert` for the README picture, and GNU make. iqeq is one
flat level, so its own sign-off is flat; `make chip-flat` uses OpenSTA's
`sta` to time its paths inside the two-instance chip.

The project's own scripts in `signoff/scripts` cover what `signoff` does not
measure, and `make signoff` runs each of them:

| Script | Checks |
|---|---|
| `scan_flush.sh` | shifts four patterns through all 8 chains of the final netlist in Icarus |
| `reset_xcheck.sh` | four-state simulation from an all-X start, both resets at their minimum lengths released in either order: no control output unknown after reset |
| `layout_targets.sh` | utilization, outline, keep-out, pin edges, macros and chains; bit-slice sites, order and macro data nets; SLVT share; signal layers and routing in the keep-out, on the final database |
| `spare_check.sh` | every spare group at its grid site and fixed, spare inputs on their own tie nets, outputs open, no spare resized or buffered, each revision pair side by side and reading the release's revision, every row site within 25 um of a group, on the final database; for release 2.1 the used cells hold exactly the patch table's connections and every other spare release 2.0's rules |

For release 2.1, `make signoff` runs each script with the settings of
`ECO2_SCRIPT_ENV` in `flow/eco2.mk` (variant `eco2`, the patched RTL, ID
0x49510003, the patch table and revision 0x03), and `reset_xcheck.sh` also
simulates the final netlist and checks that the UPDATE_EN copy is 0 after
reset. `flow/eco2_layers.py`, the layout XOR below V1, stands in for the
frozen check's M1 item (section Known weaknesses).

The constraints set no slew limit on clock paths (no
`set_max_transition -clock_path`), so no clock-path slew script is needed;
`signoff`'s clocks check holds clock-pin slew to 60 ps at TT (50.1 ps in
run R15, 58.2 ps in run R21, 102.7 ps at one pin in run R22, 22.8 ps in
runs R24 and R25).

## RTL freeze

The RTL was frozen at commit 13ed279. One change followed, at commit
8b10c34, for the power-up handshake fault of review row R-17, which the
four-state reset simulation showed (run record Power-Up Reset Order). For
release 2.0, ECO 1's change was rolled into the sources (commit e6de24a,
review row R-19), and the spare groups and revision field were added
(commit b9f25d0, review rows R-20 and R-21). A later RTL change needs a
reason from a report, a review or a failing test, written in its commit
message.

## Known weaknesses

- Two mutants survive (run record Surviving Mutants). One inverts the clock of the
  pairing buffer's write-path clock gate, which moves the write-assembly
  capture by half a cycle while its data is stable, so no cycle-based test
  can see it. The other drops and restages a held AHB memory write one cycle
  later with the same data. The bench now checks the wait states of every
  register transfer, but the interface datasheet gives no count or bound for
  a memory command, and with the mutant the memory commands take the same
  wait states as without it.
- Each engine is about 73,600 cells, so the block is near twice the 50,000
  cells of the requirements' estimate even with one engine. The planned size
  is corrected to about 91,000 in the specification.
- The register map has no way to read the pairing buffer.
- The power-up rule now bounds when the resets fall: hresetn must fall no
  more than one hclk period after rst_n (interface datasheet, section 7.2).
  Release in either order is free.
- The bench's power-up runs stand in `[[extra_bench]]`, which the mutants
  and coverage checks run and the bench check does not, because the bench's
  list of twelve runs is full. In twenty random starts each, the early
  request of the old RTL always carried an address outside the register map,
  so these runs pass on the old RTL too; the four-state simulation is the
  check that fails there.
- Five of the seven SRAM clocks lie outside the 40 to 50 ps window at SS
  after routing (28.1 to 55.2 ps in runs R24 and R25, 3 of 7 inside in run
  R22; none inside in release 1.x). The east output registers lie within
  30 ps in runs R22, R24 and R25 (10.6 to 24.9 ps in R25) and did not in run R21 (47
  of 76 beyond). Every SRAM and port path meets
  its budget with room. The tree builds neither target by structure, so
  the figures move from one tree to the next, and the specification
  states the measured figures (section 10.6).
- Hold at FF holds by 2.9 ps in runs R24 and R25, the least of any
  signed-off release (6.4 ps in release 1.1), on a scan input in
  u_engine0/u_update. The repair ECO repairs hold to 10 ps, and from its
  view to the final report hold at FF fell by 7.1 ps in R24 and by 11 ps in
  run R23. R25 repeated R24's database exactly, so with the placement
  estimates that fall is measured on one database only. The cause of R23's miss, an
  edited net that kept part of its extracted wire, was shown on the flow's
  gcd example and inferred for R23's path; R23's database was not read
  for it (the record of run R24). Flat in both instances of the
  two-instance chip, no hold endpoint of the block fell (-0.00 to +0.80
  ps, worst +2.93 ps at FF in OpenSTA, `make chip-flat` on the views of
  runs R24 and R25);
  that chip's clock ports are ideal, and a chip tree with a slower slew at
  the block's clock pin was not analysed.
- The clock tree can leave a register on a net beside leaf buffers, as it
  did in runs R22, R24 and R25 (102.7 ps at one clock pin in R22). The ECO
  moves each such register to the nearest leaf buffer (two in R24 and
  R25); the clock
  tree stage itself was not changed.
- The SRAM inputs meet hold at FF through hold buffers: the lead at FF is
  23.8 to 38.8 ps against 50 ps of SRAM hold, and without their buffers
  the worst input paths of u_prof and u_corr0 would miss by 9.5 and 0.4 ps.
  The hold buffers on SRAM inputs are the second largest class (426 in run
  R15).
- The repair ECO draws every signal wire again along the held global route
  (27.8 minutes of detailed routing in run R15). Keeping the old wires made
  the router strip them and crash (run record Incremental ECO on Run R7). From the
  repair's view to the final report setup fell by 10.2 ps and
  hold at FF by 3.1 ps in R15.
- rst_n's and hresetn's input delays count from a reference register's clock
  arrival, so their bounds leave the pin-to-synchronizer path only the bound
  less the mean arrival. Setup in shift at SS is +26.2 ps on hresetn.
- DRC ran on the windows that `signoff` draws (125 of 621 in run R15), not
  on the whole die, and ASAP7's deck has 17 rules that stock blocks break
  too, which `signoff` does not judge (53,086 markers in run R15).
- The two-instance check builds no supply grid at the chip level, so the
  chip's M9 straps to the block's pins and the monitor's supply are not
  tried there (integration notes, section 5).
- The spare cells are not tested before they are used. Their inputs are
  tied and the spare flops are off the scan chains with their clocks tied,
  so no scan pattern reaches them, and a metal change relies on cells that
  no test has exercised. Release 2.1 puts group 27's flop into chain 5; the
  other 49 spare flops stay apart.
- Release 2.1 (ECO 2):
  - `signoff`'s frozen check compares M1 by its wire and via objects, so it
    counts each VIA12 added or removed as a change of M1 and cannot pass a
    change made in V1; the row stands in `signoff/pending` with the reason
    `tool:`, and the layout XOR below V1 (`make eco2-layers`) stands in for
    it. `signoff --release` of release 2.1 therefore fails on that open row
    (run R27a, 29 checks passed), and release 2.1's verdict is SIGNOFF
    OPEN, not PASS. Tried again with signoff 1.6d: the same 25 changes.
  - The reroute's rule check runs the router's checker in the boxes of the
    change only (4 boxes, 1,700 um2, in run R27), and it repairs only a
    corner too near a held wire; any other new marker stops the stage for
    a change by hand. `signoff`'s routing and drc checks judge the whole
    database.
  - The mutant draws of release 2.1 put no mutant in the copy's logic, so
    the mutant figure says nothing of it; the evidence there is that
    `update_pairs` and `update_stop` fail on release 2.0's RTL, and that
    three wrong rules of the copy, replayed in the model, fail them too.
  - The model takes a CTRL write to land 10 to 29 cycles after it is
    issued, which bounds how near a bin -2048 a test can place it, so an
    RTL that sampled the copy a few cycles away from that bin's accept
    would not be caught. Release 2.0's model applies a CTRL write that is
    issued before a sample and lands after it at its issue time; the ECO 2
    model patch applies it when it lands. The same flaw stays in both
    models for LAMBDA, and no case exercises it.
  - Release 2.1's bench list holds the two new runs, so `convergence` and
    `dropout` moved to `[[extra_bench]]`: mutants and coverage run them,
    gate-level simulation does not.
  - The reroute reads cell LEFs cut to one M1 bar a pin, which leaves the
    router fewer access points; a later change could stop with DRT-0073.
    The scratch database holds the clock trunks without their double
    spacing rule, so new wires kept only the LEF spacing to them (as
    `signoff`'s routing check also judges). The stage's own spacing check of
    kept vias types its 31 nm and 20 nm from the technology LEF.
  - The four-state check of the final netlist is zero-delay and does not
    check scan_out.
- The spare count is a constant of the RTL (50) and the grid follows the
  outline. A change that moves the outline can change the number of grid
  points in the standard-cell area, and the flow then stops (FLW-0961) until
  the RTL's count is changed.
- The 25 um reach of a group is derived in the specification (section
  13.2), not measured on a fix. In the spare map, the free neighbours of a
  spare are the groups within 30 um that have a free cell of its type, and
  212 of the 1,200 spare cells list none (run R20).
- The spare check compares the loads of the revision nets by cell, not by
  pin, so a swap of equivalent pins on a revision load is not flagged. It
  takes the used spares from the patch table through the ECO stage's own
  script and its report, so it inherits that script's choice of the
  nearest leaf, and it holds kept nets only to the table's pins, not to
  their whole pin sets. Overlap and legality are left to `signoff`'s
  placement check.
- Placed setup fell from +16.6 ps (release 1.1's run R19) to -22.5 ps (run
  R20 and CI): a multiplier register of u_pi drives 17.7 fF of wire, and
  scan flops are barred from sizing, so the repair after the clock tree
  buffers it.

## Status

Releases 1.0 and 1.1 were closed by runs R12 to R19, each class of
violation fixed at its cause with a record in `runs/` (constant logic in the
multipliers, the power-up reset order, setup after the ECO, hold buffers,
the clock targets, the mutant survivors, and ECO 1's runs R16 to R19).

For release 2.0, ECO 1 was rolled into the sources, and the frozen
testbench passes on them. Run R20 took the spare groups and revision field
to placement in a development folder and found eight faults of the new
cells in the flow and checks, each fixed (the record of run R20). Run R21
implemented release 2.0 from a fresh clone in two invocations and failed
only the port skew (the record of run R21). The stitch was changed for it,
and run R22, one invocation of `make signoff` from an empty folder, passed
the port skew and failed two slew items (the record of run R22). Run R23
tried a changed ECO on R22's routed database: the slew items passed and
one hold path missed by 0.97 ps at FF. The ECO then estimated its edited
nets from their placement, and run R24, one invocation of `make signoff`
from an empty folder at commit bdf86f6, passed every item, so the pending
rows were removed and `signoff/pending` is empty (the record of run R24).
Run R25, one invocation of `make signoff` from a fresh clone of commit
c068621 with an empty build folder, printed SIGNOFF PASS, repeated R24's
databases exactly, and the release run on its build gave SIGNOFF PASS (the
record of run R25). runs/signoff.csv holds the figures of R24 and R25 for
`signoff/iqeq.toml` from `--record`, beside R19's for ECO 1's
configuration of release 1.1. CI runs its independent steps side by side
and took 18.6 minutes alone, within its 20-minute aim. What stays open is
listed under Known weaknesses: hold at FF holds by 2.9 ps, and 5 of 7
SRAM clocks lie outside the plan's window.

For release 2.1 (ECO 2), the patches, the patch table and the stage that
applies it in metal alone were written and run on run R25's build. Run
R26a's reroute changed the mask of M1 at twelve via enclosures, which the
layout XOR showed, and the stage was changed so that every old pin via
stays in place and every new one lies inside its pin; run R26's XOR then
passed. R26's sign-off left three routing misses and one DRC marker of the
rerouted nets, because the reroute's router holds every other net as
special shapes and does not check corner spacing against them. The reroute
now checks its result with the router's rule checker against release 2.0
and reroutes with keepouts beside held wires, and run R27, one invocation
of `make -j2 signoff` from a fresh clone of commit cee4633 with an empty
build folder, built both releases: SIGNOFF PASS for release 2.0, SIGNOFF
OPEN for release 2.1 with routing and drc clean, the four scripts passing
on both and the layout XOR on release 2.1 (the record of run R27). What stays open for
release 2.1 is the frozen check's M1 item, a `tool:` row.
