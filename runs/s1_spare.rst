.. ----------------------------------------------------------------------------
.. s1_spare.rst    release 1.2 base runs S0 to S4
.. ----------------------------------------------------------------------------

===========================
S0 to S4: release 1.2 base
===========================

1 Runs
======

Each run below started from the final 1.1 database of run E7, built the
spare stage with ``make spare-layout NUM_CORES=4`` and, from S1 on, signed off
the result with ``signoff run signoff/csi2_pec_spare.toml -j 4``.

=====  =========  =============================================  ==========================================
Run    Commit     Change                                         Outcome
=====  =========  =============================================  ==========================================
S0     bb3ada6    32 clusters of 17 spares, pins kept clear      built: 544 spares, 160 ties, 221 nets
                  of the held wires                              rerouted, none moved aside; no sign-off
S1     55c176f    55 clusters from the 165 um reach              stopped after 8 checks: rtl, structure,
                                                                 crossings and equiv could not read the
                                                                 netlist
S2     bb9e717    tie nets renamed spare_NN_tie_I_net            29 checks passed; record failed, since
                                                                 runs/signoff.csv had no row yet
S3     088459c    none (layout of S2), with ``--record``         SIGNOFF PASS, 29 checks, figures equal to
                                                                 S2's and written to runs/signoff.csv
S4     c92fd6f    none (layout of S2)                            SIGNOFF PASS, 30 checks with the record
                                                                 (28 minutes)
=====  =========  =============================================  ==========================================

2 Pins shut by held wires (S0)
==============================

The route holds every 1.1 net as a special net, so that the router cannot
move it. In the first build the spares were legalized by the placer alone,
and the router stopped on pins that it could not reach:

.. code-block:: text

   No access point for spare_14_dff_0/CLK (sg13g2_sdfrbpq_1). 216 pins have none
   ... Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

Fill sites lie under Metal2 wires of the nets that pass over them, and a
spare pin can only be reached by a Via1 on the pin. The placement step now
maps, for each row, the spans that Metal2 wires and Via1 and Via2 of other
nets block, widened by half a via pad and the Metal2 spacing, and accepts a
spare only where a via can stand on each of its pins. A spare with a shut pin
is legalized again with that site blocked. Half of the 884 spares of S1 had a
shut pin at first, and the last found a clear site in round 38. The route then
found access to every pin and left no violation, and no 1.1 net was moved
aside (``1.0 nets moved aside 0`` in ``counts.txt``, whose labels then named
every start layout 1.0).

3 Tie net names (S1)
====================

The tie nets first took their tie cell's name, so the final netlist declared
``spare_00_tie_0`` as a wire and as a cell. Sign-off's netlist reader refused
it:

.. code-block:: text

   ERROR: Cannot add cell `\spare_00_tie_0' because a signal with the same name
   was already created

The tie nets are now named ``spare_NN_tie_I_net``. The reach check and the
cluster-removed case find them by that name.

4 Before and after
==================

The table below compares release 1.1 (run E7) with the release 1.2 base
(run S2).

========================  ==============  ==============
Figure                    1.1 (E7)        1.2 base (S2)
========================  ==============  ==============
Setup slack               +0.563 ns       +0.563 ns
Hold slack                +0.085 ns       +0.083 ns
Static IR drop            0.147 %         0.144 %
Power, workload           65.03 mW        65.42 mW
Placed cells              25,400          26,610
Cell area                 577,640 um2     596,600 um2
Cells added               n/a             1,210
1.1 cells moved           n/a             0
1.1 cells removed         n/a             0
Nets rerouted             n/a             360
DRC, router violations    0, 0            0, 0
========================  ==============  ==============

The worst hold slack, on a shift path at the fast corner, moved by 2 ps. No
1.1 wire changed but those of the 85 clock leaves, which the spare flops
load. Setup kept 1.1's figure, which belongs to a 1.1 path.

The project steps of ``make signoff`` ran one by one on the same layout
after S3, with its parasitics, and each passed: ``check-layout`` (final
stage, 110 unused spare flops left out, and 0 on the 1.1 layout),
``check-layout-case``, ``utilization``, ``count-cells``, ``check-topmetal2``
and its case, ``scan-shift`` and ``xcheck`` on
``build/csi2_pec_spare/6_final.v``, ``read-latency``, ``sram-clock`` (least
lead +0.048 ns at the fast corner), ``clock-report``, ``measure-cases``
(12 cases failed as planted), ``spare-reach`` (worst 161.2 um, a21oi, against
165 um), ``spare-reach-case`` and ``check-layout-spare-case``.

A second build of the base into another folder, also with four threads,
gave a DEF and a netlist equal to those of S2 byte for byte. The spare stage
takes 41 s from the 1.1 database to the counts.

5 Left unchecked
================

``make signoff``, which rebuilds every release from a clean checkout, was
not run with the base. The build with another thread count was not compared.
