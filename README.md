# iqeq

iqeq is a per-subcarrier widely-linear IQ-image equalizer for a DOCSIS 3.1
cable-modem receiver. The FFT delivers bins -2048 to 2047 on a valid-only
stream, a pairing buffer holds the negative half of each symbol, each bin pair
(k, -k) is equalized by its own 2x2 complex matrix, and a decision-directed RLS
engine refreshes the matrix and the pair's inverse correlation. The block is one
flat hard macro on ASAP7 at 1.0 GHz with seven SRAMs, closed with
OpenROAD-flow-scripts driven by the project's own Tcl hooks.

![Routed layout, run R9](runs/r9_route.png)

The documents in `doc/` are the block specification (iqeq Widely-Linear
IQ-Image Equalizer Datasheet), the iqeq Interface Datasheet, the iqeq Design
Review Findings and the iqeq Integration Notes. `runs/` holds the run table
and a record of each run that decided something.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that gave it. The block is not signed off. The
handed-off database is run R9, the ECO on the committed flow's routed
database (run R7), and `signoff/pending` lists every check that it misses.

| Target | Specification | Measured | From |
|---|---|---|---|
| Throughput | 250 M pairs/s | 250 pairs/us | bench run `workload`, run R9 |
| Latency | at most 13 cycles, fixed | 12 cycles for every pair | every bench run, run R9 |
| Bit-exact against the model | every output | 12 of 12 bench runs pass on the RTL; gate-level simulation of the synthesized and final netlists passes (24 of 24 items) | `signoff` bench and gatesim, run R9 |
| Mutants caught | 85% and 70% | 96.7% and 95.0% | `signoff` mutants, run R9 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.35% of branches | `signoff` coverage, run R9 |
| Setup, func, SS | 1000 ps period, 30 ps uncertainty, 5% OCV | -29.0 ps on 11 of 16,456 endpoints, engine q22 registers (miss) | `signoff`, run R9 |
| Hold, func and shift, SS to FF | 8 ps uncertainty | met in both modes at SS, TT and FF, worst +0.8 ps (shift, SS) | `signoff`, run R9 |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | 914 pins over the 320 ps slew limit at SS, all on constant multiplier nets (miss); capacitance and port buffers pass | `signoff` electrical, run R9 |
| Shift mode | 100 MHz | setup +43.9 ps at SS; hold met | `signoff`, run R9 |
| hclk | 250 MHz, 120 ps uncertainty | setup +1,479.6 ps at SS | run R9, final report |
| Port budgets | FFT 450 ps, demapper 400 ps, AHB 2.0 ns | constraints pass the `signoff` sdc check | run R9 |
| Cells | about 50,000 | 91,255 after synthesis, 96,859 final, one engine (miss) | run R9 |
| Starting utilization | 54% | 54.0% by the outline, 55.0% with the scan cells | run R9 |
| Outline | 1.2:1, wider than tall | 1.194:1 (270.9 x 226.8 um die) | run R9 |
| Keep-out 40 x 40 um NE | no cells or macros, no M1-M4 routing | clean | `layout_targets.sh`, run R9 |
| Pin edges | FFT west, demapper east, AHB and scan south | 0 misplaced | `layout_targets.sh`, run R9 |
| Layers | signals M1-M7, M8 and M9 power | signals on M2 to M7 | `layout_targets.sh`, run R9 |
| SLVT share | at most 35% | 0% (LVT only) | `layout_targets.sh`, run R9 |
| Static IR drop | at most 2% per rail | 0.71% (4.4 mV), fed at the M9 supply pins (estimate) | `signoff` ir, run R9 |
| Scan | 8 chains within 5% | 8 chains of 991 to 992 flops, 1 lockup latch, all flushed | `scan_flush.sh`, run R9 |
| Clock gating | engines and buffer write path | 3 engine window gates, 1 buffer write gate | run R9 |
| Bit slices | within 1.5 um, in order, macro nets at most 40 um | 0.000 um, 0 out of order, 8.8 um | `layout_targets.sh`, run R9 |
| SRAM clocks early | 40 to 50 ps before their slices at SS | 2 of 7 inside (32.8 to 56.3 ps) (miss) | final report, run R9 |
| Port registers | within 30 ps of the mean arrival | 65 of 121 clk port registers outside at SS, at most +37.8 ps (miss); signoff's port skew 37.8 ps, within its bound | final report and `signoff`, run R9 |
| DRC, LVS | clean | DRC clean on the windows that signoff draws, LVS clean (pins and nets traced from the GDS; ASAP7 has no device extraction) | `signoff`, run R9 |
| Power | - | 49.7 mW at SS on the workload, 39.7 mW of it the SRAMs' stated figures (estimate) | `signoff` power, run R9 |

Slacks, power and IR drop through the SRAMs rest on their typical-only views
(timing with a 10% derate), so they are estimates.

## Test command

```
make ci
```

`make ci` (called by `.ci/run`) regenerates the model's vectors and compares
them with the committed ones, runs `signoff` for lock, design, bench, mutants
and coverage, runs the flow through global placement (failing on an
unconstrained endpoint, an unmatched constraint, an illegal macro or an
unconnected supply), runs `signoff --early` on the placed database, and the
project's floorplan, scan and bit-slice checks. It took about 20 minutes on 8
threads.

## Other targets

| Target | What it does |
|---|---|
| `make flow` | flow through global placement into `build/flow` |
| `make flow-final` | clock tree, routing, fill, final report and GDS |
| `make flow-eco` | the ECO on the routed database, with its own final report and GDS |
| `make views` | hand-off views in `build/views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes, layout picture) |
| `make signoff` | everything above from a clean checkout, then the whole `signoff` run and the project's own scripts |
| `make cases`, `make bench`, `make mutants` | vectors from the model, and those checks alone |

Each flow stage runs again only when the content of its inputs changes, and
the thread count (`FLOW_CORES`, 8 by default) is one of those inputs, because
the tools repeat a result exactly only at a fixed count.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this block: only its verdict SIGNOFF PASS counts as signed off. It also needs
Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts and the ASAP7
platform in `$FLOW_HOME`, KLayout, Verilator, Icarus Verilog, Python 3 and GNU
make. iqeq is one flat level, so no separate flat-timing script is needed.

The project's own scripts in `signoff/scripts` cover what `signoff` does not
measure, and `make signoff` runs each of them:

| Script | Checks |
|---|---|
| `scan_flush.sh` | shifts four patterns through all 8 chains of the final netlist in Icarus |
| `reset_xcheck.sh` | four-state simulation from an all-X start: no control output unknown after reset |
| `layout_targets.sh` | utilization, outline, keep-out, pin edges, macros and chains; bit-slice sites, order and macro data nets; SLVT share; signal layers and routing in the keep-out, on the final database |

The constraints set no slew limit on clock paths (no
`set_max_transition -clock_path`), so no clock-path slew script is needed;
`signoff`'s clocks check holds clock-pin slew to 60 ps at TT.

## RTL freeze

The RTL is frozen at commit 13ed279. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit message.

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
- The SRAM clock trim by buffer size does not converge: with a single load a
  smaller buffer barely slows the SRAM pin, while its smaller input load
  speeds up the shared tap. In run R9 five of seven SRAM clocks lay outside
  the 40 to 50 ps window at SS. The four trim rounds after the joins changed
  nothing in run R7 and took about 15 minutes of the clock-tree stage.
- 65 of the 121 clk port registers lie more than 30 ps from the mean arrival
  at SS (up to +37.8 ps, the east output registers), because the tree reaches
  the east edge late; nothing in the flow adjusts port registers yet.
- The flow's timing repair leaves work for the ECO: in run R7 it upsized the
  lockup latch to DLLx3 and left two scan outputs without a port buffer,
  which the ECO mends. Its slew repair also leaves the constant nets of the
  multipliers (TIEHIx1, then an INVx1 driving up to 100 gates) over the slew
  limit, and so does the ECO's.
- The ECO routes the whole design again from a new global route, about 50
  minutes, because routing only the changed nets over the kept wires left two
  million router markers in a trial. The new routing moves setup slack by up
  to about 22 ps, so the ECO repairs to 30 ps of setup and 15 ps of hold
  margin, which added 2,025 hold buffers in run R9.
- rst_n's input delay counts from the reference register's clock arrival, so
  its 500 ps bound leaves the pin-to-synchronizer path only the bound less
  the mean arrival (437 ps at SS at global route in run R7). It was met with
  +43.9 ps at SS in run R9.
- DRC ran on the windows that signoff draws (129 of 644 in runs R7 and R9),
  not on the whole die, and ASAP7's deck has 16 rules that stock blocks break
  too, which signoff does not judge (54,484 markers in run R9).

## Status

One whole `signoff run` of the routed GDS of run R9 in both modes gave
SIGNOFF FAIL with an empty pending list: 26 checks passed, and slack and
electrical failed. With `signoff/pending` as committed those two stand open
with their figures:

- setup in func at SS misses by 29.0 ps on 11 engine endpoints (u_update
  q22), which met in run R7 and moved with the ECO's hold buffers and new
  routing;
- 914 pins exceed the 320 ps slew limit at SS, all on constant nets where a
  TIEHIx1 feeds an INVx1 that drives up to 100 multiplier gates, which
  neither the flow's nor the ECO's slew repair changed.

The project's own scripts passed on run R9 (scan flush of all 8 chains,
four-state reset simulation, layout targets). The runs/signoff.csv figures
are those of that run. The next work is an ECO that keeps the routed wires,
a fix for the constant nets (one tie cell for each load, or constants
propagated through the multiplier modules at synthesis), the SRAM clock
trim, and the port-register skew.
