.. ----------------------------------------------------------------------------
.. e6_rebuild.rst    release 1.1 rebuilt from a clean clone, views
.. ----------------------------------------------------------------------------

============================
E6: rebuild and views of 1.1
============================

1 Runs
======

Commit 5c0b2dc changes only documents after the release commit 4994c0e. A
fresh clone of it, with an empty build folder, ran the commands below one
after the other, with 8 threads for the layout and 1 for each view session.
The lock folder was not beside the clone during ``make signoff``, so its two
sign-off runs list lock as not applicable. It was put in place before the
release run, which checked it, and ``signoff run signoff/csi2_pec.toml --only
lock`` passed 3 of 3 items for release 1.0.

==================================================  ===========================================
Command                                             Result
==================================================  ===========================================
``make signoff``                                    release 1.0: SIGNOFF PASS, 29 checks;
                                                    release 1.1: SIGNOFF PASS, 30 checks;
                                                    28 of 28 project steps passed (35 minutes)
``signoff run signoff/csi2_pec_eco.toml``           SIGNOFF PASS, 31 checks with lock and
``--release``                                       record, nothing open (14 minutes)
``make -j4 views NUM_CORES=1``                      release 1.1's views; 8 of 8 view checks
                                                    passed (9 minutes)
``make check-views-cases``                          18 of 18 faulty views failed as expected
==================================================  ===========================================

2 Figures
=========

Every sign-off figure equals E5's. The release run gave the lines below.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 158 s
   PASS  slack        42 of 42 items passed, 738 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csi2_pec_eco: 31 passed; not applicable: rebuilt, levels, faults

   setup_slack_ns 0.563171   hold_slack_ns 0.085035   port_skew_ns 0.0696
   ir_drop_pct 0.14667       power_mw 65.034          placed_cells 25400
   cells_added 101           cells_moved 0            nets_rerouted 319

The port arc check of the views compared each port group's arcs in the
timing view with the block's own timing at every mode and corner. The
largest differences at the fast corner in shift mode are quoted below
(nanoseconds, then percent and the tolerance in picoseconds).

.. code-block:: text

   transmit    late   clk      68     1.782      1.78      2.0    17.7  pass
   fill_ready  late   clk       2     1.283     1.282      1.2    12.8  pass
   scan_out    late   clk       7     1.185     1.184      0.8    11.8  pass

The clock-to-output of the func views spans 1.410 to 4.079 ns at the slow
corner and 0.575 to 1.697 ns at the fast corner, each view written in a
session with only its own corner's libraries.

3 Not checked here
==================

The kit's DRC with its extra rules was not run again (see E5). Density was
not checked.
