.. ==========================================================================
.. chip_two_instances.rst : two instances placed from the views of R9, R13, R15
.. ==========================================================================

##############################################
Two Instances from the R9, R13 and R15 Views
##############################################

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

Sections 1 to 7 record that check on run R9's views. Section 8 gives the same
check on the views of run R13, the ECO on run R12, and section 9 on those of
run R15, the released database.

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

8. Run R13's Views
==================

8.1 Run
-------

``make chip`` (3 threads) placed, routed, timed and merged two instances from
the views of run R13 in the views folder. ``make chip-reference`` wrote the
block's reference tables from run R13's final database and its SPEF. The
target passed. Every step passed, and the models met the block's sign-off
figures within 0.00 to 1.61 ps on all 24 compared figures.

8.2 Floorplan, placement and routing
------------------------------------

The chip is 608.904 x 285.120 um. u_rx0 stands at R0 with its lower-left
corner at (20.304, 30.240) um and u_rx1 at MY with its lower-left corner at
(319.464, 30.240) um, which leaves a channel of 30.024 um. Detailed placement
left the ten monitor cells where they were put (0.0 um displacement), and
check_placement again reported a padding fault on u_rx0 and on u_rx1 only.
Global routing took 44 nets, 2,348 um, with no overflow, and pin access found
1,044 access points on the block pins and none missing. Detailed routing
ended with 0 violations and 2,313 um of wire: M2 4 um, M3 101 um, M4 180 um,
M5 1,437 um and M6 589 um. The chip's own lines were these:

.. code-block:: text

   chip: open corner of the abstract (226.962 182.250) to (269.136 224.640)
   chip: u_rx0 at R0, monitor region (247.266 212.490) to (289.440 254.880)
   chip: u_rx1 at MY, monitor region (319.464 212.490) to (361.638 254.880)
   chip: check_placement padding faults on u_rx0, u_rx1 only, taken as the monitor cells in their corners
   chip: placement legal, monitor cells inside their regions
   chip: detailed routing left 0 violations
   chip: mon0_sensed        M2 M3
   chip: mon0_delayed_a     M2
   chip: mon0_delayed_b     M2
   chip: mon0_compared      M2
   chip: mon1_sensed        M2 M3
   chip: mon1_delayed_a     M2
   chip: mon1_delayed_b     M2
   chip: mon1_compared      M2
   chip: routed clean, 314 nets

8.3 Chip timing
---------------

Each corner was timed in its own session with the extracted parasitics of the
routed chip, and every one of the 30 data ports met its budget at both
corners. The timer's own lines give the worst slack of each group (rx0 and
rx1 are u_rx0 and u_rx1, and fft, eq and h are the FFT input, demapper output
and AHB-Lite ports):

.. code-block:: text

   chip_timing: rx0 fft   4 ports, worst setup   311.43 ps, worst hold    51.50 ps
   chip_timing: rx0 eq    4 ports, worst setup   235.35 ps, worst hold   173.96 ps
   chip_timing: rx0 h     7 ports, worst setup  1527.83 ps, worst hold    73.20 ps
   chip_timing: rx1 fft   4 ports, worst setup   311.12 ps, worst hold    51.19 ps
   chip_timing: rx1 eq    4 ports, worst setup   235.36 ps, worst hold   173.65 ps
   chip_timing: rx1 h     7 ports, worst setup  1527.68 ps, worst hold    73.05 ps
   chip_timing: every chip path meets its budget at ss

   chip_timing: rx0 fft   4 ports, worst setup   395.41 ps, worst hold    22.33 ps
   chip_timing: rx0 eq    4 ports, worst setup   395.97 ps, worst hold   100.92 ps
   chip_timing: rx0 h     7 ports, worst setup  1690.17 ps, worst hold    27.67 ps
   chip_timing: rx1 fft   4 ports, worst setup   395.09 ps, worst hold    22.02 ps
   chip_timing: rx1 eq    4 ports, worst setup   395.98 ps, worst hold   100.81 ps
   chip_timing: rx1 h     7 ports, worst setup  1690.02 ps, worst hold    27.52 ps
   chip_timing: every chip path meets its budget at ff

The least margin is the hold of the FFT inputs at FF, +22.02 ps at u_rx1's
fft_i[0]. The SRAMs have typical timing views only, so every figure of this
section and the next that passes through them is an estimate.

8.4 Models against sign-off
---------------------------

The table compares the models of run R13 with the block's own sign-off timing
at the same pins (ps), as the comparison printed it. The tolerance is 5 ps.

====== =========== ============= ======== ======== ========
Corner Port        Figure        Block    Model    Diff
====== =========== ============= ======== ======== ========
SS     clk         insertion max 421.99   421.99   +0.00
SS     clk         insertion min 258.52   258.52   +0.00
SS     eq_pos_i[0] max arrival   572.98   571.37   -1.61
SS     eq_pos_i[0] min arrival   493.38   492.15   -1.23
SS     fft_i[0]    hold limit    271.45   271.45   +0.00
SS     fft_i[0]    setup limit   1151.34  1151.34  +0.00
SS     haddr[2]    hold limit    293.72   293.72   +0.00
SS     haddr[2]    setup limit   4069.05  4069.05  +0.00
SS     hclk        insertion max 414.93   414.93   +0.00
SS     hclk        insertion min 353.27   353.27   +0.00
SS     hrdata[0]   max arrival   556.75   556.35   -0.40
SS     hrdata[0]   min arrival   480.39   480.06   -0.33
FF     clk         insertion max 278.57   278.57   +0.00
FF     clk         insertion min 164.39   164.39   +0.00
FF     eq_pos_i[0] max arrival   349.77   348.60   -1.17
FF     eq_pos_i[0] min arrival   305.79   304.65   -1.14
FF     fft_i[0]    hold limit    186.33   186.33   +0.00
FF     fft_i[0]    setup limit   1096.62  1096.62  +0.00
FF     haddr[2]    hold limit    177.32   177.32   +0.00
FF     haddr[2]    setup limit   3995.53  3995.53  +0.00
FF     hclk        insertion max 233.10   233.10   +0.00
FF     hclk        insertion min 197.15   197.15   +0.00
FF     hrdata[0]   max arrival   301.95   301.58   -0.37
FF     hrdata[0]   min arrival   264.19   263.82   -0.37
====== =========== ============= ======== ======== ========

.. code-block:: text

   compare_ports: every figure within 5.0 ps

As in run R9, the setup and hold limits and the insertion delays agree
exactly, and only the output arrivals, which pass through the model's tables
at the chip's load, differ. They come out up to 1.61 ps early.

8.5 GDS
-------

KLayout merged the routed chip with run R13's iqeq.gds and the platform's
cell GDS, and 115 cells lie under the top cell. Its own lines were these:

.. code-block:: text

   chip_gds: 2 iqeq instances, r0 81216,120960, m90 2354400,120960
   chip_gds: black box fakeram7_2048x39
   chip_gds: black box fakeram7_256x256
   chip_gds: black box fakeram_256x64
   chip_gds: every reference resolves except the black boxes

The positions are in database units of 0.25 nm, so r0 lies at (20.304,
30.240) um and m90 at (588.600, 30.240) um, the east edge of u_rx1. KLayout
also warned that the DEF's units (1000 per um) differ from its reader's
database unit, and the positions above agree with the placement.

9. Run R15's Views
==================

``make chip-reference`` and ``make chip`` ran again on the views of run R15,
the release, and passed. The abstract is identical to run R13's, so the
floorplan, placement, routing and GDS lines of section 8 came out the same:
0 routing violations, 2,313 um of chip wire, the monitor nets on M2 and M3
inside their corners, and every GDS reference resolved except the SRAMs. The
timing of the routed chip gave these lines:

.. code-block:: text

   chip_timing: rx0 fft   4 ports, worst setup   313.51 ps, worst hold    31.58 ps
   chip_timing: rx0 eq    4 ports, worst setup   236.70 ps, worst hold   171.86 ps
   chip_timing: rx0 h     7 ports, worst setup  1527.88 ps, worst hold    54.04 ps
   chip_timing: rx1 fft   4 ports, worst setup   313.20 ps, worst hold    31.27 ps
   chip_timing: rx1 eq    4 ports, worst setup   236.70 ps, worst hold   171.55 ps
   chip_timing: rx1 h     7 ports, worst setup  1527.72 ps, worst hold    53.88 ps
   chip_timing: every chip path meets its budget at ss

   chip_timing: rx0 fft   4 ports, worst setup   401.45 ps, worst hold    18.10 ps
   chip_timing: rx0 eq    4 ports, worst setup   396.46 ps, worst hold    99.66 ps
   chip_timing: rx0 h     7 ports, worst setup  1689.62 ps, worst hold    17.38 ps
   chip_timing: rx1 fft   4 ports, worst setup   401.14 ps, worst hold    17.78 ps
   chip_timing: rx1 eq    4 ports, worst setup   396.46 ps, worst hold    99.55 ps
   chip_timing: rx1 h     7 ports, worst setup  1689.46 ps, worst hold    17.23 ps
   chip_timing: every chip path meets its budget at ff

The least margin is the hold of u_rx1's hwrite at FF, +17.23 ps, against
+22.02 ps (fft_i[0]) on R13's views. The table compares the models of run R15
with the block's own sign-off timing (ps). The tolerance is 5 ps.

====== =========== ============= ======== ======== ========
Corner Port        Figure        Block    Model    Diff
====== =========== ============= ======== ======== ========
SS     clk         insertion max 419.94   419.94   +0.00
SS     clk         insertion min 258.95   258.95   +0.00
SS     eq_pos_i[0] max arrival   571.70   570.09   -1.61
SS     eq_pos_i[0] min arrival   492.17   490.94   -1.23
SS     fft_i[0]    hold limit    268.90   268.90   +0.00
SS     fft_i[0]    setup limit   1148.49  1148.49  +0.00
SS     haddr[2]    hold limit    313.18   313.18   +0.00
SS     haddr[2]    setup limit   4091.37  4091.37  +0.00
SS     hclk        insertion max 415.04   415.04   +0.00
SS     hclk        insertion min 352.73   352.73   +0.00
SS     hrdata[0]   max arrival   555.81   555.42   -0.39
SS     hrdata[0]   min arrival   479.56   479.23   -0.33
FF     clk         insertion max 276.94   276.94   +0.00
FF     clk         insertion min 164.47   164.47   +0.00
FF     eq_pos_i[0] max arrival   348.94   347.78   -1.16
FF     eq_pos_i[0] min arrival   305.00   303.86   -1.14
FF     fft_i[0]    hold limit    184.91   184.91   +0.00
FF     fft_i[0]    setup limit   1095.07  1095.07  +0.00
FF     haddr[2]    hold limit    187.55   187.55   +0.00
FF     haddr[2]    setup limit   4006.92  4006.92  +0.00
FF     hclk        insertion max 233.33   233.33   +0.00
FF     hclk        insertion min 196.99   196.99   +0.00
FF     hrdata[0]   max arrival   301.42   301.06   -0.36
FF     hrdata[0]   min arrival   263.74   263.37   -0.37
====== =========== ============= ======== ======== ========
