.. ----------------------------------------------------------------------------
.. n1_clock_network.rst    release 1.3.1 clock network, runs N1 to N6
.. ----------------------------------------------------------------------------

========================================
N1 to N6: clock network of release 1.3.1
========================================

1 Start
=======

Record N0 traced release 1.3's slow clock edge to the wire of its ungated
root net and its port skew to the expected fill stream's fill_pointer
(``runs/n0_cause.rst``). Release 1.3.1 builds a new layout of the same RTL
with the flow of plan section 12. Before the first sign-off run, the tree
setting and the way clock edges are judged were chosen by probes at global
routing. Runs N1 to N6 then took the layout to sign-off. All of them ran on
the working build, and each sign-off figure comes from ``signoff run
signoff/csi2_pec_lpb.toml --only slack,electrical,clocks`` and ``--only
power``, each with its own ``--out``.

The flow's wire figures come from ``make lpb-layer-rc``, whose file opens
with the lines below.

.. code-block:: text

   # Fitted to release 1.3 (run L6), sign-off extraction at slow_1p08V_125C
   # 11018 nets, median capacitance error 21.5 %

2 Probes
========

**Tree setting.** ``make lpb-tree-probe`` builds the tree and the global
routes for each line of ``flow/lpb_tree_probe.txt`` from one 1.3.1
placement, and judges each on the global routes' estimates. A tree built as
in 1.3 but on the fitted figures left 46 clock pins over 0.20 ns, the worst
at 0.387 ns, and drew 0.58 mW more clock power than 1.3's tree in the power
probe. The builder had sized the leaves up to sg13g2_buf_4 and sg13g2_buf_8
where 1.3 has sg13g2_buf_2, for the higher wire capacitance. The trials of
the load ratio gave the results below, with leaves of seven and no gate
copies in every trial.

==============  ======================================  ====================
Load ratio      Result                                  Clock network, mW
==============  ======================================  ====================
0.9 (1.3's)     built; 1,411 clock buffers              8.66
1.0             built; 1,507 clock buffers              8.45
1.1             built, chosen; 1,438 clock buffers      8.08
1.2             tree step stopped on a full net with    none
                no sibling that had room
==============  ======================================  ====================

The ratio of 1.1 was taken, the lowest clock power of the trials that built.
The figures above are those of ``make lpb-tree-probe`` run again on the
final flow (1085554); the first trials, on the flow of 4f1b6ab-, had ranked
the ratios the same way. These probe figures rest on global-route estimates
and are estimates.

**Judging the edges.** The edge repair was first judged on the placement's
estimates, which missed by up to a factor of two at global routing. On
1.3's root net the three figures are listed below.

==========================  ===========
Estimate of clknet_0_clk    Edge, ns
==========================  ===========
Placement                   0.350
Global route                0.721
Sign-off extraction         0.555
==========================  ===========

Judged on incremental global routes, one net read 0.19 ns where a full
route of the same layout read 0.40 ns. Each round of the repair therefore
routes the whole design again, and judges every net with the free load on
its trunk nets and without it.

3 Runs
======

The runs and their sign-off figures are listed below. Port skew is the
larger of the two modes at the slow corner.

====  ===========  ========================================  ===========  ===========  ===========  ===========
Run   Commit       Change                                    Power mW     Setup ns     Hold ns      Port skew
                                                                                                    ns
====  ===========  ========================================  ===========  ===========  ===========  ===========
N1    4f1b6ab      the committed 1.3.1 flow: port registers  62.419       +0.925       +0.058       0.191
                   moved, or given delay buffers or leaf
                   buffers of their own, at the tree on
                   global-route estimates; 1.3's setup
                   margin of 0.3 ns
N2    4f1b6ab+     port registers moved at the tree, no      62.116       +0.948       +0.060       0.159
                   delay buffer; setup margin 0.1 ns
N3    4f1b6ab+     port registers also moved after detailed  n/a          n/a          n/a          n/a
                   routing, on extracted wires
N4    930e569      delay buffers and stronger leaf drivers   62.560       +0.942       -0.018       0.128
                   after detailed routing, no moves; power
                   recovered at global routing
N5    79b6376      hold repaired after the trim; SRAM lead   62.415       n/a          n/a          n/a
                   aim 0.18 ns, no setup margin, trunk
                   drivers at least sg13g2_buf_4
N6    369af42      SRAM lead aim back to 0.25 ns             62.350       +0.954       +0.062       0.139
====  ===========  ========================================  ===========  ===========  ===========  ===========

**N1.** Sign-off gave setup +0.925 ns, hold +0.058 ns and clock skew
0.338 ns, and the electrical check passed with ``max_slew_ns = 1.0`` at
every corner. Port skew was 0.175 ns in functional mode, set by the late
u_cphy_mapper2.out_valid, and 0.191 ns in shift, set by a stored[2] register
of u_lane_deskew, where the global routes' estimate had read 0.097 ns. The
trim had judged the registers on estimates that put some of their clocks up
to 0.15 ns from the extraction. Power came to 62.419 mW, 0.686 mW above 1.3
and 0.419 mW above the goal. The power split by category against 1.3 gave
the differences below.

==============================  ===========  ======================================
Category, N1 against 1.3 (L6)   mW           Cause
==============================  ===========  ======================================
Clock buffers                   +0.655       larger tree buffers, root buffers,
                                             repeaters and delay buffers
Data inverters                  +1.099       447 more inverters, most of them
                                             driving the long fill data nets
                                             for the 1.0 ns transition bound
Flip-flops                      -0.521       sharper clock edges at their clock
                                             pins
Hold cells                      -0.137
Other categories                -0.410
Total                           +0.686
==============================  ===========  ======================================

The delay buffers of the trim cost about 0.5 mW of the clock figure. N2 kept
the moves and dropped the delay buffers. It also took the setup margin down
to 0.1 ns, since setup closed with 0.9 ns to spare.

**N2.** Power fell to 62.116 mW, with setup +0.948 ns, hold +0.060 ns and
clock skew 0.280 ns. Port skew fell to 0.159 ns, now set by an early hclk
register, irq_status[1]. The clocks check failed on the clock slew at
register pins, 187.6 ps at the typical corner on seven pins, against its bar
of 150 ps. The moves had joined registers to leaves after the last edge
check, so those leaves were never judged with their new loads. The flow now
removes the clock cells that the moves leave idle and judges the edges again
after the moves.

**N3.** The trim was moved after detailed routing, on wires extracted as
sign-off extracts them, with moves. It did not settle in three rounds, and
the late arrivals of the port registers still spread from -0.186 to
+0.164 ns about their clock's mean, since each moved register loaded its new
leaf and came out late again. N3 was not signed off.

**N4.** The trim after detailed routing made no moves: a leaf's early
registers got a delay buffer, and the leaf driver of a late register the
next size. Power was recovered on the spare slack of every path after the
repair at global routing, which resized 92 cells. Port skew fell to 0.128 ns
(the late u_exp_buffer.u_control.filled[1]; hclk 0.099 ns), and every clock
network pin stayed within 0.25 ns (0.175 ns at most, ``make clock-edges``).
Hold failed at -0.018 ns, since the trim moved clocks after the last hold
repair, and power rose to 62.560 mW with the trim's cells and the late
drivers taken up to sg13g2_buf_16. The inverters of N1 stayed: they drive
the long fill data nets, whose setup slack is over 7 ns, to hold their
transitions within 1.0 ns, so neither the setup margin nor the power
recovery removes them.

.. code-block:: text

   hold/func/fast_1p32V_m40C  -0.0176 ns, fail
   port_skew/func/slow_1p08V_125C/clk 0.128 ns, u_exp_buffer.u_control.filled[1]$_DFF_PP0_/CLK at 1.638, mean 1.51

**N5.** Hold is now repaired after the route-stage trim on both corners'
extracted wires, with a margin of 0.02 ns (the flow's 0.1 ns took 1,134 hold
buffers there). The SRAM lead aim came down to 0.18 ns and the setup margin
to none, to spare the SRAM input paths, the trunk drivers came up to the
spare leaf buffer's size for the free load's full stub (the free-load check
on N4 had failed 13 trunk nets driven by sg13g2_buf_2 at up to 0.280 ns),
and late leaf drivers were raised to drive 8 at most. Power came to
62.415 mW (62.377 mW on the working tree before the hold repair), the
free-load check passed on every trunk net (296 clk, 26 hclk), and the clock
edges stayed at 0.173 ns at most. The SRAM lead failed: u_stim0_bank0 led its
output registers by 6 ps at the fast corner with the derate, against 40 ps.
The sign-off run of its slack and clocks was stopped once N6 was started.

**N6.** The SRAM lead aim went back to 0.25 ns. Sign-off passed its slack,
electrical and clocks checks: setup +0.954 ns, hold +0.062 ns, clock skew
0.319 ns, and the clock slew at register pins 97.7 ps at typical. Port skew
is 0.139 ns at the slow corner (u_rx_capture.cap_valid_last[1] late in
func, u_packet_builder.tx_word[46] in shift), 0.105 ns at typical and
0.080 ns at fast, and hclk's 0.089 ns. Power is 62.350 mW. The project's
checks on its extraction gave every clock network pin within 0.25 ns (0.180
ns at most, at sram_clock_buffer_7/A at slow) and SRAM leads of 224 ps at
slow and 93 ps at fast at least. A further trial, which moved late port
registers up a level after routing, spread the port registers more (-0.090
to +0.126 ns on the flow's extraction) and was not kept. N6's flow is the
release's, and run N7 repeats it from a clean clone.

4 Figures
=========

The sign-off figures of the runs are set beside release 1.3's below.

==========================================  ==============  ==============  ==============  ==============  ==============
Figure                                      1.3 (L6)        N1              N2              N4              N6
==========================================  ==============  ==============  ==============  ==============  ==============
Setup slack, ns                             +0.541          +0.925          +0.948          +0.942          +0.954
Hold slack, ns                              +0.077          +0.058          +0.060          -0.018, fails   +0.062
Clock skew, ns                              0.519           0.338           0.280           0.502           0.319
Port skew, func and shift, ns               0.161, 0.161    0.175, 0.191    0.159           0.128           0.139
Clock slew at register pins, typical, ps    86.3            not recorded    187.6, fails    112.8           97.7
Electrical check, ``max_slew_ns = 1.0``     717 pins over   pass            pass            pass            pass
                                            1.0 ns at slow
Power, typical, mW                          61.733          62.419          62.116          62.560          62.350
Slowest clock network edge, slow, ns        0.555           not recorded    not recorded    0.175           0.180
==========================================  ==============  ==============  ==============  ==============  ==============

5 Not checked here
==================

The runs were made on a working build, not from a clean clone, and each
sign-off run covered only the slack, electrical, clocks and power checks, so
the routing, antenna, drc, lvs, equivalence and goal checks were not run on
them. The project's clock edge, SRAM lead and free-load checks were not
recorded for N1 and N2. N2's electrical check passed in the same run as its
failed clocks check. The record gives sign-off's figures without the lines
of its reports, which stay in that build. The probes rest on global-route
estimates, and every power figure is a typical-corner estimate, since the
SRAM views give each access a fixed energy and the activity comes from a
simulation without delays. The port registers are traced in functional mode,
and whether the trim reaches the scan chains' end registers, which port skew
counts in shift alone, was not shown. The free-load check of N4 to N6 takes
the fitted figures for its stub.
