.. ----------------------------------------------------------------------------
.. h1_receive.rst    release 2.2 receive repair runs H1 and H2
.. ----------------------------------------------------------------------------

============================================
H1 and H2: release 2.2, the receive repair
============================================

1 Runs
======

Each run built the 2.2 patched copy from synthesis with ``make receive-gds``
on 8 cores in floorplan B of release 2.0, with 2.1's constraints, flow and
settings, and took 2 minutes 18 seconds to GDS. The sign-off runs took 19 to
25 minutes on 4 cores beside other work. The runs are listed below.

====  ===============================================  ==========================================
Run   Change                                           Result
====  ===============================================  ==========================================
H1    2.1's settings and spare slack table             routed, 0 DRC, 75 clusters; SIGNOFF FAIL
      (the trial layout)                               on the port skew goal (0.290 ns) and the
                                                       missing record row; setup +0.231, hold
                                                       +0.063 ns, 74.255 mW
H2    2.2's own spare slack table from H1's sign-off   routed, 0 DRC, 80 clusters; every
      (``make receive-spare-slack``, the release       sign-off check passed but the record
      layout)                                          (30 of 31); setup +0.292, hold +0.065
                                                       ns, port skew 0.069 ns, 73.674 mW;
                                                       the spare reach check missed 3 registers
H2b   spares by each register's least slack of H1      routed; setup +0.089 ns, spare reach
      and H2 (a trial, not kept)                       missed 15 registers; its sign-off run
                                                       was stopped after the slack check
====  ===============================================  ==========================================

H1, H2 and H2b were made on the working tree before commit b225c2d, whose
RTL patch, make rules, flow settings and spare table were then committed
unchanged in b225c2d to b9b1f18 (H1 with 2.1's table named on the command
line, H2b in a folder of its own with a table from a trial option of
``scripts/register_slack.py`` that was not kept). H2's figures were then recorded with
``signoff run signoff/csi2_pec_receive.toml --record``, which gave SIGNOFF
PASS with 30 checks passing.

2 Sources
=========

The repair adds 62 registers (6,424 against 6,362). Its first version kept
six burst records in the deskew, from the shortest lane burst that gives a
word (two capture cycles and a gap). A lane can begin a word-less burst
every second cycle, which moves the later bursts to higher records, so the
patch keeps DESKEW_DEPTH / 2 + 1 records, 18 registers more. The bench
passed all twelve runs on both versions, and each new test failed on 2.1's
RTL under its own name (``make receive-bench-faults``: 2 of 2 caught).

Sign-off's mutant check caught 27 of 30 drawn mutants (18 of 20 in control
logic) with the first bench patch. Three survivors sat in the deskew's
long-packet record, which the first ``burst_deadline`` test did not reach,
since it dropped only short bursts. The test now also drops long packets
behind one to four bursts in flight and counts their lines, and it catches
the survivor that inverts a lane's later word there. The two others survive
(README, "Mutants").

3 Placement and timing
======================

The placement before the spare clusters is the same in H1 and H2, since
the spare table acts only from the spare stage on. It stands at 64.2 %, with
the centre at 71.8 % and the south band at 68.7 %::

    whole                    571226              -         889618    64.2%        -
    south band               314018              -         456767    68.7%        -
    centre                   159703              -         222552    71.8%        -

The flow's own timing at global routing reads -1.09 ns in both runs, on the
path from test_mode through the scan reset bypass and a chain of rebuffer
cells to the core reset pins (``u_packet_checker.first_line[15]/RESET_B``).
The flow leaves test_mode free, and sign-off holds it constant in both
modes, where the core reset from its synchronizer keeps +0.918 ns of
recovery slack. Release 2.1's flow read 0.00 ns there. Global routing ended
with no overflow on any layer in H2 and H2b. H1's build folder was reused
for H2, so its global route figure was not kept.

4 Port skew and spares
======================

H1 and H2 keep 2.1's clock methods, and differ only in the spare clusters
and what the tree and repairs built around them. The port skew came to
0.290 ns in H1 and 0.069 ns in H2, where the latest register,
u_lane_deskew.g_lane[2].g_entry[7].stored[10] in shift mode, stands at
1.533 ns against the clk mean of 1.464 ns.

The spare reach check on H2 (``make g140-spare-reach``) finds three CRC-16
data registers of the checker beyond their reach::

    data_crc[10]$_DFF_P_    budget  0.2731 ns  a21oi 82.3/75 um
    data_crc[2]$_DFF_P_     budget  0.2190 ns  or2 75.2/65 um, a21oi 67.3/60 um
    data_crc[9]$_DFF_P_     budget  0.2991 ns  a21oi 84.1/75 um
    FAULT: 3 registers lie beyond their own reach of every unused spare of some kind

H1's table gave them 0.459 to 0.490 ns, so no cluster was placed for their
shorter reach. H2b placed the spares by each register's least slack of H1
and H2. Its CRC-16 paths of the checker moved again, its setup slack fell
to +0.089 ns, and 15 registers lay beyond their reach, among them
p_crc_bytes[0] at -0.011 ns. The release keeps H2 and lists the miss.

5 Release layout
================

H2's figures at sign-off are listed below beside release 2.1's (run D4).

==============================================  ==================  ==================
Figure                                          2.1 (D4)            2.2 (H2)
==============================================  ==================  ==================
Setup, hold slack                               +0.244, +0.062 ns   +0.292, +0.065 ns
Port skew (goal 0.10 ns)                        0.147 ns            0.069 ns
Power, typical (estimate)                       74.093 mW           73.674 mW
Cell area                                       626,760 um2         629,911 um2
Wire length                                     2,275,100 um        2,261,900 um
Hold cells, on SRAM inputs                      1,134, 771          675, 292
Spare clusters                                  83                  80
Global route overflow (flow)                    none                none
==============================================  ==================  ==================

Every sign-off check passed on H2 but the record, which had no row for the
new configuration::

    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL csi2_pec_receive (not signed off): 30 passed; failed: record

The run with ``--record`` then ended ``SIGNOFF PASS csi2_pec_receive: 30
passed``. Of the project's steps on H2 in the working build, the spare
reach check failed as above, and two cases failed because they read the
sign-off runs of releases 1.3 and 1.3.1, which that build did not hold;
the clean clone of run H3 runs them all.
