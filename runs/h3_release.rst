.. ----------------------------------------------------------------------------
.. h3_release.rst    release 2.2 from a clean clone, run H3
.. ----------------------------------------------------------------------------

=====================
H3: release 2.2
=====================

1 Change
========

H3 is the release run of 2.2, from a clean clone of fbaa060: the flow of
run H2 (``runs/h1_receive.rst``) and ``make signoff`` over seven releases,
1.0 and 1.3 to 2.2, with 2.1's final DEF among the recorded hashes and the
ECO releases 1.1, 1.2 base and 1.2 left out. fbaa060 differs from the
release commit in documents, pictures, the bench patch, whose last case
came after it (section 3), and the start of release 1.3's frozen check
(section 4).

2 Runs
======

A fresh clone with an empty build folder and the lock folder beside it ran
``make signoff``. 2.2's final DEF came out byte-equal to that of the working
build of run H2 (sha256 584e0036), and every earlier DEF equal to its
recorded hash. The release run of 2.2 ran in the same clone beside it, and
the views and their cases after it. ``.ci/run`` ran in another fresh clone
with an empty HOME while ``make signoff`` built its layouts.

==================================================  ===========================================
Command                                             Result
==================================================  ===========================================
``make signoff`` (fbaa060)                          SIGNOFF PASS for releases 1.0 (30
                                                    checks), 1.4 and 2.2 (31 each, 2.2's
                                                    record included); SIGNOFF OPEN for
                                                    1.3.1, its two goals pending, and for 2.0
                                                    and 2.1, their port skew goals pending;
                                                    SIGNOFF FAIL for 1.3 on its frozen check
                                                    alone (section 4); 187 of 190 project
                                                    steps passed, and 1.3's sign-off run,
                                                    1.3.1's utilization and 2.2's spare
                                                    reach, the last two listed misses, failed
                                                    (95 minutes)
``make signoff-run-1.3`` (8b39e0b, the same         SIGNOFF PASS: 31 checks passed, frozen
clone)                                              (4 of 4) and record among them (73
                                                    minutes)
``signoff run signoff/csi2_pec_receive.toml``       SIGNOFF PASS: 31 checks passed, record
``--release`` (fbaa060, H3's layout)                included (47 minutes beside make signoff)
``make views`` (fbaa060)                            release 2.2's views; 8 of 8 view checks
                                                    passed (9 minutes)
``make check-views-cases`` (fbaa060)                19 of 19 faulty views failed as expected
``make check-view-drc DRC_CORES=6`` (fbaa060)       drc PASS: 862 rules of the kit's deck with
                                                    its extra rules, 0 markers on the 2.2 GDS
                                                    (16 minutes)
``make ci`` (``.ci/run``, empty HOME, fbaa060)      12 of 12 steps passed in 793 s, beside
                                                    the layout builds of ``make signoff``
``make ci`` (``.ci/run``, empty HOME, 8b39e0b)      12 of 12 steps passed in 868 s, 28 of 30
                                                    and 19 of 20 mutants caught
==================================================  ===========================================

CI's steps and their times are listed below.

==========================  ========  ==========================  ========
Step                        Seconds   Step                        Seconds
==========================  ========  ==========================  ========
check-sources               78        check-receive-sources       249
check-lp-sources            120       receive-place               48
check-lpb-sources           2         receive-check-flow          1
check-140-sources           129       receive-check-layout        2
check-compact-sources       2         receive-equiv               3
check-repair-sources        136       receive-early               23
whole                       793
==========================  ========  ==========================  ========

3 Bench after fbaa060
=====================

The bench patch changed once after fbaa060, in tests alone: commit 1b0c986
adds to ``burst_deadline`` a burst begun by one lane alone while the burst
ahead waits for a late lane. ``make check-receive-sources`` on commit 1b0c986 (the working build)
passed lock, design, bench, coverage and mutants, with 28 of 30 and 19 of
20 mutants caught and 99.855 % of lines and 99.6 % of branches covered.
``make receive-bench-faults`` caught 2 of 2 on 2.1's RTL, and its case
passed. The RTL and the layout are unchanged by these commits.

4 Frozen check of release 1.3
=============================

Release 1.3's [frozen] table started from release 1.2's final DEF, which
``make signoff`` no longer builds, and its sign-off run stopped the check::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/csi2_pec_metal/6_final.def
    SIGNOFF FAIL csi2_pec_lp (not signed off): 30 passed; failed: frozen

Release 1.2 and its base are changes on release 1.0's routed database, and
the PINS sections and DIEAREA of 1.0's and 1.2's final DEFs are byte-equal
in the working build. Commit 8b39e0b starts the check from 1.0's final DEF
with the same items kept, and 1.3's sign-off run, repeated in the same
clone at that commit, gave ``SIGNOFF PASS csi2_pec_lp: 31 passed``.

5 Release 2.2 steps
===================

Every project step of 2.1 ran on 2.2's layout, with 2.2's own layout bounds
and sign-off folder, and 31 of 32 passed. Their figures are listed below.

==================================  ================================================
Step                                Figure
==================================  ================================================
utilization                         64.2 % at placement, centre 71.8 %, band
                                    68.7 %; 70.8 % after routing
count-cells                         28,745 placed without fill, 6,584 scan flops
sram-clock                          least lead 457 ps at slow, 181 ps at fast (both
                                    u_stim0_bank0)
clock-edges                         0.191 ns at most (slow, clkbuf_leaf_0__00588_/A)
crossing-coverage                   473 of 473 func endpoints, 472 of 472 shift
hold-cells                          675 hold cells, 292 on SRAM inputs (2.1: 1,134
                                    and 771)
receive-power-split                 73.674 mW against 2.1's 74.093 mW
correlation                         flow a median of 0.031 ns optimistic on sign-off's
                                    100 worst endpoints
port-skew-table                     0.069 ns, u_lane_deskew.g_lane[2].g_entry[7].
                                    stored[10] at 1.533 ns against 1.464 ns (shift)
read-latency                        4 cycles to the compare flag on RTL and netlist
receive-bench-faults                2 of 2 tests fail on 2.1's RTL under their names
receive-bench-faults-case           both tests pass on 2.2's RTL, and the check fails
check-release-defs                  the six earlier DEFs equal their hashes
g140-spare-reach                    FAIL: 3 registers beyond their reach, the
                                    listed miss of run H2
==================================  ================================================

