# iqeq

iqeq is a per-subcarrier widely-linear IQ-image equalizer for a DOCSIS 3.1
cable-modem receiver. The FFT delivers bins -2048 to 2047 on a valid-only
stream, and a pairing buffer holds the negative half of each symbol. Each bin
pair (k, -k) is equalized by its own 2x2 complex matrix, which a
decision-directed RLS engine refreshes together with the pair's inverse
correlation. The block is one flat hard macro on ASAP7 at 1.0 GHz with seven
SRAMs. It is built with OpenROAD-flow-scripts and the project's own Tcl stages
and signed off by the machine's `signoff` command.

<img src="runs/r28_units.png" width="400" alt="Layout of release 3.0, run R28a">

*Release 3.0's layout (run R28a): cells shaded by unit, spare groups and
revision pairs in red.*

Release 3.0 is this main line. It writes ECO 2's function into the RTL (a
copy of CTRL.UPDATE_EN held as an input-stage register, STATUS bit 3 and ID
0x49510003) and implements the block afresh, in run R28 and in run R28a,
which ran the repair ECO again on R28's routed database. Its function is
release 2.1's, and release 2.1's testbench and cases, which the lock now
holds, judge it. Release 3.0 reached SIGNOFF PASS in run R28a on the
project's checkout; one `make signoff` from a clean clone has not been run
for it yet. `doc/` holds the iqeq Widely-Linear IQ-Image Equalizer
Datasheet, the iqeq Interface Datasheet, the iqeq Integration Notes and the
iqeq Design Review Findings, and `runs/` the run table and run records.

## Targets and results

The table sets the requirements' targets against the figures of release 2.0
(run R25) and release 3.0 (run R28a), each from its whole sign-off run.
Slacks, power and IR drop through the SRAMs rest on their typical-only
views, so they are estimates.

| Target | Specification or goal | Release 2.0 (R25) | Release 3.0 (R28a) | From |
|---|---|---|---|---|
| Function | the interface datasheet, at every port and cycle | bench 16 of 16, gate-level simulation 24 of 24, final netlist proved equal to the RTL | bench 16 of 16, gatesim 24 of 24, equiv and rtl passed; equal to release 2.1's RTL at every port and edge (`make lockstep`) | `signoff` bench, gatesim, equiv, rtl |
| Throughput, latency | 250 M pairs/s, at most 13 cycles | 250 pairs/us, 12 cycles for every pair | 250 pairs/us, 12 cycles | bench run `workload` |
| Mutants, coverage | 85% and 70%, 90% of lines and branches | 96.7% and 95.0%, 100% of lines and branches | 96.7% and 95.0%, 100% of lines and branches | `signoff` mutants, coverage |
| Setup, func and shift | 1000 ps and 10 ns, 30 ps uncertainty, 5% OCV | +28.4 ps at SS, +160.6 at TT, +222.5 at FF | +1.6 ps at SS, +163.3 at TT, +224.5 at FF; shift +38.8 at SS | `signoff` slack |
| Hold, func and shift | 8 ps uncertainty | +8.5 ps at SS, +11.6 at TT, +2.9 at FF | +19.3 ps at SS, +16.1 at TT, +7.1 at FF; shift +13.9 at SS | `signoff` slack |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | 0 pins over (worst slew 274.4 ps against 320 at SS), 0 ports unbuffered | 0 pins over (worst slew 282 ps), 0 ports unbuffered | `signoff` electrical |
| Clock pins, port skew | clock pins 60 ps at TT, port registers within 50 ps of their mean | 22.8 ps, port skew 24.9 ps at SS | 29.0 ps, port skew 32.4 ps at SS | `signoff` clocks |
| Port budgets | FFT 450 ps, demapper 400 ps, AHB 2.0 ns | met at every corner | met at every corner | `signoff` slack, sdc |
| Cells | about 91,000 with one engine | 89,936 synthesized, 91,084 placed | 89,992 synthesized, 91,134 placed | `signoff` size |
| Outline | 54% starting utilization, 1.2:1, die at most 61,500 um2 | die 270.000 x 224.640 um (60,652.8 um2), 0.551, 1.202:1 | die 270.000 x 224.640 um (60,652.8 um2), 0.552, 1.202:1 | `signoff` goals, `layout_targets.sh` |
| Keep-out, pins, layers, SLVT | 40 x 40 um NE clear, pins by edge, signals M1 to M7, SLVT at most 35% | clean, 0 misplaced, M2 to M7, 0% | clean, 0 misplaced, M2 to M7, 0% | `layout_targets.sh` |
| Scan | 8 chains within 5%, all flushed | 985 to 996 flops (1.10%), all flushed | 985 to 996 flops (1.10%), all flushed | `layout_targets.sh`, `scan_flush.sh` |
| Four-state reset | no control output unknown after reset | 12 of 12 release orders | 14 orders at T(hclk) = 4 T(clk) and 14 at T(hclk) = T(clk), RTL and netlist | `reset_xcheck.sh` |
| Bit slices | within 1.5 um, in order, macro nets at most 40 um | met | met, macro nets at most 8.2 um | `layout_targets.sh` |
| Spares, revision | about 1% of cell area, every site within about 25 um, ID bits 7:0 set in V1 and M2 | 50 groups, 0.81%, 21.8 um, revision 0x02 read from the layout | 50 groups, 0.81%, 21.8 um, revision 0x03 read from the layout | `spare_check.sh` |
| SRAM clocks early | 45 to 55 ps at FF (40 to 50 ps at SS for release 2.0) | 2 of 7 inside at SS (28.1 to 55.2 ps) | 6 of 7 inside at FF (43.4 to 54.4 ps), no SRAM input hold buffer | `make clock-targets` |
| Port registers | within 30 ps of the mean arrival | inputs within 23.8 ps, east outputs 10.6 to 24.9 ps | inputs within 21.7 ps, 11 east outputs up to 32.4 ps at SS (miss) | `make clock-targets` |
| DRC, LVS | clean | clean (DRC on 125 of 621 windows) | clean | `signoff` drc, lvs |
| Power, IR drop | at most 2% per rail | 49.78 mW at SS, 0.80% | 49.77 mW at SS, 0.80% | `signoff` power, ir |
| Two instances | placed, routed and timed from the views | least margin +15.22 ps, flat hold worst +2.93 ps at FF | least margin +17.12 ps, models within 5.0 ps, flat setup worst +0.54 ps at SS, hold +7.90 ps at FF | `make chip`, `make chip-flat` |

## Releases

The list gives each release's function, commit and sign-off run. [The iqeq
release history](runs/releases.rst) gives the full tables of 2.0 and 2.1.

| Release | Function | Build from | Run | Verdict |
|---|---|---|---|---|
| 1.0 | frozen RTL, ID 0x49510001 | commit a7462f5 | R15 | SIGNOFF PASS |
| 1.1 | 1.0 with ECO 1 (SAT_COUNT at 0x28), ID 0x49510002 | commit a7462f5 | R19 | SIGNOFF PASS |
| 2.0 | 1.1's function, new layout with 50 spare groups and a revision field | commit 3876c2d | R25 | SIGNOFF PASS |
| 2.1 | 2.0 with ECO 2 in metal (UPDATE_EN per symbol pair, STATUS bit 3), ID 0x49510003 | commit 3876c2d | R27 | SIGNOFF OPEN on its one `tool:` row (the frozen check's M1 item), with the layout XOR below V1 standing in |
| 3.0 | 2.1's function in the RTL, new layout | main | R28a | SIGNOFF PASS on the project's checkout; not yet from a clean clone |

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
Independent steps run side by side. On a clean clone of commit ccf43ea with
an empty HOME, `.ci/run` at its 8 jobs passed 9 of 9 steps in 10.1 minutes
alone on the machine.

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
| `make signoff` | everything above, then `signoff run signoff/iqeq.toml` and the four scripts of `signoff/scripts` |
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
ImageMagick's `convert` and GNU make. The four scripts in `signoff/scripts`
measure what `signoff` does not ([the iqeq release history, section
7](runs/releases.rst)).

## Open

- Release 3.0 has no `make signoff` from a clean clone with an empty build folder yet ([the record of run R28, section 8](runs/r28_release.rst)).
- Setup at SS holds by 1.6 ps, and hold at FF by 7.1 ps ([the record of run R28, section 5](runs/r28_release.rst)).
- Eleven east output registers lie up to 32.4 ps after the mean at SS, against 30 ps ([the record of run R28, section 6](runs/r28_release.rst)).
- u_coef0's SRAM clock lead is 43.4 ps at FF, below the 45 ps window ([the record of run R28, section 6](runs/r28_release.rst)).
- Release 2.1's frozen M1 item is a `tool:` row ([the record of run R27, section 7](runs/r27_release.rst)).
- Two mutants survive ([known weaknesses, section 1](runs/weaknesses.rst)).
- The spare cells are untested before use ([known weaknesses, section 4](runs/weaknesses.rst)).
