.. ==========================================================================
.. clock_targets.rst : SRAM clock lead and port skew of run R9 at sign-off
.. ==========================================================================

###################################
Clock Targets of Run R9
###################################

The clk tree of iqeq has two placement targets. Each SRAM clock pin is to
arrive 40 to 50 ps ahead of the mean of its slice registers at SS, so that
the SRAM inputs get their 50 ps hold, and the clk port registers are to stay
within 30 ps of the mean arrival of the block's registers. In run R9's final
report five of the seven SRAM clocks lay outside the window at SS, and 65 of
the 121 clk port registers lay more than 30 ps from the mean (latest
+37.8 ps). This draft record measures whether either miss costs the timing
that the targets are meant to protect.

flow/clock_targets.tcl was run on R9's final database (flow variant eco)
with its SPEF, once at SS and once at
FF, each in an OpenROAD session of its own with one corner loaded (2
threads), through the ORFS ``run`` target as the hand-off views are run. It
reads constraints/iqeq_func.sdc as sign-off does (SIGNOFF_MODE set to func
before sourcing, clock_tree_built set to 1), so scan_en is held at 0 and the
crossings carry no hold check. The report file is named by
IQEQ_TARGETS_REPORT. Every figure through an SRAM arc (hold and setup into
the SRAM pins, timing from rd_out) rests on the typical-only SRAM views with
the constraints' 10% derate, and is an estimate.

1. SRAM Clocks
==============

The lead is the mean arrival at the SRAM's slice registers less the arrival
at its clock pin, each midway between early and late, as in the flow's stage
reports. The hold buffers column gives the delay of hold buffers on the worst
input hold path, and the bare column gives that path's slack without them.
The table gives run R9 at SS.

============ ====== ===== ======= ======= ======= ======= ======= =======
SRAM         Lead   In    Hold    Bare    In      Out     Out     Window
             (ps)   hold  buffers (ps)    setup   hold    setup
                    (ps)  (ps)            (ps)    (ps)    (ps)
============ ====== ===== ======= ======= ======= ======= ======= =======
u_coef0      53.8   75.3  0.0     75.3    132.7   120.8   720.9   early
u_coef1      48.7   72.8  22.8    50.0    129.2   130.9   713.9   in
u_coef2      56.3   70.7  0.0     70.7    115.3   118.1   702.3   early
u_corr0      46.3   90.6  51.7    38.9    144.7   130.1   691.9   in
u_corr1      32.8   105.3 58.8    46.6    148.5   140.5   673.5   late
u_buf        37.4   71.0  0.0     71.0    183.5   129.8   675.7   late
u_prof       39.9   94.5  0.0     94.5    79.3    122.5   678.5   late
============ ====== ===== ======= ======= ======= ======= ======= =======

The table gives run R9 at FF, where hold is at risk.

============ ====== ===== ======= ======= ======= ======= =======
SRAM         Lead   In    Hold    Bare    In      Out     Out
             (ps)   hold  buffers (ps)    setup   hold    setup
                    (ps)  (ps)            (ps)    (ps)    (ps)
============ ====== ===== ======= ======= ======= ======= =======
u_coef0      33.8   17.1  0.0     17.1    458.9   144.7   722.0
u_coef1      31.3   16.7  12.1    4.6     460.0   148.5   724.2
u_coef2      40.1   16.4  0.0     16.4    446.9   135.2   719.3
u_corr0      24.3   17.4  27.9    -10.5   465.8   147.1   702.6
u_corr1      18.4   28.0  32.0    -4.0    467.7   154.6   689.0
u_buf        24.5   14.6  0.0     14.6    472.1   148.2   699.5
u_prof       25.8   22.4  0.0     22.4    434.3   140.4   700.0
============ ====== ===== ======= ======= ======= ======= =======

The script's own lines at FF were:

.. code-block:: text

   macro                          slices   slices     sram   early  in hold hold-buf     bare in setup out hold  out set
   u_corr_store/u_corr0/u_macro       78    232.3    208.0    24.3     17.4     27.9    -10.5    465.8    147.1    702.6
   u_corr_store/u_corr1/u_macro       78    238.6    220.2    18.4     28.0     32.0     -4.0    467.7    154.6    689.0

Every SRAM path meets hold and setup at both corners. At SS the input hold
would be met even with no hold buffer (38.9 ps at worst), whatever the lead.
At FF the tree gives each SRAM 18.4 to 40.1 ps of lead, about 60% of the SS
figure, and there the worst input hold path of u_corr0 and u_corr1 is met
only through its hold buffers. u_corr0 lies inside the window at SS and still
needs them, while u_coef0 and u_coef2, early of the window, meet with room.
The window at SS is therefore not what holds the SRAM inputs. The lead at FF
is, and the hold buffers make up what it lacks. The early clock costs the
inputs setup time at SS (79.3 ps at worst, u_prof), and the outputs keep over
670 ps of setup and 118 ps of hold at both corners.

2. Port Registers
=================

The fft and eq port registers are those reached by a path from an fft input
or to an eq output. Their input and output delays count from the register
that the constraints take as the mean arrival of clk (at_mean_arrival), and
the offset is each register's arrival less the mean over clk's registers.
The table gives run R9.

====== ========= ========= ============ ======= ======= =========
Corner Direction Registers Offset       Over    Setup   Hold
                           (ps)         30 ps   (ps)    (ps)
====== ========= ========= ============ ======= ======= =========
SS     in        45        12.3 to 23.2 0       257.1   32.8
SS     out       76        25.5 to 37.8 65      340.1   117.8
FF     in        45        2.9 to 11.8  0       372.2   14.9
FF     out       76        18.5 to 28.8 0       445.1   60.6
====== ========= ========= ============ ======= ======= =========

The mean arrival of clk was 363.7 ps at SS and 225.7 ps at FF. The script's
summary lines at SS were:

.. code-block:: text

   in     45 registers, offset 12.3 to 23.2 ps, 0 outside, setup slack 257.1 ps, hold slack 32.8 ps
   out    76 registers, offset 25.5 to 37.8 ps, 65 outside, setup slack 340.1 ps, hold slack 117.8 ps
   all  121 registers, 65 outside

Every port budget is met with the measured skew. The 65 late registers all
drive eq outputs, where a late clock costs output setup, which keeps at least
340.1 ps at SS, and adds to output hold. The worst input hold is 14.9 ps at
FF on u_input/port_index[10], whose register lies only 4.1 ps after the
mean. The 30 ps skew limit is therefore not what holds the port budgets.

3. Changes Considered
=====================

The SRAM lead is best set where hold is checked. flow/post_cts.tcl would take
the lead at the fast corner in iqeq_sram_early, and flow/config.mk would set
IQEQ_SRAM_EARLY_MIN and IQEQ_SRAM_EARLY_MAX to about 45 and 55 ps there. At
the R9 ratio between the corners that is about 75 to 92 ps at SS. Each ps of
extra lead comes off the setup slack into the SRAM pins, so u_prof would keep
an estimated 27 to 44 ps of its 79.3 ps at SS. The port skew
limit could be read as a budget check (port setup and hold slack) in place
of a bound on arrival, since the registers outside it cost no budget.

4. Not Run
==========

The shift mode and the TT corner were not measured. The figures are those
of one database, and no change above was tried.

5. Run R13
==========

``make clock-targets`` was run on run R13's final database, the signed-off
one, with the same script. The table gives the SRAM figures at SS and FF
(ps). In and out are the worst slacks into the SRAM pins and from rd_out,
and bare is the worst input hold slack without its hold buffers.

============ ======= ======= ========= ========= ======= ======= ========
SRAM         Early   Early   In hold   In hold   Bare    In      Out
             SS      FF      SS        FF        FF      setup   setup
                                                         SS      SS
============ ======= ======= ========= ========= ======= ======= ========
u_coef0      52.5    33.8    76.9      17.2      17.2    177.2   706.5
u_coef1      62.8    34.3    91.7      22.4      10.1    146.9   699.7
u_coef2      51.2    23.7    90.3      15.1      2.9     188.4   695.4
u_corr0      74.4    39.4    107.8     28.4      0.5     86.0    702.8
u_corr1      40.1    24.1    77.5      16.3      4.2     146.3   670.4
u_buf        52.7    31.5    82.5      20.3      20.3    240.7   686.3
u_prof       54.3    36.2    79.3      17.6      -9.6    160.0   698.6
============ ======= ======= ========= ========= ======= ======= ========

Six of the seven SRAM clocks lie outside the 40 to 50 ps window at SS after
routing, though four of them were inside it after the tree in run R12 (the
tree stage's placement estimate). Every SRAM path meets setup and hold at
both corners. Hold at FF is met through hold buffers, and only u_prof's
worst input path would miss without them (by 9.6 ps). The setup into the
SRAM pins keeps at least 86.0 ps at SS, and the read side at least 670 ps.
So the window as the specification plans it is not what holds the SRAM
paths, and the specification now states the measured leads with that reason
(section 10.6).

The port registers at SS and FF are summarized from the reports' own lines:

.. code-block:: text

   slow: in  45 registers, offset -5.3 to -0.0 ps, 0 outside, setup slack 296.0 ps, hold slack 49.7 ps
   slow: out 76 registers, offset 36.5 to 49.8 ps, 76 outside, setup slack 268.4 ps, hold slack 145.8 ps
   fast: in  45 registers, offset -7.7 to 0.6 ps, 0 outside, setup slack 397.0 ps, hold slack 18.1 ps
   fast: out 76 registers, offset 27.8 to 41.7 ps, 75 outside, setup slack 412.2 ps, hold slack 83.1 ps

The output registers are late because the tree reaches the east edge last,
and they keep at least 268.4 ps of output setup. Sign-off's port skew check,
whose bound is 50 ps, passed at 49.8 ps (eq_valid). The 30 ps plan is not
what holds the port budgets, and the specification states the measured
skew with that reason. No structural change to the tree was made for either
target in runs R12 and R13.

6. Run R15
==========

``make clock-targets`` on run R15's final database, the released one, gives
the SRAM figures below (ps), in the columns of section 5.

============ ======= ======= ========= ========= ======= ======= ========
SRAM         Early   Early   In hold   In hold   Bare    In      Out
             SS      FF      SS        FF        FF      setup   setup
                                                         SS      SS
============ ======= ======= ========= ========= ======= ======= ========
u_coef0      52.8    34.0    77.0      17.2      17.2    166.5   707.0
u_coef1      62.9    34.4    91.6      22.2      10.0    136.5   700.0
u_coef2      51.3    23.8    89.3      14.3      2.1     177.3   696.6
u_corr0      73.8    38.8    106.4     27.5      -0.4    85.1    702.5
u_corr1      39.5    23.8    74.9      13.2      1.0     144.7   671.6
u_buf        52.4    31.4    82.3      20.2      20.2    223.8   686.2
u_prof       54.1    36.0    79.7      17.8      -9.5    146.3   697.8
============ ======= ======= ========= ========= ======= ======= ========

All seven SRAM clocks now lie outside the window at SS, since u_corr1's lead
fell from 40.1 to 39.5 ps with the ECO's new routing. Without their hold
buffers u_prof's and u_corr0's worst input paths would miss at FF, by 9.5
and 0.4 ps. The port registers gave these lines:

.. code-block:: text

   slow: in  45 registers, offset -5.3 to 1.0 ps, 0 outside, setup slack 298.4 ps, hold slack 30.9 ps
   slow: out 76 registers, offset 35.0 to 47.5 ps, 76 outside, setup slack 271.0 ps, hold slack 144.2 ps
   fast: in  45 registers, offset -7.7 to 1.3 ps, 0 outside, setup slack 401.3 ps, hold slack 14.3 ps
   fast: out 76 registers, offset 26.5 to 39.9 ps, 71 outside, setup slack 413.8 ps, hold slack 82.0 ps

Sign-off's port skew at SS was 47.5 ps (eq_valid) against its 50 ps bound.
The reasons of section 5 stand unchanged.
