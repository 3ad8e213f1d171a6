.. ----------------------------------------------------------------------------
.. e7_release.rst    release 1.1 with the longer filter tests
.. ----------------------------------------------------------------------------

==================
E7: release 1.1
==================

1 Change
========

After E6 the release 1.1 bench gained two filter cases in existing runs
(commit 8531ca1). The dphy_frame and cphy_frame runs put the filter on for
VC 2 and then VC 3, with packets of the three other VCs between the chosen
VC's lines, and the registers run sweeps APPLYs of RX_VC_FILTER itself over a
header, alone and with RX_WC. Four changes of the patched RTL that passed the
earlier bench fail the new one (the VC compared on DI[6] alone, in the
checker or in the deskew's drop, and the filter taken from the held copy of
CTRL or one clk edge after RX_WC). The RTL, the scripts and the layout are
those of E5 and E6, so release 1.1 is now commit 952349a.

2 Runs
======

A fresh clone of 952349a, with an empty build folder and the lock folder
beside it, ran the commands below one after the other, with 8 threads for the
layout and 1 for each view session. ``make ci`` ran in another fresh clone
with an empty HOME.

==================================================  ===========================================
Command                                             Result
==================================================  ===========================================
``make signoff``                                    release 1.0: SIGNOFF PASS, 30 checks;
                                                    release 1.1: SIGNOFF PASS, 31 checks;
                                                    28 of 28 project steps passed (34 minutes)
``signoff run signoff/csi2_pec_eco.toml``           SIGNOFF PASS, 31 checks with lock and
``--release``                                       record, nothing open (14 minutes)
``make -j4 views NUM_CORES=1``                      release 1.1's views; 8 of 8 view checks
                                                    passed (9 minutes)
``make check-views-cases``                          18 of 18 faulty views failed as expected
``make ci`` (``.ci/run``, empty HOME)               7 of 7 steps passed in 415 s
==================================================  ===========================================

The ECO configuration's bench ran all twelve runs on the patched RTL, and its
gatesim check ran them on the synthesized patched RTL and on the netlist of
the ECO's final layout, each from three random starts and from all ones. All
passed.

3 Figures
=========

Every sign-off figure equals E5's and E6's, and the mutant draw is unchanged.
The release run gave the lines below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 197 s
   PASS  slack        42 of 42 items passed, 770 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csi2_pec_eco: 31 passed; not applicable: rebuilt, levels, faults

   setup_slack_ns 0.563171   hold_slack_ns 0.085035   port_skew_ns 0.0696
   ir_drop_pct 0.14667       power_mw 65.034          placed_cells 25400
   cells_added 101           cells_moved 0            nets_rerouted 319
   router_violations 0       mutants_percent 93.3     control_mutants_percent 95.0

The table below sets release 1.0 beside release 1.1, both from the make
signoff of this run.

=================================  ===============  ===============
Figure                             Release 1.0      Release 1.1
=================================  ===============  ===============
Setup slack, slow corner           +0.563 ns        +0.563 ns
Hold slack, every corner and mode  +0.094 ns        +0.085 ns
Cells placed, without fill         25,312           25,400
Cells added                        n/a              101
Nets rerouted                      n/a              319
Static IR drop                     0.147 %          0.147 %
Power, typical (estimate)          64.9 mW          65.0 mW
Router violations                  0                0
=================================  ===============  ===============

4 DRC with the extra rules
==========================

``make check-view-drc`` then ran the kit's DRC with its extra rules on the
hand-off GDS of this clone, with 2 threads.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2545 s
           pass deck: ran 862 KLayout rules
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0

5 Configuration gate enable
===========================

The enable of the configuration clock gate
(``u_cdc_bridge.u_config_gate.u_cell/GATE``, captured by clk) is loaded from
the hclk register ``u_cdc_bridge.held_command[0]`` through apply_load. The
crossing exceptions of release 1.1 cover only the register pins of
cdc_bridge that the far clock captures, so sign-off times this path as a
synchronous path between clk and hclk, which are asynchronous. Its slack in
functional mode, as sign-off timed it, is given below. ``make
gate-enable-slack`` times the path on the final database, parasitics and
effective constraints of the sign-off runs of run N7, whose layout of
release 1.1 is byte-equal to the one recorded here and whose worst setup and
hold slack equal the figures above. The hold figures equal those in
sign-off's own timing table.

========================  ===========
Figure                    Release 1.1
========================  ===========
Setup slack, slow corner  +6.103 ns
Hold slack, fast corner   +0.305 ns
========================  ===========

These figures come from the arithmetic of the two periods, not from a
designed margin. In operation held_command is held from the request until
the acknowledge, and apply_load is qualified by the synchronized
request_seen, so the path is a qualified crossing like held_config. The
constraints of release 1.1 stay as signed off and handed over, since a
change would move the figures that this record holds. Release 1.4 lists the
gate enable among its crossings, and ``make crossing-coverage`` fails on
constraints that leave it out (``make crossing-coverage-lpb-case``).

6 Not checked here
==================

Density was not checked, and the SRAM macros were read as black boxes.
