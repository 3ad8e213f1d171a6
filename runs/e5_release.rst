.. ----------------------------------------------------------------------------
.. e5_release.rst    release 1.1: sign-off of both releases, views
.. ----------------------------------------------------------------------------

=====================
E5: release 1.1
=====================

1 Runs
======

Release 1.1 is commit 4994c0e. A fresh clone of it, with an empty build
folder, ran the commands below one after the other. ``make signoff`` rebuilt
release 1.0 to GDS from the released RTL, applied the ECO and signed off
both layouts.

==================================================  ===========================================
Command                                             Result
==================================================  ===========================================
``make signoff``                                    release 1.0: SIGNOFF PASS, 30 checks;
                                                    release 1.1: SIGNOFF PASS, 31 checks;
                                                    28 of 28 project steps passed (26 minutes)
``signoff run signoff/csi2_pec_eco.toml``           SIGNOFF PASS, 31 checks with lock and
``--release``                                       record, release bars on, nothing open
                                                    (8 minutes)
``make ci`` (``.ci/run``, empty HOME)               7 of 7 steps passed in 385 s
==================================================  ===========================================

The project steps ran on each layout: the chain check and its mixed-chain
case, utilization, cell count, TopMetal2 and its case, scan shift through all
eight chains, the four-state reset check, read latency on RTL and routed
netlist, the SRAM clock, the clock report and the measurement cases, and on
release 1.1 also the ECO's bounds and their case.

The clone then built release 1.1's views, but the machine was shut down before
the view checks and the faulty-view cases had finished, so their results are
recorded from run E6.

2 Figures
=========

The layout of E5 is that of E3 and E4 (the ECO's DEF is byte for byte the
same), and every sign-off figure is the same. The main ones are quoted below
from the release run and the project steps.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 83 s
   PASS  slack        42 of 42 items passed, 417 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csi2_pec_eco: 31 passed; not applicable: rebuilt, levels, faults

   setup_slack_ns 0.563171   hold_slack_ns 0.085035   port_skew_ns 0.0696
   ir_drop_pct 0.14667       power_mw 65.034          placed_cells 25400
   cells_added 101           cells_moved 0            nets_rerouted 319
   mutants_percent 93.3      control_mutants_percent 95.0

   least lead +0.143 ns at u_stim0_bank1 (SRAM late against registers early)   slow
   least lead +0.049 ns at u_stim1_bank1 (SRAM late against registers early)   fast
   chain 1: 782 flops   chain 2: 790 flops   chain 7: 626 flops   (6,100 in all)

The read latency on release 1.1's RTL and ECO netlist is 4 cycles at every
expected bank and 3 at every stimulus bank, as on release 1.0.

3 Not checked here
==================

The kit's DRC with its extra rules was not run again in E5. It ran on the
layout of E3 and E4 (no marker, 48 minutes), whose GDS geometry equals
E5's shape for shape. Density was not checked.
