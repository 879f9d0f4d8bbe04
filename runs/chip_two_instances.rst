.. ==========================================================================
.. chip_two_instances.rst : two instances placed from run R9's views
.. ==========================================================================

###################################
Two Instances from the R9 Views
###################################

``make chip`` (flow/chip.mk, 3 threads) placed, routed, timed and merged two
iqeq instances from views written again from run R9's final database and its
SPEF. flow/views.tcl ran through the flow as ``make views`` runs it, in its
slow, fast and shift sessions, with the other views (GDS, netlist and SPEF)
copied from run R9's results as ``make views`` copies them. The layout
picture was not made, and ``make views`` itself was not run.
``make chip-reference`` wrote the block's reference tables from the same
database.

The target passed. Every step passed, and the models met the block's
sign-off figures within 0.00 to 1.14 ps on all 24 compared figures.

1. Abstract
===========

The abstract writer found the keep-out at (228.690, 184.410) to (268.704,
224.640) and opened the corner out to the die edge at (270.864, 226.800). Its
own line:

.. code-block:: text

   abstract: corner 228.690 184.410 270.864 226.800 open on M1 to M4,
   obstructions over it M8 4, M7 8, M6 16, M5 16, V8 8, V7 16, V6 64, V5 128

No signal wire of run R9 crosses the corner, so every shape over it belongs to
the grid. The M9 straps there are supply pins and carry no obstruction.

2. Floorplan and Placement
==========================

The chip is 612.360 x 287.280 um. The table gives the instances.

======== ====== ================== ================================= =============
Instance Orient Origin (um)        Monitor region (um)               Monitor cells
======== ====== ================== ================================= =============
u_rx0    R0     (20.304, 30.240)   (248.994, 214.650) to             5
                                   (291.168, 257.040)
u_rx1    MY     (321.192, 30.240)  (321.192, 214.650) to             5
                                   (363.366, 257.040)
======== ====== ================== ================================= =============

Detailed placement left the ten monitor cells where they were put (0.0 um
displacement), so it honoured the OVERLAP outline. check_placement reported a
padding fault on u_rx0 and on u_rx1 and nothing else, since its padding check
takes the whole block box. The script's own check found no outline of either
block in a monitor region and every monitor cell inside its own region.

3. Routing
==========

Global routing took 44 nets, 2,354 um, with no overflow after its extra
iterations. Pin access found 1,044 access points on the block pins and none
missing. Detailed routing ended with 0 violations and 2,316 um of wire: M2
4 um, M3 101 um, M4 180 um, M5 1,437 um and M6 592 um.

The table gives the layers of the monitor nets, each of which lies inside its
own region.

============= ======================================= ==========
Monitor       Nets                                    Layers
============= ======================================= ==========
mon0 (u_rx0)  mon0_sensed                             M2, M3
mon0 (u_rx0)  mon0_delayed_a, delayed_b, compared     M2
mon1 (u_rx1)  mon1_sensed, delayed_a, delayed_b,      M2
              compared
============= ======================================= ==========

4. Chip Timing
==============

Each corner was timed in its own session with the extracted parasitics of the
routed chip, each instance's budgets counting from the clock's arrival at its
own clock pin. Every one of the 30 data ports met its budget at both corners.
The table gives the worst slack of each group.

======== ========= ===== ========= ========= ========= =========
Instance Group     Ports SS setup  SS hold   FF setup  FF hold
                         (ps)      (ps)      (ps)      (ps)
======== ========= ===== ========= ========= ========= =========
u_rx0    FFT in    4     +266.79   +67.09    +365.29   +32.37
u_rx0    demapper  4     +341.20   +147.24   +452.37   +76.03
u_rx0    AHB-Lite  7     +1485.05  +58.38    +1670.63  +20.95
u_rx1    FFT in    4     +266.48   +66.77    +364.97   +32.05
u_rx1    demapper  4     +341.36   +146.77   +452.49   +75.79
u_rx1    AHB-Lite  7     +1484.89  +58.22    +1670.47  +20.79
======== ========= ===== ========= ========= ========= =========

A first pass with the budgets counting from the chip's clock ports failed
hold at FF on seven ports, by up to 6.19 ps (rx1 fft_i[1]). The chip's
routed clock wire, 42 ps at FF, delayed the capture clock at the block but
not the launch. Counting from the arrival at each instance's clock pin puts
the wire on both sides, as a chip tree balanced to the block does.

The SRAMs have typical timing views only, so every figure here and in the next
section that passes through them is an estimate.

5. Models against Sign-off
==========================

The models now carry the block's derates, no driving cell, and a min library
of early clock-to-output arcs, and the chip reads each pair with its own
derate taken off the instances. The reference was written with the SPEF read
before the constraints and, like the models, without a driving cell. The
table compares the models with the block's sign-off timing (ps), with the
difference that run R9's original views gave against the former reference.
The tolerance is 5 ps.

====== =========== ============= ======== ======== ======== ==========
Corner Port        Figure        Block    Model    Diff     Diff in R9
====== =========== ============= ======== ======== ======== ==========
SS     fft_i[0]    setup limit   1139.39  1139.39  +0.00    +25.03
SS     fft_i[0]    hold limit    266.53   266.53   +0.00    -26.97
SS     haddr[2]    setup limit   4013.80  4013.80  +0.00    +26.23
SS     haddr[2]    hold limit    255.21   255.21   +0.00    -27.75
SS     eq_pos_i[0] max arrival   562.13   560.99   -1.14    -1.14
SS     eq_pos_i[0] min arrival   482.65   481.82   -0.83    +18.13
SS     hrdata[0]   max arrival   546.13   545.74   -0.39    -0.38
SS     hrdata[0]   min arrival   470.28   469.96   -0.32    +17.30
SS     clk         insertion min 283.09   283.09   +0.00    +15.75
SS     clk         insertion max 419.74   419.74   +0.00    -20.88
SS     hclk        insertion min 338.67   338.67   +0.00    +18.04
SS     hclk        insertion max 399.24   399.24   +0.00    -19.24
FF     fft_i[0]    setup limit   1093.60  1093.60  +0.00    +14.57
FF     fft_i[0]    hold limit    186.45   186.45   +0.00    -16.18
FF     haddr[2]    setup limit   3968.08  3968.08  +0.00    +14.22
FF     haddr[2]    hold limit    149.69   149.69   +0.00    -15.92
FF     eq_pos_i[0] max arrival   339.12   338.27   -0.85    -0.85
FF     eq_pos_i[0] min arrival   295.42   294.55   -0.87    +10.26
FF     hrdata[0]   max arrival   297.67   297.32   -0.35    -0.34
FF     hrdata[0]   min arrival   260.78   260.43   -0.35    +7.52
FF     clk         insertion min 173.12   173.12   +0.00    +9.47
FF     clk         insertion max 291.33   291.33   +0.00    -14.23
FF     hclk        insertion min 190.19   190.19   +0.00    +10.11
FF     hclk        insertion max 224.63   224.63   +0.00    -10.81
====== =========== ============= ======== ======== ======== ==========

The setup and hold limits and the insertion delays agree exactly, since
each of those arcs is set from the same block figure that the reference
reads. That part of the check confirms that the chip reads the arcs as
written and adds no derate of its own. The output arrivals pass through the
model's tables at the chip's load, and they come out up to 1.14 ps early.

Three causes lay behind the differences of run R9. The model writer ignores
derates, so the insertion range was the block's divided by 0.95 and 1.05 and
the setup and hold arcs lacked the OCV. The model's one clock-to-output arc
comes from the late analysis, so the min arrival was the late arc under the
early derate, about 18 ps late at SS. The SDC's BUFx4 driving cell stayed on
every input, clocks included.

The change of reference alone moves the block's figures. At SS the clk
insertion minimum went from 299.41 to 283.09 ps and its maximum from 438.36
to 419.74 ps, since the driving cell's delay on clk (about 17 ps before the
derates) is gone. The fft_i[0] setup limit went from 1150.84 to 1139.39 ps
with the driving cell and the new reading order together. One arc could not be
derated, the hold arc of scan_in[0] into the fabric clock, whose path the
functional constraints leave untimed. It is kept as the writer gives it.

6. GDS
======

KLayout merged the routed chip with iqeq.gds and the platform's cell GDS.
Both instances are in place (r0 at 20.304, 30.240 um and m90 at
592.056, 30.240 um), and 114 cells lie under the top cell. Every reference
resolves except three, the SRAM black boxes fakeram7_2048x39,
fakeram7_256x256 and fakeram_256x64.

7. Bad Views
============

The target was run twice on views with a bad abstract, once with run R9's
original abstract (M1 to M4 obstructed over the corner, no OVERLAP outline)
and once with the new abstract and an M1 to M4 obstruction added over the
corner. The table gives the outcome.

=================== ==========================================================
Abstract            Outcome
=================== ==========================================================
R9 original         stopped at the floorplan with "the abstract has no OVERLAP
                    outline with an open northeast corner", every later step
                    failed for want of the routed chip, exit 2
corner obstructed   placement passed, the first routing pass left 96
                    violations (74 of them shorts on M1 to M4), the session
                    was stopped during the repair passes, every later step
                    failed for want of the routed chip, exit 2
=================== ==========================================================
