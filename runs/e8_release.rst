.. ----------------------------------------------------------------------------
.. e8_release.rst    release 1.2 and its base from a clean clone, run E8
.. ----------------------------------------------------------------------------

=====================
E8: release 1.2
=====================

1 Change
========

E8 repeats runs S5 and M4 from a clean checkout. It is the first run of
``make signoff`` over four releases, and the first in which the four are
judged side by side, after the layouts are built in order: release 1.0, the
1.1 ECO on it, the 1.2 base's spares on that, and the 1.2 metal-only change
on the base. The commit run was bfa0c82. Commit 14f50c2 adds the figures
that the run recorded and changes no input of a layout, so release 1.2 is
commit 14f50c2.

2 Runs
======

A fresh clone of bfa0c82, with an empty build folder and the lock folder
beside it, ran the commands below. The release run and the views ran side
by side once ``make signoff`` was done, with 6 cores each, and ``.ci/run``
ran in another fresh clone of 07a4737 with an empty HOME.

==================================================  ===========================================
Command                                             Result
==================================================  ===========================================
``make signoff SIGNOFF_FLAGS=--record``             SIGNOFF PASS for release 1.0 (29 checks),
                                                    1.1 (30), the 1.2 base (30) and 1.2 (30),
                                                    record written; 65 of 65 project steps
                                                    passed (42 minutes)
``signoff run signoff/csi2_pec_metal.toml``         SIGNOFF PASS, 31 checks with lock and
``--release``                                       record, nothing open (20 minutes)
``make -j6 views NUM_CORES=1``                      release 1.2's views; 8 of 8 view checks
                                                    passed (8 minutes)
``make check-views-cases``                          18 of 18 faulty views failed as expected
``make ci`` (``.ci/run``, empty HOME)               9 of 9 steps passed in 571 s
==================================================  ===========================================

The layouts of the base and of release 1.2 are byte-equal to those of S5 and
M4 (DEF compared), and every sign-off figure equals theirs. The release 1.2
configuration's bench ran the twelve runs on the RTL with both pairs of
patches, and its gatesim check ran them on the synthesized patched RTL and
on the netlist of the 1.2 layout. All passed. The abstract of release 1.2
(``csi2_pec.lef``) and its pin order are byte-equal to those of release 1.1
(run E7).

3 Figures
=========

The 1.2 configuration's run in make signoff gave the lines below, and the
release run passed lock, record (19 of 19 figures within bounds) and every
other check.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 908 s
   PASS  bench        16 of 16 items passed, 1805 s
   PASS  coverage     4 of 4 items passed, 1815 s
   PASS  gatesim      24 of 24 items passed, 1836 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS csi2_pec_metal: 30 passed; not applicable: rebuilt, levels, faults, record

   setup_slack_ns 0.563171   hold_slack_ns 0.084155   port_skew_ns 0.0770
   ir_drop_pct 0.14558       power_mw 65.496          placed_cells 26830
   cells_added 0             cells_moved 0            cells_removed 0
   cells_resized 0           nets_rerouted 124        router_violations 0
   lines 99.847 %            branches 99.385 %        mutants 28 of 30, 19 of 20 in control

The project's checks on the 1.2 layout gave, among others, the lines below.

.. code-block:: text

   scan checks leave out 128 unused spare flops
   chain 7: 628 flops, 128 of 128 bits arrived after 628 edges, 0 wrong, 0 unknown: pass
   SCAN SHIFT PASS: 8 chains, 918 edges at 40.0 ns
   least lead +0.141 ns at u_stim0_bank1 (SRAM late against registers early)
   least lead +0.047 ns at u_stim1_bank1 (SRAM late against registers early)
   PASS: only Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4 differ

The table below sets release 1.1, the 1.2 base and release 1.2 side by side,
all from the make signoff of this run.

=================================  ==========  ==========  ==================
Figure                             1.1         1.2 base    1.2
=================================  ==========  ==========  ==================
Setup slack, slow corner           +0.563 ns   +0.563 ns   +0.563 ns
Hold slack, every corner and mode  +0.085 ns   +0.084 ns   +0.084 ns
Port skew                          0.070 ns    0.077 ns    0.077 ns
Static IR drop                     0.147 %     0.146 %     0.146 %
Power, typical (estimate)          65.0 mW     65.5 mW     65.5 mW
Cells placed, without fill         25,400      26,830      26,830
Cells added                        101         1,430       0
Spares used and left               none        0, 1,105    43, 1,062
Nets rerouted                      319         429         124
Masks changed from the layout      all         all         Metal2 to Metal5,
before                                                     Via1 to Via4
Router violations                  0           0           0
=================================  ==========  ==========  ==================

4 DRC with the extra rules
==========================

``make check-view-drc DRC_CORES=6`` then ran the kit's DRC with its extra
rules on the hand-off GDS of release 1.2 in this clone.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 898 s
           pass deck: ran 862 KLayout rules
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0

5 Configuration gate enable
===========================

The enable of the configuration clock gate
(``u_cdc_bridge.u_config_gate.u_cell/GATE``, captured by clk) is loaded from
the hclk register ``u_cdc_bridge.held_command[0]`` through apply_load. The
crossing exceptions of the 1.2 base and release 1.2 cover only the register
pins of cdc_bridge that the far clock captures, so sign-off times this path
as a synchronous path between clk and hclk, which are asynchronous. Its
slack in functional mode, as sign-off timed it, is given below. ``make
gate-enable-slack`` times the path on the final database, parasitics and
effective constraints of the sign-off runs of run N7, whose layout of each
is byte-equal to the one recorded here and whose worst setup and hold slack
equal the figures above. The hold figures equal those in sign-off's own
timing table.

========================  =========  =========
Figure                    1.2 base   1.2
========================  =========  =========
Setup slack, slow corner  +6.105 ns  +6.092 ns
Hold slack, fast corner   +0.304 ns  +0.310 ns
========================  =========  =========

These figures come from the arithmetic of the two periods, not from a
designed margin. In operation held_command is held from the request until
the acknowledge, and apply_load is qualified by the synchronized
request_seen, so the path is a qualified crossing like held_config. The
constraints of the 1.2 base and release 1.2 stay as signed off and handed
over, since a change would move the figures that this record holds. Release
1.4 lists the gate enable among its crossings, and ``make
crossing-coverage`` fails on constraints that leave it out (``make
crossing-coverage-lpb-case``).

6 Not checked here
==================

Density was not checked, and the SRAM macros were read as black boxes. The
extra rules did not run on the 1.2 base's GDS on its own. Its base layers
are those of release 1.2, whose GDS they passed, and its metal differs
only along the 124 rerouted nets.
