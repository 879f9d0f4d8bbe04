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

This document describes release 3.0, which has release 2.1's ID 0x49510003
and its function, except in two cases of a core reset, in a new
implementation from synthesis to GDS (section 15).
UPDATE_EN takes effect per pair of symbols through a copy held in an
ordinary register, and STATUS bit 3 reads that copy. Like release 2.0, it
carries spare cells and a revision field settable in metal, so that a change
can be made in metal alone (section 14). Its views are those of run R31,
one ``make signoff`` from a clean checkout (the record of run R31, which also
gives their two-instance figures), and section 15.3 gives the figures of
that layout that the chip uses.

Each layout and sign-off figure in this document names the run that made it,
many of them release 1.0's run R15, release 1.1's run R19 and release 2.0's
run R25, and release 3.0 keeps the rules behind those figures. Release 2.0,
signed off by run R25, is the block in service.

2. Hand-off Views
=================

``make views`` builds every view of release 3.0 from a clean checkout into
``build/views``. Releases 2.0 and 2.1 are built from commit 3876c2d
(section 15.4), and releases 1.0 and 1.1 from commit a7462f5 (section 16).
The table lists the files.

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
iqeq_spares.tsv      spare map: instance, cell, location and free neighbours
                     of every spare cell (release 2.0 on)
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
functional constraints leave untimed (in run R15 the hold arc of scan_in[0]
into the fabric clock) are left as the writer gives them. The SRAMs have
typical timing views only, so arcs through them are estimates in every model.

3. Abstract and Placement
=========================

3.1 Keep-out
------------

The block leaves a keep-out of about 40 x 40 um at the northeast corner of its
core for the chip's process and temperature monitor. The block has no cells,
no macros and no routing on M1 to M4 there, and its M1 to M4 obstruction runs
from the keep-out out to the die edge. Only the block's M5 to M9 grid, and any
M5 to M7 signal wires that the router put there, cross the corner. The table
gives the corner in block coordinates for an instance at R0, as releases 1.0
and 1.1 have it. The outline, the core and the keep-out were set by the
floorplan of run R12, which run R15 repeated, and the open corner is that of
run R15's abstract. The abstract's OVERLAP outline carries the same open
corner, so a later run's figures are read from it.

========================= ==================== ==================== ====
Box                       Lower left (um)      Upper right (um)     Run
========================= ==================== ==================== ====
Block outline             (0.000, 0.000)       (269.136, 224.640)   R12
Core                      (2.160, 2.160)       (266.976, 222.480)   R12
Keep-out                  (226.962, 182.250)   (266.976, 222.480)   R12
Open corner of the LEF    (226.962, 182.250)   (269.136, 224.640)   R15
========================= ==================== ==================== ====

In run R15 no signal wire crosses the corner. Every shape that the abstract
holds over it has the width and pitch of the grid: M5 to M8 straps with the
V5 to V8 vias between them, and the M9 supply pins.

Release 2.0's outline is computed by the same rule from its own netlist, with
the spare cells in it (iqeq Widely-Linear IQ-Image Equalizer Datasheet,
section 10.2). Its development build, run R20, gave a die of 270.000 x
224.640 um with the core at (2.160, 2.160) to (267.840, 222.480), 0.864 um
wider than release 1.1's and of the same height. Release 3.0's outline is
computed by the same rule from its own netlist, and run R28 gave the same
die and core as run R20. The open corner of release 3.0's abstract (run
R31) runs from (227.826, 182.250) to (270.000, 224.640).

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

The signal pins are given in section 4 and the supply pins in section 5.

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
182.250) to (42.174, 224.640) in its own outline (run R15's abstract).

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

The MY row holds while the block's width is a multiple of 0.432 um, as the
269.136 um of run R12's outline and the 270.000 um of run R20's are.

The two-instance check of section 12 placed run R15's views with u_rx0 at R0,
its lower-left corner at (20.304, 30.240) um, and u_rx1 at MY, its lower-left
corner at (319.464, 30.240) um. That leaves a channel of 30.024 um between
them.

OpenROAD's detailed placement honours the OVERLAP outline, but check_placement
does not in its padding check. It reports every cell in the corner as a
padding fault of the block instance, so such faults are to be checked against
the outline by hand or by script.

3.4 Monitor
-----------

The chip's monitor is placed in the open corner of each instance, which in
chip coordinates is the corner of section 3.1 taken to the instance's location
and orientation. Its cells stand on the chip's rows, and its wiring inside the
corner uses M1 to M4, which the block leaves free there. The corner opens to
the block's north and east edges at R0 (north and west at MY), and the
monitor's connections and supply leave the corner that way on M1 to M4. They
may also rise to M5 to M7 between the block's straps, which the abstract
obstructs shape by shape. The block brings no rail into the corner, and the
monitor is supplied from the chip's grid.

In the two-instance check on run R15's views a stand-in monitor of five cells
(BUFx2, two INVx2, NAND2x1 and BUFx2) was placed in each corner, with one
input and one output wired to the chip's north edge. Detailed placement kept
every cell where it was put, and the four inner nets of each monitor were
routed on M2 and M3 inside its corner. The check builds no supply grid, and
the monitor's supply has not been run.

4. Pins
=======

The block has 242 signal pins on its west, east and south edges, and none on
the north edge. The table gives them by group.

====================== ===== ===== ===== ==================================
Group                  Edge  Layer Count Ports
====================== ===== ===== ===== ==================================
FFT input              west  M4    45    fft_valid, fft_index[11:0],
                                         fft_i[15:0], fft_q[15:0]
Demapper output        east  M4    77    eq_valid, eq_index[11:0],
                                         eq_pos_i[15:0], eq_pos_q[15:0],
                                         eq_neg_i[15:0], eq_neg_q[15:0]
Scan                   south M5    17    scan_in[7:0], scan_en, scan_out[7:0]
Core clock and reset   south M5    2     clk, rst_n
Fabric clock and reset south M5    2     hclk, hresetn
AHB-Lite inputs        south M5    65    hsel, haddr[16:0], htrans[1:0],
                                         hwrite, hsize[2:0], hburst[2:0],
                                         hprot[3:0], hmastlock,
                                         hwdata[31:0], hready
AHB-Lite outputs       south M5    34    hreadyout, hresp, hrdata[31:0]
====================== ===== ===== ===== ==================================

In run R15's abstract (release 1.0, kept by release 1.1) each pin is
0.024 um wide and 0.192 um deep, and the pins of a group stand 0.576 um
(12 tracks) apart. At R0 the west group lies
between y = 66.816 and 92.184 um, the east group between y = 132.480 and
176.280 um, and the south groups between x = 120.720 and 196.776 um. From
west to east the south edge carries scan_out[7] to scan_out[0], scan_en,
scan_in[7] to scan_in[0], rst_n and clk at the middle of the core, then hclk,
hresetn and the AHB-Lite ports. At MY the FFT input lies on the east edge,
the demapper output on the west edge, and the south order is reversed.
Release 2.0 keeps the edges, layers, order and spacing of the pins, and its
pin positions will be those of its own abstract.

5. Supply
=========

5.1 Pins and grid
-----------------

VDD and VSS each have 13 pin shapes on M9. They are north-south straps 1.6 um
wide, from y = 2.151 to 222.489 um, repeated every 21.6 um. At R0 the VSS
straps start at x = 3.760 um and the VDD straps at x = 6.360 um, each VDD
strap 2.6 um east of its VSS strap. At MY the order is reversed, with VDD
from x = 1.976 um and VSS from x = 4.576 um. The figures are those of run
R15's abstract (release 1.0, kept by release 1.1). The grids of releases 2.0
and 3.0 follow the same table below from their own core edges, and their MY
positions move with their widths.

Outside the open corner the abstract obstructs every metal up to M9, and the
chip's grid reaches the block on M9 alone. Each chip M9 strap over an instance
lies on one pin shape and is no wider than 1.6 um. The pin shapes end 2.151 um
inside the north and south edges of the outline, and the M9 obstruction
covers that band except in the open corner. A chip strap that joins a pin from
beyond the outline therefore crosses the obstruction, and the chip's grid
tool must accept that for VDD and VSS. Mirroring reverses the order within
each pair, so a chip M9 pattern laid for an R0 instance does not fit an MY
instance, and the straps over each instance are laid from its pins. The
two-instance check builds no supply grid, and none of this has been run.

The block's grid is given below for reference. Offsets run from the core
edge, 2.16 um inside the outline, to the first strap of a pair, and the pitch
is the repeat of a VSS and VDD pair. The M5 to M9 figures agree with the
straps and pin shapes of run R15's abstract.

============ ====== ======= ====== ====== ==========================
Layer        Width  Spacing Pitch  Offset Use
             (um)   (um)    (um)   (um)
============ ====== ======= ====== ====== ==========================
M1, M2       0.018  -       0.54   0      rails on the rows
M5           0.120  0.072   5.4    0.300  straps
M6           0.288  0.096   5.4    0.513  straps
M7           0.544  0.416   10.8   1.200  mesh
M8           1.600  1.000   21.6   2.400  mesh
M9           1.600  1.000   21.6   2.400  mesh and supply pins
M5 (SRAMs)   0.120  0.072   2.7    0.600  over each SRAM's M4 pins
============ ====== ======= ====== ====== ==========================

Vias join M1 to M2, M2 to M5, and each layer from M5 up to M9 to the next. The
SRAMs' M4 supply bars join their M5 straps, which join the M6 straps of the
core grid. No rail and no row enters the keep-out, while the M5 to M9 grid
crosses it.

5.2 Power and IR drop
---------------------

In run R31 (release 3.0) the sign-off gave 49.7 mW for one instance at SS on
the workload, about 79 mA at 0.63 V. Of that, 39.7 mW is SRAM power, which is
only what the SRAMs' typical-only views and their stated power give (3 mW for
each 2048x39, 4 mW for the 256x256 and 1 mW for the 256x64). The figure is
therefore an estimate. The views carry no current map, and the chip's analysis
must assume how each instance's current divides among its pin shapes.

The specification limits the static IR drop to 2% of the supply on each rail.
The drops of the chip's grid and the block's grid add, and the limit is
shared between them. The chip may use only what the block leaves. The sign-off
takes the block's drop at SS (0.63 V) with every M9 pin shape held at the
ideal supply. The table gives the share in run R31, an estimate since it
rests on the SRAM power above.

===== ================ ================ =================
Rail  Limit            Block, run R31   Left for the chip
===== ================ ================ =================
VDD   2.0% (12.6 mV)   0.80% (5.06 mV)  1.20% (7.54 mV)
VSS   2.0% (12.6 mV)   0.71% (4.50 mV)  1.29% (8.10 mV)
===== ================ ================ =================

The chip's share covers every drop between its supply and the block's M9 pin
shapes, including that along its straps over the instance. Release 1.1's power
and drop are given in section 16, and release 1.0's in the record of run R15.

6. Clocks
=========

6.1 Periods and uncertainty
---------------------------

clk and hclk each enter at one pin on the south edge and drive their own trees
inside the block. The table gives the clocks as the sign-off times them, and
the chip applies the same uncertainties to its paths into and out of the
block.

====== ====== ======= =========== ===========
Clock  Mode   Period  Setup       Hold
                      uncertainty uncertainty
====== ====== ======= =========== ===========
clk    func   1.0 ns  30 ps       8 ps
hclk   func   4.0 ns  120 ps      8 ps
clk    shift  10 ns   30 ps       8 ps
hclk   shift  10 ns   120 ps      8 ps
====== ====== ======= =========== ===========

6.2 Insertion delay
-------------------

The port budgets count from the mean arrival of each clock at the block's
registers, so the chip's registers that launch into or capture from the block
are balanced against the arrival at the instance's clock pin plus the
insertion delay of the models. The models give that delay over the registers
and SRAM clock pins as an early minimum and a late maximum, with the sign-off
derates applied. The range between them therefore holds the
tree's skew and the derates together. The clk range includes the SRAM clock
pins, which the flow places ahead of their slice registers, 48.6 to 53.2 ps
at FF in run R31 (70.2 to 109.5 ps at SS). The table gives the models
written from run R31 and the mean arrival from its sign-off (ps, rising
edge).

====== ====== ========= ========= ======= ============
Clock  Corner Insertion Insertion Range   Mean arrival
              minimum   maximum
====== ====== ========= ========= ======= ============
clk    SS     228.17    448.52    220.35  371.3
clk    FF     151.34    300.85    149.51  229.5
hclk   SS     344.58    408.87    64.29   381.0
hclk   FF     192.44    231.59    39.15   213.5
====== ====== ========= ========= ======= ============

6.3 Modes
---------

In mode func clk and hclk are asynchronous. Every path between them inside the
block passes the four-phase handshake or a two-stage synchronizer, and the
sign-off bounds those paths to one core period and checks no hold on them. No
port is timed against both clocks, so the chip needs no phase relation
between the two pins in this mode. The ratio of their periods sets the reset
and handshake figures, each of which section 7 gives with the ratios for
which it holds.

In mode shift one tester clock at 100 MHz drives both clock pins in phase, and
the sign-off times clk and hclk as one synchronous pair, with hold checked
between them. The block's trees are levelled for this, and in run R15 (release
1.0) the mean arrivals of clk and hclk lay 24.33 ps apart at SS and 9.64 ps at
FF. The chip brings the tester clock to both pins of an instance with equal
delay. Any skew left between the two pins comes off the hold slack of the
paths between the domains. The sign-off gives the worst hold path of each
corner only. In run R15 these were, in shift, +11.2 ps at SS and +10.9 ps at
TT from the core register u_cdc/u_core/response_rdata[27] to the fabric
register u_cdc/u_fabric/fab_rdata[27], and +6.9 ps at FF into the clk register
u_regfile/memory_data[84]. Every path between the domains had at least that
slack at its corner. No timing model covers the shift mode, and the chip times
its shift paths to the block against the budgets of section 9.

7. Resets
=========

rst_n resets the core and hresetn the AHB-Lite slave. Each is asynchronous at
its pin and reaches only the first stage of a two-stage synchronizer on its
clock, and the chip times neither against a clock. Both clocks must run during
either reset. The table gives the minimum low times (iqeq Interface
Datasheet, section 7.2) and the clock ratios r = T(hclk) / T(clk) for which
they hold.

======== ===== ====================== ================= ================
Input    Clock Minimum low time       Edges sampled low Holds for
======== ===== ====================== ================= ================
rst_n    clk   8 clk periods (8 ns)   7                 r from 1 to 4   
hresetn  hclk  5 hclk periods (20 ns) 4                 r of 1 or more
======== ===== ====================== ================= ================

At power-up both resets fall together, hresetn no more than one hclk period
after rst_n (it may fall earlier), and each is held for at least its minimum
length with both clocks running. They may then be released in either order
(iqeq Interface Datasheet, section 7.5). The core takes no request from the
fabric for 14 clk cycles after every core reset, which covers either order
and the withdrawal of a request that the core reset cut.

7.1 Clock ratio
---------------

The chip runs clk at 1.0 GHz and hclk at 250 MHz, so r = 4, and every figure
below holds there. The figures that concern transfers are stated for r = 4
alone, where the testbench checks them, and the table gives what their
derivation yields at other ratios. The reset figures, the minimum lengths of
section 7 among them, are stated over the range that their derivation
covers. The lowest ratio stated is r = 1, with hclk at the clk frequency.
The table gives the figures beside the minimum lengths.

================== ===================== ============== ========================
Figure             At r = 4              Stated for     Derivation
================== ===================== ============== ========================
register transfer  7 or 8 wait states (8 r = 4          6 + k wait states, where
                   in every bench run),                 hclk edge k after the
                   and with ERROR the                   request is the first to
                   same wait states and                 sample an acknowledge
                   an end one edge later                raised 4 to 5 clk
                                                        periods after it, so 8
                                                        for r above 2.5 up to 4,
                                                        7 or 8 above 4 and 9 at
                                                        r = 2
transfer that      ERROR at hclk edge    r = 4          hclk edges counted from
meets a core reset E+4, an end by the                   clk edges, the same at
                   sixth hclk edge after                every r
                   clk edge a+2, OKAY
                   only with no reset
                   from E to F-3
first address      ERROR or OKAY, every  r = 4          clk edge b+2 comes 2 to
phase after rst_n  later one OKAY                       3 clk periods after the
rises                                                   rise, so r above 3
hold-off after a   14 clk edges, first   r from 1 to 4  the core sees the
core reset         take at edge b+16,                   withdrawal by edge
                   after the withdrawal                 a+5+4r and takes a
                   of a cut request                     request on its level
                                                        after edge b+15, at
                                                        least a+22, so rst_n
                                                        low for 4r - 10 edges
power-up hold-off  the same 14 clk       r from 1 to 4  covers hresetn falling
                   edges, for hresetn                   up to 19 - 3r clk
                   up to one hclk                       periods after rst_n,
                   period after rst_n                   which is one hclk period
                                                        (r) at r = 4.75
new request after  reaches the core at   r of 11/3 or   edge b+5+3r, and for r
a core reset alone edge b+17, after the  more           below 11/3 the hold-off
                   hold-off                             can delay it a few clk
                                                        cycles
================== ===================== ============== ========================

The reset lengths and the hold-off therefore hold together for r from 1 to
4, with one edge to spare at r = 4. Above r = 4 rst_n must be sampled low at
4r - 10 edges, rounded up.

The counts come from the handshake RTL, and the iqeq Interface Datasheet
gives them in full (sections 5.1 and 7.2). The slave raises its request at
the third hclk edge after an address phase. Each side uses the other's level
two edges after its synchronizer first samples it, or one edge later when
the level changes in the resolution window. The fabric withdraws its request
one hclk period after it sees the core in reset, so by clk edge a+2+4r, and
the core sees the withdrawal by edge a+5+4r. The hold-off lets the core take
a request only from edge b+16, on its level after edge b+15, at least a+22,
hence 4r - 10 edges, rounded up. The core's reset state must also stay set
for more than one hclk period, so that the fabric sees it. At power-up the
fabric clears its request within 3 hclk periods of the fall of hresetn, D
clk periods after that of rst_n, so the core sees it by edge a+3r+4+D, which
the take from edge b+16, at least a+23, covers for D up to 19 - 3r. The
fabric reset length is set by the master, 4 edges at every ratio, and the
handshake needs fewer for r above 0.5.

7.2 Reset simulation
--------------------

The four-state reset simulation (``signoff/scripts/reset_xcheck.sh``) starts
the RTL, and the final netlist when one is given, from an all-unknown state.
It applies both resets at their minimum lengths and releases them core first,
together and fabric first, each at three hclk phases. The core-first order
also runs with hresetn falling 0.95 and 0.99 hclk periods after rst_n, the
second just after an hclk edge, so that the slave clears its request as late
as the power-up rule allows. A last run applies a fabric reset and then a
core reset. A further run writes MEM_CMD and lets a core reset cut the
transfer, with rst_n falling at quarter-period steps over a window that
spans the core not yet taking the request and the core having answered it
(65 cuts at r = 4, 57 at r = 1, whole periods on a netlist). It fails
unless coefficient word 0 keeps its value, the written word holds its old
or its new value, and the core takes the transfer at most once and never
after the reset, and it fails if the window did not reach both cases. The
15 runs are made at r = 4 and at r = 1, the two ends of the range of
section 7.1, and the script fails if any run fails. At r = 1 the
minimum of hresetn ends before that of rst_n, so the together and core-first
runs hold hresetn longer to keep their order. The script expects ID
0x49510003 unless XCHECK_ID gives another.

The table gives what the runs can and cannot show.

================== ============================= ==============================
Runs               Can show                      Cannot show
================== ============================= ==============================
every run          an unknown eq_valid, pair     a wrong wait-state count or a
                   output, hreadyout, hresp or   wrong value that is known (the
                   core_req after reset, an      testbench covers these at
                   unknown or wrong ID read,     r = 4), and a sample that
                   STATUS bit 3 other than 0     meets a synchronizer's
                   after reset and, on the RTL,  resolution window, since every
                   the UPDATE_EN copy other than sample resolves at once
                   0 before the first sample
core first,        a hold-off too short for the  a hold-off of 6 to 13 cycles,
hresetn 0.99 hclk  latest fall of hresetn (RTL   short of the 14 that the
periods late,      copies with 2 and 3 cycles    withdrawal count of the iqeq
r = 4, and the     failed with core_req unknown, Interface Datasheet, section
MEM_CMD cut        ones with 4 and 5 in the      7.2, needs with its resolution
                   MEM_CMD cut, and 6 to 13      windows
                   passed)
MEM_CMD cut by a   a transfer run after the      a cut at another hclk phase
core reset, r = 4  reset or run twice, and a     (one phase is swept) or with a
and r = 1          memory word other than the    synchronizer in its resolution
                   old or the written one (the   window
                   RTL before the withdrawal
                   failed 53 of 65 cuts at r = 4
                   and 35 of 57 at r = 1)
every run at r = 1 unknowns where the slave      a short hold-off, since at
                   leaves reset soonest after    this ratio the fabric clears
                   the core, and the ERROR       its request long before the
                   answer to the first transfer  core leaves reset
                   when the core leaves reset
                   last
================== ============================= ==============================

8. Scan
=======

The block's scan flops lie on 8 chains, and chain i runs from scan_in[i] to
scan_out[i]. Each scan flop (SDFH) passes its inverted output to the next scan
input, so a chain of an even number of flops delivers its bits in phase and
one of an odd number inverted. Chain 0 passes from hclk flops to clk flops
through the block's one lockup latch (DLLx1). The table gives the chains of
run R15 (release 1.0) as the scan flush simulation of the final netlist found
them, 7,923 scan flops in all.

=========== ========================== ===== ==================================
Chains      Ports                      Flops Output
=========== ========================== ===== ==================================
0           scan_in[0] to scan_out[0]  990   in phase, through the lockup latch
1, 3, 5, 7  scan_in[i] to scan_out[i]  990   in phase
2, 4, 6     scan_in[i] to scan_out[i]  991   inverted
=========== ========================== ===== ==================================

A full load therefore takes 991 shift cycles. That simulation shifted four
patterns through all 8 chains and passed. Release 1.1's chains are given in
section 16.

Release 2.0's chains are stitched anew from its own placement by the same
rules, and in run R25 they hold 985 to 996 flops. Its netlist also
holds 50 spare flops (SDFHx1, instances g_spare[N].u_group/u_flop) that stand
on no chain, with CLK, D, SE and SI tied low. The chip's test tools must take
them as unscanned cells with constant inputs. Release 3.0's chains are
stitched anew by the same rules and hold 985 to 996 flops, 7,947 in all, in
run R31, with the UPDATE_EN copy (u_input/status_update) flop 788 of chain 5
and all 50 spare flops on no chain.

scan_en is held at 0 in functional mode, and it is also the test enable of
every clock gate. In test both clock pins run at the tester's 100 MHz in
phase (section 6.3), and scan_en must be steady at its pin from 3 ns before
until 1 ns after every rising edge of the clock pins (iqeq Interface
Datasheet, section 2.4). The sign-off times the modes func and shift with
scan_en held by case analysis, and no capture mode is timed.

The two times are set by the scan_en net, which reaches the SE pins of the
7,947 scan flops and of the 4 clock gates (ICGx1) through a buffer tree. The
50 spare flops have SE tied low and are not on the net. A change of scan_en
must reach every SE pin no later than the cell's setup time and the setup
uncertainty before the clock edge arrives at the cell. The steady time ahead
of the edge at the pin must therefore be at least the latest scan_en delay
to the SE pin, plus the setup time and uncertainty, less the clock insertion
delay to the cell. Likewise the steady time after the edge must be at least
the insertion delay plus the hold time and the hold uncertainty, less the
earliest scan_en delay. The uncertainties are those of mode shift (section
6.1), 30 ps for setup into clk cells, 120 ps into hclk cells and 8 ps for
hold.

scan_enable.sh, one of the project's sign-off scripts, measures these
figures on the final layout. It times mode shift with scan_en free, at SS
and FF in one session each, with the SPEF of the layout, propagated clocks
and the mode's 5% derates, and judges every SE pin against the rule. The
table gives the pin that sets each time in run R31 (eco/6_final.odb with
6_final.spef). Delays count from the scan_en and clock pins.

====== ====== ======== ========= ====== =========== ===========
Side   Corner scan_en  Clock     Check  Time needed Slack under
              delay    insertion (ps)   (ns)        the rule
              (ps)     (ps)                         (ps)
====== ====== ======== ========= ====== =========== ===========
setup  SS     935.5    335.0     52.1   0.683       2,317.4
setup  FF     581.5    203.5     34.3   0.442       2,557.7
hold   SS     91.3     401.8     7.8    0.326       673.6
hold   FF     44.6     234.2     2.3    0.200       800.1
====== ====== ======== ========= ====== =========== ===========

The setup side is set by u_engine0/u_gain/g_total[86] at SS and
line_bin[23] at FF, the SE pins that scan_en reaches last against their
clock, and the hold side by u_coef_store/u_coef_pipe0/q[0] at SS and
u_filter/u_sum_pos_i/g_level[5].g_group[0].a[14] at FF. All four are clk
flops, and both sides bind at SS. The clock gates leave more slack, at least
2,395.5 ps for setup and 1,129.5 ps for hold at either corner. The rule
rounds the two needs up to whole nanoseconds with margin, 3 ns against
0.683 ns ahead of the edge and 1 ns against 0.326 ns after it. The margin
covers the skew that the chip adds between scan_en and the clock pins on the
way from the tester, and leaves room for a later layout. The rule holds at the
block's pins, and the chip derives the tester's timing from it with its own
delays to scan_en and to the clock pins.

The script fails when any SE pin misses the rule at either corner, when the
timed SE pins differ from those of the scan flops and clock gates on the
net, when a loaded net has no parasitics, or when a corner can't be timed.

9. Port Budgets
===============

The port budgets are the specification's. Each counts from the mean arrival
of the port's clock at the block's registers (section 6.2). An input budget is
the latest arrival at the pin after that clock edge, and an output budget is
the time that the chip needs from the pin to its next capturing edge. The
minimum of every budget is 0, and an input may change no earlier than that
clock edge. The table gives the budgets.

==================== ========== ====== ========== ===========
Ports                Clock      Mode   Input (ps) Output (ps)
==================== ========== ====== ========== ===========
FFT input            clk        func   450        -
Demapper output      clk        func   -          400
AHB-Lite inputs      hclk       func   2000       -
AHB-Lite outputs     hclk       func   -          2000
Scan                 clk        func   400        400
All but the resets   as in func shift  4000       4000
==================== ========== ====== ========== ===========

The scan budgets in func and every budget in shift are 40% of the period.
rst_n and hresetn are asynchronous and have no port budget, and the block
bounds only its path from each pin to the first synchronizer stage. With
run R15's views the 30 chip ports wired to the two instances met their budgets
at SS and FF in mode func (section 12). The shift budgets were not checked at
chip level.

10. Estimates from the SRAM Views
=================================

The seven SRAMs (five fakeram7_2048x39, one fakeram7_256x256 and one
fakeram_256x64) have typical timing views only, and their power is only what
those views and the stated figures give. The table lists what rests on them.
Every such figure is an estimate, at whatever corner it is quoted.

============================== ================================================
Figure                         Dependence on the SRAM views
============================== ================================================
slack of any path through an   typical arcs under derates of 0.90 and 1.10, in
SRAM                           every mode and corner
timing models                  every arc whose path passes an SRAM
power (section 5.2)            the SRAM power
static IR drop (section 5.2)   the SRAM power
============================== ================================================

11. DRC and LVS
===============

Release 1.0's sign-off in run R15 ran the ASAP7 DRC deck (258 rules) on 125
of the die's 621 windows, those that the sign-off draws, and found no
violation. The other windows were not checked. The deck's 17 rules that stock
ASAP7 blocks break too gave 53,086 markers, which the sign-off does not judge.

ASAP7 has no LVS deck. The sign-off instead traced the GDS's metal and vias
to the cells' pins and extracted no devices. On those terms LVS was clean in
run R15, with no short, no open net among 89,498, every one of the 244 ports
labelled on its pin, and every wire, via, pin and cell of the database present
in the GDS.

Both checks take the SRAMs as black boxes from their LEF pins, since the GDS
holds only references to them (section 2). No DRC deck and no LVS ran on the
merged GDS of the two-instance check, beyond the router's check of its own
wires.

12. Two-Instance Check
======================

``make chip`` (flow/chip.mk) places two instances from the views folder alone
(``CHIP_VIEWS``) and the platform's technology files, and writes its results
to ``CHIP_DIR``, by default ``build/views`` and ``build/chip``. It runs
after ``make views`` and outside CI. The table lists its steps, and the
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

The chip's budgets are those of section 9. In the check they count from the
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

12.1 Flat Timing of the Block's Own Paths
-----------------------------------------

A model holds only the port arcs, so ``make chip`` can't show whether the
block's own paths change inside the chip. ``make chip-flat`` (after
``make chip``) reads the block's netlist and SPEF in OpenSTA twice a corner,
at SS and at FF, one session each: alone with its func SDC, and as both
instances of the routed chip with the chip's SPEF and the block's SPEF under
each instance path. In the chip it applies the block's clocks,
uncertainties, derates and cross-clock exceptions at the chip's clock ports,
and holds the loads of each instance's open ``scan_en`` at 0. It then takes
the 2,000 worst setup and hold endpoints of each, drops the paths that start
or end at a port, and compares the endpoints that both list. It fails on a
missing or unparsed table and on a negative slack inside either instance.

On the views and chip of runs R24 and R25, which gave the same tables, no
hold endpoint fell inside either instance (changes from -0.00 to +0.80 ps),
the worst hold stayed at +2.93 ps at FF and +28.66 ps at SS, and setup
changed by -1.04 to +4.06 ps (worst +34.00 ps at SS). The chip's clock ports are ideal sources on short wires; a chip
whose clock tree gives the block's clock pins a slower slew was not
analysed, and shift mode was not run. OpenSTA here has no crosstalk, so
these figures sit beside the sign-off's own (+2.9 ps hold at FF), not in
place of them.

13. Release 2.0
===============

Release 2.0 has release 1.1's function and ID 0x49510002 (iqeq Interface
Datasheet, section 9) in a new implementation from synthesis to GDS. It adds
50 spare groups and a revision field settable in metal (iqeq Widely-Linear
IQ-Image Equalizer Datasheet, section 13), so that the change after it can be
made in metal alone (section 14). Its views are those of run R25, the
build from an empty folder in one invocation that printed SIGNOFF PASS;
they equal run R24's byte for byte, apart from the date stamps of the GDS
and the SPEF. ``make chip`` passed on R25's views: least chip margin
+15.22 ps (hold of u_rx1's AHB inputs at FF), models within 2.92 ps of the
block's own figures (24 of 24), as on R24's. Run R22's views gave +15.49 ps
and 2.92 ps.

The table gives what changes for the chip against release 1.1.

=================== =========================================================
Item                Release 2.0 against release 1.1
=================== =========================================================
views               every file written again from release 2.0's own layout,
                    and the spare map ``iqeq_spares.tsv`` added (section 2)
outline             computed by the same rule with the spares among the
                    cells, a die of 270.000 x 224.640 um in runs R20 to
                    R24, 0.864 um
                    wider than release 1.1's (section 3.1)
pins                same edges, layers, order and spacing, positions from
                    release 2.0's abstract
supply grid         same layers, widths and pitches from the core edge, strap
                    positions from release 2.0's abstract
registers           unchanged, ID 0x49510002
scan chains         8 chains stitched anew, 50 spare flops on no chain
                    (section 8)
timing and power    from release 2.0's sign-off run (R25, equal to R24)
=================== =========================================================

The chip's floorplan, supply straps and instance origins are therefore laid
again from release 2.0's abstract, by the rules of sections 3 and 5, which
still hold.

14. Changes in Metal Alone
==========================

A change after release 3.0 can be made in metal alone on its signed-off
database (iqeq Widely-Linear IQ-Image Equalizer Datasheet, section 12.1), so
that the block's base layers stay as they are, as release 2.1 was made on
release 2.0's. The table gives the layers.

===================================== =======================================
Layers                                In a metal-only change
===================================== =======================================
wells, diffusion, poly, contacts, M1  kept, and with them every cell's
                                      placement and its M1 pins
V1, M2 and every layer above          may change
===================================== =======================================

The change is built from the 50 spare groups (iqeq Widely-Linear IQ-Image
Equalizer Datasheet, section 13), which stand about 30 um apart over the
standard-cell area. Each spare cell has a TIELOx1 of its own on all its inputs,
and its output is open. The spare map (section 2) gives each spare cell's
instance, cell, location and free neighbours.

The steps are these:

1. Choose unused spare cells from the spare map near the logic to change. A
   fix that stays within one or two groups keeps its wires short enough for
   1 GHz.
2. Remove the tie connection of every input used, that is the V1 via and the
   M2 wire on the tie net. The tie cell stays in place. An input left on its
   tie stays low, which forces the output of a NAND2 high, so a NAND2 in use
   takes both of its inputs.
3. Connect the inputs and outputs in M2 and above.
4. For a spare flop, connect CLK to a nearby clk leaf net, and D and QN in
   metal. SE and SI can join a scan chain or stay tied. The flop has only the
   inverted output QN.
5. Set the revision field to the new value. For each bit that changes, the M2
   wire and V1 via of the bit's net move from the output pin of one tie of the
   pair u_regfile/g_revision[K].u_bit to that of the other. ID bits 31:8 stay
   as they are.
6. Rerun extraction, timing, DRC and LVS on the block, then write the views
   from the changed database.

A change can neither resize a cell nor add a buffer outside the spares, so a
path that misses timing is repaired with the spares and wiring alone. The
spare check of the sign-off (``signoff/scripts/spare_check.sh``) takes every
spare as unused and expects revision 0x03. A change in metal needs a check
that takes the spares in use and their connections from its patch table, as
release 2.1's did (iqeq Widely-Linear IQ-Image Equalizer Datasheet,
section 13.5).

15. Release 3.0
===============

Release 3.0 has release 2.1's ID 0x49510003 and its function, except in two
cases of a core reset and in the wait states of the first transfers after one
(iqeq Interface Datasheet, sections 3.5, 4 and 9), in a new implementation
from synthesis to GDS. The UPDATE_EN copy is an ordinary register of the RTL,
and the 50 spare groups are all unused (iqeq Widely-Linear IQ-Image Equalizer
Datasheet, section 14). Its views are those of run R31, one ``make signoff``
from a clean checkout, whose figures the record of run R31 gives. Section
15.3 gives those that the chip uses.

15.1 Changes for the chip
-------------------------

The table gives what changes for the chip against releases 2.0 and 2.1.

================== ============================= =============================
Item               Against release 2.0           Against release 2.1
================== ============================= =============================
function           UPDATE_EN per symbol pair,    a group whose last bin meets
                   STATUS bit 3 UPDATE_ACTIVE,   the first core reset edge is
                   ID 0x49510003, and the reset  written, a transfer cut by a
                   cases of the other column     core reset never runs after
                                                 it, and the core takes
                                                 transfers from clk edge b+16
                                                 after a core reset (iqeq
                                                 Interface Datasheet,
                                                 section 9)
views              every file written again from every file written again from
                   release 3.0's own layout      release 3.0's own layout
outline, pins and  the same rules, positions     the same rules, positions
supply grid        from release 3.0's abstract   from release 3.0's abstract,
                                                 where release 2.1 kept
                                                 release 2.0's
scan chains        stitched anew, the copy an    stitched anew, where release
                   ordinary scan flop, 50 spare  2.1 added the copy's spare
                   flops on no chain             flop to chain 5
timing and power   from run R31                  from run R31
================== ============================= =============================

The chip's floorplan, supply straps and instance origins are therefore laid
again from release 3.0's abstract, by the rules of sections 3 and 5, and its
test program takes release 3.0's chains.

15.2 Firmware
-------------

A write to CTRL reaches the update engines only at the next bin -2048 that
starts a symbol of parity 1 (iqeq Interface Datasheet, section 3.5).
Firmware writes a coefficient or correlation word by AHB in these steps:

1. Write 0 to CTRL.
2. Read STATUS until bit 3 reads 0. While the stream runs, this takes at most
   two symbols.
3. Wait at least 100 clk cycles (100 ns), so that the write-backs of the
   pairs dispatched before have landed.
4. Write the word through MEM_ADDR, MEM_DATA0 to MEM_DATA3 and MEM_CMD.
5. Write 1 to CTRL. Updates start again at the next bin -2048 that starts a
   symbol of parity 1.

If the stream stops while bit 3 reads 1, bit 3 stays 1 until a bin -2048 of
parity 1 arrives, and the stopped symbol's pairs are still dispatched when
it resumes. The firmware then waits for the stream, or resets the core. A
core reset clears the copy and returns CTRL, LAMBDA and the counters to
their reset values, so LAMBDA and CTRL are written again after it.

The same steps serve release 2.0, where bit 3 always reads 0 and steps 1 and
3 are that release's own procedure. ID tells release 2.0 (0x49510002) from
releases 2.1 and 3.0 (0x49510003), which no register tells apart.

15.3 Figures of run R31
-----------------------

The table gives release 3.0's figures that the chip's integration uses, from
the sign-off of run R31 (``signoff``'s report) and the two-instance check
on its views. Figures through the SRAMs rest on their typical-only views
and are estimates.

=========================== ==================================================
Figure                      Run R31
=========================== ==================================================
die                         270.000 x 224.640 um, as release 2.0
open corner of the LEF      (227.826, 182.250) to (270.000, 224.640)
mean clock arrival, SS      clk 371.3 ps, hclk 381.0 ps
mean clock arrival, FF      clk 229.5 ps, hclk 213.5 ps
port register skew          26.7 ps at SS, 20.9 ps at TT, 19.1 ps at FF
                            (at most 50 ps)
clock pin slew              23.6 ps at TT (at most 60 ps)
power, workload at SS       49.72 mW
IR drop                     0.71% on VSS, 0.80% on VDD (at most 2%)
=========================== ==================================================

15.4 Release 2.1
----------------

Release 2.1 made the change of release 3.0 by ECO 2, in V1 and above on
release 2.0's signed-off database, with release 2.0's abstract. Commit
3876c2d builds releases 2.0 and 2.1, release 2.1's views into
``build/views_eco2``. Release 2.1 is not signed off, with one tool item of
its sign-off open, and its figures are those of the record of run R27.

16. Release 1.1
===============

Release 1.1 is release 1.0 with ECO 1, which adds SAT_COUNT at offset 0x28
and sets ID to 0x49510002 (iqeq Interface Datasheet, section 9). It was made
on release 1.0's routed layout (runs R18 and R19), so the outline, pins,
macros, supply grid and clock tree stand as in release 1.0, every start cell
but 205 of the register file's old read-data cells is where it was, and
every net whose connections did not change keeps its wires. The chip needs
no change of floorplan, supply or clock for it.

The table gives what changes for the chip.

=================== =========================================================
Item                Release 1.1 against release 1.0
=================== =========================================================
views               ``build/views_eco1`` replaces ``build/views`` file for
                    file: GDS, netlist and SPEF carry the ECO's cells and
                    wires, the LEF's obstructions follow the new wires, and
                    the timing models are written from the ECO's database
pins and outline    unchanged, as the ECO's sign-off requires
registers           SAT_COUNT readable and clearable at 0x28, ID 0x49510002
scan chains         the 24 new flops join chains 4 to 7 (13, 5, 1 and 5),
                    which then hold 1,004, 995, 992 and 995 flops, so a full
                    load takes 1,004 shift cycles, and chains 4 and 6 deliver
                    in phase while chains 5 and 7 deliver inverted
port timing         within 1.61 ps of the ECO database's own port figures
                    in the two-instance check of section 12 (run R19's
                    views, 24 of 24), least chip margin +17.23 ps (hold of
                    u_rx1's AHB inputs at FF)
power               49.72 mW at SS on the workload against 49.69 mW
                    (estimate, SRAMs at their stated figures); drop 0.81%,
                    as release 1.0
=================== =========================================================

Chains 0 to 3 are as in release 1.0 (section 8).

Release 1.1 is signed off: in run R19 the ECO's sign-off passed every check in
a build folder that began empty, and the release run of its configuration
passed too (30 checks, the lock and the record among them).

Releases 1.0 and 1.1 are built from commit a7462f5, for example in a worktree
of it (``git worktree add ../iqeq-1.1 a7462f5``). There ``make views-release``
writes release 1.0's views into ``build/views``, and ``make signoff`` writes
release 1.1's into ``build/views_eco1`` and signs off both.
