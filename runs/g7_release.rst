.. ----------------------------------------------------------------------------
.. g7_release.rst    release 1.4 from a clean clone, run G7
.. ----------------------------------------------------------------------------

=====================
G7: release 1.4
=====================

1 Change
========

G7 is the release run of 1.4, from a clean clone of 106b691: the flow of
run G6 (``runs/g1_layout.rst``) and the first ``make signoff`` over seven
releases. Release 1.4 builds by its own flow at 7.143 ns, and the six
earlier layouts are held to their recorded DEFs, 1.3.1's of run N7 added.

2 Runs
======

A fresh clone with an empty build folder and the lock folder beside it ran
``make signoff``. The release run of 1.4 and its views ran in the working
build of run G6, whose final DEF is byte-equal to G7's (sha256 124cf644),
and ``.ci/run`` ran in another fresh clone with an empty HOME. All of them
ran side by side on the 15 cores, so their times are longer than alone.

==================================================  ===========================================
Command                                             Result
==================================================  ===========================================
``make signoff`` (106b691)                          SIGNOFF PASS for release 1.0 (30 checks),
                                                    1.1, the 1.2 base, 1.2, 1.3 and 1.4 (31
                                                    each); SIGNOFF OPEN for 1.3.1, its two
                                                    goals pending; 148 of 149 project steps
                                                    passed, and 1.3.1's utilization, its
                                                    listed miss, failed (143 minutes)
``signoff run signoff/csi2_pec_140.toml``           SIGNOFF PASS: 31 checks with lock, goals
``--release`` (106b691)                             and record, nothing open (61 minutes)
``make views`` (fb74ba2)                            release 1.4's views; 8 of 8 view checks
                                                    passed, once the flat constraints carried
                                                    the reasons of the crossings (below)
``make check-views-cases`` (fb74ba2)                19 of 19 faulty views failed as expected
``make -j4 views RELEASE=1.3.1`` (106b691, in the   release 1.3.1's views; 8 of 8 view checks
G7 clone)                                           passed (10 minutes)
``make check-view-drc DRC_CORES=2`` (fb74ba2)       drc PASS: 862 rules of the kit's deck with
                                                    its extra rules, 0 markers on the 1.4 GDS
                                                    (77 minutes beside the other runs)
``make ci`` (``.ci/run``, empty HOME, fb74ba2)      12 of 12 steps passed in 3,024 s, beside
                                                    the seven sign-off runs; the 1.4 step
                                                    (check-140-sources) took 206 s
==================================================  ===========================================

The first ``make views`` failed check-view-sdc on the three functional
views: each set_max_delay of a crossing stood without a reason, because the
flat constraints' writer took reasons only from the files that it was
given, and 1.4's crossings stand in a file that those source. The writer
now reads the project's constraint files that the given ones source, and
the same views passed. The view case that takes the reason off rst_n's
bound had matched 8.333 ns alone, and now matches the bound at any period.

3 Release 1.3.1 and 1.4
=======================

The figures of release 1.3.1 (run N7, 8.333 ns) and release 1.4 (runs G6
and G7, 7.143 ns) are set side by side below, at the slow corner in
functional mode unless named. The class rows are ``make period-probe`` on
each release's sign-off run at 7.143 ns (1.3.1's is record G0's), the
clock rows ``make clock-report``, ``clock-edges`` and ``sram-clock``, the
hold cells ``make hold-cells``, the transitions ``make data-transitions``,
and the power the typical-corner estimate of sign-off's power check.

==========================================  ==========================  ==========================
Figure                                      1.3.1                       1.4
==========================================  ==========================  ==========================
Setup and hold slack                        +0.954, +0.062 ns           +0.320, +0.065 ns
CRC-16 worst at 7.143 ns                    -0.236 ns, 17 XOR levels    +0.531 ns, 16 XOR levels
Bank output worst at 7.143 ns               +0.090 ns, u_exp0_bank0     +0.320 ns, u_exp1_bank0
Fill input to ready_q at 7.143 ns           +0.153 ns                   +0.998 ns
lines_owed at 7.143 ns                      +0.188 ns                   +0.702 ns
Configuration gate enable                   synchronous, +0.810 ns      under its crossing exception
                                            at 7.143 ns
Least SRAM lead, slow and fast              224, 93 ps                  423, 166 ps
Hold cells, on SRAM inputs                  1,126, 692                  941, 608
Clock buffers, clk levels, clk latency      1,472, 7 to 10, 1.499 ns    1,670, 7 to 10, 1.479 ns
Clock skew, port skew                       0.319, 0.139 ns             0.592, 0.094 ns
Clock skew with the SRAM clock pins         0.740 ns                    0.912 ns
Slowest clock edge                          0.180 ns                    0.190 ns, clkbuf_leaf_72_clk/A
Slowest data transition, pins over 1.0 ns   0.763 ns, 0                 0.979 ns, 0
Power, typical (estimate)                   62.350 mW at 120 MHz        72.359 mW at 140 MHz
IR drop                                     0.204 %                     0.237 %
Cells placed, without fill                  27,552                      27,956
Spare clusters, spare flops                 71, 142                     87, 174
Starting utilization, centre                54.1 %, 60.2 %              54.0 %, 59.6 %
==========================================  ==========================  ==========================

The clock skew is sign-off's figure, the spread of the clk arrival over
the register clock pins alone at the slow corner, spare flip-flops
included. No SRAM clock pin is counted in it. ``make clock-report`` gives
the same spread among registers (0.320 ns on 1.3.1, where the midway
arrival rounds up), and beside it the spread with the SRAM clock pins
included. The clock buffer count of 1.4 holds hclk's 136.

In 1.4 the earliest register at every corner is the spare flip-flop
spare_10_dff_1 (1.194 ns at the slow corner), and the latest at the slow
corner is a bank output register of u_stim1_bank1 (1.786 ns). The eight
SRAM clock pins arrive at 0.874 to 1.141 ns, ahead of every register,
because they are fed from an earlier point of the tree. The two figures of
the clock report on 1.4 are given below in ns. The functional and shift
modes gave the same figures at every corner, and hclk reaches no SRAM.

======  ================  ===============  =====================
Clock   Corner            Registers alone  With SRAM clock pins
======  ================  ===============  =====================
clk     slow_1p08V_125C   0.592            0.912
clk     typ_1p20V_25C     0.376            0.570
clk     fast_1p32V_m40C   0.250            0.374
hclk    slow_1p08V_125C   0.215            0.215
hclk    typ_1p20V_25C     0.137            0.137
hclk    fast_1p32V_m40C   0.094            0.094
======  ================  ===============  =====================

``make hold-cells`` times 1.4's final layout with the parasitics and
effective constraints of its sign-off run. The worst hold slack is given
below in ns, over all endpoints, over the 608 timed SRAM inputs and over
the other endpoints. Both modes gave the same figures. The worst endpoint is
an SRAM input at both corners, and it agrees with sign-off's hold slack
(0.0649 ns at the fast corner and 0.2171 ns at the slow one).

================  =====  ======================================  ============================================
Corner            All    SRAM inputs                             Other endpoints
================  =====  ======================================  ============================================
slow_1p08V_125C   0.217  0.217, u_stim0_bank0 A_DIN[12]          0.310, u_rx_capture.lane_data[33] SCD
fast_1p32V_m40C   0.065  0.065, u_exp0_bank0 A_ADDR[4]           0.090, u_exp_buffer.u_control.port_data_q[0] SCD
================  =====  ======================================  ============================================

The power of 1.4 is split by category against 1.3.1 below (``make
g140-power-split``). The SRAMs and flip-flops scale with the clock
(7.143 against 8.333 ns is 16.7 % more), and so does most of the rest.

==============================  ===========  ===========  ======================================
Category                        1.3.1, mW    1.4, mW      Note
==============================  ===========  ===========  ======================================
SRAM macros                     26.677       31.100       +16.6 %, the clock
Flip-flops                      21.621       25.163       +16.4 %
Clock buffers and inverters     7.015        7.905        1,670 against 1,472, the port group
                                                          and SRAM feed buffers among them
Data buffers and inverters      3.957        4.715        222 more, repair at the period
Logic gates                     1.951        2.213
Hold cells                      0.657        0.699        185 fewer, more of them delay cells
Clock gates                     0.313        0.370
Spare cells                     0.159        0.195        87 clusters against 71
Total                           62.350       72.359       goal 75.0
==============================  ===========  ===========  ======================================

``make correlation`` on 1.4 reads sign-off's 100 worst endpoints, most of
them bank output registers, a median of 0.048 ns optimistic in the flow's
global-route timing (44 of 100 by more than 50 ps; 1.3.1: 0.023 ns, 8 of
100). The flow closed them with +0.128 ns where sign-off has +0.320 ns.

4 Earlier releases
==================

Release 1.4's 27 steps all passed in G7, among them the crossing check with
both of its cases, the spare reach check with its case, the clock edges,
the SRAM lead at 0.35 ns and 40 ps, the trial count, scan shift through
every chain, the four-state check, read latency at 7.1429 ns, utilization
and the recorded DEFs of the six earlier releases.

Releases 1.0 to 1.3.1 keep their constraints, and their records give the
slack of the configuration gate's enable at their sign-off (``make
gate-enable-slack``). In G7 their final DEFs were byte-equal to the
recorded ones (``make check-release-defs``), and their sign-off runs and
project steps gave the results in section 2. Release 1.3.1 keeps its two
open goals and its listed utilization miss.

5 Not checked
=============

The extra-rule DRC reads the SRAMs as black boxes and does not check
density. The spare placement of 1.4 reads its slack table from 1.3.1's
layout timed at 7.143 ns (``flow/g140_spare_slack.txt``); the reach check
derives each register's reach again from 1.4's own sign-off run and passes,
but the table was not made again from 1.4's run, since that moves the
placement. The port proof of section 12 of the plan was not needed, since no
register moved across logic.
