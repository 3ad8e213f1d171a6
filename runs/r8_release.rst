.. ----------------------------------------------------------------------------
.. r8_release.rst    release 1.0: sign-off, views and the release run
.. ----------------------------------------------------------------------------

=====================
R8: release 1.0
=====================

1 Runs
======

Release 1.0 is commit 78e3473. A fresh clone of it, with an empty build
folder, ran the three commands below one after the other.

==========================================================  ===========================================
Command                                                     Result
==========================================================  ===========================================
``make signoff``                                            SIGNOFF PASS, 29 checks; 12 of 12 project
                                                            steps passed
``make views``                                              21 views written; 7 of 7 view checks passed
``signoff run signoff/csi2_pec.toml --release``             SIGNOFF PASS, 30 checks with lock, release
                                                            bars on, nothing open
==========================================================  ===========================================

The first attempt at this release, at commit 42f5cb9, stopped before any
stage: make refused a rule of the views block that mixed a pattern and a
plain target ("mixed implicit and normal rules"), which CI showed at once.
The rule was split (78e3473), and both CI and the release then ran.

2 Figures
=========

The layout of R8 is that of R7, and every sign-off figure is the same. The
main ones are quoted below from the release run.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 681 s
   PASS  clocks       16 of 16 items passed, 758 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csi2_pec: 30 passed; not applicable: frozen, rebuilt, levels, faults

   setup_slack_ns 0.563171   hold_slack_ns 0.093979   port_skew_ns 0.0710
   ir_drop_pct 0.14658       power_mw 64.938          placed_cells 25312
   die_area_um2 2391179.6    mutants_percent 93.3     control_mutants_percent 85.0

The views' checks and the power by corner from ``make views`` are quoted
below.

.. code-block:: text

   supply pin VDD (POWER): 18 shapes on TopMetal1
   supply pin VSS (GROUND): 19 shapes on TopMetal1
   pins equal to their port in direction, use and shapes: 381
   0 of 7 view checks failed

   corner              internal switching   leakage     total     SRAMs  (mW)
   slow_1p08V_125C        44.12      9.25     0.053     53.43     21.29
   typ_1p20V_25C          53.86     10.85     0.010     64.72     26.66
   fast_1p32V_m40C        68.75     12.50     0.023     81.27     35.34
   sign-off, typical      54.05     10.88     0.010     64.94     26.68

3 Configuration gate enable
===========================

The enable of the configuration clock gate
(``u_cdc_bridge.u_config_gate.u_cell/GATE``, captured by clk) is loaded from
the hclk register ``u_cdc_bridge.held_command[0]`` through apply_load. The
crossing exceptions of release 1.0 cover only the register pins of
cdc_bridge that the far clock captures, so sign-off times this path as a
synchronous path between clk and hclk, which are asynchronous. Its slack in
functional mode, as sign-off timed it, is given below. ``make
gate-enable-slack`` times the path on the final database, parasitics and
effective constraints of the sign-off runs of run N7, whose layout of
release 1.0 is byte-equal to the one recorded here and whose worst setup and
hold slack equal the figures above. The hold figures equal those in
sign-off's own timing table.

========================  ===========
Figure                    Release 1.0
========================  ===========
Setup slack, slow corner  +6.125 ns
Hold slack, fast corner   +0.297 ns
========================  ===========

These figures come from the arithmetic of the two periods, not from a
designed margin. In operation held_command is held from the request until
the acknowledge, and apply_load is qualified by the synchronized
request_seen, so the path is a qualified crossing like held_config. The
constraints of release 1.0 stay as signed off and handed over, since a
change would move the figures that this record holds. Release 1.4 lists the
gate enable among its crossings, and ``make crossing-coverage`` fails on
constraints that leave it out (``make crossing-coverage-lpb-case``).

4 Not checked
=============

drc ran the kit's main rules without the extra rules and without density.
The physical netlist was not run through LVS of its own, and the timing
models' arcs were not compared with the flat timing of a chip. The power
figures are estimates (fixed SRAM access energies, activity without delays).
