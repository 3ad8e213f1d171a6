.. ----------------------------------------------------------------------------
.. c2_layout.rst    release 2.0 layout runs C2 to C7
.. ----------------------------------------------------------------------------

=============================================
C2 to C7: release 2.0 routed at 2.24 mm2
=============================================

1 Runs
======

Each run built floorplan B of run C1d from synthesis to GDS with ``make
compact-gds`` on 8 cores and was judged by sign-off, in full or by its
parasitics, clocks and slack checks (``--only``). The runs are listed
below.

====  ===============================================  ==========================================
Run   Change                                           Result at sign-off
====  ===============================================  ==========================================
C2    floorplan B with 1.4's spare slack table         every check passes but the port skew goal
      (the trial layout)                               (0.232 ns); setup +0.204, hold +0.071 ns,
                                                       73.38 mW, die 2,239,710 um2
C3    2.0's own spare slack table from C2's sign-off   setup +0.087, hold +0.053 ns; 77 clusters
      (``make compact-spare-slack``)                   where C2 had 88
C3a   and the port groups trimmed on the routed        port skew 0.394 ns
      wires against their own mean
C4    and the groups aimed at the mean of every        port skew 0.475 ns
      register, at the tree and on the routed wires
C5    1.4's tree stage; on the routed wires, against   port skew 0.249 ns
      the mean of every register, a late group or its
      gate fed from higher up, three rounds
C6    and from a near net of the ungated tree (within  SIGNOFF OPEN: 29 checks pass, port skew
      300 um, the five whose arrival foretells the     goal 0.162 ns open; setup +0.091, hold
      nearest offset timed)                            +0.053 ns, 73.11 mW; SRAM lead and free
                                                       load fail (section 4)
C7    1.4's route stage, each SRAM's lead checked      SIGNOFF OPEN: 29 checks pass, port skew
      first on the extracted wires; spare slack table  goal 0.265 ns open; setup +0.317, hold
      from C3's sign-off (the release layout)          +0.062 ns, 73.125 mW; every project step
                                                       of 1.4 passes
====  ===============================================  ==========================================

C2 was made from commit 56558af, C3 to C6 on the working tree of the
commits that followed, C6 at 5c15440, and C7 at ef91256. C6's and C7's
figures were recorded with ``signoff run signoff/csi2_pec_compact.toml
--record``, C7's last.

2 Spare slack table
===================

C2 placed its spares from 1.4's table, whose registers have the slack of
1.4's layout. ``make compact-spare-slack COMPACT_SLACK_SIGNOFF=...`` timed
C2's final layout with its sign-off parasitics and effective constraints
(6,110 registers, 512 bank output and 32 CRC-16 state registers left out)
and wrote ``flow/compact_spare_slack.txt``, from which C3 and later runs
place their spares: 77 clusters, 17 of them for kinds other than NAND2,
against C2's 88.

C3's global routes read the builder's CRC-16 at -0.269 ns
(``u_packet_builder.u_crc16_unit.data_crc[1]``), 0.5 ns of it from the
read data register's clock, which reached the builder's read gate through
two clock repeaters. Sign-off read the same layout at +0.087 ns, so the
global routes' estimate was 0.36 ns pessimistic there.

3 Port skew
===========

Sign-off takes port skew as the largest distance of a port register's clock
arrival from the mean arrival of every register on its clock, not from the
mean of the port registers. In 1.4 the two means stood close (sign-off's
mean 1.478 ns at the slow corner), and the flow's groups, aimed at the
port registers' own mean, gave 0.094 ns. In 2.0 the port registers stand
later than the rest of the tree. C2 gave 0.232 ns at
``u_rx_capture.cap_valid_last[1]`` (1.765 ns against a mean of 1.533 ns).

C3a trimmed the groups after routing against their own mean, by taking out
or sizing their last delay buffer or adding one, and moved the port
registers together, but further from the mean of all registers (0.394 ns,
``u_cphy_mapper2.out_valid``). C4 aimed the groups at the mean of every
register, at the tree stage and after routing. The tree stage's estimate
put the groups about 0.3 ns early against that mean and added 23 delay
buffers, while the extracted wires put them 0.2 to 0.5 ns late, and taking
out the last delay buffer in two rounds left the transmit groups, which
hang right below their clock gates with no delay buffer, 0.29 to 0.49 ns
late (0.475 ns, ``u_cphy_mapper0.out_symbols[7]``).

C5 kept 1.4's tree stage and moved the whole setting to the routed wires.
Each late group, or the clock gate right above it, was fed from a net
higher up its own branch, past its delay buffers and through buffers alone,
and each early group took a delay buffer, in three rounds. The transmit
group of the mapper0 gate stayed 0.25 ns late, since its branch had no net
with room that was early enough. C6 let such a pin take any net of its
clock's ungated tree within 300 um (never one below a gate). The five
nets whose own arrival foretells the nearest offset are timed. The route
stage then took 35 minutes, most of it in these timings.

The groups of C6 after its three rounds are listed below, as the route
stage's log gives them (offset before the change against the mean of every
register, on the extracted wires).

==================  ===========  ==========================================
Group               Round, ps    Change
==================  ===========  ==========================================
capture_0           1: +257      fed from the net above its delay buffer
                    2: +34       its delay buffer sized to drive 2
transmit_3          1: +359      fed from the gate's output net
                    2: +300      the dphy_lane_tx gate fed from an earlier
                                 repeater's net
                    3: -72       behind a drive-2 delay buffer
transmit_4          1: +412      the cphy_mapper2 gate fed from a leaf net
transmit_5          1: +326      fed from the net above
                    3: +183      fed from the gate's output net, +162 ps
                                 foretold
transmit_6          1: +342      fed from the gate's output net
                    2: +405      the cphy_mapper0 gate fed from a trunk net
                    3: -102      behind a drive-1 delay buffer
fill_7, 8, 9        1: +279 to   fed from higher nets
                    +336
==================  ===========  ==========================================

Sign-off read C6 at 0.162 ns, at ``u_cphy_mapper1.out_symbols[20]`` of the
transmit_5 group (1.843 ns against a mean of 1.681 ns), 0.095 ns at the
typical corner and 0.048 ns at the fast one, and 0.053 ns on hclk. The
goal stands in ``signoff/pending`` with this figure. A fourth round would
have cost another ten minutes of the route stage for a move that the
third round's foretold offset (+162 ps) did not promise.

4 Project steps on C6 and C7
============================

1.4's project steps were run on C6 and C7 with their own sign-off
parasitics. On C6 three failed. ``make sram-clock`` found u_stim1_bank1's
SRAM clock 172 ps ahead of its output registers at the slow corner, against
350 ps, since the edge repair had fed the upper west quadrant through nine
stages of copies and repeaters (C3 without the moves gave 168 ps). ``make
lp-trial-count`` found clknet_4_0__f_clk, which C6 had given the cphy_mapper0
gate, at 0.584 ns with its free load. ``make g140-spare-reach`` found 8
registers beyond their own reach (9 on C3), the read data and CRC-16
registers of the builder and checker, whose slack had fallen from C2's
table.

C7 takes C3's sign-off slack for its spare table, so each register's reach
follows a layout with 2.0's own spares, and checks every SRAM's lead on the
extracted wires before the port trims. Its tree came out without the long
chain, and no SRAM needed a new feed. Every project step of 1.4 passed on
C7 (the figures are in run C8's record); the three that failed in the
working build read release 1.3.1's layout, which that build held from an
older run.

=================================  ===========  ===========
Step on C7                         Result       Figure
=================================  ===========  ===========
sram-clock, slow and fast          pass         493 and 202 ps least lead
clock-edges, six sessions          pass         0.187 ns at most
g140-spare-reach and its case      pass, fails  89 clusters, every register
                                   as planted   reached
lp-trial-count                     pass
crossing-coverage, both modes      pass         473 and 472 of 473 and 472
utilization, limits cases          pass, fail   60.8 %, centre 68.3 %
                                   as planted
check-layout, limits case          pass, fails
                                   as planted
hold-cells                         report       1,533, 917 on SRAM inputs
=================================  ===========  ===========

C7 draws 73.125 mW at the typical corner on 1.4's workload against 1.4's
72.359 mW (``make compact-power-split``, below). The shorter wires did not
lower it: the tree is deeper (clk levels 8 to 13 against 7 to 10), and its
buffers above the leaves and at the ungated root draw 0.9 mW more, against
0.15 mW fewer in the leaves; the hold cells add 0.11 mW.

======================================  ==========  ==========  ==========
Category, mW                            1.4 (G6)    2.0 (C7)    Change
======================================  ==========  ==========  ==========
SRAM macros                             31.100      31.100      +0.000
Flip-flops                              25.163      25.117      -0.046
Clock buffers and inverters             7.905       8.592       +0.687
Data buffers and inverters              4.715       4.756       +0.041
Logic gates                             2.213       2.224       +0.011
Hold cells                              0.699       0.811       +0.112
Clock gates                             0.370       0.362       -0.007
Spare cells                             0.195       0.163       -0.032
Total                                   72.359      73.125      +0.766
======================================  ==========  ==========  ==========

5 Not checked
=============

The tree stage's estimate of the port groups, 0.3 ns early where the
extraction puts them 0.2 to 0.5 ns late, was not traced to its cause in
the wire figures. C7 holds 1,533 hold cells, 917 of them on SRAM inputs,
against 1.4's 941 and 608, and their cause was not traced either; the
channels still place at 41 to 45 % and route at 52 to 63 %.
