.. ----------------------------------------------------------------------------
.. n0_cause.rst    release 1.3 clock network and view miss, causes
.. ----------------------------------------------------------------------------

=================================================
N0: causes of release 1.3's clock network figures
=================================================

1 Question
==========

Release 1.3 (run L6) is signed off, but three of its figures are worse than
release 1.2's: the slowest clock edge (0.555 ns at the input of
clkbuf_2_0__f_clk at the slow corner, against 0.241 ns), port skew (0.161 ns
against 0.077 ns), and the port arcs of its timing views, which fail on the
transmit ports' early clock-to-output at the slow corner. Release 1.3.1 is to
mend them. This record reads their causes from sign-off's reports of the L6
layout before anything is changed. No layout was built or changed for it.

2 Runs
======

The final DEFs and databases of release 1.3 and release 1.2 from the L6 build,
their sign-off folders and release 1.3's views were copied into an empty build
folder, and the commands below ran there at d762139. The targets
clock-net-detail, port-skew-table and port-arc-paths were added for this
record (04530f5 to d762139). Each takes the layout, parasitics and views as
make variables, so that it can be run again on release 1.3.1. They are reports
without a limit, not checks, and they stop on a missing or unreadable input
(seen with a missing DEF, an unknown net, a missing views folder and an
unparsed sign-off item).

==========================================================  ============================================
Command                                                     Result
==========================================================  ============================================
``make clock-edges`` with ``FINAL_DEF`` and ``PARASITICS``  11 of 9,330 pins over 0.25 ns at slow, 10 at
of release 1.3                                              typical and fast, both modes, worst 0.555 ns
                                                            at clkbuf_2_0__f_clk/A
the same on release 1.2 (``csi2_pec_metal``)                no pin over 0.25 ns, worst 0.241 ns
``make clock-net-detail``, the same variables, each         the five slowest clock nets at slow in
layout, and with ``CLOCK_NETS=clk``                         functional mode (section 3)
``make port-arc-paths``, func and shift at slow, func at    section 4
typical and fast, and with
``ASSIGNED_EDGE="clkbuf_2_0__f_clk/A 0.172"``
``make port-skew-table``, each layout                       section 5
``make clock-edges-case``                                   failed as expected on release 1.3 and on
                                                            the net left without parasitics
==========================================================  ============================================

3 The slow clock edge
=====================

All eleven clk pins above 0.25 ns at the slow corner lie on two nets. Seven
are the loads of clknet_0_clk, the net of the root buffer clkbuf_0_clk
(sg13g2_buf_16), and four are loads of clknet_leaf_4_clk. Sign-off's setup
report at the slow corner shows the root net and its farthest load (fanout,
capacitance in fF, edge, delay and arrival in ns):

.. code-block:: text

     1  105.7863    0.1003    0.0822    0.0822 ^ clk (in)
     7  582.8287    0.1725    0.1783    0.2605 ^ clkbuf_0_clk/X (sg13g2_buf_16)
     1   36.8642    0.0719    0.5806    0.8411 ^ clkbuf_2_0__f_clk/X (sg13g2_buf_8)

The root buffer is placed near the middle of the core at (819, 599) um, and
the wire from the clk pin at (948, 0) on the south edge runs 724 um to it.
Its net runs 3,732 um (2,473 um on Metal5, 1,257 um on Metal4 and 3 um on
Metal2 and Metal3 at the pins, 87 vias) at the default width of 0.2 um with
the tree's double spacing, to seven loads up to 1,067 um away. The
extraction gives it 0.504 pF of wire (D_NET 0.449952 in the file's unit of
1.12 pF) and the slow Liberty 0.079 pF of load pins, so the driver sees
0.583 pF. The driver's own edge is 0.172 ns, so the loss to 0.555 ns lies in
the wire between the driver and its far loads. One load is an SRAM clock
feed, sram_clock_buffer_0 for u_exp0_bank0, which sees 0.438 ns, and two
loads are buffers that drive three more feeds. The loads are listed below,
at the slow corner in functional mode with sign-off's parasitics.

=====================  =============  =========================  ===========  ========  ======  =====
Load pin               Cell           Drives                     Place, um    Distance  Pin pF  Edge
                                                                              um                ns
=====================  =============  =========================  ===========  ========  ======  =====
clkbuf_2_0__f_clk/A    sg13g2_buf_8   1 buffer                   (373, 161)   885       0.0082  0.555
clkbuf_2_1__f_clk/A    sg13g2_buf_16  1 buffer                   (440, 229)   750       0.0162  0.553
clkbuf_leaf_0_clk/A    sg13g2_buf_16  1 buffer, 1 gate, 2 feeds  (613, 992)   600       0.0162  0.529
clkbuf_2_3__f_clk/A    sg13g2_buf_1   1 buffer, 1 feed           (1501, 984)  1,067     0.0022  0.523
clkbuf_leaf_1_clk/A    sg13g2_buf_16  4 gates, 3 buffers         (1262, 240)  802       0.0162  0.482
sram_clock_buffer_0/A  sg13g2_buf_4   u_exp0_bank0 clock         (1483, 565)  698       0.0036  0.438
clkbuf_2_2__f_clk/A    sg13g2_buf_16  1 buffer                   (953, 724)   258       0.0162  0.328
=====================  =============  =========================  ===========  ========  ======  =====

Distances are along x and y from the driver pin. The five slowest clock nets
are compared below. Only the first two are over 0.25 ns. The driver of
clknet_leaf_4_clk is placed at (420, 985) um, and its four slow loads (the
feeds of u_stim0_bank0 and u_stim0_bank1 and two stimulus clock gates) lie 430
to 500 um south of it, while its three near loads see 0.18 ns.

==================  ===================  ================  =====  =======  =======================  =====================
Net                 Driver               Routed um         Loads  Driver   Slowest load edge, ns    SRAM feeds
                                         (Metal4, Metal5)         load pF                           (edge, ns)
==================  ===================  ================  =====  =======  =======================  =====================
clknet_0_clk        clkbuf_0_clk,        3,732             7      0.583    0.555                    sram_clock_buffer_0
                    buf_16               (1,257, 2,473)                    clkbuf_2_0__f_clk/A      (0.438)
clknet_leaf_4_clk   clkbuf_leaf_4_clk,   1,622             7      0.262    0.409                    sram_clock_buffer_4
                    buf_8                (706, 898)                        sram_clock_buffer_5/A    and _5 (0.408, 0.409)
clknet_leaf_25_clk  clkbuf_leaf_25_clk,  1,356             4      0.191    0.233                    sram_clock_buffer_2
                    buf_8                (554, 801)                        clkbuf_4_4__f_clk/A      (0.157)
clknet_4_2__f_clk   clkbuf_4_2__f_clk,   1,275             6      0.248    0.220                    none
                    buf_8                (554, 704)                        clkbuf_leaf_32_clk/A
clknet_0__00651_    clkbuf_0__00651_,    337               2      0.063    0.209                    none
                    buf_2                (2, 335)                          clkbuf_2_0__f__00651_/A
==================  ===================  ================  =====  =======  =======================  =====================

4 The view miss
===============

The views were written one corner a session. The Makefile's rule for each
timing model runs a session of its own with that corner's Liberty and SPEF
alone, and each of the six timing logs reads one corner. The slow model's
early arcs are slow figures (2.214 ns at the earliest transmit port, against
1.013 ns in the fast model), so no corner mixes into them.

The port arc check compares each output's early arrival in the model with the
block's. On the block side it takes the arrival of the path with the least
hold slack. The flat constraints refer the transmit outputs' delays to a
register clock pin inside the block (u_cphy_mapper0.flip_bits[8]/CLK at the
slow corner), so each launch path gets its own reconvergence credit, the
late-early difference of the clock path that it shares with that register.
Each transmit bit is driven through a mux that cfg_phy_sel sets to a D-PHY
lane register or a C-PHY mapper register. A mapper0 register shares its clock
path with the reference register down to the mapper's own gated subtree (0.141
ns of credit), a mapper1 or mapper2 register a little less (0.107 ns), a lane
register only down to clkbuf_leaf_2_clk (0.086 ns) and cfg_phy_sel hardly at
all (0.015 ns). Where the extra credit exceeds the earlier path's lead in
arrival, the check reads the later path, while the model, which has no
reference pin, gives the earlier one. At tx_data[11] the mapper path leads by
52.6 ps and gets 54.6 ps more credit. The report gives:

.. code-block:: text

   Port                 View    Check Earliest   Chk-erl  View-chk  View-erl
   tx_data[11]        2.2947   2.3483   2.2958     +52.6     -53.6      -1.0
   Port             Path     Register                                      Credit   Slack   Edge  At pin
   tx_data[11]      check    u_dphy_lane_tx.tx_data[11]$_DFF_PP0_          0.0862  0.7232  0.554  clkbuf_2_0__f_clk/A
   tx_data[11]      earliest u_cphy_mapper0.out_symbols[11]$_DFF_PP0_      0.1408  0.7252  0.554  clkbuf_2_0__f_clk/A

The eight ports that failed are listed below, in functional mode at the slow
corner (shift gives the same figures within 0.2 ps). Seven more transmit
ports have two such paths, 8.5 to 12.0 ps apart, within the limit.

===========  ======  ======  ========  =========  ==========================  ==============================
Port         View    Check   Earliest  View less  Check's launch              Earliest launch
             ns      ns      ns        earliest,
                                       ps
===========  ======  ======  ========  =========  ==========================  ==============================
tx_data[11]  2.2947  2.3483  2.2958    -1.0       u_dphy_lane_tx.tx_data[11]  u_cphy_mapper0.out_symbols[11]
tx_data[20]  2.2603  2.3100  2.2612    -0.9       u_dphy_lane_tx.tx_data[20]  u_cphy_mapper0.out_symbols[20]
tx_data[1]   2.3680  2.4164  2.3680    -0.0       u_dphy_lane_tx.tx_data[1]   u_cphy_mapper0.out_symbols[1]
tx_valid[3]  2.5338  2.5808  2.5345    -0.6       u_cdc_bridge.cfg_phy_sel    u_dphy_lane_tx.tx_valid[3]
tx_data[7]   2.2753  2.3170  2.2773    -2.1       u_dphy_lane_tx.tx_data[7]   u_cphy_mapper0.out_symbols[7]
tx_data[62]  2.4384  2.4720  2.4389    -0.5       u_cdc_bridge.cfg_phy_sel    u_dphy_lane_tx.tx_data[62]
tx_data[4]   2.3358  2.3691  2.3379    -2.1       u_dphy_lane_tx.tx_data[4]   u_cphy_mapper0.out_symbols[4]
tx_data[0]   2.3508  2.3811  2.3522    -1.4       u_dphy_lane_tx.tx_data[0]   u_cphy_mapper0.out_symbols[0]
===========  ======  ======  ========  =========  ==========================  ==============================

At all 105 outputs the model is within 2.3 ps of the block's earliest
arrival, in both modes at the slow corner. At the typical and fast corners
the least-slack path is the earliest at every output, and the check passes
there. The model's tables are indexed by the edge at its clk pin, but the
check times both sides without a driving cell, so that edge is 0 on both and
the index plays no part. The internal edges of 0.55 ns, and their effect on
the registers' clock-to-output, are inside the model's figures, as the
agreement shows.

All these launch registers hang below clknet_0_clk. Both registers of a lane
and mapper pair are clocked through clkbuf_2_0__f_clk, whose 0.554 ns input
edge is the slowest on both clock paths and gives both the same credit. With
that edge set to the driver's own 0.172 ns (``ASSIGNED_EDGE``), the transmit
launches arrive about 110 ps earlier, and the check's path at tx_data[11]
stays 52.6 ps behind the earliest. Only tx_data[59], tx_data[62] and
tx_valid[3], whose check path starts at cfg_phy_sel below
clkbuf_2_2__f_clk (0.327 ns), then lose their second path. Six of the eight
failing ports keep 29 to 53 ps, above the limit of about 23 ps.

The slow edge does not explain the view miss. The model gives each output's
earliest arrival correctly, and the miss comes from the check. Its block
figure is the arrival of the least-slack path, which is not the earliest
where launch registers get different credit against an internal reference
pin. The fix belongs in ``scripts/compare_port_arcs.tcl`` (the block's early
figure taken as the earliest arrival at the port and its late figure as the
latest), not in the clock tree, and the faulty views of ``make
check-views-cases`` must still fail after it.

5 Port skew
===========

Sign-off's clocks check names the register below for each corner and clock.
The figures are equal in both modes, and shift counts 14 more clk port
registers and one more hclk port register.

=====  ======  =========  =============================================  =======  ======  ===========
Clock  Corner  Port skew  Register                                       Arrival  Mean    Port regs
               ns                                                        ns       ns      func, shift
=====  ======  =========  =============================================  =======  ======  ===========
clk    slow    0.1613     u_exp_buffer.u_control.fill_pointer$_DFF_PP0_  1.522    1.683   348, 362
clk    typ     0.1340     u_exp_buffer.u_control.fill_pointer$_DFF_PP0_  0.9757   1.11    348, 362
clk    fast    0.1073     u_exp_buffer.u_control.fill_pointer$_DFF_PP0_  0.6687   0.776   348, 362
hclk   slow    0.0207     u_ahb_slave.reg_write_address[9]$_DFF_P_       0.9561   0.9354  152, 153
hclk   typ     0.0132     u_cdc_bridge.held_command[2]$_DFF_P_           0.6081   0.5949  152, 153
hclk   fast    0.0131     u_reg_file.tx_wc[15]$_DFF_PN0_                 0.385    0.3982  152, 153
=====  ======  =========  =============================================  =======  ======  ===========

The clk figure is set at every corner by fill_pointer of the expected
buffer, whose D input fill_exp_valid and fill_exp_last reach, so it is a
register of the expected fill stream. It arrives ahead of the mean. It is
clocked from the root through clkbuf_2_2__f_clk, the trunk load nearest the
root (258 um, 0.328 ns), and five more buffers, with no clock gate. The hclk
registers sit on AHB inputs (haddr[11], hwdata[2], hwdata[31] with hresetn)
and stay at 0.021 ns or less. The balanced south-edge subtree of release
1.3.1 must therefore take the fill stream registers as well as the capture
and transmit registers.

6 Release 1.2 beside 1.3
========================

The same reports on release 1.2's layout (E8, rebuilt byte-equal in L6) give
the comparison below, at the slow corner unless named.

==================================  ====================================  ======================================
Figure                              1.2                                   1.3
==================================  ====================================  ======================================
Slowest clock edge                  0.241 ns, u_exp0_bank0 A_CLK on       0.555 ns, clkbuf_2_0__f_clk/A on
                                    clknet_5_13_0_clk                     clknet_0_clk
Clock pins over 0.25 ns             0                                     11, on 2 nets
Root net clknet_0_clk               2,086 um, 5 loads, 0.337 pF,          3,732 um, 7 loads, 0.583 pF,
                                    slowest load 0.217 ns                 slowest load 0.555 ns
Wire from the clk pin to the root   507 um                                724 um
Clock skew, latency (sign-off)      0.236, 1.446 ns                       0.519, 1.683 ns
Port skew (sign-off), clk           0.077 ns, stimulus fill_pointer at    0.161 ns, expected fill_pointer at
                                    1.523 against 1.446 (stimulus fill)   1.522 against 1.683 (expected fill)
Port skew at typical and fast, clk  0.058, 0.055 ns, u_cphy_mapper2.      0.134, 0.107 ns, expected fill_pointer
                                    out_symbols[17] (tx_data[59])
Port skew, hclk                     0.060 ns, spare_59_dff_1 (hwdata[3],  0.021 ns, reg_write_address[9]
                                    hresetn)                              (haddr[11])
==================================  ====================================  ======================================

7 Causes
========

The slow edge comes from the wire of the ungated root net. Its buffer stands
724 um from the clk pin, near the middle of the core, and drives a 3.7 mm star
at minimum width to seven loads up to 1,067 um away, one of them an SRAM feed.
The second net over the bound, clknet_leaf_4_clk, hangs the feeds and output
gates of u_stim0_bank0 and u_stim0_bank1 on stubs of 430 to 500 um. Both call
for a root buffer beside the clk pin, trunk nets sized and layered for the
bound, and SRAM feeds kept off long trunk stubs, as planned for release 1.3.1.
The view miss has another cause, the check's choice of block path, and no
change of the clock tree can mend it. Port skew is set by the expected fill
stream's register, which arrives early on the shortest trunk branch.

8 Not checked here
==================

The edge at each load was read at the slow corner in functional mode. The
clock edge table gives only the slowest pin at the other corners and in
shift mode. The ports of the registers that set port skew were traced in
functional mode at the slow corner by the timer's fan-in and fan-out, and
sign-off's own list of port registers was not read, only its count. The run
with a set edge moves the block alone, since the model was not written again
for it, so its view columns mean nothing. Release 1.2's views are not in the
L6 build, so ``make port-arc-paths`` was not run on them, and why 1.2 passed
the check is not shown. No fix was tried.
