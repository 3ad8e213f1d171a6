.. ----------------------------------------------------------------------------
.. l1_power.rst    release 1.3 power recovery, runs L0 to L5
.. ----------------------------------------------------------------------------

==============================
L0 to L5: power of release 1.3
==============================

1 Start
=======

Release 1.2 draws 65.496 mW on the workload at the typical corner (run E8,
an estimate). The split of sign-off's instance table by category
(``make power-split``, ``scripts/power_split.py``) gave the figures below
for release 1.2 before any change. They differ from the plan's first table
only in how cells are counted: the split keeps the spare cells in a row of
their own and counts the 626 hold buffers with the 808 hold delay cells.

=====================================  =========  ======
Category, release 1.2 (E8)             Instances  mW
=====================================  =========  ======
SRAM macros                            8          26.676
Flip-flops, spares aside               6,100      23.808
 behind a clock gate                   5,357      20.077
 ungated clk                           710        3.650
 ungated hclk                          33         0.080
Clock buffers                          1,434      8.317
 behind a gate                         1,142      5.177
 clk root, ungated                     282        3.058
 hclk root                             10         0.082
Data buffers and inverters             5,470      2.861
Logic gates                            9,957      2.253
Hold cells                             1,434      0.924
Clock gates                            114        0.288
Spare cells (130 flops)                1,430      0.368
Total                                  67,129     65.496
=====================================  =========  ======

Three figures of the plan's budget were checked against it. The 512 bank
output registers draw 2.582 mW on the ungated clk (5.0 uW each), and the 81
leaf buffers that drive only them 0.557 mW. The clock tree (buffers and
gates) draws 8.609 mW, 3.058 of it on the ungated root. The 130 spare flops
draw 0.365 mW, not the plan's 0.6, so the spare lever can save at most that.

2 Runs
======

Runs L0 to L3 used an earlier form of the third RTL patch, equal in function
and structure to the committed one (the enable flop read_hold_q and the gate
u_dout_gate in ``lb_sram``). The layouts came from ``make lp-gds``, each in a
minute or two, and each power figure from a sign-off run with ``--only
power`` and its own ``--out``.

==== ======================================================  ========  ========  ========
Run  Change                                                  Power mW  Setup ns  Hold ns
==== ======================================================  ========  ========  ========
L0   third patch, 1.0's flow settings                        failed    n/a       n/a
L1   gates at their sinks' centroids, leaves of 7, SRAM      62.017    +0.497    +0.071
     clocks above their bank gates, no spares
L2   spare clusters before the tree, SRAM clocks on the      61.571    +0.472    +0.061
     ungated tree, tree slew aim 1.5 times the builder's
L3   spare reach from L2's own slack (92 clusters)           61.494    +0.480    +0.047
L4   committed patch, a buffer for each SRAM clock pin       61.560    +0.060    +0.005
L5   wire capacitance 1.2 times from global routing on,      61.733    +0.541    +0.077
     0.3 ns setup margin in the repair there
==== ======================================================  ========  ========  ========

**L0.** The workload failed on the final netlist in sign-off's power run:
words 1 and 3 of every burst read as zero. The 1.0 clock script joins each
SRAM clock pin one or two levels above its output registers' leaves, which
now lies behind the bank's own gate, so the SRAM was clocked only while its
gate was open. Release 1.3 got its own clock scripts (``flow/lp_clock_tree.tcl``
and ``flow/lp_clock_repair.tcl``), and the SRAM clocks join the ungated tree.

**L1.** The gates stood 174 um from their sinks' centroid on average, so each
gated subtree began with a trunk. Moving each gate to the centroid before
the tree and holding leaves to seven sinks gave 62.017 mW without any spare.
Four nets above the leaves still had eight loads.

**Tree probes after L1.** The clock tree was judged after it was built,
before routing, on the placement's parasitics with the gate outputs'
activity of the 1.2 workload (OpenSTA's power of the clock buffers, an
estimate; the script was a scratch one and is not kept). The figures below
are those estimates.

==========================================================  ========  ======  =========
Tree setting                                                Leaves    Buffer  Largest
                                                                      mW      slew, ps
==========================================================  ========  ======  =========
leaves of 7, the builder's slew aim (L1)                    1,228     7.49    102
the fanout limit itself set to 7 for the tree               1,123     8.15    85
leaves of 7, slew aim 1.5 times (``-load_ratio 0.9``)       1,098     6.97    128
leaves of 7, slew aim 2 times                               1,108     6.39    167
leaves of 7, clusters of 40 um at most                      2,003     7.77    85
==========================================================  ========  ======  =========

With the fanout limit at seven, the builder filled the leaves but drove them
with buffers of drive 4 and 8 where it had used drive 2, and the estimate
rose by 0.66 mW. So every net keeps its free load by a move after the tree
instead: a net above the leaves that the builder filled to eight gives its
nearest load to a sibling under the same parent net. A higher slew aim lets
the builder fill the leaves of large groups with fewer and smaller buffers.
The aim was raised by half, which keeps the largest register clock slew
near 130 ps at the slow corner and sign-off's typical slew well under its
150 ps bar (86 ps in L2). Twice the aim was not taken, since it left the
slowest pins at 167 ps at the slow corner.

**L2.** The spare clusters join the placement after legalization and before
the tree (``flow/lp_spare_place.tcl``), and each spare flop joins one of the
64 deskew entry gates that the workload keeps closed where one of its
registers lies within the flop's clk reach. The SRAM clocks joined the ungated
net nearest their pin. Power, clocks, slack and electrical passed, at
61.571 mW.

**L3.** The reach came from L1's slack (0.523 ns on clk). L2's own slack was
0.472 ns, so the table was written again from L2 and the check of the table
became "at most the layout's slack", since the spares themselves move the
slack a little. The shorter reach took 92 clusters.

**L4.** With the committed patch the placement changed. Two SRAM clock pins
then had edges of 0.5 to 0.8 ns at the slow corner, because the nets with
room nearest them run along a channel or across the die. Each SRAM clock pin
now has a buffer of its own beside it, fed from the nearest ungated net that
gives it a 0.2 ns lead and a sharp edge. Sign-off then timed a frame
sequencer path at +0.060 ns, where the flow's own timing gave +0.707 ns:

.. code-block:: text

   flow, placement parasitics   _13374_/Y (sg13g2_nand4_1)  0.066 pF  1.072 ns   slack +1.542
   sign-off extraction          _13374_/Y (sg13g2_nand4_1)  0.093 pF  1.448 ns   slack +0.058

Over 1,399 sampled nets the extraction gave the same wire capacitance as the
estimate below 150 um, 1.09 times at 150 to 300 um and 1.20 times above
300 um (medians). The path's three long nets, driven by cells of drive 1
and 2, carried 1.2 to 1.45 times the estimate, and the repair never saw the
path. At +0.060 ns no clk spare could be given a reach, and the spare table
check failed.

**L5.** From global routing on, 1.3's flow raises the signal layers' wire
capacitance by 1.2 and repairs setup with a 0.3 ns margin
(``flow/lp_global_route.tcl``). The same placement then timed at +0.541 ns
in sign-off, at 0.17 mW more than L4, most of it in 260 more hold buffers
and the repair's data buffers.

3 Levers
========

The table below sets each lever's planned saving beside its measured one,
from the splits of E8 and L5.

=================================  ========  ========  ==================================
Lever                              Planned   Measured  Made of
                                   mW        mW
=================================  ========  ========  ==================================
Bank output register gates         2.2       1.97      dout_q 2.582 to 1.007, their own
                                                       leaves 0.557 to 0.148, eight more
                                                       gates +0.019
Clock tree by gating domain        0.8       1.49      the other clock buffers 7.760 to
                                                       6.274
Hold cells (no lever)              none      0.11      0.924 to 0.815
Spare flops behind closed gates    0.6       0.16      0.365 to 0.205, 181 of 186 behind
                                                       a gate
Rest                               none      0.04      other flops -0.097 (the eight
                                                       enable flops included), data
                                                       buffers +0.124, logic -0.066
Total                              3.6       3.76      65.496 to 61.733
=================================  ========  ========  ==================================

4 Not checked here
==================

The tree probes rest on estimates from a scratch script, not on sign-off.
L0 to L3 used the earlier form of the patch. The power figures are typical
corner estimates: the SRAM views give each access a fixed energy, and the
activity comes from a simulation without delays.
