# iqeq

iqeq is a per-subcarrier widely-linear IQ-image equalizer for a DOCSIS 3.1
cable-modem receiver. The FFT delivers bins -2048 to 2047 on a valid-only
stream; a pairing buffer holds the negative half of each symbol, each bin pair
(k, -k) is equalized by its own 2x2 complex matrix, and a decision-directed RLS
engine refreshes the matrix and the pair's inverse correlation. The block is one
flat hard macro on ASAP7 at 1.0 GHz with seven SRAMs, closed with
OpenROAD-flow-scripts driven by the project's own Tcl hooks.

![Routed layout, run R6](runs/r6_route.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run or check that gave it. Nothing is signed off: CI takes the
block through global placement, and one first pass (run R6, on the placed
database of run R3) has been taken through the clock tree, routing and GDS,
with only signoff's timing group run on it.

| Target | Specification | Measured | From |
|---|---|---|---|
| Throughput | 250 M pairs/s | 250 pairs/us | bench run `workload` |
| Latency | at most 13 cycles, fixed | 12 cycles for every pair | every bench run |
| Bit-exact against the model | all outputs | 12 of 12 runs pass | `signoff --only bench` |
| Mutants caught | 85% and 70% | 29 of 30 and 19 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.35% of branches | `signoff --only coverage` |
| clk setup at SS, placed | 1000 ps period, within about 50 ps at placement | -25.3 ps on register paths; -125.1 ps on the scan_en paths that only the flow times | run R5 |
| hclk setup at SS, placed | 4000 ps period | +1,631.6 ps | run R5 |
| Cells | about 50,000 | 91,262 after synthesis, one engine (miss) | run R5 |
| Starting utilization | 54% | 54.0% outline, 55.0% with scan cells | run R5 |
| Outline | 1.2:1, wider than tall | 1.194:1 (270.9 x 226.8 um die) | run R5 |
| Keep-out 40 x 40 um NE | no cells, no M1-M4 routing | clean | `scripts/check_floorplan.sh` |
| Pin edges | fft_ west, eq_ east, AHB and scan south | 0 misplaced | `scripts/check_floorplan.sh` |
| Scan | 8 chains within 5% | 8 chains of 991 to 992 flops, 1 lockup latch | run R5 |
| Bit slices | within 1.5 um, in order | 0.000 um, 0 out of order (placed) | `flow/bitslice_report.tcl`, R5 |
| SLVT share | at most 35% | 0% (LVT only) | run R5 |
| Setup at SS, routed | 1000 ps period | -34.4 ps on 21 engine endpoints (first pass, miss) | run R6, `signoff --only timing` |
| Hold at FF and in shift | 8 ps uncertainty | -12.9 ps (func FF), -208.2 ps (shift SS) (miss) | run R6, `signoff --only timing` |
| Detailed routing | no markers, M2 to M7 | 0 markers, 0 antenna violations, M2 to M7 | run R6, router |
| SRAM clocks 40 to 50 ps early | each SRAM | 3 of 7 inside at SS (miss) | run R6 |
| IR drop, DRC, LVS, power | see specification | not run | - |

Slacks through the SRAMs rest on their typical-only timing views with a 10%
derate, so they are estimates.

## Test command

```
make ci
```

`make ci` (called by `.ci/run`) regenerates the model's vectors and compares
them with the committed ones, runs `signoff` for lock, design, bench and
mutants, runs the flow through global placement (failing on an unconstrained
endpoint, an unmatched constraint, an illegal macro or an unconnected supply),
runs `signoff --early` on the placed database, and the project's floorplan,
scan and bit-slice checks. It took 19 minutes on 8 threads (run R5).

Other targets: `make cases` regenerates the vectors, `make bench` and
`make mutants` run those checks alone, and `make flow` runs the flow through
global placement into `build/flow`.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this block: only its verdict SIGNOFF PASS counts as signed off. It also needs
Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts and the ASAP7
platform in `$FLOW_HOME`, Verilator, Icarus Verilog, Python 3 and GNU make.
iqeq is one flat level, so no separate flat-timing script is needed.

## Known weaknesses

- Two mutants survive. One inverts the clock of the pairing buffer's
  write-path clock gate, which moves the write-assembly capture by half a
  cycle while its data is stable, so no cycle-level test can see it. The other
  drops and restages a held AHB memory write one cycle later with the same
  data, which changes only the number of wait states, and the bench does not
  check wait-state counts.
- Each engine is about 73,600 cells, so the block is near twice the planned
  50,000 cells even with one engine.
- The register map has no way to read the pairing buffer.
- At power-up rst_n must be released no earlier than hresetn (interface
  datasheet, both resets). The handshake itself does not guard against a
  core that leaves reset while the fabric's request register is still
  unknown; the four-state simulation `signoff/scripts/reset_xcheck.sh`
  fails for that order.

## Status

Open at this commit: a clock-tree and routing pass from the committed
LVT-only flow, the whole sign-off run in both modes (only the timing group has
run, on run R6), and RTL freeze. `signoff/pending` lists every open check with
its figure. There is no `tb/pending`, because signoff accepts only one list of
open items.
