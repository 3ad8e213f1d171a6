.. ----------------------------------------------------------------------------
.. n7_release.rst    release 1.3.1 from a clean clone, run N7
.. ----------------------------------------------------------------------------

=====================
N7: release 1.3.1
=====================

1 Change
========

N7 is the release run of 1.3.1, from a clean clone of 303320e: the flow of
run N6 (``runs/n1_clock_network.rst``) and the first ``make signoff`` over
six releases. Releases 1.3 and 1.3.1 build by their own flows, and the five
earlier layouts are held to their recorded DEFs, 1.3's of run L6 among them.
The sign-off run of 1.3.1 failed its sdc check, since the shared functional
and shift constraints did not carry the 1.0 ns transition bound that 1.3.1's
``max_slew_ns`` asks of them. Commit 27926d3 puts the modes in files of
their own, so that 1.3.1 reads its constraints with the bound in both modes
and the earlier releases read the same files as before, with no layout
changed, and the release run of 1.3.1 ran on it in the same tree.

2 Runs
======

A fresh clone with an empty build folder and the lock folder beside it ran
the commands below. The release run, the views and the extra-rule DRC ran
side by side once ``make signoff`` was done, and ``.ci/run`` ran in another
fresh clone with an empty HOME.

==================================================  ===========================================
Command                                             Result
==================================================  ===========================================
``make signoff SIGNOFF_FLAGS=--record`` (303320e)   SIGNOFF PASS for release 1.0 (29 checks),
                                                    1.1 (30), the 1.2 base (30), 1.2 (30) and
                                                    1.3 (30); SIGNOFF FAIL for 1.3.1 on its
                                                    sdc check alone, with its two goals open;
                                                    120 of 122 project steps passed, two
                                                    failed on 1.3.1 (93 minutes)
``signoff run signoff/csi2_pec_lpb.toml``           SIGNOFF FAIL on the goals alone: 30 checks
``--release`` (27926d3)                             passed, sdc among them, with lock and
                                                    record; power_mw 62.35 and port_skew_ns
                                                    0.139 stand in the pending list, which a
                                                    release run does not excuse (16 minutes)
``make -j5 views NUM_CORES=1`` (27926d3)            release 1.3.1's views; 8 of 8 view checks
                                                    passed (10 minutes)
``make check-views-cases``                          19 of 19 faulty views failed as expected
``make check-view-drc DRC_CORES=4``                 drc PASS: 862 rules of the kit's deck with
                                                    its extra rules, 0 markers on the 1.3.1
                                                    GDS (17 minutes)
``make ci`` (``.ci/run``, empty HOME, c0ee2e8)      11 of 11 steps passed in 1,339 s
``make ci`` (``.ci/run``, empty HOME, 1085554)      11 of 11 steps passed in 917 s
==================================================  ===========================================

The final DEFs of releases 1.0, 1.1, the 1.2 base and 1.2 were byte-equal to
those of run E8, and 1.3's to that of run L6 (``make check-release-defs``).
The layout of 1.3.1 equals that of run N6: sign-off's export of its DEF came
out byte-equal (sha256 cb13b210).

Two steps of 1.3.1 failed in N7. The sign-off run failed its sdc check with
the items below, and passed every other check; its goals of power and port
skew stand in ``signoff/pending``.

.. code-block:: text

   limits/func fail set_max_transition: not set on the design (at most 1)
   limits/shift fail set_max_transition: not set on the design (at most 1)
   goals power_mw fail 62.35 (at most 62)
   goals port_skew_ns fail 0.13899 (at most 0.1)

``make utilization`` failed on the starting utilization, which is a listed
miss. The transition repair places its buffers from placement on, as the
plan asks, and they raise the cell area before the spares by 0.6 points over
1.3's 53.5 %.

.. code-block:: text

   whole                    542279         600996        1001746    54.1%    60.0%
   centre                   148745         162241         247230    60.2%    65.6%
   FAULT: starting utilization is 54.1%, outside 52.0 to 54.0%
   FAULT: centre is 60.2% full at placement, above 60%

3 Figures
=========

The figures of releases 1.2, 1.3 and 1.3.1 are set side by side below, all
from the N7 tree (1.2's layout equals that of run E8, 1.3's that of L6). The
clock figures are those of ``make clock-report`` and ``make clock-edges`` at
the slow corner in functional mode, the transitions those of ``make
data-transitions`` at the slow corner, and the power is the typical-corner
estimate of sign-off's power check.

==========================================  ====================  ====================  ====================
Figure                                      1.2                   1.3                   1.3.1
==========================================  ====================  ====================  ====================
Slowest clock network edge                  0.241 ns, SRAM clock  0.555 ns,             0.180 ns,
                                            of u_exp0_bank0       clknet_0_clk          sram_clock_buffer_7
Slowest data transition, pins over 1.0 ns   2.334 ns, 656         2.493 ns, 717         0.763 ns, 0
Clock skew, clk latency                     0.236, 1.446 ns       0.519, 1.683 ns       0.319, 1.499 ns
Port skew and the register that sets it     0.077 ns, stimulus    0.161 ns, expected    0.139 ns,
                                            fill_pointer          fill_pointer          cap_valid_last[1]
Least SRAM lead, slow and fast              141, 47 ps            127, 7 ps             224, 93 ps
Setup and hold slack                        +0.563, +0.084 ns     +0.541, +0.077 ns     +0.954, +0.062 ns
Hold cells                                  1,434                 1,762                 1,126
Clock buffers, clk levels                   1,434, 6 to 8         1,390, 6 to 8         1,472, 7 to 10
Power, typical                              65.496 mW             61.733 mW             62.350 mW
Spare clusters, spare flops                 65, 130               93, 186               71, 142
IR drop                                     0.146 %               0.175 %               0.204 %
Cells placed, without fill                  26,830                28,173                27,552
==========================================  ====================  ====================  ====================

The power of 1.3.1 is split by category against 1.3 below (``make
lpb-power-split``). The plan estimated the clock repair at about 0.2 mW,
from 1.3's 20.6 uW for each ungated-root buffer and the added wire; the
clock tree came out 0.599 mW above 1.3's, and the transition bound's
inverters cost more than the plan expected of it.

==============================  ===========  ======================================
Category, 1.3.1 against 1.3     mW           Cause
==============================  ===========  ======================================
Clock buffers                   +0.593       root buffers, sizes, copies and
                                             repeaters for the edge aim, the
                                             port trim's delay buffers
Data buffers and inverters      +0.973       447 more inverters driving the long
                                             fill data nets within 1.0 ns
Flip-flops                      -0.514       sharper clock edges
Logic gates                     -0.237
Hold cells                      -0.158       636 fewer
Other categories                -0.040
Total                           +0.617
==============================  ===========  ======================================

``make correlation`` on 1.3.1 set the flow's global-route timing on the
fitted layer figures beside sign-off's, where release 1.3's flow had one
capacitance factor. The flow now reads sign-off's 100 worst endpoints a
median of 0.023 ns optimistic, against 0.294 ns on 1.3, and its slowest
clock edge 0.196 ns against sign-off's 0.181 ns.

.. code-block:: text

   worst at sign-off 0.181 rise at sram_clock_buffer_7/A (sg13g2_buf_4/A)
   worst at flow     0.196 rise at clkbuf_3_5__f_clk/A (sg13g2_buf_8/A)
   median difference    +0.023 ns
   flow optimistic by more than 50 ps: 8 of 100

4 Build determinism
===================

An incremental rerun of 1.3's placement in a used folder placed from
constraints that the previous run had left. After global placement, the scan
stitch writes ``2_floorplan.sdc`` again with the scan port delays in, and
every later placement step reads that file, so a rerun's timing-driven
global placement used the stitched constraints instead of the floorplan's
own. The placement rule now copies the floorplan's ``2_1_floorplan.sdc``
back before it runs and stamps it (9ce5be0), and the reach table of 1.3
follows the content of its inputs and settings (6295005). Before the fix, a
comment added to a placement hook changed ``3_4_place_resized.def`` from
28257c4a to ca067cf3; after it, with ``NUM_CORES=4``, the rerun folder
matched the clean builds after each change and restore.

==========================================  ==================  =========  ==============
Build                                       3_4_place_resized   3_place    6_final
==========================================  ==================  =========  ==============
Clean                                       28257c4a            35354487   23a55fa4 (L6)
Rerun, comment added and removed            28257c4a            35354487   not rerun
Rerun, L6 slack table                       28257c4a            36f4c95b   a726a307
Clean, L6 slack table                       28257c4a            36f4c95b   a726a307
Rerun, table restored                       28257c4a            35354487   23a55fa4
Rerun before the fix, table restored        ca067cf3            93db2dd2   tree stopped
==========================================  ==================  =========  ==============

In N7 the placement of 1.3.1 came out as in every working build of it
(``3_4_place_resized.def`` sha256 19fede83).

5 Configuration gate enable
===========================

The enable of the configuration clock gate
(``u_cdc_bridge.u_config_gate.u_cell/GATE``, captured by clk) is loaded from
the hclk register ``u_cdc_bridge.held_command[0]`` through apply_load. The
crossing exceptions of release 1.3.1 cover only the register pins of
cdc_bridge that the far clock captures, so sign-off times this path as a
synchronous path between clk and hclk, which are asynchronous. Its slack in
functional mode, as sign-off timed it, is given below. ``make
gate-enable-slack`` times the path on the final database, parasitics and
effective constraints of this run's sign-off of release 1.3.1. The hold
figures equal those in sign-off's own timing table.

========================  =============
Figure                    Release 1.3.1
========================  =============
Setup slack, slow corner  +6.263 ns
Hold slack, fast corner   +0.315 ns
========================  =============

With only the clk period changed in the effective constraints, the same
session gives a setup slack of -0.887 ns at 7.5 ns and +0.810 ns at
7.143 ns, the period of release 1.4. This is the crossing fault found before
the review of release 1.4 (``doc/design_review.rst``, section 10).

These figures come from the arithmetic of the two periods, not from a
designed margin. In operation held_command is held from the request until
the acknowledge, and apply_load is qualified by the synchronized
request_seen, so the path is a qualified crossing like held_config. The
constraints of release 1.3.1 stay as signed off and handed over, since a
change would move the figures that this record holds. Release 1.4 lists the
gate enable among its crossings, and ``make crossing-coverage`` fails on
constraints that leave it out (``make crossing-coverage-lpb-case``).

6 Not checked
=============

The release runs of 1.0 to 1.3 in N7 read the sign-off configurations of
303320e, whose modes stood in the shared block file; commit 27926d3 moves
them to a file of their own with the same content and was not run on those
five configurations. Power is an estimate: the SRAM views give each access a
fixed energy, and the activity comes from a simulation without delays. The
extra-rule DRC read the SRAMs as black boxes and did not check density.
