.. ----------------------------------------------------------------------------
.. n1_clock_network.rst    release 1.3.1 clock network, runs N1 to N4
.. ----------------------------------------------------------------------------

========================================
N1 to N4: clock network of release 1.3.1
========================================

1 Start
=======

Record N0 traced release 1.3's slow clock edge to the wire of its ungated
root net and its port skew to the expected fill stream's fill_pointer
(``runs/n0_cause.rst``). Release 1.3.1 builds a new layout of the same RTL
with the flow of plan section 12. Before the first sign-off run, the tree
setting and the way clock edges are judged were chosen by probes at global
routing. Runs N1 to N4 then took the layout to sign-off. All of them ran on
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
0.9 (1.3's)     built                                   8.42
1.0             built                                   more than at 1.1
1.1             built, chosen                           8.09
1.2             tree step stopped on a full net with    none
                no sibling that had room
==============  ======================================  ====================

The ratio of 1.1 was taken, the lowest clock power of the trials that built.
These probe figures rest on global-route estimates and are estimates.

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
N4    TODO-FIGURE  the flow of 930e569: edges judged again   TODO-FIGURE  TODO-FIGURE  TODO-FIGURE  TODO-FIGURE
                   after the moves, delay buffers and
                   stronger leaf drivers after detailed
                   routing with no moves, power recovered
                   at global routing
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
Data inverters                  +1.099       rebuffering for setup on the fitted
                                             wires with a 0.3 ns margin
Flip-flops                      -0.521       sharper clock edges at their clock
                                             pins
Hold cells                      -0.137
Other categories                -0.410
Total                           +0.686
==============================  ===========  ======================================

The delay buffers of the trim cost about 0.5 mW of the clock figure. N2 kept
the moves and dropped the delay buffers. It also took the setup margin down
to 0.1 ns, since setup closed with 0.9 ns to spare and the margin's
rebuffering drew 1.1 mW in inverters.

**N2.** Power fell to 62.116 mW, with setup +0.948 ns, hold +0.060 ns and
clock skew 0.280 ns. Port skew fell to 0.159 ns, now set by an early hclk
register, irq_status[1]. The setup repair still added 442 more inverters than
1.3 on the fitted wires, which switched 1.1 mW more, so power recovery on the
spare slack was added for N4. The clocks check failed on the clock slew at
register pins, 187.6 ps at the typical corner on seven pins, against its bar
of 150 ps. The moves had joined registers to leaves
after the last edge check, so those leaves were never judged with their new
loads. The flow now removes the clock cells that the moves leave idle and
judges the edges again after the moves.

**N3.** The trim was moved after detailed routing, on wires extracted as
sign-off extracts them, with moves. It did not settle in three rounds, and
the late arrivals of the port registers still spread from -0.186 to
+0.164 ns about their clock's mean, since each moved register loaded its new
leaf and came out late again. N3 was not signed off.

**N4.** The flow of 930e569 trims after detailed routing without moves. A
leaf's early registers get a delay buffer, and the leaf driver of a late
register takes the next size. Power is recovered on the spare slack of every
path after the repair at global routing. Its figures are TODO-FIGURE.

4 Figures
=========

The sign-off figures of the runs are set beside release 1.3's below.

==========================================  ==============  ==============  ==============  ===========
Figure                                      1.3 (L6)        N1              N2              N4
==========================================  ==============  ==============  ==============  ===========
Setup slack, ns                             +0.541          +0.925          +0.948          TODO-FIGURE
Hold slack, ns                              +0.077          +0.058          +0.060          TODO-FIGURE
Clock skew, ns                              0.519           0.338           0.280           TODO-FIGURE
Port skew, func and shift, ns               0.161, 0.161    0.175, 0.191    0.159           TODO-FIGURE
Clock slew at register pins, typical, ps    86.3            not recorded    187.6, fails    TODO-FIGURE
Electrical check, ``max_slew_ns = 1.0``     717 pins over   pass            not recorded    TODO-FIGURE
                                            1.0 ns at slow
Power, typical, mW                          61.733          62.419          62.116          TODO-FIGURE
Slowest clock network edge, slow, ns        0.555           not recorded    not recorded    TODO-FIGURE
==========================================  ==============  ==============  ==============  ===========

5 Not checked here
==================

The runs were made on a working build, not from a clean clone, and each
sign-off run covered only the slack, electrical, clocks and power checks, so
the routing, antenna, drc, lvs, equivalence and goal checks were not run on
them. The project's clock edge, SRAM lead and free-load checks were not
recorded for N1 and N2. The record gives sign-off's figures without the lines
of its reports, which stay in that build. The probes rest on global-route
estimates, and every power figure is a typical-corner estimate, since the
SRAM views give each access a fixed energy and the activity comes from a
simulation without delays. The port registers are traced in functional mode,
and whether the trim reaches the scan chains' end registers, which port skew
counts in shift alone, was not shown. The stub of the free-load check takes
the platform's mean Metal3 and Metal4 figures, not the fitted ones.
