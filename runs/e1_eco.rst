.. ----------------------------------------------------------------------------
.. e1_eco.rst    release 1.1 ECO runs E0 to E4
.. ----------------------------------------------------------------------------

=========================
E0 to E4: release 1.1 ECO
=========================

1 Runs
======

Each run below started from the routed 1.0 database, which ``make`` rebuilt
from the released RTL and scripts, applied the netlist patch of that commit
and signed off the result with ``signoff/csi2_pec_eco.toml``.

=====  =========  =============================================  ==========================================
Run    Commit     Change                                         Outcome
=====  =========  =============================================  ==========================================
E0     9e2394c    first layout ECO on the real patch             stopped in the edit step: ODB-0370 on a
                                                                 port buffer held dont_touch by the flow
E1     4c274aa    dont_touch lifted while a pin is edited;       sign-off: setup -0.292 ns at
                  dead cells removed as a set                    overrun_long; frozen placement failed on
                                                                 the 14 dead cells, not yet excepted
E2     f303c67-   the drop compares the registered VC only;      setup +0.555 ns, hold +0.044 ns
                  dead cells excepted                            (slack, electrical and frozen only)
E3     43a9fe1    new cells' targets smoothed before             30 checks passed; record had no row yet
                  legalizing                                     for the configuration
E4     fd1e5da    none (layout of E3)                            --record, figures written to
                                                                 runs/signoff.csv
=====  =========  =============================================  ==========================================

2 Setup at the deskew's drop (E1 to E3)
=======================================

E1 missed setup at the slow corner on one path, from the applied PHY
select through the deskew's merge decision and the new VC compare into
``overrun_long``. The report showed the 1.0 logic ending at 4.55 ns and
fourteen new gates after it, whose placement zigzagged over 360 um with
single-drive cells on nets of up to 330 um:

.. code-block:: text

   4.547 v _13697_/Y (sg13g2_o21ai_1)
   6.363 v eco_g36/Y (sg13g2_nand2_1)       fanout 3, 0.060 pF, slew 0.657
   7.774 v eco_g48/Y (sg13g2_a22oi_1)       slew 0.715
   9.323 ^ u_lane_deskew.overrun_long$_DFF_PP0_/D
   -0.292 slack (VIOLATED)

Two fixes went in. The RTL's drop now compares only the registered VC of
lane 0's first word, so a first word in the drop's own cycle counts as none
(plan section 4.4), and the merge decision no longer feeds the compare. The
placement step now moves each new cell to the mean of its nets for twenty
rounds once every new cell has a target, and keeps registers away from the
nets of the other clock, which shortened the longest new net to about
120 um. With both, the path left the list of the worst, and setup came back
to 1.0's figure, which belongs to a 1.0 path in the packet builder's CRC.

3 Before and after
==================

The table below compares release 1.0 (run R8) with release 1.1 (run E3).

========================  ==============  ==============
Figure                    1.0 (R8)        1.1 (E3)
========================  ==============  ==============
Setup slack               +0.563 ns       +0.563 ns
Hold slack                +0.094 ns       +0.085 ns
Cells added               n/a             101
1.0 cells moved           n/a             0
1.0 cells removed         n/a             13 (dead logic)
Nets rerouted             n/a             319
Placed instances          25,312          25,400
Static IR drop            0.147 %         0.147 %
Power, typical            64.94 mW        65.03 mW (estimate)
Router violations         0               0
Port skew                 0.071 ns        0.070 ns
========================  ==============  ==============

The 101 cells are the patch's 17 scan flops and 77 gates, 5 clock leaf
buffers beside leaves that already had eight loads, a tie cell and a buffer
that splits a net that a new load took over its fanout limit, as the layout
step's log reports them. The smallest hold slack is a scan path into
``u_cdc_bridge.cfg_phy_sel`` at the fast corner, whose chain the ECO
re-stitched. The frozen check passed on ports, pins, pin order, outline and
the placement of every 1.0 cell, with the 13 dead cells excepted.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 129 s
   PASS  slack        42 of 42 items passed, 886 s
   PASS  goals        9 of 9 items passed, 0 s
   cells_added 101 (at most 188)   cells_moved 0 (at most 0)
   cells_removed 13 (at most 13)   nets_rerouted 319 (at most 860)

4 Not checked here
==================

The repair step's own timing read 0.18 to 0.63 ns better than sign-off on
the long new wires of E1, so sign-off's slack, not the step's, decides. The
router moved about 90 untouched 1.0 nets aside to reach the new pins, which
the rerouted count includes.
