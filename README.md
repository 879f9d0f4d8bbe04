# iqeq

iqeq is a per-subcarrier widely-linear IQ-image equalizer for a DOCSIS 3.1
cable-modem receiver. The FFT delivers bins -2048 to 2047 on a valid-only
stream, a pairing buffer holds the negative half of each symbol, each bin pair
(k, -k) is equalized by its own 2x2 complex matrix, and a decision-directed RLS
engine refreshes the matrix and the pair's inverse correlation. The block is one
flat hard macro on ASAP7 at 1.0 GHz with seven SRAMs, closed with
OpenROAD-flow-scripts driven by the project's own Tcl hooks.

![Layout of release 1.1, run R19, ECO 1's cells marked](runs/r19_eco1.png)

Release 1.1 is release 1.0 with ECO 1, which adds the saturation counter
SAT_COUNT at offset 0x28 and sets ID to 0x49510002 (interface datasheet,
section 9). The ECO is made on release 1.0's signed-off final database by
the scripted stage `make eco1`. Its RTL, model and bench changes are patches
in `eco/`, applied to a copy, and its layout keeps every start cell but 205
cells of the old read-data logic in place. It keeps the wires of every net
whose connections did not change (88,305 nets, checked byte for byte),
except 580 kept nets whose low wires crossed the new cells, which were
routed again (the record of runs R18 and R19). Its database is run R19.

**Release 1.1 is signed off.** In run R19, a fresh clone with an empty build
folder built release 1.0 with `make views-release`, and then `make -j2
signoff` built ECO 1 and gave SIGNOFF PASS for both configurations
(`signoff/iqeq.toml`: 27 checks; `signoff/iqeq_eco1.toml`: 28 checks), and
every project script passed on each. The release run of
the ECO's configuration (`signoff run signoff/iqeq_eco1.toml --release`,
on R19's build from this repository's folder) gave SIGNOFF PASS iqeq_eco1
with 30 checks, the lock and the record among them.

Release 1.0's RTL is that of commit 8b10c34 and its layout is run R15 (the
record of run R15), signed off with SIGNOFF PASS from a clean checkout, and
again in run R19. `make signoff` still rebuilds release 1.0 and signs it off
beside ECO 1.

The documents in `doc/` are the block specification (iqeq Widely-Linear
IQ-Image Equalizer Datasheet), the iqeq Interface Datasheet, the iqeq Design
Review Findings and the iqeq Integration Notes. `runs/` holds the run table
and a record of each run that decided something.

## Release 1.1: ECO 1, run R19

The table gives the ECO database's figures from run R19's sign-off of
`signoff/iqeq_eco1.toml` and the project's scripts (the record of runs R18
and R19, section 6), against the ECO's own targets. Rows that the ECO does
not change are those of release 1.0 in the next table.

| Target | Specification or goal | Measured, run R19 | From |
|---|---|---|---|
| SAT_COUNT and ID | interface datasheet, sections 3.2, 4 and 9 | 16 of 16 bench items pass on the patched RTL, the three power-up runs and `sat_stop` (to 0xFFFF and held there) among them; gate-level simulation of the synthesized and final netlists passes (24 of 24 items); the final netlist proved equal to the new synthesized netlist (7,947 of 7,947 registers, 111 of 111 outputs), and that netlist to the patched RTL | `signoff` bench, gatesim, equiv, rtl |
| Mutants, coverage | 85% and 70%; 90% of lines and branches | 96.7% and 95.0% (29 of 30, 19 of 20; the same two survivors as release 1.0); 100% of lines (691) and branches (316), 99.7% and 99.4% from the bench's twelve runs alone | `signoff` mutants, coverage |
| Throughput, latency | 250 M pairs/s, at most 13 cycles | 250 pairs/us, 12 cycles for every pair | bench run `workload` |
| Kept wires | every net whose connections did not change | 88,305 nets byte for byte as in release 1.0; 909 changed nets and 580 kept nets over new cells routed again, 0 router markers | `eco1_wires.py`, the stage's route report |
| Frozen layout, goals | ports, pins, pin order, outline, placement and clock tree kept; bounds from the cones | all kept but the 205 removed cells and the 24 new flops; 0 cells moved, 0 resized, 503 added (at most 810), 205 removed (at most 364), 1,674 nets rerouted (at most 2,850) | `signoff` frozen, goals |
| Scan | 8 chains within 5%, all flushed | 990 to 1,004 flops, spread 1.39%, 24 new flops stitched into chains 4 to 7; all 8 chains flushed | `check_floorplan.sh`, `scan_flush.sh` |
| Four-state reset | no control output unknown after reset, every release order | PASS on the patched RTL with ID 0x49510002 | `reset_xcheck.sh` |
| Setup, func, SS | 0 ps | +16.6 ps (release 1.0: +17.2 ps), the same engine path | `signoff` slack |
| Hold | 0 ps | met in both modes at SS, TT and FF, worst +6.4 ps at FF (release 1.0: +6.9 ps) | `signoff` slack |
| Shift mode | 100 MHz | setup +26.3 ps at SS; hold met | `signoff` slack |
| Slew, clocks | 320 ps; clock pins 60 ps at TT, port skew 50 ps | 0 pins over (worst 301.9 ps at SS); clock pins 49.6 ps; port skew 47.7 ps | `signoff` electrical, clocks |
| DRC, routing, LVS | clean | 0 DRC markers in `signoff`'s windows (125 of 621), 0 routing-rule markers, 0 shorts or opens | `signoff` drc, routing, lvs |
| Layout targets | as release 1.0 | floorplan, pins, keep-out, bit slices (0.000 um, 8.7 um), SLVT 0%, signal layers M2 to M7: PASS | `layout_targets.sh` |
| Power, IR drop | at most 2% per rail | 49.72 mW at SS on the workload (estimate); 0.81% VDD, 0.70% VSS (estimate) | `signoff` power, ir |
| Two instances from the views | placed, routed and timed by the chip | `make chip` PASS on release 1.1's views (run R19): R0 and MY placed, routed with 0 violations, every chip path within budget at SS and FF (least margin +17.23 ps, hold of u_rx1's AHB inputs at FF), models within 1.61 ps of the ECO database's own port figures (24 of 24, tolerance 5 ps) | `make chip` |

Slacks, power and IR drop through the SRAMs rest on their typical-only views,
so they are estimates, as in release 1.0.

## Release 1.0: targets and results, run R15

Every figure below is from run R15 (`make signoff` from a clean checkout of
commit 44d4eda) and its whole sign-off run, unless the row names another
run.

| Target | Specification | Measured | From |
|---|---|---|---|
| Throughput | 250 M pairs/s | 250 pairs/us | bench run `workload` |
| Latency | at most 13 cycles, fixed | 12 cycles for every pair | every bench run |
| Bit-exact against the model | every output | 16 of 16 bench items pass on the RTL; gate-level simulation of the synthesized and final netlists passes (24 of 24 items) | `signoff` bench and gatesim |
| Mutants caught | 85% and 70% | 96.7% and 95.0% (29 of 30, 19 of 20) | `signoff` mutants |
| Coverage | 90% of lines and branches | 100% of lines (674), 100% of branches (309); 99.7% and 99.4% from the bench's twelve runs alone, the figure that binds at a release | `signoff` coverage |
| Setup, func, SS | 1000 ps period, 30 ps uncertainty, 5% OCV | +17.2 ps (u_gain multiplier carry to u_update q22[41]) | `signoff` slack |
| Hold, func and shift, SS to FF | 8 ps uncertainty | met in both modes at SS, TT and FF, worst +6.9 ps (FF) | `signoff` slack |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | 0 pins over (worst slew 295 ps against 320 at SS), 0 ports without a buffer | `signoff` electrical |
| Shift mode | 100 MHz | setup +26.2 ps at SS (hresetn synchronizer); hold met | `signoff` slack |
| Port budgets | FFT 450 ps, demapper 400 ps, AHB 2.0 ns | met at every corner (output setup +259.6 ps at SS) | `signoff` slack, sdc |
| Cells | about 50,000, corrected at the first synthesis to about 91,000 with one engine | 88,473 after synthesis, 89,543 placed (81,403 logic cells) | R15's synthesis, `signoff` size |
| Starting utilization | 54% | 54.0% by the outline, 55.1% with the scan cells | `layout_targets.sh` |
| Outline | 1.2:1, wider than tall; die at most 61,500 um2 | 1.198:1, 269.1 x 224.6 um, 60,459 um2 | `signoff` goals, `layout_targets.sh` |
| Keep-out 40 x 40 um NE | no cells or macros, no M1-M4 routing | clean | `layout_targets.sh` |
| Pin edges | FFT west, demapper east, AHB and scan south | 0 misplaced | `layout_targets.sh` |
| Layers | signals M1-M7, M8 and M9 power | signals on M2 to M7 | `layout_targets.sh`, `signoff` routing |
| SLVT share | at most 35% | 0% (LVT only) | `layout_targets.sh` |
| Static IR drop | at most 2% per rail | 0.81% VDD (5.07 mV), 0.70% VSS, fed at the M9 supply pins (estimate) | `signoff` ir |
| Scan | 8 chains within 5% | 8 chains of 990 to 991 flops (0.10%), 1 lockup latch, all flushed | `scan_flush.sh`, `layout_targets.sh` |
| Clock gating | engines and buffer write path | 3 engine window gates, 1 buffer write gate | RTL, `signoff` clocks |
| Bit slices | within 1.5 um, in order, macro nets at most 40 um | 0.000 um, 0 out of order, 8.7 um | `layout_targets.sh` |
| SRAM clocks early | 40 to 50 ps before their slices at SS | 0 of 7 inside (39.5 to 73.8 ps), plan missed; every SRAM path meets setup and hold at SS and FF, so the window is not what holds them (specification, section 10.6) | `make clock-targets` |
| Port registers | within 30 ps of the mean arrival | 45 input registers within 7.7 ps; 76 east output registers 35.0 to 47.5 ps late at SS (plan missed), with at least 271 ps of output setup slack; `signoff`'s port skew 47.5 ps against its 50 ps bound | `make clock-targets`, `signoff` clocks |
| DRC, LVS | clean | DRC clean on the windows that `signoff` draws (125 of 621), LVS clean (pins and nets traced from the GDS; ASAP7 has no device extraction) | `signoff` drc, lvs |
| Power | - | 49.7 mW at SS on the workload, 39.7 mW of it the SRAMs' stated figures (estimate) | `signoff` power |
| Two instances from the views | placed, routed and timed by the chip | `make chip` PASS: R0 and MY placed, monitor nets routed in both corners, 0 violations, models within 1.61 ps of the block's own figures (tolerance 5 ps) | `make chip` on R15's views |

Slacks, power and IR drop through the SRAMs rest on their typical-only views
(timing with a 10% derate), so they are estimates.

## Test command

```
make ci
```

`make ci` (called by `.ci/run`) regenerates the model's vectors and compares
them with the committed ones, runs `signoff` for lock, design, bench, mutants
and coverage, applies ECO 1's patches to a copy and runs `signoff` for its
lock, design and bench (`signoff/iqeq_eco1.toml`; the ECO's mutants and
coverage run in `make signoff`), runs the flow through global placement (failing on an
unconstrained endpoint, an unmatched constraint, an illegal macro, an
unconnected supply or a tie cell that reaches more than 4 loads), runs
`signoff --early` on the placed database, and the project's floorplan, scan
and bit-slice checks. It took 19.4 minutes on 8 threads on a clean clone of
commit e65abe0 with an empty HOME (8 of 8 steps).

## Other targets

| Target | What it does |
|---|---|
| `make flow` | flow through global placement into `build/flow` |
| `make flow-final` | clock tree, routing, fill, final report and GDS |
| `make flow-eco` | the ECO on the routed database, with its own final report and GDS |
| `make eco1-source`, `make eco1-synth` | ECO 1's patches applied to a copy of the sources in `build/eco1/src`, and its RTL synthesized with the release's settings |
| `make eco1` | the ECO 1 stage on release 1.0's final database, with its own final report, GDS and wire check (flow variant `eco1`) |
| `make eco1-image` | picture of the ECO database with its new cells marked |
| `make views` | hand-off views of release 1.0 in `build/views` and of release 1.1 in `build/views_eco1` (GDS, LEF, Liberty at SS and FF with their early-arc libraries, netlist, SPEF, SDC of both modes, layout picture) |
| `make signoff` | everything above from a clean checkout, then the whole `signoff` run of each release and the project's own scripts on each (`make -j2` runs the two side by side; `make signoff-release` and `make signoff-eco1` run one) |
| `make chip-reference`, `make chip` | the block's own port figures, then two instances placed, routed, timed and merged from release 1.1's views alone (after `make views`; release 1.0's with `CHIP_VIEWS`, `CHIP_DIR` and `CHIP_BLOCK_DB`) |
| `make unit-image`, `make worst-paths`, `make clock-targets`, `make hold-census` | reports on the final layout: units shaded, worst paths per mode and corner, SRAM clock leads and port skew, hold buffers by class |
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
flat level, so no separate flat-timing script is needed.

The project's own scripts in `signoff/scripts` cover what `signoff` does not
measure, and `make signoff` runs each of them:

| Script | Checks |
|---|---|
| `scan_flush.sh` | shifts four patterns through all 8 chains of the final netlist in Icarus |
| `reset_xcheck.sh` | four-state simulation from an all-X start, both resets at their minimum lengths released in either order: no control output unknown after reset |
| `layout_targets.sh` | utilization, outline, keep-out, pin edges, macros and chains; bit-slice sites, order and macro data nets; SLVT share; signal layers and routing in the keep-out, on the final database |

The constraints set no slew limit on clock paths (no
`set_max_transition -clock_path`), so no clock-path slew script is needed;
`signoff`'s clocks check holds clock-pin slew to 60 ps at TT (50.1 ps in
run R15).

## RTL freeze

The RTL was frozen at commit 13ed279. One change followed, at commit
8b10c34, for the power-up handshake fault of review row R-17, which the
four-state reset simulation showed (run record Power-Up Reset Order). A later RTL
change needs a reason from a report, a review or a failing test, written in
its commit message.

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
- All seven SRAM clocks lie outside the 40 to 50 ps window at SS after
  routing (39.5 to 73.8 ps), and 76 east output registers lie 35.0 to 47.5 ps
  late against the 30 ps plan. Every SRAM and port path meets its budget
  with room, and `signoff`'s port skew bound of 50 ps holds with 2.5 ps to
  spare. The tree builds neither target by structure, and the specification
  states the measured figures (section 10.6).
- The SRAM inputs meet hold at FF through hold buffers: the lead at FF is
  23.8 to 38.8 ps against 50 ps of SRAM hold, and without their buffers
  the worst input paths of u_prof and u_corr0 would miss by 9.5 and 0.4 ps.
  The hold buffers on SRAM inputs are the second largest class (426 in run
  R15).
- ECO 1 keeps the wires of every net whose connections did not change, but
  not their neighbours: new wires routed beside kept ones change their
  coupling (hold at FF moved by 0.5 ps on a kept path in run R19), and 580
  kept nets whose low wires crossed new cells were routed again. The rules
  that move or buffer a kept net's new loads (50 ps of slack, 150 ps of
  driver slew, 25 um) were set from runs R17 and R18, not derived, and the
  new nets' wire estimate in the placement step has no resistance; a slew
  step with estimated wires follows it (the record of runs R18 and R19,
  section 7).
- Release 1.0's repair ECO draws every signal wire again along the held global route
  (27.8 minutes of detailed routing in R15). Keeping the old wires made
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

## Status

The closure of runs R12 to R14 fixed each class of violation of run R9 at
its cause, each with a record in `runs/`: constant logic in the multipliers
(run record Constant Logic in the Multipliers), the power-up reset order
(Power-Up Reset Order), setup after the ECO (Setup at SS after Routing), hold
buffers (Hold Buffers by Class, where run R14 set the ECO's hold margin to
10 ps and removed 1,383 buffers), the clock targets (Clock Targets of Run
R9) and the mutant survivors (Surviving Mutants). Run R15 rebuilt the block
from a clean checkout with `make signoff` and passed. Runs R16 and R17 made
ECO 1 on R15's database and its sign-off failed; run R18 found the causes in
R17's database and changed the stage, and run R19 built both releases in an
empty build folder (the record of runs R18 and R19) and passed both
sign-offs. `signoff/pending` is empty, runs/signoff.csv holds R15's figures
for release 1.0 and R19's for release 1.1 from `--record`, and the release
runs (`signoff run ... --release`) are recorded in the record of run R15 for
release 1.0 and in the record of runs R18 and R19, section 6, for release
1.1.
