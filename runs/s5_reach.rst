.. ----------------------------------------------------------------------------
.. s5_reach.rst    release 1.2 base by each kind's reach, runs S5, M3, M4
.. ----------------------------------------------------------------------------

===============================================
S5 to M4: the 1.2 base by each kind's own reach
===============================================

1 Cause
=======

A review of plan sections 9 and 10 found that the reach of 165 um, taken
from the NAND2 column of the reach table, was applied to every kind of
spare. The reach table now gives a reach for each kind and clock (plan
section 9.2), and ``make spare-reach`` then failed on the 55-cluster base of
S4:

.. code-block:: text

   FAULT: 5 clk registers lie beyond 135 um of an unused nor2 spare
   FAULT: 3 clk registers lie beyond 155 um of an unused mux2 spare
   FAULT: 26 clk registers lie beyond 140 um of an unused a21oi spare

The budgets of the reach also came straight from the 1.1 sign-off's timing
table, which a clean build has only after a sign-off run, so a clean ``make
signoff`` could not have built the base before judging release 1.1.

2 Fix
=====

The placement's last step now adds a cluster at the register that lies
farthest beyond the reach of some kind on its own clock, one at a time, with
XOR2 and OAI21 left out on clk as in the check. The share-out gave 52
clusters and 13 were added (commit 95fce82), 65 in all, and ``make
spare-reach`` passes. The budgets now stand in ``flow/spare_slack.txt``,
written by ``make spare-slack`` and held to each new 1.1 sign-off run by
``make check-spare-slack``.

S5 is the sign-off of that base and its project steps (``make
signoff-release-1.2-base``). M3 is the metal-only stage on it, which stopped
at its own timing step:

.. code-block:: text

   u_reg_file.irq_enable[0]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    0.34    0.28   -0.06 (VIOLATED)
   [ERROR FLW-1371] 0 setup and 1 hold failures on changed paths

The flop of IRQ_STATUS[3] had joined clknet_0_hclk, a trunk net that also
clocks a gate directly and so counted as a leaf with room. Its early clock
broke hold into the next link of chain 7. A leaf is now a net that drives
register clock pins and no buffer (commit c0fcf6d), and the flop is clocked
through the spare leaf buffer of cluster 59. M4 is the stage and sign-off of
that change, with its project steps (``make signoff-release-1.2``).

S5 to M4 ran in the working build folder, on top of the release 1.1 build
and not from a clean checkout. The sign-off of M4 failed gatesim, size,
equiv and record, because that build had never made the equivalence
reference ``build/metal/synth/csi2_pec.v``: only the patch's own synthesis
needs the patched copy, and ``make signoff`` did not ask for it. Every other
check passed, and so did all 19 project steps of the 1.2 layout. The layouts
target of ``make signoff`` now builds both references (commit bfa0c82), and
run E8 repeats S5 and M4 from a clean checkout.

3 Figures
=========

The figures of S4 (55 clusters) and S5 (65 clusters) are given below, with
release 1.1 (E7) for reference.

=========================  ==========  ==========  ==========
Figure                     1.1 (E7)    S4          S5
=========================  ==========  ==========  ==========
Sign-off                   PASS, 31    PASS, 30    PASS, 31
Setup slack                +0.563 ns   +0.563 ns   +0.563 ns
Hold slack                 +0.085 ns   +0.083 ns   +0.084 ns
Port skew                  0.070 ns    0.075 ns    0.077 ns
IR drop                    0.147 %     0.144 %     0.146 %
Power (typical, estimate)  65.0 mW     65.4 mW     65.5 mW
Clusters                   none        55          65
Cells added                101         1,210       1,430
Nets rerouted              319         360         429
=========================  ==========  ==========  ==========

All 16 project steps of the base passed on S5, the reach check and its
case included. The record check passed against S3's figures, so S5 was not
recorded. On M4 the metal-only change rerouted 124 nets (43 new, 67 with
changed pins, 14 moved aside) against a bound of 440, added, moved, removed
and resized no cell, changed only Metal2 to Metal5 and Via1 to Via4, and
gave setup +0.563 ns, hold +0.084 ns, IR drop 0.146 % and 65.5 mW.
