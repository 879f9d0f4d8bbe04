.. ==========================================================================
.. integration.rst : placing iqeq in the chip
.. ==========================================================================

###################################
iqeq Integration Notes
###################################

1. Design
=========

iqeq is delivered as one flat hard macro on ASAP7. The chip holds two
instances, one for each OFDM receive path, and both are placed from the same
views. The block has no analog content and one supply pair, VDD and VSS.

2. Hand-off Views
=================

``make views`` builds every view from a clean checkout into ``build/views``.
The table lists them.

==================== ======================================================
File                 Content
==================== ======================================================
iqeq.gds             layout, with the SRAMs as references to their own cells
iqeq.lef             abstract: L-shaped outline, pins, obstructions by layer
iqeq_ss.lib          timing model at SS 0.63 V 100 C, mode func
iqeq_ss_min.lib      early arcs of the SS model, for the min analysis
iqeq_ff.lib          timing model at FF, mode func
iqeq_ff_min.lib      early arcs of the FF model, for the min analysis
iqeq.v               final netlist, physical-only cells removed
iqeq.spef            parasitics extracted from the final layout
iqeq_func.sdc        functional constraints as signed off, tree built
iqeq_shift.sdc       scan shift constraints as signed off, tree built
==================== ======================================================

Each timing model is written in a session with only its own corner loaded,
from the final SPEF and then the functional constraints as sign-off reads
them. The models carry no driving cell on the inputs, so the chip's own
drivers and wires give the input transitions.

The models carry the block's own OCV, the 5% early and late derates of the
sign-off and 10% on the SRAM arcs. OpenSTA's model writer ignores derates,
so each arc is corrected by the change that the derates make to the block's
own figure behind it. The table gives the arc types.

===================== ==================================================
Arc                   Value in the model
===================== ==================================================
setup                 late data path, early clock path, setup time
hold                  late clock path, early data path, hold time
clock tree path       early minimum and late maximum insertion delay
clock to output       late arrival in iqeq_ss.lib and iqeq_ff.lib,
                      early arrival in the _min libraries
===================== ==================================================

A clock-to-output table is scaled by the derate on its path and shifted to
meet the block's arrival at the sign-off load of 5 fF. OpenSTA keeps one such
arc per pin for both analyses, so the early arcs are in a library of their
own, and the chip reads the pair with ``read_liberty -max`` and
``read_liberty -min``. The chip must not derate the block's cell delays
again (``set_timing_derate -early 1.0 -late 1.0 -cell_delay`` on the
instances). A chip that reads only the late library times the outputs'
hold paths with late arrivals, which is optimistic. Arcs whose paths the
functional constraints leave untimed (in run R9 the hold arc of scan_in[0]
into the fabric clock) are left as the writer gives them. The SRAMs have typical timing views
only, so arcs through them are estimates in every model.

3. Abstract and Placement
=========================

3.1 Keep-out
------------

The block leaves a keep-out of about 40 x 40 um at the northeast corner of its
core for the chip's process and temperature monitor. The block has no cells,
no macros and no routing on M1 to M4 there, and its M1 to M4 obstruction runs
from the keep-out out to the die edge. Only the block's M5 to M9 grid, and any
M5 to M7 signal wires that the router put there, cross the corner. The table
gives the corner in block coordinates for an instance at R0, as run R9's views
have it. The abstract's OVERLAP outline carries the same open corner, so a
later run's figures are read from it.

========================= ==================== ====================
Box                       Lower left (um)      Upper right (um)
========================= ==================== ====================
Block outline             (0.000, 0.000)       (270.864, 226.800)
Keep-out                  (228.690, 184.410)   (268.704, 224.640)
Open corner of the LEF    (228.690, 184.410)   (270.864, 226.800)
========================= ==================== ====================

In run R9 no signal wire crosses the corner, so over it the abstract holds
only the grid: M5 and M6 straps with their V5 and V6 vias, M7 and M8 straps,
and the M9 supply pins.

3.2 Abstract
------------

The abstract is written by the flow's own LEF writer, and its obstruction
section is then replaced. The table gives the obstructions by layer.

=================== ============================= =============================
Layer               Over the block                Over the open corner
=================== ============================= =============================
OVERLAP             L-shaped outline (two RECTs)  none
LVTN, LVTP          whole layer                   none
M1 to M4            whole layer                   none
M5 to M8            whole layer                   the block's shapes as found
V5 to V8            none                          via boxes of the grid
M9                  whole layer                   none beyond the supply pins
=================== ============================= =============================

A via over the corner is obstructed with its whole box on both metals and its
cut. The abstract writer stops with an error when an instance, a signal wire
on M1 to M4 or any block shape below M5 lies in the corner.

The signal pins are those placed by the floorplan: the FFT input on the west
edge and the demapper output on the east edge, both on M4, and clocks,
resets, AHB-Lite and scan on the south edge on M5. VDD and VSS are M9 pins,
and the chip's grid must reach them with its own M9 straps.

The ASAP7 tech LEF of the platform has its OVERLAP layer commented out. A chip
that reads the abstract without that layer loses the outline, and its placer
then takes the whole block box and pushes the monitor out of the corner. The
layer must be created in the chip's technology before the abstract is read.

3.3 Two instances
-----------------

The macro may be placed at R0 or MY. An instance mirrored about the vertical
axis moves the keep-out to its northwest, so two instances side by side, R0 on
the west and MY on the east, have their corners facing each other across the
channel between them. The open corner of the MY instance is then (0.000,
184.410) to (42.174, 226.800) in its own outline.

The platform's M5 tracks lie at x = 0.012 um plus a multiple of 0.048 um, and
its M4 tracks at the same values of y. The block's pins lie on these tracks,
and its rows on the chip's rows, when the instance origin is placed as the
table gives.

=========== =============================== ===============================
Orientation x of the origin                 y of the origin
=========== =============================== ===============================
R0          a multiple of 0.432 um          a multiple of 2.16 um
MY          0.216 um plus a multiple of     a multiple of 2.16 um
            0.432 um
=========== =============================== ===============================

OpenROAD's detailed placement honours the OVERLAP outline, but check_placement
does not in its padding check. It reports every cell in the corner as a
padding fault of the block instance, so such faults are to be checked against
the outline by hand or by script.

4. Clocks and Timing
====================

clk and hclk each enter at one pin on the south edge and have their own trees
inside the block. The port budgets of the specification count from the mean
arrival at the block's registers, so the chip must launch and capture the
block's port signals with its own clock trees balanced to the insertion delay
that the timing models give. In scan shift both clock pins must be driven from
one tester clock, because the block's trees are levelled for that mode.

scan_en must be held at 0 in functional mode. In test it may change only at
least 10 ns from any clock edge.

5. Power
========

The static IR drop limit of the specification is 2% per rail, shared between
the chip's grid and the block's. The figure that the block's sign-off gives
is its own drop, fed at its M9 pins, and the chip adds its own drop on top.
The SRAM power used in the analysis is 3 mW for each 2048x39, 4 mW for the
256x256 and 1 mW for the 256x64, as the requirements give.

6. Two-Instance Check
=====================

``make chip`` (flow/chip.mk) places two instances from the views folder alone
(``CHIP_VIEWS``, by default ``build/views``) and the platform's technology
files, and writes its results to ``CHIP_DIR`` (by default ``build/chip``). It
runs after ``make views`` and outside CI. The table lists its steps, and the
target fails when any of them fails or can't run.

================ ==============================================================
Step             Pass condition
================ ==============================================================
Floorplan        the abstract has an OVERLAP outline with an open northeast
                 corner; u_rx0 at R0 and u_rx1 at MY with their corners facing
                 a 30 um channel
Placement        five monitor cells in each corner, legal by detailed placement
                 and check_placement, no other instance's outline in a corner
Routing          44 nets (30 data ports, clk, hclk and the monitors) with no
                 violation after global and detailed routing, and the four
                 inner nets of each monitor on M1 to M4 inside its corner
Timing           every chip path meets the port budgets at SS and at FF, one
                 corner a session, with the parasitics of the routed chip
Model check      the models' figures at fft_i[0], haddr[2], eq_pos_i[0],
                 hrdata[0] and the clk and hclk insertion delay within 5 ps of
                 the block's own sign-off timing
GDS              both instances merged in KLayout with every cell reference
                 resolved, the SRAMs (fakeram*) listed as black boxes
================ ==============================================================

The chip's budgets are those of the specification: 450 ps on the FFT inputs
and 400 ps on the demapper outputs against clk at 1 GHz, and 2.0 ns on the
AHB-Lite inputs and outputs against hclk at 250 MHz. They count from the
clock's arrival at the instance's own clock pin plus the middle of the
model's insertion range, taken late for setup and early for hold with the
sign-off derates of 1.05 and 0.95. The chip applies
the same derates, uncertainties and 5 fF output load as the sign-off, and a
BUFx4 driver on the data inputs. It reads each corner's model pair with
``-max`` and ``-min`` and sets the derate of the two instances to 1.0, since
the models carry the block's own.

The block's own figures are read from ``iqeq_ports_ss.tsv`` and
``iqeq_ports_ff.tsv`` in the views folder. ``make chip-reference`` writes them
from the signed-off database and its SPEF (``CHIP_BLOCK_DB``), one corner a
session, with the SPEF read before the sign-off constraints as sign-off reads
them. An input's figures are the latest and earliest external arrival it
takes, an output's are its arrival at 5 fF, and a clock's are the rise
latency range of its registers and SRAM pins. The chip side takes the same
figures for u_rx0 with ideal chip wires. Both sides take them without a
driving cell on the inputs, as the models are written, so the comparison
holds the model against the block from its own pins.

The tolerance of 5 ps covers the chip timer's interpolation of the model's
tables and its own treatment of the clock pin's slew and the output pin's
load. It stays below the sign-off's hold uncertainty of 8 ps, so a model
error can't use up the hold margin on its own.
