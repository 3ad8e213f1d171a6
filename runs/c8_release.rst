.. ----------------------------------------------------------------------------
.. c8_release.rst    release 2.0 from a clean clone, run C8
.. ----------------------------------------------------------------------------

=====================
C8: release 2.0
=====================

1 Change
========

C8 is the release run of 2.0, from a clean clone of 74b5d96: the flow of
run C7 (``runs/c2_layout.rst``) and the first ``make signoff`` over eight
releases, with each release's steps that read another release's sign-off
output started after that run by a make dependency. The seven earlier
layouts are held to their recorded DEFs, 1.4's of run G6 added. 74b5d96
differs from the release commit only in the CI target, which ``make
signoff`` does not run, and in documents.

2 Runs
======

A fresh clone with an empty build folder and the lock folder beside it ran
``make signoff``. 2.0's final DEF came out byte-equal to that of the working
build of run C7 (sha256 1adcf0d1). The views and the release run of 2.0 ran
in that working build, and ``.ci/run`` in another fresh clone with an empty
HOME, on an otherwise idle machine, before ``make signoff`` started.

==================================================  ===========================================
Command                                             Result
==================================================  ===========================================
``make signoff`` (74b5d96)                          SIGNOFF PASS for releases 1.0 (30
                                                    checks), 1.1, the 1.2 base, 1.2, 1.3 and
                                                    1.4 (31 each); SIGNOFF OPEN for 1.3.1,
                                                    its two goals pending, and for 2.0, its
                                                    port skew goal pending (30 checks
                                                    passing, record included); 178 of 179
                                                    project steps passed, and 1.3.1's
                                                    utilization, its listed miss, failed
                                                    (117 minutes)
``signoff run signoff/csi2_pec_compact.toml``       SIGNOFF FAIL: 30 checks passed, record
``--release`` (926a78a, C7's layout)                included, and goals failed on the port
                                                    skew, which a release run may not leave
                                                    open (60 minutes beside the other runs)
``make views`` (74b5d96, C7's layout)               release 2.0's views; 8 of 8 view checks
                                                    passed
``make check-views-cases`` (74b5d96)                19 of 19 faulty views failed as expected
``make -j4 views RELEASE=1.4`` (74b5d96, in the     release 1.4's views; 8 of 8 view checks
C8 clone)                                           passed
``make check-view-drc DRC_CORES=12``                drc PASS: 862 rules of the kit's deck with
(99dc0db, C7's views)                               its extra rules, 0 markers on the 2.0 GDS
                                                    (14 minutes)
``make ci`` (``.ci/run``, empty HOME, 9a7abcc)      13 of 13 steps passed in 1,210 s on an
                                                    otherwise idle machine; 2.0's step
                                                    (check-compact-sources, lock and design)
                                                    took 3 s
==================================================  ===========================================

CI's steps and their times are listed below. The seven sign-off runs of the
configurations' sources take 1,195 s of the 1,210, since each runs its own
bench. Only 2.0's runs no bench, whose sources equal 1.4's byte for byte.

==========================  ========  ==========================  ========
Step                        Seconds   Step                        Seconds
==========================  ========  ==========================  ========
check-sources               201       check-140-sources           153
check-eco-sources           146       check-compact-sources       3
check-spare-sources         153       place                       20
check-metal-sources         186       check-flow                  2
check-lp-sources            148       check-layout                1
check-lpb-sources           158       equiv                       3
early                       36        whole                       1,210
==========================  ========  ==========================  ========

3 Release 2.0 steps
===================

Every project step of 1.4 ran on 2.0's layout in ``make signoff``, with
2.0's own layout limits and sign-off folder, and all 30 passed. Their
figures are listed below.

==================================  ===============================================
Step                                Figure on 2.0
==================================  ===============================================
utilization                         60.8 % at placement (61 +/- 1 %), centre
                                    68.3 %, band 64.6 %, channels 41.4 to 45.3 %;
                                    68.7 % after routing
utilization-limits-case,            fail as expected on a centre 3 % over its
check-layout-limits-case            limit and on an SRAM moved into the band
sram-clock                          493 ps slow, 202 ps fast (u_exp0_bank1)
clock-edges                         0.187 ns at most, every pin in six sessions
crossing-coverage                   473 of 473 (func), 472 of 472 (shift)
g140-spare-reach and its case       every register reached by 89 clusters; fails
                                    as expected with one cluster removed
lp-trial-count                      every clock net with its free load, 0.211 ns
                                    at most
hold-cells                          1,533 hold cells, 917 on SRAM inputs (1.4:
                                    941, 608); worst hold +0.062 ns (fast)
clock-report                        clk skew 0.682 ns among registers, 1.089 ns
                                    with the SRAM clock pins (1.4: 0.592, 0.912)
port-skew-table                     0.265 ns, u_rx_capture.lane_data[41]
correlation                         flow at global route a median 0.054 ns
                                    optimistic on sign-off's 100 worst endpoints
                                    (1.4: 0.048), 84 of 100 over 50 ps
compact-power-split                 73.125 mW against 1.4's 72.359 mW
check-release-defs                  the seven earlier final DEFs equal their
                                    recorded ones, 1.4's of G6 among them
==================================  ===============================================

The correlation's 54 ps is covered by the route stage and the margin at
sign-off: the 100 worst endpoints stand at +0.317 ns and more at sign-off.

4 Not checked
=============

The extra-rule DRC read the SRAMs as black boxes and did not check
density. The CI target's side-by-side
form, which would cut its time to that of its longest step, was written but
not run on an idle machine before the release, and CI keeps its steps one
after the other.
