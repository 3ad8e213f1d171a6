.. ----------------------------------------------------------------------------
.. g1_layout.rst    release 1.4 layout runs G1 to G6
.. ----------------------------------------------------------------------------

=============================================
G1 to G6: release 1.4 at 7.143 ns
=============================================

1 Runs
======

Each run below built release 1.4 from synthesis to GDS with ``make
g140-gds`` in one working build on 8 cores and judged it with a whole
sign-off run (``signoff run signoff/csi2_pec_140.toml``). The flow trials
between them (T2 to T15) ran the same flow in build folders of their own
and were judged on the flow's own extraction after routing, which reads the
port registers' clocks as sign-off does (u_packet_checker.d3_mask[2] at
1.700 ns against 1.685 ns in G5).

====  =========  ====================================================  ================================
Run   Commit     Change                                                Result at sign-off
====  =========  ====================================================  ================================
G1    170f815-   1.3.1's flow at 7.143 ns, synthesis at high effort,   setup +0.307, hold +0.062 ns,
                 SRAM clocks fed from the bank gate's net or above,    72.54 mW; port skew 0.175 ns;
                 south port registers grouped at the tree, spares by   bench fails reset_release
                 each register's reach                                 at 7.144 ns
G2    97c02aa    the fabric bus grouped too; bench at 7.1429 ns        setup +0.314, hold +0.050 ns,
                                                                       72.64 mW, port skew 0.141 ns;
                                                                       sdc fails target_ns
G5    7e2ed8d    groups brought to the mean after the tree; registers  every check passes, port skew
                 outside them moved up or behind a buffer after        0.126 ns (shift, d3_mask[2]);
                 routing; density 0.57; repeaters clear of the macros  clock skew 0.592 ns
G6    0ba6c6b    the early registers' buffer sized by trial            SIGNOFF PASS, port skew 0.094 ns
====  =========  ====================================================  ================================

The runs between G2 and G5 that were judged on the flow's extraction
alone are listed below. The port offsets are those of the clk and hclk port
registers from their clock's mean at the slow corner.

=====  ===================================================  ====================  ====================
Trial  Change against the one before                        clk offsets, ns       hclk offsets, ns
=====  ===================================================  ====================  ====================
T2     G2's flow                                            -0.134 to +0.112      -0.090 to +0.030
T3     1.3.1's trims after the tree and after routing       -0.057 to +0.236      -0.016 to +0.026
T4     groups brought to the mean after the tree            -0.170 to +0.066      -0.089 to +0.031
T6     and delay buffers for early leaves after the tree    -0.085 to +0.154      -0.018 to +0.026
T8     and late registers moved up after the tree           -0.081 to +0.148      -0.017 to +0.025
T10    no trim after the tree; 1.3.1's trim after routing   -0.061 to +0.245      -0.015 to +0.021
T11    after routing only registers outside the groups,     -0.084 to +0.066      -0.017 to +0.062
       a drive-1 buffer beside an early one
T12    density 0.57                                         -0.085 to +0.080      -0.022 to +0.068
T14    repeaters clear of the macros (G5)                   -0.085 to +0.090      -0.025 to +0.064
T15    early registers' buffer sized by trial (G6)          -0.084 to +0.049      -0.023 to +0.066
=====  ===================================================  ====================  ====================

2 Bench period
==============

G1's bench failed the first trial of reset_release at ``+period_ns=7.143``:

.. code-block:: text

   ERROR 22207.124 ns [reset_release/rst_n release, trial 1] fill ready 1/1 before clk edge 3 after rst_n rose
   ERROR 35497.406 ns [reset_release/both resets release, trial 1] CMD write of 2 at 35364.062 ns got OKAY with CORE_RESET 1

The bench rounds each half period to its 1 ps precision and runs at
7.144 ns, slower than the grade. Its first trial releases rst_n 2.4 ns and
eight hclk periods after a clk edge, 135.736 ns, which is 19 periods of
7.144 ns, so rst_n rises on a clk edge, which the reset synchronizer takes
while the bench counts from the next one. Trials 0, 2 and 3 and every other
run passed, and the same failure stopped mutants, coverage and gatesim. At
``+period_ns=7.1429`` the bench runs at 7.142 ns, within the grade, and all
16 runs pass (G2 to G6). The design description of 1.4 names 7.1429 ns for
the bench and 7.143 ns as the layout's target (f8bf3b9), since sign-off's
sdc check holds the constraints' period to the target, and G2 failed there
with both at 7.1429. The run at 7.143 ns stands in ``signoff/pending``.

3 Port skew
===========

Port skew counts every register on a port path, in functional and shift
mode, against its clock's mean. In G1 the south buses' groups left the
fabric's port registers 0.175 ns apart at the slow corner
(u_ahb_slave.state[0] early), and in G2, with the fabric grouped too, the
groups' means lay 0.15 ns apart (transmit_3 at 1.397 ns, fill_8 at
1.549 ns), since the tree balances the groups only coarsely.

After the tree, each group is now brought within 30 ps of its clock's mean
on full global routes: an early group gets a delay buffer ahead of its own
buffer, of the size whose estimate comes nearest, and a late group is fed
from the net above. The registers outside the groups, the reset
synchronizers and the ends of the scan chains in gated subtrees, could not
be judged before routing. In T6 and T8 delay buffers given to them after
the tree made them 0.13 ns late on the routed wires, and 1.3.1's trim
after routing put a drive-1 buffer ahead of seven fill registers, which made
them 0.25 ns late (T10). After routing, on wires extracted as sign-off
extracts them, a late register outside the groups now moves up its subtree
and an early one gets a buffer beside it. G5 gave that buffer drive 1 alone,
and u_packet_checker.d3_mask[2], the first flop of chain 4, came out
0.126 ns late in shift. G6 tries four sizes and keeps the one whose timing
comes nearest the mean.

The port skew table of G6 (``make port-skew-table``) is shown below.

.. code-block:: text

   Mode   Corner           Clock    Skew  Arrival    Mean Counted  Register
   func   slow_1p08V_125C  clk    0.0745    1.553   1.478     348  u_exp_buffer.u_control.port_data_q[12]$_DFF_P_
   func   slow_1p08V_125C  hclk   0.0940    1.055  0.9608     152  u_ahb_slave.hreadyout$_DFF_PN1_
   shift  slow_1p08V_125C  clk    0.0888    1.567   1.478     360  u_core_reset_sync.stage1$_DFF_PN0_
   shift  slow_1p08V_125C  hclk   0.0940    1.055  0.9608     153  u_ahb_slave.hreadyout$_DFF_PN1_
   port skew: 0.0940 ns, u_ahb_slave.hreadyout$_DFF_PN1_ at 1.055 against 0.9608 (func, slow_1p08V_125C, hclk)

4 Clock network
===============

The SRAM feeds of 1.3.1 came from the nearest net with room. At 7.143 ns
the lead must be at least 0.35 ns, and the nets near the SRAMs gave 0.43 to
0.49 ns at best, or forced feeds from the root 650 to 1,200 um away. Each
feed is now tried first from the net that clocks the bank's output gate,
then from the nets above it up to the root, judged on the estimate midway
between the corners against 0.42 ns. A net that the feed fills gives a
load to a sibling, or, with no sibling with room, takes a copy of its
driver.

In G1 to G4 the edge repair added 20 to 28 repeaters and left nets at 0.27
to 0.37 ns on global routes. The subtree of u_frame_sequencer.u_frame_gate
has registers in both stimulus channels, 420 um apart with two SRAMs
between them. A repeater at the midpoint stood on the macros, and
legalization put it back beside its driver, so the net kept its run of
1,366 um round the macros through the centre column (498 um on Metal4,
868 um on Metal5) and its 0.367 ns edge at clock_repeater_15/A in G4's
clock-edge check. Such a repeater now stands at the macro's edge toward the
centre column, at the same height, and the 20 um gaps between stacked
macros count as the macro. The repair then ended with no net over the aim
after 4 repeaters, and the clock skew fell from 1.45 ns (G2) to 0.592 ns.

5 Other changes
===============

Placement density 0.58 put the centre region at 60.0 % (G4's layout), and
0.57 puts it at 59.6 % with the core at 54.0 %. Synthesis at the default
effort estimated the builder's CRC-16 loop 0.06 ns short of 7.143 ns and
advised a higher effort, which gave 18,670 cells against 18,805.

6 Not checked
=============

G3 and G4 were stopped during their sign-off runs when the next layout was
ready, and their figures are not recorded. The trials were judged on the
flow's own extraction, not by sign-off.
