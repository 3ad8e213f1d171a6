.. ----------------------------------------------------------------------------
.. d5_release.rst    release 2.1 from a clean clone, run D5
.. ----------------------------------------------------------------------------

=====================
D5: release 2.1
=====================

1 Change
========

D5 is the release run of 2.1, from a clean clone of c6a86e7: the flow of
run D4 (``runs/d1_repair.rst``) and ``make signoff`` over nine releases,
with 2.0's final DEF added to the recorded hashes. c6a86e7 differs from the
release commit only in documents, pictures and one view case (section 4).

2 Runs
======

A fresh clone with an empty build folder and the lock folder beside it ran
``make signoff``. 2.1's final DEF came out byte-equal to that of the working
build of run D4 (sha256 9a471e75), and every earlier DEF equal to its
recorded hash. The views, their cases and the release run of 2.1 ran in the
same clone after it. ``.ci/run`` ran in another fresh clone with an empty
HOME while ``make signoff`` built its layouts.

==================================================  ===========================================
Command                                             Result
==================================================  ===========================================
``make signoff`` (c6a86e7)                          SIGNOFF PASS for releases 1.0 (30
                                                    checks), 1.1, the 1.2 base, 1.2, 1.3 and
                                                    1.4 (31 each); SIGNOFF OPEN for 1.3.1,
                                                    its two goals pending, for 2.0 and for
                                                    2.1, their port skew goals pending (2.1:
                                                    30 checks passing, record included); 210
                                                    of 211 project steps passed, all 32 of
                                                    2.1's among them, and 1.3.1's
                                                    utilization, its listed miss, failed
                                                    (111 minutes)
``signoff run signoff/csi2_pec_repair.toml``        SIGNOFF FAIL: 30 checks passed, record
``--release`` (c6a86e7, D4's layout)                included, and goals failed on the port
                                                    skew, which a release run may not leave
                                                    open (25 minutes beside the views)
``make views`` (c6a86e7, D4's layout)               release 2.1's views; 8 of 8 view checks
                                                    passed (11 minutes)
``make check-views-cases`` (c6a86e7)                18 of 19 faulty views failed as expected;
                                                    lib_early's copy failed on its late arc,
                                                    not its early one
``make check-views-cases`` (2b85def)                19 of 19 faulty views failed as expected,
                                                    with both arcs of lib_early scaled
``make views RELEASE=2.0`` and its cases            release 2.0's views; 8 of 8 view checks
(2b85def)                                           passed and 19 of 19 faulty views failed
``make check-view-drc DRC_CORES=8`` (c6a86e7,       drc PASS: 862 rules of the kit's deck with
D4's views)                                         its extra rules, 0 markers on the 2.1 GDS
                                                    (19 minutes)
``make ci`` (``.ci/run``, empty HOME, c6a86e7)      14 of 14 steps passed in 875 s, beside
                                                    the layout builds of ``make signoff``
==================================================  ===========================================

CI's steps and their times are listed below.

==========================  ========  ==========================  ========
Step                        Seconds   Step                        Seconds
==========================  ========  ==========================  ========
check-sources               79        check-compact-sources       3
check-eco-sources           116       check-repair-sources        205
check-spare-sources         2         repair-place                71
check-metal-sources         108       repair-check-flow           1
check-lp-sources            114       repair-check-layout         1
check-lpb-sources           2         repair-equiv                4
check-140-sources           122       repair-early                47
whole                       875
==========================  ========  ==========================  ========

3 Release 2.1 steps
===================

Every project step of 2.0 ran on 2.1's layout, with 2.1's own layout limits
and sign-off folder, and all 32 passed. Their figures are listed below.

==================================  ================================================
Step                                Figure
==================================  ================================================
utilization                         62.9 % at placement, centre 70.2 %, band
                                    67.2 %; 70.4 % after routing
count-cells                         28,515 placed without fill, 6,528 scan flops
sram-clock                          least lead 413 ps at slow (u_exp0_bank1), 151 ps
                                    at fast (u_stim0_bank0)
clock-edges                         0.172 ns at most (slow, clkbuf_leaf_3__00592_/A)
clock-report                        clk mean 1.466 ns, 7 to 9 levels, skew 0.479 ns
                                    among registers and 1.046 ns with the SRAM pins
crossing-coverage                   473 of 473 func endpoints, 472 of 472 shift
lp-trial-count                      every clock net within 0.25 ns with the free
                                    load, 0.201 ns at most
hold-cells                          1,134 hold cells, 771 on SRAM inputs (2.0: 1,533
                                    and 917)
repair-power-split                  74.093 mW against 2.0's 73.125 mW; the clock tree
                                    8.839 mW against 8.954 mW
correlation                         flow a median of 0.015 ns optimistic on sign-off's
                                    100 worst endpoints
read-latency                        4 cycles to the compare flag on RTL and netlist
repair-bench-faults                 4 of 4 tests fail on 2.0's RTL under their names
repair-bench-faults-case            every test passes on 2.1's RTL, and the check fails
check-release-defs                  the eight earlier DEFs equal their hashes
==================================  ================================================

The hold cells fell by 399 against 2.0 and the clock tree's power by
0.115 mW; the 252 new registers and 78,100 um of wire more add the rest of
the 0.968 mW.

4 View case
===========

The case lib_early makes the early clock-to-output arc of tx_data[11] 3 %
later and needs the port arc check to report that early arc. In 2.1's views
the early and late arcs of that pin stand under 1 % apart (2.187 and
2.205 ns at the table's first point at the slow corner), since the transmit
outputs no longer pass a select on the live PHY_SEL, so the later early arc
became the pin's late arc and the check failed it as late::

    FAULT arc: tx_data[11] late against clk: view 2.462 ns, block 2.401 ns, +61.0 ps against a limit of 24.0 ps
    views_lib_early: failed, but with no arc: tx_data\[11\] early against clk

The case now scales both arcs of the pin by 3 %, so the early one stays
the earlier, and the check reports both::

    FAULT arc: tx_data[11] early against clk: view 2.183 ns, block 2.121 ns, +62.0 ps against a limit of 21.2 ps
    FAULT arc: tx_data[11] late against clk: view 2.474 ns, block 2.401 ns, +72.9 ps against a limit of 24.0 ps
