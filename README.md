# iqeq

iqeq is a per-subcarrier widely-linear IQ-image equalizer for a DOCSIS 3.1
cable-modem receiver. The FFT delivers bins -2048 to 2047 on a valid-only
stream, and a pairing buffer holds the negative half of each symbol. Each bin
pair (k, -k) is equalized by its own 2x2 complex matrix, which a
decision-directed RLS engine refreshes together with the pair's inverse
correlation. The block is one flat hard macro on ASAP7 at 1.0 GHz with seven
SRAMs. It is built with OpenROAD-flow-scripts and the project's own Tcl stages
and signed off by the machine's `signoff` command.

<img src="runs/r31_units.png" width="400" alt="Layout of release 3.0, run R31">

*Release 3.0's layout (run R31): cells shaded by unit, spare groups and
revision pairs in red.*

Release 3.0 is this main line. It writes ECO 2's function into the RTL (a
copy of CTRL.UPDATE_EN held as an input-stage register, STATUS bit 3 and ID
0x49510003) and repairs two core reset cases: a negative-half group whose
last bin is accepted just before a core reset is now stored, and a transfer
cut by a core reset never runs after the reset or twice. Its function is
release 2.1's in every other case, with the first transfer after a core
reset taken two clk edges later (iqeq Interface Datasheet, section 9).
Release 2.1's testbench and cases, which the lock holds, judge it, beside
the project's own reset cases. Release 3.0 is signed off by run R31, one `make signoff` from a clean clone
of commit f4814ae with an empty build folder, which rebuilt every stage, the
ECO stage with its setup repair included, and gave SIGNOFF PASS with the
five scripts passing. Its views, `make chip` and `make chip-flat` come from
that build ([the record of run R31](runs/r31_release.rst)).
`doc/` holds the iqeq Widely-Linear IQ-Image Equalizer Datasheet, the iqeq
Interface Datasheet, the iqeq Integration Notes and the iqeq Design Review
Findings, and `runs/` the run table and run records.

## Targets and results

The table sets the requirements' targets against release 3.0 before the
reset repairs (run R29, a clean clone of commit 3397d43, which repeated run
R28a's figures) and as repaired and signed off (run R31). Slacks, power and IR drop through
the SRAMs rest on their typical-only views, so they are estimates.

| Target | Specification or goal | Before the repairs (R29) | Release 3.0 (R31) | From |
|---|---|---|---|---|
| Function | the interface datasheet, at every port and cycle | bench 16 of 16, gatesim 24 of 24, equiv and rtl passed | bench 16 of 16, gatesim 24 of 24, equiv and rtl passed; equal to release 2.1 with the two reset repairs at every port and edge (`make lockstep`) | `signoff` bench, gatesim, equiv, rtl |
| Throughput, latency | 250 M pairs/s, at most 13 cycles | 250 pairs/us, 12 cycles | 250 pairs/us, 12 cycles | bench run `workload` |
| Mutants, coverage | 85% and 70%, 90% of lines and branches | 96.7% and 95.0%, 100% | 96.7% and 95.0%, 100% | `signoff` mutants, coverage |
| Setup, func | 1000 ps, 30 ps uncertainty, 5% OCV | +1.6 ps at SS | +30.0 ps at SS | `signoff` slack |
| Hold, func | 8 ps uncertainty | +7.1 ps at FF | +8.3 ps at FF | `signoff` slack |
| Slew, capacitance, clocks, port skew | Liberty's limits, clock pins 60 ps at TT, port registers within 50 ps | passed | passed | `signoff` electrical, clocks |
| Cells, area | about 91,000 cells | 89,992 synthesized, 12,079 um2 | 89,970 synthesized, 12,016 um2 | `signoff` size |
| Outline | 54% starting utilization, 1.2:1 | die 270.000 x 224.640 um | die 270.000 x 224.640 um | `signoff` goals, `layout_targets.sh` |
| Keep-out, pins, layers, SLVT, bit slices | as the specification | passed | passed | `layout_targets.sh` |
| Scan | 8 chains within 5%, all flushed | flushed | flushed | `layout_targets.sh`, `scan_flush.sh` |
| scan_en in test | steady from 3 ns before to 1 ns after each rising edge | 0.753 and 0.310 ns needed at SS | 0.683 and 0.326 ns needed at SS | `scan_enable.sh` |
| Four-state reset | no control output unknown after reset, no transfer run after a core reset | 14 orders at r = 4 and r = 1 | 15 runs at r = 4 and r = 1, with the MEM_CMD cuts, RTL and netlist | `reset_xcheck.sh` |
| Spares, revision | about 1% of cell area, ID bits 7:0 in V1 and M2 | 0.81%, revision 0x03 | 0.81%, revision 0x03 | `spare_check.sh` |
| SRAM clocks early | 45 to 55 ps at FF | 6 of 7 inside, 43.4 to 54.4 ps | 7 of 7 inside, 48.6 to 53.2 ps | final report, `make clock-targets` |
| Port registers | within 30 ps of the mean arrival | 11 east outputs up to 32.4 ps at SS (miss) | all within, outputs 11.0 to 26.7 ps and inputs -14.9 to -7.5 ps at SS | `make clock-targets` |
| DRC, LVS | clean | clean | clean | `signoff` drc, lvs |
| Power, IR drop | at most 2% per rail | 49.77 mW at SS, passed | 49.72 mW at SS, 0.80% on VDD, passed | `signoff` power, ir |
| Two instances | placed, routed and timed from the views | passed on R28a's views | least margin +15.82 ps, models within 2.56 ps, flat setup worst +30.04 ps at SS, hold +8.26 ps at FF | `make chip`, `make chip-flat` |

## Releases

The list gives each release's function, commit and sign-off run. [The iqeq
release history](runs/releases.rst) gives the full tables of 2.0 and 2.1.

| Release | Function | Build from | Run | Verdict |
|---|---|---|---|---|
| 1.0 | frozen RTL, ID 0x49510001 | commit a7462f5 | R15 | SIGNOFF PASS |
| 1.1 | 1.0 with ECO 1 (SAT_COUNT at 0x28), ID 0x49510002 | commit a7462f5 | R19 | SIGNOFF PASS |
| 2.0 | 1.1's function, new layout with 50 spare groups and a revision field | commit 3876c2d | R25 | SIGNOFF PASS |
| 2.1 | 2.0 with ECO 2 in metal (UPDATE_EN per symbol pair, STATUS bit 3), ID 0x49510003 | commit 3876c2d | R27 | SIGNOFF OPEN on its one `tool:` row (the frozen check's M1 item), with the layout XOR below V1 standing in |
| 3.0 | 2.1's function in the RTL with two core reset repairs, new layout | commit f4814ae (main) | R31 | SIGNOFF PASS |

## Test command

```
make ci
```

`.ci/run` calls `make ci`, which runs `scripts/ci.sh` at 8 jobs. It runs the
model's self-test and vector check, `signoff` for lock, design, bench, mutants
and coverage, and the lockstep simulation of release 3.0's RTL against release
2.1's (`scripts/rtl_lockstep.sh`). The flow runs to global placement, and the
placed database is checked by the flow's placement check, `signoff --early`,
the floorplan and scan check, the bit-slice report and the spare check.
Independent steps run side by side. On a clean clone of commit f79537f with
an empty HOME, `JOBS=4 .ci/run` passed 9 of 9 steps in 14.6 minutes beside
two layout runs.

## Build and hand-off

The flow writes into `build/flow`, and a stage runs again only when the
content of its inputs changes. The thread count (`FLOW_CORES`, 8 by default)
is one of those inputs, because the tools repeat a result exactly only at a
fixed count.

| Command | Result |
|---|---|
| `make flow-synth`, `make flow-floorplan`, `make flow-place` | synthesis, floorplan with pins, macros, supply grid and scan, then global placement and repair |
| `make flow-check`, `make flow` | placement check, then the placed timing report and picture (`make place` is the same as `make flow`) |
| `make flow-cts`, `make flow-route`, `make flow-final` | clock tree, routing, then fill, final report and GDS |
| `make flow-eco` | the repair ECO on the final database, with its own final report and GDS (variant `eco`, the signed-off database) |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at SS and FF with early-arc libraries, netlist, SPEF, SDC of both modes, spare map and picture |
| `make signoff` | everything above, then `signoff run signoff/iqeq.toml` and the five scripts of `signoff/scripts` |
| `make release` | `signoff run --release`, after `make signoff` |
| `make chip-reference`, `make chip` | the block's own port figures, then two instances placed, routed, timed and merged from the views alone |
| `make chip-flat` | the block's setup and hold endpoints alone and flat in both instances (after `make chip`) |
| `make unit-image`, `make worst-paths`, `make clock-targets`, `make hold-census` | reports on the final layout: units shaded with the spares in red, worst paths per mode and corner, SRAM clock leads and port skew, hold buffers by class |
| `make worst-paths-record RUN=N` | the worst-path excerpts as the run record `runs/rN_worst_paths.rst` |
| `make cases`, `make check-model`, `make bench`, `make mutants`, `make ci-function` | vectors from the model, its self-test, and those `signoff` checks alone |
| `make flow-clean` | removes `build/flow` |

## Older releases

`signoff`'s lock item compares the locked files with the lock kept beside the
project's folder, and that lock now holds release 2.1's testbench and cases.
An older release must therefore be built in a folder outside the project's
parent folder, where the lock item is not applicable. The lock results of an
older release are those of the runs that built it: R15 for release 1.0, R19
for 1.1, R25 for 2.0 and R27 for 2.1. Run R27b tried the first recipe on a
build folder copied from R27 and reached R27's verdicts ([the record of run
R28, section 7](runs/r28_release.rst)); the second was not tried.

```
git clone <repository> /var/tmp/iqeq-2.1 && cd /var/tmp/iqeq-2.1
git checkout 3876c2d
make signoff            # release 2.0, then ECO 2 and release 2.1
make release            # 2.0 passes, 2.1 fails on its open frozen M1 item
```

```
git clone <repository> /var/tmp/iqeq-1.1 && cd /var/tmp/iqeq-1.1
git checkout a7462f5
make views-release      # release 1.0
make -j2 signoff        # releases 1.0 and 1.1
signoff run signoff/iqeq.toml --release --out build/signoff/release
signoff run signoff/iqeq_eco1.toml --release --out build/signoff/release_eco1
```

## Tools

The machine's `signoff` command is the sign-off of this block, and only its
verdict SIGNOFF PASS counts as signed off. The project also needs Yosys with
read_slang, OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform in
`$FLOW_HOME`, OpenSTA's `sta`, KLayout, Verilator, Icarus Verilog, Python 3,
ImageMagick's `convert` and GNU make. The five scripts in `signoff/scripts`
measure what `signoff` does not ([the iqeq release history, section
7](runs/releases.rst)).

## Open

- The worst-path and hold-census reports were not run on run R31's build, and the ECO's port clock trunk is sized on estimated wires that came out 40 ps early against the routed ones ([the record of run R31, section 7](runs/r31_release.rst)).
- Release 2.1's frozen M1 item is a `tool:` row ([the record of run R27, section 7](runs/r27_release.rst)).
- Two mutants survive, and the locked testbench cannot place a reset on a bin's own edge ([known weaknesses, section 1](runs/weaknesses.rst)).
- The spare cells are untested before use ([known weaknesses, section 4](runs/weaknesses.rst)).
