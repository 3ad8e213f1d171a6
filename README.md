# csi2_pec

csi2_pec is the MIPI CSI-2 packet emulator and checker of a camera and display
tester, with D-PHY and C-PHY lane layers, on IHP SG13G2 at 120 MHz, and at
140 MHz in the grades of releases 1.4 and 2.0 to 2.3. The receive side
aligns four D-PHY lanes or three C-PHY trios, merges them into words and
checks every packet against an expected line. The transmit side builds
packets from a stimulus line and maps them back onto the lanes. The block is
one flat level with eight RM_IHPSG13_1P_512x64 line-buffer banks and an
AHB-Lite register slave.

![routed layout of release 2.3 (run J3)](doc/layout.png)

The current release is 2.3, release 2.2 with its receive RX_EN decision
moved from the capture into the deskew, so that every lane burst takes the
decision of the burst it is merged into, after a dropped burst and at every
deadline (section "Release 2.3" below). It is laid out afresh in 2.0's
outline with 2.0's pins and pin order, so it is a drop-in for 2.2 to 2.0.
Sign-off gives it SIGNOFF OPEN: every check passes but its port skew goal
(0.309 ns against 0.10 ns), which stands in `signoff/pending`. One of the
project's own checks misses (the spare reach of two CRC-16 data registers)
and its starting utilization misses the specification's, so it is not
signed off. Release 2.2 stays as laid out and keeps the fault that 2.3
mends. Release 2.2 mended two receive faults of 2.1, and 2.1 four faults of
releases 1.0 to 2.0, which build from their own RTL as laid out and keep
them. Release 2.0 is the compact derivative of 1.4 in a die of 2.240 mm2,
release 1.4 is the signed-off 140 MHz grade in 1.0's outline, and releases
1.0 to 1.3.1 stay as signed off at 120 MHz. The port skew goals of 2.0, 2.1
and 2.3, release 1.3.1's power and port skew goals and the spare reach of
2.2 and 2.3 stand open in `signoff/pending`. Releases 2.0 to 2.3 miss the
specification's starting utilization (section "What is closed and open").

## Targets and results

The table below lists the specification's targets against the figures of
release 2.3 at 7.143 ns, from its sign-off run J3 and the project's checks
on the same layout in the working build (`runs/j1_decision.rst`). J3's
sign-off run passed every check but its port skew goal, and gave SIGNOFF
OPEN once its figures were recorded. The last two columns give the figures
of releases 2.2 (run H2) and 2.1 (run D4).

| Target                                  | Limit                   | Measured, release 2.3 (J3)                | 2.2 (H2)   | 2.1 (D4)   |
|-----------------------------------------|-------------------------|-------------------------------------------|------------|------------|
| Core clock clk, slow corner, 5 % OCV    | 7.143 ns, 250 ps setup  | setup slack +0.285 ns (CRC-16 of the checker, u_packet_checker.u_crc16_unit.out_crc[0]) | +0.292 ns | +0.244 ns |
| Hold, every corner and mode             | 50 ps uncertainty       | hold slack +0.059 ns (fast, u_exp1_bank0 A_ADDR[1]) | +0.065 ns | +0.062 ns |
| Fabric clock hclk                       | 16.667 ns, 500 ps setup | met in the same run                       | met        | met        |
| Crossings                               | one core period         | 473 crossing endpoints, all under an exception (`make crossing-coverage`) | 473 | 473 |
| Port budgets                            | 3.3 / 3.8 / 8.3 / 9.2 ns| met                                       | met        | met        |
| Port skew (goal)                        | at most 0.10 ns         | 0.309 ns (clk, slow, u_rx_capture.lane_data[63]), open | 0.069 ns | 0.147 ns, open |
| Clock network edge                      | 0.25 ns at every pin, every corner | 0.331 ns (slow, sram_clock_buffer_7/A) and 0.272 ns (clkbuf_leaf_49_clk/A): missed | 0.191 ns | 0.172 ns |
| Data transition                         | 1.0 ns at every pin, every corner | 0 pins over; 0.915 ns at most (slow) | 0.80 ns | 0.86 ns |
| SRAM clock lead over its output registers | 0.35 ns slow, 40 ps fast, 5 % derate | 404 ps (slow) and 157 ps (fast) at least | 457, 181 ps | 413, 151 ps |
| Static IR drop                          | 3 % a rail              | 0.248 % (VDD), 0.107 % (VSS)              | 0.207 %    | 0.178 %    |
| Line-buffer read                        | 4 cycles at most        | 4 cycles on RTL and routed netlist at 7.1429 ns (`make read-latency`) | 4 cycles | 4 cycles |
| D-PHY throughput, transmit and receive  | 720 cycles a line       | 720 and 720                               | 720, 720   | 720, 720   |
| C-PHY throughput, transmit and receive  | 960 cycles a line       | 960 and 960                               | 960, 960   | 960, 960   |
| Only 512x64 macros                      | 1024x64 withdrawn       | 8 x 512x64                                | same       | same       |
| Outline (2.0 goal)                      | about 1.5:1, die at most 2.24 mm2 | 2.0's: 1,869.12 x 1,198.26 um die (2,239,710 um2, 1.56:1) | same | same |
| Starting utilization (specification, section 7.2) | 53 %, each region at most 60 % | 63.3 %, centre 70.7 %, south band 67.7 %: missed | 64.2, 71.8, 68.7 %: missed | 62.9, 70.2, 67.2 %: missed |
| Placed instances                        | about 31,000            | 29,235 without fill                       | 28,745     | 28,515     |
| Power, workload (goal)                  | at most 75.0 mW         | 74.097 mW, typical (estimate)             | 73.674 mW  | 74.093 mW  |
| Workload length (goal)                  | fixed from 1.4's first sign-off run | 416,677.898 ns               | same       | same       |
| Clock nets with a free load             | every net at most 7 loads, trunk nets within 0.25 ns with it | every net at most 7 loads; 2 nets over, 0.341 ns at most with the free load (sram_clock_buffer_7/A): missed | 0.231 ns | 0.201 ns |

The bench of release 2.3 is release 2.2's with four tests added (section
"Release 2.3"), run at `+period_ns=7.1429`, which it applies as 7.142 ns,
since at 7.143 ns its 1 ps rounding runs it at 7.144 ns, slower than the
grade, and one trial of reset_release then fails (section "What is closed
and open"). With it (`make check-decision-sources`) sign-off's mutant check
catches 28 of 30 drawn mutants and 19 of 20 in control logic, and the bench
reaches 99.9 % of the RTL's lines and 99.6 % of its branches.

## What is closed and open

Release 2.3 is not signed off. Its sign-off run J3 in the working build
gave SIGNOFF OPEN, 29 checks passed and its port skew goal pending, once
its figures were recorded. Of the project's checks on J3, the clock edge
and free-load checks miss on two clock nets and the spare reach check on
two registers, all three listed in `signoff/pending`. CI (`make ci`, 13 steps) passed from a clean clone of aa9d11e with an
empty HOME in 963 s, beside the layout builds of a release run. The release
run J4 from a clean clone of aa9d11e (`runs/j4_release.rst`) rebuilt
2.3's layout byte for byte, 2.2's equal to H2's and the six earlier DEFs
equal to their recorded hashes, but its sign-off runs were stopped
unfinished, with no check failed by then, so no clean-clone verdict and no
run of the project's steps stands for this release. 2.3's views, its
`--release` run and the extra-rule DRC were not run.

The last complete release run, H3 from a clean clone of fbaa060
(`runs/h3_release.rst`), gave SIGNOFF PASS for releases 1.0, 1.4 and 2.2
and SIGNOFF OPEN for 1.3.1 with its two goals pending and for 2.0 and 2.1
with their port skew goals pending. Release 1.3 gave SIGNOFF FAIL there on
its frozen check alone, which started from release 1.2's DEF that `make
signoff` no longer builds; the check now starts from 1.0's DEF, whose pins
and outline are 1.2's, and 1.3's sign-off run, run again in the same clone
at 8b39e0b, gave SIGNOFF PASS. The rows in `signoff/pending` are release
1.3.1's power and port skew goals, the port skew goals of 2.0, 2.1 and 2.3,
the spare reach of 2.2 and 2.3, 2.3's clock edges, the record of a view
check that run L6 failed on release 1.3 and the corrected check passes, and
the bench run at exactly `+period_ns=7.143`, which applies to the benches
of 2.0 to 2.3 as well. The notes below qualify some figures.

- **Releases 1.1 and 1.2.** The layout ECO of 1.1, the spare cells of the
  1.2 base and the metal-only change of 1.2 were made on the routed
  database of release 1.0, and no later layout starts from them. `make
  signoff` and CI no longer build or judge them. Their scripts
  (`flow/eco*`, `flow/spare*`, `flow/metal*` and their makefiles) and make
  targets stay in the tree, and their RTL and bench patches are part of the
  later releases' sources. They were last built and signed off, with
  SIGNOFF PASS for all three, by `make signoff` at commit c6a86e7 (run D5,
  `runs/d5_release.rst`).
- **Release 2.2, spare reach.** `make g140-spare-reach` on the release
  layout H2 finds three CRC-16 data registers of the checker
  (u_packet_checker.u_crc16_unit.data_crc[2], [9] and [10]) beyond their own
  reach of every unused spare of some kind, at budgets of 0.219 to 0.299 ns.
  The spares follow the slack of the trial layout H1, where these registers
  had 0.46 to 0.49 ns; their paths lost up to 0.27 ns between the two
  layouts, more than the table's 0.1 ns margin. Spares placed by the least
  slack of H1 and H2 (run H2b) left 15 registers unreached, so the release
  keeps H2, and the miss stands in `signoff/pending`. A clk change at these
  registers must be timed after its route.
- **Release 2.2, port skew.** 0.069 ns at the slow corner, within the goal
  of 0.10 ns that 2.0 and 2.1 miss, with 2.0's clock methods unchanged
  (u_lane_deskew.g_lane[2].g_entry[7].stored[10] at 1.533 ns against the
  clk mean of 1.464 ns in shift mode); 0.038 ns at the fast corner. The
  trial layout H1 gave 0.290 ns with the same methods, so the figure
  follows the spare clusters and the tree built around them.
- **Release 2.3, clock network edge.** `make clock-edges` on J3 reads
  0.331 ns at sram_clock_buffer_7/A, on the root net, and 0.272 ns at
  clkbuf_leaf_49_clk/A in the lower stimulus channel, against 0.25 ns at
  the slow and typical corners; the fast corner passes. The tree stage
  meets 0.22 ns on global routes, and the detailed route detoured in the
  channel that overflowed at global routing. The free-load check
  (`make lp-trial-count`) fails on the same two nets. No repair after
  routing was made, and the miss stands in `signoff/pending`.
- **Release 2.3, port skew.** 0.309 ns at the slow corner against the goal
  of 0.10 ns (u_rx_capture.lane_data[63] at 1.820 ns against the clk mean
  of 1.511 ns), within the locked bar of 0.5 ns, with 2.2's clock methods,
  which met it in 2.2's release layout. No attempt at it was made.
- **Release 2.3, spare reach.** `make g140-spare-reach` on J3 finds two
  CRC-16 data registers of the checker (u_packet_checker.u_crc16_unit.data_crc[1]
  and [8]) beyond their reach at budgets of 0.282 and 0.292 ns; trial J1's
  table gave them 0.893 and 0.895 ns. A clk change at these registers must
  be timed after its route.
- **Release 2.3, routing.** The global route of J3 left 49 gcells over
  capacity on the lower stimulus channel, 48 of them on its SRAM pin rows,
  and the detailed route reached no violation after 14.5 minutes. The same
  RTL with 2.2's spare table (run J2) ended with 10 violations there.
- **Release 2.3, what stays.** A lane burst whose cap_valid rises by
  DESKEW_DEPTH + 2 (D-PHY) or + 4 (C-PHY) cycles after a dropped burst's
  lanes is under way at the drop and discarded, so a burst whose lanes all
  rise by then is lost without a count, and a lane that alone rises by then
  stays one burst apart; 2.2 gives the same (plan, section 17.1). The
  outcomes of release 1.0's deskew listed in plan section 16.1 stay, and a
  burst that began with RX_EN 0 takes one of the two received-VC records.
  The review's RD-4 case at C-PHY alignment 0 with 0, 7 or 14 preamble
  symbols is not sent by the bench (design review, section 13).
- **Release 2.2, fault kept.** Release 2.2's capture numbers the lanes'
  bursts apart from the deskew after a dropped burst and at a C-PHY
  deadline, so an APPLY of RX_EN there can give the lanes of one burst
  different decisions. 2.2 keeps this while it stays as laid out, and 2.3
  mends it.
- **Releases 2.0 to 2.3, starting utilization.** The specification
  asks 53 % at the start with each region at most 60 % (plan, section
  7.2). Release 2.0 departs from it on purpose in its smaller outline, at
  60.8 % with the centre at 68.3 % and the south band at 64.6 % (plan,
  section 14). The repairs add cells in the same outline: 2.1 places at
  62.9 %, 70.2 % and 67.2 % (run D4) and 2.2 at 64.2 %, 71.8 % and
  68.7 % (run H2), and 2.3 at 63.3 %, 70.7 % and 67.7 % (run J3), beyond
  the limits listed for 2.0's departure (61 +/- 1 %, centre 70 %, band
  66 %). All four miss the specification's figures. The utilization and
  layout checks hold each release to bounds around its own release layout
  (`flow/compact_layout_limits.tcl`, `flow/repair_layout_limits.tcl`,
  `flow/receive_layout_limits.tcl`, `flow/decision_layout_limits.tcl`),
  which catch a placement that moves and are no target (plan, sections
  14.3, 15.3, 16.3 and 17.3).
- **Release 2.2, margins and cells.** The repair adds 62 registers and
  about 11,300 um2 of placed cells to 2.1's. The worst setup path is the
  checker's CRC-16 (+0.292 ns at out_crc[2]). The flow's own timing at
  global routing reads -1.09 ns from test_mode through the scan reset
  bypass to the core reset pins, a path that sign-off holds constant in
  both modes. 2.2 holds 675 hold cells, 292 of them on SRAM inputs, against
  2.1's 1,134 and 771, and draws 73.674 mW against 2.1's 74.093 mW, both
  typical-corner estimates.
- **Release 2.1, port skew.** 0.147 ns at the slow corner against the goal
  of 0.10 ns (u_cphy_mapper0.out_symbols[1] at 1.612 ns against the clk
  mean of 1.466 ns), within the locked bar of 0.5 ns; 0.080 ns at the fast
  corner. 2.1 keeps 2.0's clock methods and the same cause limits it.
- **Release 2.1, what the repair leaves.** The deskew and the checker still
  take PHY_SEL as it stands, so on receive the rule stands that the PHY is
  changed only while no burst is under way (interface, section 4.2). This
  holds for 2.2 too. TX_LINES counts a line 9 cycles before its burst leaves
  the lanes. The bench does not send a PHY change inside an 8-cycle gap,
  which the bus cannot place with certainty, and the 2.1 tests would pass
  an RX_EN decision up to 1.5 cycles late.
- **Releases 2.1 and 2.2, extra-rule DRC.** `make check-view-drc` ran the
  kit's 862 rules with its extra rules on 2.1's GDS and found no marker (run
  D5), with the SRAMs as black boxes and density unchecked, and found none on 2.2's GDS either (run H3, 16
  minutes on six cores).
- **Release 2.0, port skew.** 0.265 ns at the slow corner against the goal
  of 0.10 ns, within the locked bar of 0.5 ns. Sign-off takes it against the
  mean of every register on the clock, and in 2.0 the port registers stand
  later than the rest of the tree, where in 1.4 the two means stood close.
  Five attempts after 1.4's method (0.232 ns in run C2) moved the port
  groups on the extracted wires; the best came to 0.162 ns (C6), but it fed
  a clock gate from a trunk net whose edge then read 0.584 ns with its free
  load, and its SRAM lead at u_stim1_bank1 stood at 0.172 ns against
  0.35 ns, so the release keeps 1.4's method (records C2 to C7).
- **Release 2.0, outline.** Its outline departs on purpose from the
  specification's outline fixed at 1.0's RTL freeze (plan, section 14),
  and 1.0 to 1.4 keep theirs.
- **Release 2.0, margins and cells.** The SRAM read path sets the setup
  slack (+0.317 ns at u_stim0_bank1.dout_q[1]). The flow's timing at global
  routing reads sign-off's 100 worst endpoints a median of 0.054 ns
  optimistic. 2.0 holds 1,533 hold cells, 917 of them on SRAM inputs,
  against 1.4's 941 and 608, whose cause was not traced, and its clock tree
  is deeper, so it draws 73.125 mW against 1.4's 72.359 mW, both
  typical-corner estimates.
- **Release 2.0, extra-rule DRC.** `make check-view-drc` ran the kit's 862
  rules with its extra rules on 2.0's GDS and found no marker, with the
  SRAMs as black boxes and density unchecked.

- **Release 1.4, bench period.** At `+period_ns=7.143` the locked bench
  rounds each half period to 1 ps and runs at 7.144 ns, slower than the
  grade. There the first trial of reset_release lets rst_n rise on a clk
  edge, which the reset synchronizer takes while the bench counts from the
  next one, and the run fails (run G1). Every bench run of 1.4, sign-off's
  and the project's, therefore runs at `+period_ns=7.1429`, which the bench
  applies as 7.142 ns and all 16 runs pass. The design description times the
  layout at 7.143 ns. The failing run stands in `signoff/pending`.
- **Release 1.4, margins.** The bank output registers set the setup slack
  (+0.320 ns at u_exp1_bank0.dout_q[55]), with the SRAM clock 0.423 ns ahead
  of them at the slow corner. The flow's timing at global routing reads
  sign-off's 100 worst endpoints, mostly these, a median of 0.048 ns
  optimistic (`make correlation`; 1.3.1: 0.023 ns). The slowest data pin
  switches in 0.979 ns against the bound of 1.0 ns, a fill data register's
  input from the fill port's driver. The power is a typical-corner estimate.
- **Release 1.4, spares.** 87 clusters hold the spares, against 71 in 1.3.1:
  each register's reach comes from its own slack with each clock's budget
  capped at 1.3.1's, and 19 clusters are added for kinds other than NAND2
  where registers with little slack stand. The bank output and CRC-16 state
  registers (544) are left out, and a clk change there must be timed after
  its route (plan, section 13.6).

- **Release 1.3.1, open.** Power is 62.350 mW against the goal of 62.0 mW,
  and port skew 0.139 ns against 0.10 ns, each after three attempts (runs N1
  to N6). The 1.0 ns bound drives the long fill data nets through
  447 more inverters than 1.3 (+1.1 mW), and the clock repair and port trim
  add about 0.6 mW, against 0.5 mW that the sharper clock edges save in the
  flip-flops. The port registers sit in gated subtrees and the ungated
  tree at different depths, and after routing the late ones can only be
  brought forward by moving them, which loads the leaf they join.
- **Release 1.3.1, utilization.** The starting utilization came out at
  54.1 % with the centre region at 60.2 %, against the project's window of
  52 to 54 % and 60 % (`make utilization`, a listed miss of run N7). The
  transition repair adds its buffers from placement on, as the plan asks.
- **Release 1.3.1, estimates.** The flow's wire figures are fitted to 1.3's
  extraction; on 1.3.1 the flow's global-route timing of sign-off's 100
  worst endpoints was within a median of +0.023 ns of sign-off's (8 of 100
  more than 50 ps optimistic), where 1.3's single factor gave +0.294 ns (65
  of 100), and its slowest clock edge read 0.196 ns against sign-off's
  0.181 ns (`make correlation`).

- **Size.** The cells came out smaller than the plan's estimate, so the
  placed count is 26,127 without the spares against about 31,000, with
  DESKEW_DEPTH at 16, the top of its range. No logic is added to reach a
  size.
- **Spares.** Release 1.3 holds 93 clusters, 7.3 % of the placed cells,
  because its clk slack of 0.472 ns in the table that sets the reach is
  below 1.1's 0.563 ns and shortens every reach (plan, section 11.4). XOR2
  and OAI21 exist only at drive 1 and reach 85 and 80 um on clk, less than
  the clusters' spacing; a clk change beyond that is synthesized without
  them.
- **Power** is an estimate: the SRAM views give each access a fixed energy,
  and the activity comes from a simulation without delays.
- **Coverage.** The frame number's wrap from 0xFFFF to 1 is excluded, since
  it needs 65,535 frames and the bench may not set the counter; three other
  points of the deskew and checker are not reached (`doc/design_review.rst`,
  section 5).
- **Mutants.** The survivors are judged indistinguishable from the design
  with legal stimulus, with the reasoning in `doc/design_review.rst`
  (section 5). On 2.2 one survivor sits in a burst record of the deskew
  that only lane bursts without a word reach, whose outcome is one of the
  deskew's that stay (section "What is closed and open"). The
  draw holds no mutant of the IRQ_TEST logic, which 21 faults planted in
  copies of the 1.2 RTL cover instead (section 7). `make irq-test-faults`
  runs them, and the bench check that each fault names reports all 21.
- **Release 1.1 limits.** The filter judges an untrusted header by the VC as
  it arrived, and the deskew keeps the received VC for two bursts; both
  limits are stated in the specification (section 4.4). One case of the
  review, a dropped burst of another VC whose lane 0 starts two or more
  cycles late, is not sent by the bench (`doc/design_review.rst`, section 6).
- **Release 1.2 review.** The spare placement checks via access on each pin
  but not other nets' Metal1 over a spare (review case R-4); sign-off's
  routing, drc and lvs on the base stand in. IRQ_TEST at the same edge as a
  frame event is not sent by the bench.
- **Release 1.3, open.** One row stands in `signoff/pending`: in run L6 the
  port arc check failed the 1.3 timing models on the transmit ports' early
  clock-to-output at the slow corner, by up to 53.6 ps against its 1 %
  (`make views`, 7 of 8 checks passed). The fault was in the check, which
  read the least-slack path at each output instead of the earliest arrival.
  With the check corrected, the same views pass it. The abstract is
  byte-equal to 1.2's but for the antenna figures of its pins, which follow
  the new wiring behind each pin and cannot stay those of 1.2 in a new
  layout; the pin order is byte-equal.
- **Release 1.3, margins.** The SRAM clock of u_stim0_bank1 leads its output
  registers by only 7 ps at the fast corner with the 5 % derate (1.2: 47
  ps). The clock skew and port skew are higher than 1.2's, within their
  limits, since the tree's slew aim was raised and the gates stand at their
  sinks. The port proof of the line buffers rests on its own model of the
  kit's clock gate and leaves the SRAM inputs free, so it does not show them
  equal between the releases. The tree probes that chose the slew aim rest
  on estimates (`runs/l1_power.rst`).

## Release 2.3

Release 2.3 is release 2.2 with its RX_EN decision moved from the capture
into the deskew (plan, section 17). Release 2.2's capture numbers each
lane's bursts itself, and in two cases with legal input its numbers part
from the deskew's, so that a later APPLY of RX_EN gives the lanes of one
burst different decisions. Release 2.2 keeps this fault while it stays as
laid out. The cases and the mend are listed below.

| Case at the ports (2.2) | Mend (2.3) |
|---|---|
| A lane burst that begins just after a dropped burst's deadline keeps a capture number from before the drop: RX_OVERRUNS 2 where one burst was dropped, and bursts lost after an APPLY of RX_EN 55 to 80 cycles later | the deskew takes RX_EN at the first word of each burst's first lane and keeps it in the burst's record, so every lane burst takes the decision of the burst it is merged into |
| On C-PHY a trio whose first word comes DESKEW_DEPTH cycles late, while its cap_valid rose DESKEW_DEPTH + 1 cycles late, skips the burst in the capture: RX_OVERRUNS 1 in a stream with no drop, and the bursts after an APPLY merged from the wrong lane bursts | the same; the deadline is the deskew's, timed from first words |

- The RTL repair is `eco/rtl_2.3.patch`, applied after the five earlier
  RTL patches. The capture no longer looks at RX_EN. A burst that began
  with RX_EN 0 gives the checker no word, count or event, a drop counts
  when the dropped burst or a later burst it discards began with RX_EN 1,
  and a C-PHY code error counts with the decision of the burst its word is
  written under (plan, sections 4.1 and 4.4). The last two rules came from
  the review of the change (design review, section 13). 2.3 holds 6,380
  registers, 44 fewer than 2.2.
- The bench patch `eco/tb_2.3.patch` adds rx_enable_restart and
  rx_enable_deadline to the skew run and rx_enable_drop and
  code_error_decision to the errors run. `make decision-bench-faults` runs
  them on 2.2's RTL, where each fails under its own name, and its case on
  2.3's, where all pass.
- A burst now takes RX_EN 4 clk edges later on D-PHY than in 2.2, and on
  C-PHY at its first trio's first word, 8 edges later for the burst of
  plan section 3.5 with one preamble word. With RX_EN at 0 the lane units
  and the deskew run on the capture traffic, which no power run measures.
- `make decision-gds` lays 2.3 out afresh by 2.2's flow in 2.0's
  floorplan, with its spares from the slack of trial J1
  (`flow/decision.mk`, runs J1 to J3). Its layout bounds
  (`flow/decision_layout_limits.tcl`) are 63 +/- 1 %, centre 71 % and band
  68 %, set around J3, and no target.
- `signoff/csi2_pec_decision.toml` keeps 2.2's ports, pin shapes, pin order
  and outline, which are 2.0's, and 2.2's goals.

The figures of releases 2.2 and 2.3 are compared below, from runs H2 and
J3, at 7.143 ns.

| Figure, slow corner unless named              | 2.2 (H2)             | 2.3 (J3)             |
|-----------------------------------------------|----------------------|----------------------|
| Utilization at placement, whole and centre    | 64.2 %, 71.8 %       | 63.3 %, 70.7 %       |
| South band and channels at placement          | 68.7 %, 44 to 45 %   | 67.7 %, 43 to 44 %   |
| Global route overflow (flow)                  | none                 | 49, on the lower stimulus channel; detailed route clean |
| Setup and hold slack                          | +0.292, +0.065 ns    | +0.285, +0.059 ns    |
| Port skew (goal 0.10 ns)                      | 0.069 ns             | 0.309 ns, open       |
| Least SRAM lead, slow and fast                | 457, 181 ps          | 404, 157 ps          |
| Hold cells, on SRAM inputs                    | 675, 292             | 1,737, 464           |
| Slowest clock edge, data transition           | 0.191, 0.80 ns       | 0.331 (missed), 0.915 ns |
| Power, typical (estimate)                     | 73.674 mW            | 74.097 mW            |
| IR drop                                       | 0.207 %              | 0.248 %              |
| Spare clusters                                | 80                   | 70                   |
| Wire length                                   | 2,261,900 um         | 2,284,700 um         |

![clock tree of release 2.3 by gating domain](doc/clock_tree.png)

![routing congestion of release 2.3 at global routing](doc/congestion.png)

## Release 2.2

Release 2.2 is release 2.1 with two faults of the receive path mended
(plan, section 16). Both appear when a lane runs several bursts ahead of a
slower one. The second is in the RTL of release 1.0, so every release up to
2.1 carries it, and 2.1 keeps both while it stays as laid out. The faults
and their mends are listed below.

| Case at the ports (2.1) | Mend (2.2) |
|---|---|
| An APPLY of RX_EN while more than two bursts are in flight gives a slow lane's bursts the decision of a later burst, so bursts are lost without a count, or an overrun drops the rest of the stream | the capture keeps one RX_EN decision for each burst number, up to DESKEW_DEPTH / 2 bursts, and each lane counts its own bursts |
| A lane missing in a burst that began while two earlier bursts were collected leaves the burst without a deadline, so it merges the lane's next burst into it, or vanishes uncounted | the deskew keeps a record for each of DESKEW_DEPTH / 2 + 1 bursts, its age from its own first word and whether its first lane gave a second word |

- The RTL repair is `eco/rtl_2.2.patch`, applied after the four earlier
  RTL patches, and the bench patch `eco/tb_2.2.patch` adds one test a fault
  (rx_enable_bursts, burst_deadline) to the skew and errors runs. `make
  receive-bench-faults` runs them on 2.1's RTL, where each fails under its
  own name, and its case on 2.2's, where both pass. rtl/, tb/ and the
  earlier patches stay as released.
- `make receive-gds` lays 2.2 out afresh by 2.1's flow in 2.0's floorplan,
  with its spares from 2.2's own slack table (`flow/receive.mk`, runs H1
  and H2). 2.2 holds 62 registers more than 2.1, and its layout bounds
  (`flow/receive_layout_limits.tcl`) are 64 +/- 1 %, centre 72 % and band
  69 %, set around H2, and no target.
- `signoff/csi2_pec_receive.toml` keeps 2.1's ports, pin shapes, pin order
  and outline, which are 2.0's, and 2.1's goals.

At the ports 2.2 differs from 2.1 in the two cases (plan, section 16.1).
Release 2.2 keeps one fault of its capture, which release 2.3 mends
(section "Release 2.3"). The figures of
releases 2.1 and 2.2 are compared below, from runs D4 and H2, at 7.143 ns.

| Figure, slow corner unless named              | 2.1 (D4)             | 2.2 (H2)             |
|-----------------------------------------------|----------------------|----------------------|
| Utilization at placement, whole and centre    | 62.9 %, 70.2 %       | 64.2 %, 71.8 %       |
| South band and channels at placement          | 67.2 %, 43 to 45 %   | 68.7 %, 44 to 45 %   |
| Global route overflow (flow)                  | none                 | none                 |
| Setup and hold slack                          | +0.244, +0.062 ns    | +0.292, +0.065 ns    |
| Least SRAM lead, slow and fast                | 413, 151 ps          | 457, 181 ps |
| Hold cells, on SRAM inputs                    | 1,134, 771           | 675, 292 |
| Port skew (goal 0.10 ns)                      | 0.147 ns             | 0.069 ns             |
| Slowest clock edge, data transition           | 0.172, 0.86 ns       | 0.191, 0.80 ns |
| Power, typical (estimate)                     | 74.093 mW            | 73.674 mW            |
| IR drop                                       | 0.178 %              | 0.207 %              |
| Cells placed, without fill                    | 28,515               | 28,745 |
| Spare clusters                                | 83                   | 80                   |
| Wire length                                   | 2,275,100 um         | 2,261,900 um         |

## Release 2.1

Release 2.1 is release 2.0 with four faults of the RTL mended (plan,
section 15). They are in the RTL of release 1.0, so releases 1.0 to 2.0
carry them and keep them while they stay frozen. The faults and their
mends are listed below.

| Case at the ports (2.0) | Mend (2.1) |
|---|---|
| A CLEAR within a cycle of a mismatch leaves the FAIL registers with a word from before the CLEAR, or empty while RX_MISMATCH counts | the checker takes the FAIL record at the edge at which RX_MISMATCH counts the word, from a copy of the compared word |
| An APPLY of PHY_SEL or TX_EN in the last cycles of a transmit gap sends one PHY's burst on the other's lanes, or counts and releases a line that is never sent | the burst's PHY is taken with its other fields at the end of the blanking and travels with every word to the lane enables; TX_EN acts in the sequencer alone |
| After a PHY change between bursts the gap is HBLANK + 1 or HBLANK - 1 | both lane layers have two register stages |
| An APPLY of RX_EN while a burst arrives drops a skewed burst as an overrun or cuts a long one with a length error | RX_EN is taken once a burst, at the first word of its first lane, and the aligners and decoders no longer follow it |

- The RTL repair is `eco/rtl_2.1.patch`, applied after the three earlier
  RTL patches, and the bench patch `eco/tb_2.1.patch` adds one test a fault
  (clear_fail_record, tx_config_change, tx_phy_gap, rx_enable_change) to the
  byte_errors, dphy_frame, cphy_frame and skew runs. `make
  repair-bench-faults` runs them on 2.0's RTL, where each fails under its
  own name, and its case on 2.1's, where all pass. rtl/, tb/ and the earlier
  patches stay as released.
- `make repair-gds` lays 2.1 out afresh by 2.0's flow in 2.0's floorplan,
  with its spares from 2.1's own slack table and the tree built of buffers
  alone (`flow/repair.mk`, runs D1 to D4). 2.1 holds 252 registers more, and
  its layout bounds (`flow/repair_layout_limits.tcl`) are 63 +/- 1 %,
  centre 71 % and band 68 %, set around D4. They are no target: 2.1 misses
  the specification's starting utilization (section "What is closed and
  open").
- `signoff/csi2_pec_repair.toml` keeps 2.0's ports, pin shapes, pin order
  and outline, and 2.0's goals.
- 2.1 is a new layout and needs none of the layout ECO, spare and
  metal-only scripts of releases 1.1 and 1.2, while their RTL and bench
  patches are part of its sources.

At the ports 2.1 differs from 2.0 in the four cases alone, and in one cycle
more from the end of a blanking to a D-PHY burst (10 cycles before tx_valid
rises on both PHYs). The figures of releases 2.0 and 2.1 are compared below,
from runs C7 and D4, at 7.143 ns.

| Figure, slow corner unless named              | 2.0 (C7)             | 2.1 (D4)             |
|-----------------------------------------------|----------------------|----------------------|
| Utilization at placement, whole and centre    | 60.8 %, 68.3 %       | 62.9 %, 70.2 %       |
| South band and channels at placement          | 64.6 %, 41 to 45 %   | 67.2 %, 43 to 45 %   |
| Global route overflow (flow)                  | none                 | none                 |
| Setup and hold slack                          | +0.317, +0.062 ns    | +0.244, +0.062 ns    |
| Least SRAM lead, slow and fast                | 493, 202 ps          | 413, 151 ps |
| Hold cells, on SRAM inputs                    | 1,533, 917           | 1,134, 771 |
| Port skew                                     | 0.265 ns             | 0.147 ns             |
| Slowest clock edge, data transition           | 0.187, 0.941 ns      | 0.172, 0.86 ns |
| Power, typical (estimate)                     | 73.125 mW            | 74.093 mW            |
| IR drop                                       | 0.256 %              | 0.178 %              |
| Cells placed, without fill                    | 28,518               | 28,515 |
| Spare clusters                                | 89                   | 83                   |
| Wire length                                   | 2,197,000 um         | 2,275,100 um         |

## Release 2.0

Release 2.0 is release 1.4 in a die of 2,239,710 um2, 6.3 % smaller
(plan, section 14). Its layout is run C7's (`runs/c2_layout.rst`). Record
C0 and C1 (`runs/c1_floorplan.rst`) read 1.4's placement by unit and region
before any change and judged six trials of three floorplans at 2.24 mm2 at
placement and global route:

- The macro columns are shorter than 1.4's: the top banks meet the north
  core edge and the two pairs of a column stand 4 um apart back to back,
  which gives the south band 26.5 um. The keep-outs keep 4 um on the pin
  side, 10 um towards the band and 20 um towards the centre, and the
  channels 73.26 um.
- At 1.50:1 (3,780 sites by 317 rows) the lower stimulus channel overflowed
  at its SRAM pin rows in every trial, 9 to 108 global route cells,
  whatever the channel's fill. At 1.56:1 (3,852 sites by 311 rows) with a
  channel density cap of 40 % the global route had no overflow, setup held
  (+0.071 ns at global route) and the centre placed at 68.3 %. That is
  floorplan B, in `flow/compact.mk`.
- `make utilization` and `make check-layout` read each outline's limits
  from a file with their reasons: `flow/layout_limits.tcl` for 1.0 to 1.4
  (1.4 still reports 54.0 % against 53 +/- 1 %) and
  `flow/compact_layout_limits.tcl` for 2.0 (61 +/- 1 %, centre 70 %, south
  band 66 %, channels 50 %, lowest SRAM 250 um up, the bounds of its
  departure from the specification's 53 %). Each fails on a planted
  placement outside its limits (`utilization-limits-case`,
  `check-layout-limits-case`).
- `make compact-gds` builds the layout under `build/csi2_pec_compact` with
  1.4's constraints and clock methods, spares placed from the slack of a
  2.0 layout (`make compact-spare-slack`), and each SRAM's lead checked on
  extracted wires after routing.
- `signoff/csi2_pec_compact.toml` includes the locked 140 MHz limits and
  1.4's modes and design description, keeps 1.4's ports and pin order, and
  sets the goals of a die of at most 2,240,000 um2, at most 75.0 mW, 1.4's
  workload and 0.10 ns of port skew.

The figures of releases 1.4 and 2.0 are compared below, from runs G6 and
C7, at 7.143 ns.

| Figure, slow corner unless named              | 1.4 (G6)             | 2.0 (C7)             |
|-----------------------------------------------|----------------------|----------------------|
| Die, core (um)                                | 1,888.32 x 1,266.30, 1,868.16 x 1,243.62 | 1,869.12 x 1,198.26, 1,848.96 x 1,175.58 |
| Utilization at placement, whole and centre    | 54.0 %, 59.6 %       | 60.8 %, 68.3 %       |
| South band and channels at placement          | 55.3 %, 43 to 46 %   | 64.6 %, 41 to 45 %   |
| South band and channels after routing         | 59.9 %, 53 to 63 %   | 70.7 %, 52 to 63 %   |
| Utilization after routing, whole and centre   | 60.4 %, 66.0 %       | 68.7 %, 76.0 %       |
| Global route overflow (flow)                  | 2 cells, cleared by detailed routing | none |
| Setup and hold slack                          | +0.320, +0.065 ns    | +0.317, +0.062 ns    |
| Worst setup: SRAM read, CRC-16                | +0.320, +0.531 ns    | +0.317, +0.405 ns    |
| Least SRAM lead, slow and fast                | 423, 166 ps          | 493, 202 ps          |
| Hold cells, on SRAM inputs                    | 941, 608             | 1,533, 917           |
| Clock buffers, clk levels, clk latency        | 1,670, 7 to 10, 1.479 ns | 1,422, 8 to 13, 1.629 ns |
| Clock skew among registers, with SRAM pins    | 0.592, 0.912 ns      | 0.682, 1.089 ns      |
| Port skew                                     | 0.094 ns             | 0.265 ns             |
| Slowest clock edge, data transition           | 0.190, 0.979 ns      | 0.187, 0.941 ns      |
| Power, typical (estimate)                     | 72.359 mW            | 73.125 mW            |
| IR drop                                       | 0.237 %              | 0.256 %              |
| Cells placed, without fill                    | 27,956               | 28,518               |
| Spare clusters                                | 87                   | 89                   |
| Wire length                                   | 2,244,290 um         | 2,197,000 um         |

## Release 1.4

Release 1.4 is commit 106b691, whose layout equals that of run G6 and which
run G7 built and signed off from a clean clone (`runs/g7_release.rst`);
later commits change the flat constraint views' reasons, a view case,
documents and records only. It is a 140 MHz grade of release 1.3.1 and a
drop-in for the ASIC (plan, section 13). Record G0 (`runs/g0_grade.rst`) timed 1.3.1's layout at
7.143 ns with sign-off's parasitics and effective constraints before any
change: 32 CRC-16 endpoints failed (-0.236 ns, 17 levels of drive-1 XOR),
the bank output registers kept +0.090 ns behind a 0.224 ns SRAM lead, and
the configuration gate's enable, which no crossing exception covered, was
timed against the periods' nearest edges (+0.810 ns at 7.143 ns, -0.886 ns
at 7.5 ns). Runs G1 to G6 (`runs/g1_layout.rst`) built the grade:

- `constraints/csi2_pec_140.sdc` and `csi2_pec_140_shift.sdc` take the core
  period from one variable and list the receiving pin of every crossing,
  the gate enable among them, in `csi2_pec_140_crossings.sdc`. `make
  crossing-coverage` walks the netlist from every clk and hclk register and
  fails on a crossing that no exception covers; it fails on 1.3.1's own
  constraints and on a planted path from an hclk flop into a core flop.
  The constraints of 1.0 to 1.3.1 are unchanged, and their records give the
  gate enable's slack at sign-off (`make gate-enable-slack`).
- `make g140-gds` builds the layout under `build/csi2_pec_140` with the
  settings of `flow/g140.mk`: synthesis at 7.143 ns at high effort (no RTL
  change was needed), density 0.57, SRAM clocks fed from the net of the
  bank's output gate or above it, port registers grouped by bus at the
  tree and brought to their clock's mean, and after routing the port
  registers outside the groups trimmed on extracted wires.
- Spares by each register's own reach, the bank output and CRC-16 state
  registers left out and listed (`make g140-spare-slack`, `g140-spare-reach`
  and its case).
- `signoff/csi2_pec_140.toml` includes the locked 140 MHz limits, keeps
  1.3.1's ports, pins, pin order and outline, and sets the goals of at most
  75.0 mW, the workload of run G2 and 0.10 ns of port skew.

The figures of releases 1.3.1 and 1.4 are compared below, from runs N7 and
G6, at 8.333 and 7.143 ns.

| Figure, slow corner unless named              | 1.3.1 (N7)           | 1.4 (G6)             |
|-----------------------------------------------|----------------------|----------------------|
| Setup and hold slack                          | +0.954, +0.062 ns    | +0.320, +0.065 ns    |
| CRC-16 worst, at 7.143 ns                     | -0.236 ns            | +0.531 ns            |
| Bank output worst, at 7.143 ns                | +0.090 ns            | +0.320 ns            |
| Fill ready, lines_owed, at 7.143 ns           | +0.153, +0.188 ns    | +0.998, +0.702 ns    |
| Configuration gate enable                     | timed as synchronous | under its crossing exception |
| Least SRAM lead, slow and fast                | 224, 93 ps           | 423, 166 ps          |
| Hold cells, on SRAM inputs                    | 1,126, 692           | 941, 608             |
| Clock buffers, clk levels, clk latency        | 1,472, 7 to 10, 1.499 ns | 1,670, 7 to 10, 1.479 ns |
| Clock skew, port skew                         | 0.319, 0.139 ns      | 0.592, 0.094 ns      |
| Slowest clock edge, data transition           | 0.180, 0.763 ns      | 0.190, 0.979 ns      |
| Power, typical (estimate)                     | 62.350 mW at 120 MHz | 72.359 mW at 140 MHz |
| IR drop                                       | 0.204 %              | 0.237 %              |
| Cells placed, without fill                    | 27,552               | 27,956               |
| Spare clusters, spare flops                   | 71, 142              | 87, 174              |
| Starting utilization, centre                  | 54.1 %, 60.2 %       | 54.0 %, 59.6 %       |

Power rises as the clock, from the SRAMs (+4.42 mW) and flip-flops
(+3.54 mW) above all; the clock buffers add 0.89 mW and the data buffers
0.76 mW (`make g140-power-split`).

![clock tree of release 1.4 by gating domain](doc/clock_tree_1.4.png)

## Release 1.3.1

Release 1.3.1 is commit 27926d3, whose layout run N7 built from a clean
clone of 303320e (`runs/n7_release.rst`); later commits change documents,
the recorded figures and the wording of the pending rows only. It is a
layout revision of release 1.3 with its function, RTL, bench, outline,
macros, pins and pin order (plan, section 12). It would
replace 1.3 at the next base-layer spin. Record N0 (`runs/n0_cause.rst`)
traced 1.3's slow clock edge to its root net, 3,732 um of wire and seven
loads on one buffer with an SRAM feed hanging on it, and found the view miss
of 1.3 to be the port arc check's fault, which is mended. Runs N1 to N6
(`runs/n1_clock_network.rst`) built the new clock network:

- `make lpb-layer-rc` fits each routing layer's resistance and capacitance
  to sign-off's slow extraction of 1.3 (`scripts/layer_rc.py`), and the flow
  uses these figures from the first stage on.
- `constraints/csi2_pec_lpb.sdc` bounds every transition at 1.0 ns, so the
  flow repairs the long data nets from placement on. Sign-off holds the same
  bound (`max_slew_ns = 1.0`).
- `make lpb-gds` builds the layout under `build/csi2_pec_lpb` with the
  settings of `flow/lpb.mk`: a buffer beside each clock pin, SRAM clock
  feeds from the side of the SRAM's clock pin with a repeater beside a far
  trunk point, one free load on every clock net, every clock net held to
  0.22 ns on full global routes with the free load taken on trunk nets, and
  port registers trimmed to their clock's mean after detailed routing on
  wires extracted as sign-off extracts them, with hold repaired after.
- `make lpb-tree-probe` and the clock and power probes judge tree settings
  at global routing; `make correlation` sets the flow's timing beside
  sign-off's.
- `make clock-edges` holds every pin of the clk and hclk networks to 0.25 ns
  in both modes at every corner on sign-off's parasitics, `make sram-clock`
  with `SRAM_MIN_LEAD=0.040` each SRAM clock to a 40 ps lead, and `make
  lp-trial-count TRIAL_EDGE=1` every trunk net to 0.25 ns with the free
  load; their cases fail on release 1.3.
- `signoff/csi2_pec_lpb.toml` keeps 1.3's ports, pins, pin order and outline
  and sets the goals of at most 62.0 mW on 1.2's workload and 0.10 ns of
  port skew.

The figures of releases 1.2, 1.3 and 1.3.1 are compared below, from runs L6
and N7 (1.2's layout equals that of run E8, 1.3's that of L6); the data
transitions come from `make data-transitions` on the same layouts.

| Figure, slow corner unless named              | 1.2              | 1.3              | 1.3.1            |
|-----------------------------------------------|------------------|------------------|------------------|
| Slowest clock network edge                    | 0.241 ns         | 0.555 ns, clknet_0_clk | 0.180 ns, sram_clock_buffer_7/A |
| Slowest data transition, pins over 1.0 ns     | 2.334 ns, 656    | 2.493 ns, 717    | 0.763 ns, 0      |
| Clock skew, clk latency                       | 0.236, 1.446 ns  | 0.519, 1.683 ns  | 0.319, 1.499 ns |
| Port skew and its register                    | 0.077 ns         | 0.161 ns, fill_pointer | 0.139 ns, cap_valid_last[1] (goal 0.10) |
| Least SRAM lead, slow and fast                | 141, 47 ps       | 127, 7 ps        | 224, 93 ps |
| Setup and hold slack                          | +0.563, +0.084 ns | +0.541, +0.077 ns | +0.954, +0.062 ns |
| Hold cells, clock buffers                     | 1,434, 1,434     | 1,762, 1,390     | 1,126, 1,472 |
| Power, typical (estimate)                     | 65.496 mW        | 61.733 mW        | 62.350 mW (goal 62.0) |
| Cells placed, without fill                    | 26,830           | 28,173           | 27,552 |

The clock network costs more than 1.3's, and the 1.0 ns bound drives the
long fill data nets through 447 more inverters, against the power
that the sharper clock edges save in the flip-flops (`runs/n1_clock_network.rst`,
section 3). Power and port skew each missed their goal after three
attempts, and both stand in `signoff/pending` with the best figure and what
limits it.

![clock tree of release 1.3.1 by gating domain](doc/clock_tree_1.3.1.png)

## Release 1.3

Release 1.3 is commit 0b7c220 (run L6). It recovers 3.76 mW of
release 1.2's workload power with the function, abstract and limits of 1.2
(plan, section 11):

- `eco/rtl_1.3.patch`, applied after the locked 1.1 and 1.2 pairs by `make
  lp-source`, puts each bank's 64 output registers behind a clock gate of
  their own, enabled by a flop that holds the bank's read for one cycle, so
  that the gate passes edge 2 alone and an idle bank's registers draw no
  clock. The read path keeps its four cycles (`make read-latency`).
- `make buffer-proof` proves the line buffers of 1.3 equal to those of 1.2
  at their ports, every output in every cycle and rd_data whenever its
  read-valid is high, unbounded, with the SRAMs cut out; `make
  buffer-proof-case` sees it fail on gates that open one edge early. `make
  check-lp-bench` holds the 1.3 bench byte-equal to 1.2's.
- `make lp-gds` builds the layout from synthesis to GDS under
  `build/csi2_pec_lp`, with the settings of `flow/lp.mk` and its own
  `flow/lp_*.tcl` hooks: clock gates at their sinks' centroids, a tree by
  gating domain with one load free on every clock net (`make
  check-clock-room`), each SRAM clock on a buffer of its own from the
  ungated tree, spare clusters placed before the tree with their flops
  behind gates that the workload keeps closed, and wire capacitance raised
  to the extraction's for the repair after global routing.
- `make lp-trial-count` finds, in each row region and for each clock, what
  a metal-only change of one register needs within reach, and `make
  lp-spare-reach` holds every register to each spare kind's reach.
- `make lp-power-split` splits the instance tables of 1.2 and 1.3 by
  category and clock source (`scripts/power_split.py`).
- `signoff/csi2_pec_lp.toml` includes the locked limits, keeps 1.2's ports,
  pins, pin order and outline, and sets the goals of at most 62.0 mW and
  1.2's workload length.

The levers are compared with their budget below (`runs/l1_power.rst`).

| Lever                            | Planned  | Measured |
|----------------------------------|----------|----------|
| Bank output register gates       | 2.2 mW   | 1.97 mW  |
| Clock tree by gating domain      | 0.8 mW   | 1.49 mW  |
| Spare flops behind closed gates  | 0.6 mW   | 0.16 mW  |
| Hold cells, rest                 | none     | 0.15 mW  |
| Total                            | 3.6 mW   | 3.76 mW  |

The picture shows the clock nets of release 1.3 by gating domain: the
ungated clk tree, the eight bank output gates in the bank channels, the 64
deskew entries that the workload keeps closed, the checker's and the
builder's gates, the other clk gates and hclk.

## Release 1.2

Release 1.2 is commit 14f50c2 (run E8). It adds an interrupt self-test: a CMD
write with bit 4 (IRQ_TEST) sets IRQ_STATUS[3] at the edge that completes
the write with OKAY, and IRQ_ENABLE[3] lets it raise irq (interface,
sections 3.3 and 4.1 to 4.3). It is made in metal alone on the spare cells
of the release 1.2 base (plan, section 10), with the second pair of patches
in `eco/` applied after the 1.1 pair, which stays locked with `rtl/` and
`tb/`:

- `make metal-source` applies `eco/rtl_1.2.patch` and `eco/tb_1.2.patch`
  after the 1.1 pair to a copy under `build/metal/src`, and `make
  metal-synth` synthesizes it with the 1.0 script as the equivalence
  reference.
- `make metal-synth-spare` synthesizes the copy again with every logic cell
  that no spare cluster holds barred, and the patch against the 1.2 base
  netlist adds 40 gates and 2 registers, all of spare kinds (14 INV, 10 OR2,
  10 OAI21, 3 NAND2, 1 NOR2, 1 AND2, 1 AOI21, 2 flops).
- `make metal-layout` counts the patch by kind against the unused spares
  within the reach of each kind for the clock of the registers that each
  cell feeds, and stops before connecting anything on a shortfall or a full
  net (`metal-count-case`, `metal-room-case`). It then assigns each cell to
  a spare, joins the new flops' clocks to a leaf of their own clock source
  or through a spare leaf buffer, their resets and scan enables to nets
  with room and both to scan chain 7, routes only the changed nets with
  every other net held, checks antennas and times the changed paths, and
  writes the final database, DEF, netlist and GDS under
  `build/csi2_pec_metal`. It uses 43 spares in ten clusters.
- `make mask-list` XORs the 1.2 base and 1.2 GDS by layer and passes only
  when metal and via layers alone differ (`mask-list-case` plants an Activ
  shape). `make check-supply` holds the VDD and VSS wiring equal to the
  base's (`check-supply-case` moves a stripe).
- `signoff/csi2_pec_metal.toml` includes the locked limits, freezes ports,
  pins, pin order, outline and the base layers, and bounds the cells added,
  removed, moved and resized at 0 and the nets rerouted at 440.

The bench cases of the change sit in the registers, resets and reset_scan
runs, written from the interface description, and run on the patched RTL,
its synthesized netlist and the 1.2 final netlist.

## Release 1.2 base

The release 1.2 base is the final 1.1 database with spare cells added, so
that a later change can be made in metal alone (plan, section 9). `make
spare-layout` builds it under `build/csi2_pec_spare` in four steps that each
save a database (`flow/spare.mk`, `flow/spare_*.tcl`): the clusters are
placed in free fill sites with every 1.1 cell locked, their inputs are tied
and the spare flops clocked from leaves with room, only the tie nets and
those leaves are routed with every other wire held, and the rows are filled
again.

- 65 clusters of 17 spares (1,105 cells) and 325 tie cells lie in all six
  row regions, as `doc/spares.png` shows, and
  `build/csi2_pec_spare/spares.tsv` lists them.
- The reach of each kind on each clock is derived from 1.1's worst setup
  slack of that clock less 0.1 ns (`flow/spare_slack.txt`, `make
  spare-reach-table`). `make spare-reach` holds every register to it for
  each kind, and `make spare-reach-case` sees it fail with one cluster
  removed.
- `signoff/csi2_pec_spare.toml` freezes the 1.1 placement, ports, pins and
  outline, and bounds the cells added at 1,430 and the nets rerouted at 455.

![spare clusters of the release 1.2 base](doc/spares.png)

## Release 1.1

Release 1.1 is commit 952349a (run E7), and `make views RELEASE=1.1` still
writes its views. It adds CTRL[3] RX_VC_FILTER and
CTRL[7:6] RX_VC: with the filter on, the checker ignores packets of other virtual channels (specification, section
4.4). It is made as an ECO on the routed 1.0 database (section 8), because
`rtl/` and `tb/` of release 1.0 stay as released:

- `eco/rtl.patch` and `eco/tb.patch` are applied by `make eco-source` to a
  copy under `build/eco/src`, which `make eco-synth` synthesizes with the 1.0
  script as the equivalence reference.
- `make eco-patch` derives the netlist patch, 17 registers and 77 gates,
  against the routed 1.0 netlist (`scripts/eco_netlist.py`), and the size of
  the change, 94 cells, against the synthesized one.
- `make eco-layout` applies it to the 1.0 database in steps that each save a
  database (`flow/eco.mk`, `flow/eco_*.tcl`): new cells in free sites with
  every 1.0 cell locked, clock leaves and scan chains of each register's own
  clock, incremental routing of the touched nets, repair, fill, and the
  final database, DEF, netlist and GDS under `build/csi2_pec_eco`.
- `signoff/csi2_pec_eco.toml` includes the same locked limits, freezes ports,
  pins, pin order, outline and the placement of every 1.0 cell, and bounds
  the cells added, moved and removed and the nets rerouted.

`make signoff` rebuilds release 1.0 to GDS, applies the ECO and runs both
sign-off configurations and every project check on each layout, and `make
views` writes release 1.1's hand-off views from the ECO database into
`build/csi2_pec_eco/views/`. The kit's DRC with its extra rules ran on the
1.1 layout in a run of its own (`make check-view-drc`, 862 rules in 42
minutes in run E7) and found no marker. In run E7, `make views` passed its 8 checks
and the 18 faulty views of `make check-views-cases` each failed on release
1.1's views as expected.

## Release 1.0

Release 1.0 is commit 78e3473. From a clean checkout of it, `make signoff`
gave SIGNOFF PASS on 29 checks with all 12 project steps passing, `make views`
wrote the hand-off set and passed its 7 checks, and `signoff run
signoff/csi2_pec.toml --release` gave SIGNOFF PASS on 30 checks (run R8). The
1.0 layout is still rebuilt exactly by `make gds` from the released RTL and
scripts, and `make views RELEASE=1.0` writes its views.

## Hand-off views

`make views` writes the hand-off set of release 2.3 to
`build/csi2_pec_decision/views/`, and `make views RELEASE=2.2`, `2.1`,
`2.0`, `1.4`, `1.3.1`, `1.3` or `1.0` those of the earlier releases to
`build/csi2_pec_receive/views/`, `build/csi2_pec_repair/views/`, `build/csi2_pec_compact/views/`,
`build/csi2_pec_140/views/`, `build/csi2_pec_lpb/views/`,
`build/csi2_pec_lp/views/` and `build/csi2_pec/views/` (`RELEASE=1.2` and
`1.1` need those layouts, which `make signoff` no longer builds). In the H3
clone `make views` passed all 8 of its checks on release 2.2, and `make
check-views-cases` failed 19 of 19 faulty views as expected. The views of
2.3 were not built in this release's runs.
The 2.3 constraints are at 7.143 ns, with each crossing's reason carried
into the flat files, and its pin order is 2.0's, which sign-off's frozen
check holds. The views and the check that holds each to its final layout are listed below.

| View                              | Files                                     | Check                                      |
|-----------------------------------|-------------------------------------------|--------------------------------------------|
| GDS, SRAM layout merged           | `csi2_pec.gds`                            | equal to the signed-off GDS, 8 SRAMs, nothing on TopMetal2 |
| Abstract                          | `csi2_pec.lef`                            | 381 pins equal to the DEF, Metal1 to Metal5 closed, supplies on TopMetal1 |
| Pin order                         | `csi2_pec_pin_order.txt`                  | LEF order, sides and layers against the interface's table |
| Netlists                          | `csi2_pec.v`, `csi2_pec_physical.v`       | cell counts against the final DEF          |
| Parasitics                        | `csi2_pec_<corner>.spef`                  | byte-equal to the sign-off extraction      |
| Constraints, func and shift       | `csi2_pec_<mode>_<corner>.sdc`            | self-contained; slack equal to the project SDC's |
| Timing models, func and shift     | `csi2_pec_<mode>_<corner>.lib`            | one arc set per corner, equal across corners; port arcs within 1 % or 10 ps of the block's own timing |
| Power by corner                   | `csi2_pec_power.txt`                      | against sign-off's typical figure          |
| Bank map and read latency         | `doc/bank_map.rst`                        | `make read-latency` on RTL and routed netlist |
| Integration notes                 | `doc/integration.rst`                     |                                            |

## Repository

| Folder         | Contents                                                        |
|----------------|-----------------------------------------------------------------|
| `rtl/`         | SystemVerilog, one module per file                              |
| `tb/`          | reference model and self-checking testbench                     |
| `tests/`       | harnesses of the project's own checks; `cases/` holds the BMP and RAW frames made by `scripts/make_cases.py` and the bad inputs |
| `constraints/` | SDC by mode (func, shift) and the scan ports, release 1.3.1's transition bound, and release 1.4's constraints at 7.143 ns with its crossings by pin, which releases 2.0 to 2.3 keep |
| `eco/`         | the release 1.1 and 1.2 patches of the locked 1.0 RTL and bench, the release 1.3 RTL patch, and the release 2.1 to 2.3 RTL and bench patches |
| `formal/`      | the port proof of the release 1.3 line buffers against release 1.2's |
| `flow/`        | flow settings and hooks: floorplan, pins, grid, ties, scan, clock tree, routing; the release 1.1 ECO steps, the release 1.2 base's spare steps, the release 1.2 metal-only steps, release 1.3's settings and hooks (`lp.mk`, `lp_*.tcl`), release 1.3.1's (`lpb.mk`, `lpb_*.tcl`, the fitted layer figures), release 1.4's (`g140.mk`, `g140_*.tcl`, the spare slack table), release 2.0's (`compact.mk`, `compact_*.tcl`, its spare slack table), release 2.1's (`repair.mk`, its spare slack table), release 2.2's (`receive.mk`, its spare slack table), release 2.3's (`decision.mk`, its spare slack table) and each outline's layout limits |
| `scripts/`     | the project's own checks, counts and pictures                   |
| `signoff/`     | sign-off configuration, locked limits and pending items         |
| `doc/`         | specification, interface, design review, bank map, integration notes |
| `runs/`        | run table, run records and the recorded sign-off figures        |
| `tools/`       | the tool-specific make include, scripts and notes               |

## Tools

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 and the installed
`signoff` command, which is the project's sign-off: only its `SIGNOFF PASS`
counts as signed off. The synthesis, layout, simulation and equivalence tools,
their versions and the step each runs are given in `tools/README.rst`.

## Use

| Command        | Does                                                              |
|----------------|-------------------------------------------------------------------|
| `make ci`      | the test command: sign-off's lock, design and bench checks of 1.0, 1.3, 1.4, 2.1 and 2.2 on their sources, its lock and design checks of 1.3.1 and 2.0, whose sources and bench are 1.3's and 1.4's, and lock, design, bench, coverage and mutants of 2.3, the delivered release; then 2.3's flow through placement, its flow check with the 140 MHz constraints, its layout checks with its own bounds, equivalence of its placed netlist with its repaired RTL, and its early sign-off |
| `make place`   | synthesis, floorplan and placement                                |
| `make gds`     | the layout to GDS                                                 |
| `make signoff` | release 1.0 to GDS and releases 1.3, 1.3.1, 1.4, 2.0, 2.1, 2.2 and 2.3 by their own flows, then a whole sign-off run of each and the project's checks on each layout, eight releases side by side, each release's steps that read another's sign-off output after that run |
| `make views`   | after `make signoff`: release 2.3's hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, pin order, power) and their checks; `RELEASE=2.2`, `2.1`, `2.0`, `1.4`, `1.3.1`, `1.3` or `1.0` for those releases |
| `make lp-gds`  | release 1.3 from synthesis of its patched copy to GDS under `build/csi2_pec_lp` |
| `make lpb-gds` | release 1.3.1 from synthesis of the same copy to GDS under `build/csi2_pec_lpb` |
| `make g140-gds` | release 1.4 from synthesis of the same copy at 7.143 ns to GDS under `build/csi2_pec_140` |
| `make compact-gds` | release 2.0 from synthesis of the same copy at 7.143 ns to GDS under `build/csi2_pec_compact`; `COMPACT_FLOORPLAN` and `COMPACT_WORK` select a trial floorplan and its folder |
| `make compact-grt-timing` | a trial's worst setup and hold at global route, in functional mode |
| `make repair-gds` | release 2.1 from synthesis of its repaired copy at 7.143 ns to GDS under `build/csi2_pec_repair` |
| `make repair-bench-faults` | the four tests of the 2.1 bench on 2.0's RTL, each of which must fail under its own name |
| `make receive-gds` | release 2.2 from synthesis of its repaired copy at 7.143 ns to GDS under `build/csi2_pec_receive` |
| `make receive-bench-faults` | the two tests of the 2.2 bench on 2.1's RTL, each of which must fail under its own name |
| `make decision-gds` | release 2.3 from synthesis of its repaired copy at 7.143 ns to GDS under `build/csi2_pec_decision` |
| `make decision-bench-faults` | the four tests of the 2.3 bench on 2.2's RTL, each of which must fail under its own name |
| `make period-probe` | a sign-off run's layout timed at another clk period, endpoints by class |
| `make crossing-coverage` | every clk and hclk crossing of a layout checked against the exceptions |
| `make buffer-proof` | the port proof of the release 1.3 line buffers (about 20 minutes) |
| `make lp-power-split` | the power of releases 1.2 and 1.3 by category, from their sign-off runs (1.2's layout first) |
| `make eco-layout` | the release 1.1 ECO: patched sources, their synthesis, the netlist patch and the layout steps (outside `make signoff` and CI; last run in full at c6a86e7) |
| `make spare-layout` | the release 1.2 base: spare clusters on the routed 1.1 database (likewise) |
| `make metal-layout` | the release 1.2 metal-only change: patched sources, synthesis in spare kinds, the netlist patch and the layout steps on the 1.2 base (likewise) |
| `make mask-list` | the GDS layers that differ between the 1.2 base and 1.2 (likewise)    |
| `make check-supply` | the VDD and VSS wiring of 1.2 against the 1.2 base's, segment by segment (likewise) |
| `make check-view-drc` | the kit's DRC with its extra rules on the hand-off GDS (over half an hour) |

Stages redo when the content of their inputs changes. `build/` may be a link
to a folder outside the checkout.
