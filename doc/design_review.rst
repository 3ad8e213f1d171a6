.. ----------------------------------------------------------------------------
.. design_review.rst    review findings against the plan
.. ----------------------------------------------------------------------------

=============
Design review
=============

1 Findings
==========

Before design work began, the plan was reviewed independently of its
writing, with only the requirements and the plan as input. Each finding below
was shown by a failing case, and the plan was fixed before the RTL was
written. The last column names the bench run (``+test=NAME``) or the flow run
that covers the finding.

=====  ================================  ========  ================================  ============================
No.    Failing case                      Severity  Fix                               Covered by
=====  ================================  ========  ================================  ============================
DR-1   hresetn 5 ns after an apply       serious   far reset through a synchronizer  resets, reset_scan
       toggle: the core loads the                  blocks capture and toggle
       cleared bus; rst_n during a                 detection in the receiving half
       snapshot returns zeros with OKAY
DR-2   1-word line: buffer handed over   serious   complete only when the last word  line_lengths
       at fill_last, read and write of             has left the final write stage
       word 0 in one cycle
DR-3   aligner starting after the sync   serious   sync byte in bits [7:0] of each   dphy_frame
       byte puts the payload four bytes            lane's first word; payload word
       off the 64-bit words                        k is merged word k + 1
DR-4   throughput counted per packet     serious   figures over 32 back-to-back      workload
       hides a builder that waits for              lines, less the stated overhead;
       its fill                                    receive figure only when clean
DR-5   south band at 67 to 72 % at the   serious   consumers and registers moved     utilization script in P1,
       start                                       into the centre region            P3 and R3
DR-6   centre channel short of           serious   macro columns against the west    global route of R1 and R3,
       north-south tracks                          and east edges                    no overflow; congestion map
DR-7   depth 8 tolerates 7 cycles of     moderate  last lane's first word bypasses   skew
       skew                                        its FIFO
DR-8   a fifth read stage is invisible   moderate  RTL assertion, latency probe,     byte_errors, assertion
       at the ports                                errors at words 0, 511, 512 and   read_latency_four_cycles,
                                                   the last                          make read-latency
DR-9   depth chosen from the cell count  moderate  depth in the package, skew        skew
       changes the stated skew                     stated as depth x period
DR-10  estimate left out ties and        moderate  ties shared to fanout 8, tree     cell count by class in P1,
       fanout-8 buffering                          and repair buffers estimated      P3 and R3
DR-11  SRAM power taken at the slow      moderate  grid sized on typical energies    sign-off power and ir of R1
       corner                                                                        and R3
=====  ================================  ========  ================================  ============================

2 Second review
===============

A second reading of the plan found the cases below. Each holds for the plan
as it stood, and the specification now settles it.

=====  ================================  ========  ================================  ============================
No.    Failing case                      Severity  Fix                               Covered by
=====  ================================  ========  ================================  ============================
R2-1   the far-reset flag asserts        serious   held buses without reset, far     reset_scan
       asynchronously beside cleared               reset levels through two flops,
       data, so configuration flops                toggles seen two stages later
       load a mix of old, new and zero
R2-2   a late expected line shifts       serious   every long packet uses a line;    errors
       every later packet onto the                 a missed line releases the next
       wrong line                                  buffer unchecked
R2-3   a truncated line with good ECC    serious   expected length RX_WC compared    errors
       and CRC passes                              with WC; no compare beyond it
R2-4   after rst_n, capture and fill     moderate  sync search only after valid has  resets
       resume in mid-line                          been low; fills restart at the
                                                   first word of a line
=====  ================================  ========  ================================  ============================

3 Review of the changed plan
============================

The plan was reviewed again after the deskew, checker and crossing rules
changed during the build, from the requirements, the specification and the
interface alone. Each finding below was worked through by hand. Findings 3,
4 and 6 to 11 described behaviour that the RTL already had
and the specification had not stated, so only the text changed. Findings 1
and 2 were fixed in the specification and the RTL, and their tests fail on
the RTL before the fix. Findings 5 and 7 were fixed later, at the RTL
freeze, in the specification and the RTL, and their tests fail on the RTL
before that fix.

=====  ================================  ========  ================================  ============================
No.    Failing case                      Severity  Fix                               Covered by
=====  ================================  ========  ================================  ============================
R3-1   a lane that loses its sync, or    serious   a lane is missing DESKEW_DEPTH    skew, resets
       a reset released in mid-burst,              cycles after the burst's first
       leaves the per-lane burst                   word, a drop realigns every
       counts one apart until the                  lane, and after reset all lanes
       deskew's quiet clear                        arm together
R3-2   a burst dropped by overrun uses   serious   a dropped burst whose first lane  skew
       no expected line, so every later            gave two or more words uses a
       line meets the wrong buffer                 line
R3-3   an error event in every cycle     serious   none needed: each toggle level    errors
       toggles faster than hclk samples            is held six clk cycles and
                                                   events merge
R3-4   skew of DESKEW_DEPTH overruns     moderate  none needed: an empty FIFO        skew
       if only the first word bypasses             passes every word through
R3-5   a long packet of up to 4 bytes    moderate  every lane drops its trail word,  errors
       (C-PHY) or 6 bytes (D-PHY, sync             so a short packet is one merged
       at offset 0) with a bad header              word on either PHY; a bad header
       looks like a short packet                   with two or more words is long
R3-6   two missing lines release only    moderate  none needed: owed lines are       errors
       one buffer                                  counted; stated with frame start
R3-7   events just after a reset ends    minor     the hclk side's core reset level  reset_release, resets,
       are lost                                    and event stages run through      reset_scan, random_start
                                                   hresetn; the first cycles after
                                                   each reset are specified
R3-8   status loaded by an APPLY         minor     only a SNAPSHOT loads status      registers
R3-9   CMD writes that start nothing     minor     byte lane 0, bits [3:0] stated    registers
R3-10  compare range beyond the filled   minor     stated: the line must be filled;  byte_errors
       words or 8,192 bytes                        words 0 to 1,023 only
R3-11  reset level and toggle skew       minor     both bounded to one clk period    sign-off constrained
=====  ================================  ========  ================================  ============================

4 Review of the 53 % floorplan
==============================

The floorplan was drawn again for the outline frozen with the RTL, and
reviewed from the requirements and the floorplan section of the specification
alone. The review recomputed the areas from the kit's views and timed the
read path and the clock spans on small placed test netlists. Each finding and
its outcome are listed below.

=====  ================================  ========  ================================  ============================
No.    Failing case                      Severity  Fix                               Covered by
=====  ================================  ========  ================================  ============================
F-1    a free bus corridor in the        serious   text only: the corridor is not    utilization (centre 59.8 %
       centre raises the centre to                 kept free; buses cross it on      at placement)
       70 to 75 %                                  Metal2 and Metal4 over cells
F-2    the outline is sized from         serious   the size is corrected to the      utilization, count-cells
       25,610 instances, not the                   measured count at DESKEW_DEPTH
       31,000 required                             16; the area is the placed one
                                                   before the clock tree
F-3    an SRAM clock joined one level    moderate  the join takes a net with fewer   sram-clock at slow and fast,
       above its leaves may be late                than eight loads, and the         sign-off slack
       under 5 % derate or on a gated              arrival is measured; the output
       clock                                       registers have no clock gate
F-4    clock buffers 1,000 um apart      moderate  the distance setting is dropped;  clock-report, sign-off
       give 0.54 ns of slew at A_CLK               Liberty slew limits hold at       electrical
                                                   every clock pin
F-5    hold repair at the SRAM inputs    minor     about 140 hold buffers a channel  utilization (routed
       is not budgeted in the channels             stated                            channels)
F-6    the farthest read wire is         minor     corrected to about 1,400 um       sign-off slack
       1,400 um, not 1,270
F-7    clk and the fill stages sit       minor     stated as following the pin       check-layout (pin order)
       where the pin order puts them               order of the interface
F-8    the Metal5 strap pitch is not     minor     pitch and offset stated; one      sign-off grid, ir
       given against the SRAMs' VDD!               strap of each net in every
       band                                        37.8 um band
=====  ================================  ========  ================================  ============================

5 Mutants that survive
======================

Sign-off draws 30 mutants over all modules and 20 more in control logic. The
bench catches 28 of the first and 17 of the second (one of those is
equivalent). Each survivor was worked through against the stimulus that the
specification allows, and none can be told from the design, for the reasons
below. The design is not changed for a mutant.

======  ==================================  ====================================================
Mutant  Change                              Why no legal stimulus can tell it
======  ==================================  ====================================================
4       rx_capture's clock gate enable      It reloads lane_data only in cycles where every
                                            lane's valid is low. The aligners and decoders use a
                                            word only when it and the word before were both
                                            valid, and the stale value is overwritten before any
                                            window reads it.
11      cdc_bridge's snapshot_pending left  It is read only through cmd_done, which needs
        set after an acknowledge            request_outstanding. That is set only together with
                                            a fresh snapshot_pending, so the stale 1 is always
                                            overwritten before it is read.
98      a write into a full deskew FIFO     A lane writes at most one word a cycle, and in RUN
                                            every lane pops each cycle, so its level stays at its
                                            lead, at most DESKEW_DEPTH. An overflow can only
                                            happen in COLLECT, where it is itself a drop. DISCARD
                                            follows, merges and counts nothing, and clears every
                                            index, so the extra write is never read. The overrun
                                            cases of the skew run reach it and pass.
108     the aligner's window_valid_q never  During reset its clock gate is open and its input is
        reset                               0, since rx_capture's lane valid is reset too. The
                                            core reset spans at least two clk edges (16 at the
                                            minimum length, also in test_mode), so the first edge
                                            loads 0, and its readers are held in reset until then.
110     burst_wc's load condition inverted  burst_wc takes the new WC one cycle after pkt_start
                                            and then reloads the same value. WC changes only with
                                            pkt_start, at least 8 blanking cycles after the last
                                            trail, and burst_wc is read six or more cycles later.
======  ==================================  ====================================================

On the release 1.1 configuration, with the patched RTL and bench, the bench
catches 28 of 30 and 19 of 20 (runs E5 and E7). The survivors are three of the changes
of the table (numbered 4, 11 and 102 there, as the new code shifts the
numbering), with the same reasons; earlier draws of the 1.1 configuration also
left the aligner's reset mutant, with its reason above. Two mutants of the new
code survived the first 1.1 bench and are killed by cases added to the skew
run: the next burst's received VC never recorded in the deskew (a VC 1 burst
begins on lane 0 behind a burst still being collected and is then dropped),
and the filter taken as always on at a drop (dropped VC 1 bursts with the
filter off must each use a line). Coverage of the 1.1 configuration is
99.8 % of lines and 99.4 % of branches.

The cphy_tx_enable mutant (TX_EN held at 1), which survived before, is killed
by a case in the registers run: an APPLY clears TX_EN while a frame waits for
its stimulus, and no burst may start after it. Line coverage is 99.8 % and
branch coverage 99.4 % (run R7). The points not reached are the deskew's
quiet clear taken while a merge is under way (lane_deskew lines 387 and 388),
the hold of the later burst's word count at two (line 313), and the else
branch of the bad-header decision in packet_checker (line 345), which needs a
pause inside a merged burst, while merged words never pause. No test was
written for the first two. The frame number's wrap from 0xFFFF to
1 is excluded from coverage. It needs 65,535 frames since reset, about 20 ms
of simulated time (20 s of the bench's 40 s in Verilator, far longer in the
netlist and mutant runs), and sign-off's design check does not let the bench
set the counter inside the design.


On release 2.2, with its bench patch, the bench catches 28 of 30 and 19 of
20 (``make check-receive-sources`` with the bench of commit 1b0c986). The survivors
are cdc_bridge's snapshot_pending (11) and the write into a full deskew FIFO
(105, number 98 of the table), with the reasons above, and one mutant of the
new burst records: the long-packet flag of record 7 set when the record
opens (27). Record 7 holds a burst only when seven lane bursts of one lane
lie ahead of a slower lane's. A lane burst that gives a word takes at least
three cycles on D-PHY and five on C-PHY, so within DESKEW_DEPTH cycles a
lane runs at most five worded bursts ahead, and only lane bursts of one
capture cycle, which give no word, reach record 7. The deskew's outcome for
those bursts is one of release 1.0's that stay (section 12, RC-6), so no
stimulus whose outcome the specification states reaches the mutant. Two
other survivors of the first 2.2 bench sat in the same records and are
killed by cases added to burst_deadline: a dropped long packet behind
bursts in flight, with its line counted (a lane's later word inverted), and
a burst begun by lane 3 alone while the burst ahead waits for a late lane
(lane 3's first word of the next burst not recorded).

On release 2.3, with its bench patch, the bench catches 28 of 30 and 19 of
20 (``make check-decision-sources``). The survivors are the same three
mutants as on 2.2: snapshot_pending (11), the write into a full deskew FIFO
(104, 2.2's 105 renumbered by the patch) and the long-packet flag of record
7 (27), with the reasons above, since the patch leaves the FIFO writes and
the records' ages and flags as they were.

6 Review of release 1.1
=======================

The VC filter of release 1.1 (specification, sections 4.4 and 8) changes the
architecture, so it had the same review. The plan's own review found the
first four cases (ECO-2 to ECO-5). The rest (V-1 to V-11) came from a
reading of the requirements and the new sections, with the parts of the 1.0
specification they build on, alone. It worked ordinary traffic, errors, mode
changes and the ECO's budgets through them. Each case and its
outcome are listed below. The runs named are the bench runs of release 1.1
(``+test=NAME``) and the project checks on the ECO layout.

=====  ================================  ========  ================================  ============================
No.    Failing case                      Severity  Fix                               Covered by
=====  ================================  ========  ================================  ============================
ECO-2  code errors of an ignored C-PHY   moderate  RX_CODE_ERRORS and its RX_ERROR   errors (code error in trio
       packet are counted before the               are counted before the header,    0's first payload word of a
       checker has decided                         whatever the VC                   VC 1 packet, trios late)
ECO-3  a dropped or bad-header long      serious   such a burst uses a line only     skew (dropped VC 1 bursts),
       burst of another VC releases a              when its received VC equals       errors (uncorrectable VC 1
       line, and every later line slips            RX_VC; the deskew keeps the       headers), each followed by
                                                   received VC of lane 0             a VC 0 line
ECO-4  a new core flop joins an hclk     moderate  each new flop joins the nearest   check-layout on the ECO
       chain, with no hold check                   chain of its own clock; the       layout; check-layout-case
       between the trees in shift                  chain check fails on a mixed      (fails on a mixed chain)
                                                   chain
ECO-5  RX_VC taken an edge before        minor     the corrected VC is registered    registers (APPLY of RX_VC,
       RX_WC checks a VC 0 line with               beside DT; filter, RX_VC and      RX_WC and RX_VC_FILTER swept
       the new RX_WC                               RX_WC are taken at one edge       over the header, whole
                                                                                     outcomes only)
V-1    an APPLY between the burst's      moderate  text: the decision edge starts    registers (the same sweep)
       start and the decision has two              the packet for RX_WC and the
       outcomes in the text                        filter
V-2    a burst dropped after its         moderate  text: a burst is dropped only     assertion
       decision meets two rows                     before it merges, as the RTL      overflow_only_before_merge
                                                   asserts                           in every run; skew
V-3    lane 0 later than the deadline    moderate  none: release 1.0 behaviour,      not tested
       starts a burst of its own after             outside the skew that the
       the drop, which uses a line                 deskew tolerates
V-4    a code error in DI[7:6] of an     moderate  none: stated as a limit, since    errors (a C-PHY header CRC
       untrusted C-PHY header gives a              an untrusted header's VC is       error with DI[6] flipped
       wrong VC, and a line slips                  only what arrived                 takes a line)
V-5    a third burst begun on lane 0     minor     the next burst's VC is never      not tested at the ports
       overwrites the next burst's VC              overwritten; a third burst        (the drop edge is not
                                                   keeps none, stated as a limit     visible there)
V-6    "changes no counter" contradicts  minor     text: no counter but RX_OVERRUNS  errors, skew
       the counts taken before the                 and RX_CODE_ERRORS
       header
V-7    the matching could compare scan   moderate  text: matched against the final   equiv and rtl of the ECO
       inputs, and the result was                  1.0 netlist with scan held        configuration
       proved against synthesis only               functional; proved against the
                                                   patched netlist and RTL
V-8    a leaf of another clock gate's    moderate  text: the leaf lies below the     equiv, crossings
       tree loads a new register at the            clock source of the patched
       wrong time                                  netlist
V-9    new cells in fill sites block     moderate  text: the router moves the        routing; nets_rerouted
       1.0 wires, which "only the                  neighbours it must, and they      goal
       changed nets" leaves in place               count in the rerouted nets
V-10   repair has no setup step, no      minor     text: setup, hold and slew        goals, slack
       diodes, and the counts include              repair by buffers and diodes;
       fill                                        fill, taps and decaps not
                                                   counted
V-11   the resets of the new fields and  minor     text: CTRL clears with hresetn,   resets, reset_scan,
       the longer chains are not stated            the core copy with rst_n, the     random_start (CTRL read
                                                   held copy goes whole; chains      back), scan-shift on the
                                                   lengthen                          ECO layout
=====  ================================  ========  ================================  ============================

The release 1.1 bench leaves one case of the filter untested. A dropped burst
of another VC whose lane 0 starts two or more cycles after the first lane is
not sent, because the drop edge that decides whether lane 0's word counts is
not visible at the ports. Two further cases are tested. The dphy_frame and
cphy_frame runs put the filter on for VC 2 and then for VC 3, with packets
of the three other VCs, VC 0 among them, between the lines of the chosen VC,
untrusted and dropped bursts included, and check every line on its own. The
registers run sweeps an APPLY that turns RX_VC_FILTER on and off, alone and
together with RX_WC, with RX_VC held at 0 and the packet on VC 2 or 3, over
the same steps as the RX_VC swap. Each packet must be taken or ignored whole
and turn from the old outcome to the new where the swap turns, give or take
the one step that a synchronizer may add.

Four changes of the patched RTL pass every run of the earlier 1.1 bench and
fail these. A VC compared on DI[6] alone, in the checker or in the deskew's
drop, fails dphy_frame and cphy_frame. The filter taken from the held copy
of CTRL, or one clk edge after RX_WC, fails registers. Sign-off's draw
holds four mutants of the filter, which the earlier bench caught too, and
one proved equivalent, and its survivors lie outside the filter, so its
figures stay at 28 of 30 and 19 of 20, with 99.8 % of lines and 99.4 % of
branches covered.


7 Review of release 1.2
=======================

The spare cells and the metal-only change of release 1.2 (plan sections 9
and 10) change the architecture, so they had the same review. The plan's own
review found the first five cases (MO-1 to MO-5). The rest (R-1 to R-10)
came from a reading of the requirements, the interface description and plan
sections 8 to 10 alone. It worked the bus cases, the cluster and reach
arithmetic, the fanout limit, the clocks of the spare flops and the bounds
through them. Each case and its outcome are listed below. The bench runs
named are those of release 1.2 (``+test=NAME``), and the layout runs are
listed in ``runs/runs.rst``.

=====  ================================  ========  ================================  ============================
No.    Failing case                      Severity  Fix                               Covered by
=====  ================================  ========  ================================  ============================
MO-1   IRQ_ENABLE[3] joins a gated       serious   each cluster holds a spare of     sign-off electrical (fanout)
       clock leaf that already has                 the leaf buffer; a new register   on 1.2; metal-room-case
       eight loads, and a metal-only               joins a net with fewer than       (stops on a full net)
       change cannot add a leaf buffer             eight loads or a spare buffer
                                                   fed from below its own clock
                                                   source, counted with the patch
MO-2   the 1.1 method picks cells that   serious   the patch is synthesized with     metal-count on 1.2 (the real
       no cluster holds, and a reach               every other logic cell barred,    patch), metal-count-case
       check of the nearest spare of               and counted by kind against the   (stops on a patch short of
       each kind passes anyway                     unused spares within the reach    inverters)
                                                   of each kind for its clock
MO-3   unused spare flops fail the       moderate  the chain and scan-enable items   check-layout on the 1.2 base
       chain and scan-enable checks                leave them out and say how many   and 1.2; check-layout-spare-
                                                                                     case (a used spare flop on
                                                                                     no chain fails)
MO-4   the reach is not derived from     moderate  spare drives of 2 and 4, and a    spare-reach on the 1.2 base;
       the clk budget                              reach derived from the clk        spare-reach-case (fails with
                                                   slack (plan section 9.2)          one cluster removed)
MO-5   the text says every nonzero CMD   minor     the wait and ERROR apply to       registers (IRQ_TEST alone,
       write waits for the core                    bits [3:0]; IRQ_STATUS[3] is set  with each command, in core
                                                   at the write's OKAY edge          reset)
R-1    one reach from the NAND2 column   moderate  a reach for each kind and clock;  spare-reach on the 1.2 base;
       is applied to every kind, and               clusters added until every        metal-count on 1.2
       XOR2 at 165 um adds 0.667 ns                register lies within each
       against a 0.463 ns budget                   drive-2 kind's reach; XOR2 and
                                                   OAI21 are barred from a clk
                                                   patch beyond their own reach
R-2    two spares in series, or a far    moderate  the stage times every changed     the stage's timing step on
       clock buffer, break setup or                path at slow and fast and stops   1.2 (it stopped on a 0.06 ns
       hold, and no cell can be added              before saving on any negative     hold miss, run M3); sign-off
                                                   slack                             slack
R-3    spare flops on 1.1 clock leaves   moderate  none in the method: the base's    sign-off slack and clocks on
       delay the clock of the leaves'              sign-off judges hold and port     the 1.2 base (hold +0.083
       registers and can break hold                skew with the spares in place     ns, port skew 0.075 ns)
R-4    a spare legalized under another   moderate  none in the placement, which      sign-off routing, drc and
       net's Metal1 shorts to it                   checks Via1 access on each pin    lvs on the 1.2 base
                                                   against Metal2, Via1 and Via2
                                                   only
R-5    a joined clock, scan-enable or    moderate  every join is refused on a net    sign-off electrical on 1.2;
       logic net goes over eight loads             with eight loads; a full tree     metal-room-case
                                                   net is split by a spare buffer
R-6    a leaf buffer fed from the        minor     the buffer is fed at or below     equiv (clocks) on 1.2
       ungated hclk clocks                         the register's own clock source;
       IRQ_ENABLE[3] on every cycle,               the flop leaves its parked leaf
       and the room test counts the                before the room test
       flop itself
R-7    a long Metal5 run into a spare    minor     antennas are checked net by net   sign-off antenna on 1.2
       input cannot be cured by a                  before the route is saved, and
       bridge                                      the stage stops on any
R-8    the added clusters may or may     minor     text: the region counts include   none needed
       not be in the region counts                 them (plan section 9.2)
R-9    figures of the reach table are    minor     text: the table comes from the    none needed
       rounded differently from their              script's own output, and the
       inputs, and the detour's cost is            detour's cost is given by kind
       understated
R-10   the route may free VDD and VSS,   minor     supply nets are never freed; the  check-supply on 1.2;
       and the mask list accepts any               supply wiring of 1.2 is compared  check-supply-case (a moved
       Metal1 to Metal5 change                     with the base's                   stripe fails)
=====  ================================  ========  ================================  ============================

R-4 stays open in the placement step. A spare whose Metal1 met another net's
would show as a short in sign-off's routing, drc and lvs checks on the base,
which pass. On the earlier 55-cluster base the metal-only route found five
used spares with an output pin shut in by 1.1 Metal2 wires, despite the Via1
test, and cured them by letting the router move those wires, which a
metal-only change may do.

On the earlier base of 55 clusters, placed by one reach for every kind, the
check of R-1 failed on 31 clk registers beyond the NOR2, MUX2 or AOI21 reach.
The base now has 65 clusters (plan section 9.2). Each of those registers had
at least 1.31 ns of setup slack of its own, so a budget for each register
would have passed them, but the budget stays one for each clock.

The bench cases of the change were written from the requirements, the
interface description and plan sections 9 and 10. Of the RTL change, only the
file names in the first header lines of ``eco/rtl_1.2.patch`` were seen before
the cases were written.

``make irq-test-faults`` plants 21 faults, each in its own copy of the patched
RTL (the status bit set one edge early or late, the byte strobe ignored,
CLEAR clearing bit 3, irq ignoring IRQ_ENABLE[3], an ERROR write setting the
bit, and others). Its file in ``tests/cases/irq_test_faults`` names the bench
runs and the one bench check that must report it, and a run that fails on
other checks alone does not count. The unchanged copy must pass every named
run. Every IRQ_TEST case of the registers, resets and reset_scan runs failed
on at least one fault. The named check reported all 21 faults.
``test_drops_tx_start`` (IRQ_TEST drops the TX_START of its write) names the
watchdog of the phase of IRQ_TEST with APPLY and TX_START, which ends the
registers run at 1,500 us. The bench waits up to 200,000 clk cycles (1.67 ms)
for the frame, so its own check that the frame was sent cannot report first.
An equivalent rewrite of the status update is reported as not caught
(``make irq-test-faults-case``), and a wrong ID value under an IRQ_TEST check
as failed for another reason (``make irq-test-faults-check-case``). IRQ_TEST
meeting TX_FRAME_DONE or RX_FRAME_DONE at one edge is not sent.

8 Review of release 1.3
=======================

The power recovery of release 1.3 (plan section 11) changes the architecture,
so it had the same review. It read the requirements and the whole plan
against the budget, and worked ordinary operation, the limits and the mode
changes through it. Six cases led to a change of the plan, and one was
rejected on a measured count, with its second half taken. They are listed
below with the checks that cover them.

=====  ================================  ========  ================================  ============================
No.    Failing case                      Severity  Fix                               Covered by
=====  ================================  ========  ================================  ============================
PW-1   a gate enabled by the bank's      serious   each bank's gate is enabled by a  byte_errors (words 0, 511,
       edge-0 read register passes                 new flop loaded at edge 1 with    512, 1,023), line_lengths (1,
       edge 1, but dout_q must load at             the bank's read enable, so it     2, 511, 512, 513, 1,024) and
       edge 2: the last read of a run              passes edge 2 alone               workload on the 1.3 RTL, its
       on a bank is lost, word 511 of                                                netlist and layout;
       every line is flagged                                                         buffer-proof-case
PW-2   with the macros cut out, an       moderate  every buffer output equal in      buffer-proof (both buffers,
       unread bank's dout_q holds in               every cycle, read data whenever   unbounded); buffer-proof-case
       1.3 and loads in 1.2, so plain              its read-valid (proved equal) is  (fails on the gate one edge
       port equality fails or stays                high; macro outputs shared; no    early)
       undecided; another gate would               gate outside the buffers
       go unproved
PW-3   a tree that fills every leaf and  serious   every clock net keeps one load    check-clock-room and its case
       the nets above it to eight                  free: leaves of seven sinks at    (a leaf filled to eight);
       leaves a later metal-only change            most, and a net above filled to   lp-trial-count and its case
       no leaf with room, and a spare              eight gives a load to a sibling
       leaf buffer in series adds                  with room
       delay that hold cannot absorb
PW-4   stripping balance delay raises    serious   the tree builder keeps its        sign-off slack and clocks on
       skew between gating domains and             balance, and the saving is        1.3; hold cells, setup and
       adds hold cells; most hold cells            counted net of the hold cells     hold slack beside 1.2's in the
       follow the SRAM inputs and                  (lever dropped from the budget)   1.3 record
       shift mode, not the tree
PW-5   about 60 spare flops assumed      moderate  count rejected; budget recounted  the power split of 1.2 and 1.3
       (rejected: the base has 130);               from the table; goal 62.0 mW      in the 1.3 record
       the dout_q saving of idle
       registers understated
PW-6   a bench patch that changes the    moderate  1.3 has no bench change; its      check-lp-bench and its case
       workload's data but not its                 patched bench is held byte-equal  (one byte changed)
       length passes workload_ns with              to 1.2's
       other activity
PW-7   editing the shared tree or        minor     1.3's tree, spare placement and   check-release-defs and its
       placement hooks moves the                   routing hooks are new scripts     case (one byte changed)
       frozen releases                             that only its settings select
=====  ================================  ========  ================================  ============================

The proof of PW-2 runs in Yosys and SBY (abc pdr) with its own model of the
kit's latch clock gate, written from the gate's Liberty function. It assumes
both resets low at the first step and the inputs changing just after a
rising edge, and leaves the SRAM inputs free, so it does not show them equal
between the releases. The logic that drives them is not changed by the patch.

9 Review of release 1.3.1
=========================

The clock network of release 1.3.1 (plan section 12) changes the
architecture, so it had the same review. It read the requirements, the whole
plan and the release 1.3 records, and worked ordinary operation, the limits,
the mode changes and the budgets through them. All five findings led to a
change of the plan. They are listed below with the fix as built and the
checks that cover them. The results on 1.3.1 are those of its sign-off runs
(runs N1 to N7).

=====  ================================  ========  ================================  ============================
No.    Failing case                      Severity  Fix                               Covered by
=====  ================================  ========  ================================  ============================
CN-1   a 0.25 ns clock bound in the SDC  serious   the project measures the edge at  clock-edges on 1.3.1
       is never compared, since the                every pin of the clk and hclk     (0.180 ns at most, N7);
       timer applies a clock-path limit            networks on sign-off's            clock-edges-case fails on
       only to ideal clocks and                    parasitics, both modes, every     1.3 at clkbuf_2_0__f_clk/A
       sign-off reads register clock               corner (make clock-edges, in      (0.555 ns)
       pins at the typical corner                  make signoff); the flow's aim of
       alone; 1.3's 0.555 ns trunk edge            0.22 ns is set in 1.3.1's
       would pass                                  settings alone
CN-2   the repair's power is paid with   serious   no hold-cell credit; the tree's   power_mw goal of 62.0 mW (N1
       a hold-cell saving, but most of             cost estimated before the build   62.419, N2 62.116, N4
       1.3's extra hold cells came with            by make lpb-tree-probe; setup     62.560, N7 62.350, open);
       the capacitance factor and                  margin 0.1 ns and power recovery  make lpb-power-split beside
       margin of run L5, and a root                on the spare slack at global      1.3
       buffer and a dozen trunk                    routing (flow/lpb.mk); bounds
       repeaters take the 0.27 mW of               not traded for power
       headroom
CN-3   a trunk net sized just to the     moderate  every clock net driven to         lp-trial-count with
       bound, 0.23 ns with about                   0.22 ns on full global routes,    TRIAL_EDGE=1 on 1.3.1
       250 fF, reaches about 0.27 ns               each trunk net judged with the    (0.216 ns at most, N7);
       once a metal-only change joins a            free load at the spare flop's     lp-trial-edge-case fails on
       spare leaf buffer 200 um away,              clk reach and without it          1.3's root net
       and that change cannot resize               (flow/lpb_clock_repair.tcl)
       the driver
CN-4   port skew counts every register   moderate  record N0 names the expected      port_skew_ns goal of 0.10 ns
       on a port path, so a balanced               fill stream's fill_pointer at     (N1 0.191, N2 0.159, N4
       capture and transmit subtree                every corner in both modes;       0.128, N7 0.139, open);
       leaves 0.10 ns missed where a               every register on a functional
       fill stream or hclk register                port path, hclk included, is      make port-skew-table
       sets it                                     moved at the tree and trimmed
                                                   after routing on the extracted
                                                   layout
CN-5   an SRAM clock feed moved to an    moderate  feed from the SRAM's clock pin    clock-edges and sram-clock
       earlier trunk point hangs a long            side, every pin of its net held   on 1.3.1 (224 and 93 ps, N7);
       wire on the trunk net, and the              to the edge aim; a repeater       sram-lead-case fails on
       lead was measured on placement              beside a trunk point farther      1.3's u_stim0_bank1 (7 ps,
       parasitics                                  than 100 um; lead of 40 ps at     fast)
                                                   slow and fast with the 5 %
                                                   derate on sign-off's parasitics
=====  ================================  ========  ================================  ============================

The tree's cost came out above the plan's first estimate of about 0.2 mW.
On the fitted wire figures, a tree built as in 1.3 drew 0.58 mW more clock
power than 1.3's in the probe's estimate, and run N1 measured 0.655 mW more
in the clock buffers. The two levers on the data path (plan section 12.6)
were added to pay for it.

The data transition bound (plan section 12.5) was added after the review,
from the 1.3 sign-off timing reports, and the review did not read it. 1.3.1's
constraints set a maximum transition of 1.0 ns on every pin, and its sign-off
configuration sets ``max_slew_ns = 1.0``, so sign-off's electrical check
holds it. Runs N1 to N7 passed that check at every corner; in N7 no pin
switches slower than 0.763 ns at the slow corner (``make
data-transitions``), where 717 pins of 1.3 were over 1.0 ns.

The port arc miss of 1.3's views was found in record N0 to be a fault of
the views' port arc check, not of the block or its timing models. It is
mended in the check, and ``make check-views-cases`` must still fail on every
faulty copy. The views of 1.3.1 passed all eight view checks in run N7.


10 Review of release 1.4
========================

The 140 MHz speed grade of release 1.4 changes the architecture, so it had
the same review. It read the requirements, the whole plan, the locked limits
of both grades, the project's constraints and records and the kit's SRAM
views, and worked ordinary operation, the limits, the mode changes and the
budgets through them. The first row below (pre) was found before the review,
when the 1.3.1 layout was timed at other periods with sign-off's parasitics
and effective constraints, the period alone changed (run G0). The findings
are listed below with the checks that cover them.

====  =================================  ========  ================================  ==============================
No.   Failing case                       Severity  Fix                               Covered by
====  =================================  ========  ================================  ==============================
pre   1.3.1 at 7.5 ns, on sign-off's     moderate  1.4 names each receiving pin      crossing-coverage on 1.4,
      parasitics and constraints,                  with its reason, the gate enable  both modes;
      misses the configuration gate's              among them; the earlier releases  crossing-coverage-lpb-case
      enable from the hclk register                keep their constraints (SG-2)     (the gate enable on 1.3.1);
      held_command[0] by 0.887 ns: the                                               gate-enable-slack
      exceptions cover only the
      register pins of cdc_bridge, so
      the path is timed as a
      synchronous one
SG-1  one spare budget a clock, the      serious   each register's reach from its    g140-spare-reach on 1.4
      worst register slack less 0.1 ns,            own worst slack in and out, less  (registers that no cluster
      is 0 to 0.15 ns at 140 MHz, where            0.1 ns; bank output and CRC-16    reaches, by unit);
      the bank outputs and the CRC                 state registers left out and      g140-spare-reach-case (one
      state are designed to +0.1 to                listed; each clock's budget       cluster removed)
      +0.25 ns: the NAND2 reach falls              capped at 1.3.1's, so the count
      to about 35 um and the cluster               stays near 71
      count to over a thousand
SG-2  the gate enable added to the       serious   1.0 to 1.3.1 keep their           crossing-coverage on 1.4;
      shared constraints changes what              constraints, and their records    crossing-coverage-planted-case
      1.0 to 1.3.1 cover, so their                 give the path's slack; the check  (an XOR from an hclk flop
      record checks fail and their                 walks the netlist from every clk  into a clk flop); records
      hand-off constraints change; a               and hclk register and asks the    R8, E7, E8, L6 and N7
      coverage check that reads the                timer about each crossing that
      query that built the exceptions              it finds
      cannot fail
====  =================================  ========  ================================  ==============================

The crossing check walks the netlist of a final layout from the outputs of
every clk and hclk register through combinational cells to the first
register, clock gate, macro or output port. For each endpoint that the other
clock captures, it asks the timer whether setup is bounded by a max delay
and hold goes unchecked, and it does not read the exceptions. On the 1.3.1
layout with the 1.4 constraints it found 473 crossing endpoints in
functional mode and 472 in shift mode, all covered. With 1.3.1's own
functional constraints it fails on the gate enable alone.

11 Review of release 2.0
========================

The compact derivative of release 2.0 changes the floorplan, so it had the
same review. It read the requirements, the whole plan, the locked limits,
the project's floorplan scripts, checks and records (1.0's floorplan runs F0
to F1, 1.4's runs G1 to G7) and the 512x64 views, and worked ordinary
operation, the limits, the mode changes and the budgets through them. The
findings are listed below with the checks that cover them.

====  ================================  ========  ================================  =============================
No.   Failing case                      Severity  Fix                               Covered by
====  ================================  ========  ================================  =============================
R2-1  the utilization and layout        serious   the two departures are named;     utilization and check-layout
      checks hold every layout to                 the checks read each outline's    on 2.0 with its limits;
      1.0's limits in the scripts                 limits from a file with reasons   utilization-limits-case and
      (53 +/- 1 %, 60 % a region, the             (layout_limits.tcl for 1.0 to     check-layout-limits-case;
      lowest SRAM 285 um up), so every            1.4, compact_layout_limits.tcl    1.4 still at 54.0 % against
      2.0 layout fails them                       for 2.0)                          53 +/- 1 %
R2-2  with 1.4's columns the centre     serious   three floorplans tried at         record C1 (utilization by
      narrows to 205 um and the band              2.24 mm2 and judged at placement  region, overflow, routing
      to 243 um, so 1.4's cells stand             and global route; each region's   use and slack of each
      at 75 % and 69 %, above the                 limit set from the congestion     trial)
      62 % centre that 1.0 routed                 map; a trial near 2.30 mm2 as
                                                  the fallback
R2-3  putting the registers that        serious   the lever is dropped; the         hold-cells on 2.0 at both
      drive the SRAMs on the early                channels are budgeted with 1.4's  corners in both modes, beside
      SRAM clock takes away the lead's            608 hold cells on SRAM inputs     1.4's 941 and 608
      hold credit, so the hold cells
      multiply in full channels
R2-4  the example core of 1,813 x       moderate  the outline is derived on the     sign-off's die_area_um2 goal
      1,202 um comes to 2,245,059 um2             grid from the die                 on 2.0
      on the site and row grid
R2-5  a 2.0 CI step that runs 1.4's     moderate  2.0's step runs lock and design   .ci/run on an idle machine
      bench again brings CI to 22 to              alone; the bench equality holds   with each step's time
      29 minutes                                  its sources to 1.4's
====  ================================  ========  ================================  =============================

12 Review of release 2.2
========================

Release 2.2 adds a signal between the deskew and the capture, the drop that
restarts the capture's burst numbers, so it had the same review. It read the
requirements, the specification's receive sections (3.4, 3.5, 4.1, 4.2, 4.4,
15.1 and 16) and the interface's sections 3.1, 4.2 and 5, and worked streams
of short packets with lanes late, drops and APPLYs of RX_EN through a harness
of the capture, the lane units and the deskew of the 2.2 and 2.1 RTL. A
unit harness of the deskew, written while the mutants of section 5 were
worked, gave the last row. The findings are listed below.

====  ================================  ========  ================================  =============================
No.   Failing case                      Severity  Fix                               Covered by
====  ================================  ========  ================================  =============================
RC-1  a lone lane burst dropped, then   serious   none in 2.2: the capture decides  rx_enable_restart (skew run)
      short packets 3 cycles apart                before the deskew can drop.       from release 2.3
      with lane 0 four cycles ahead,              Release 2.3 moves the decision
      and an APPLY of RX_EN one cycle             into the deskew (section 13)
      after a lane rises just before
      the capture's restart: the
      lanes get different decisions
      and every later packet is merged
      with its neighbour
      ([11,10,10,10] to
      [17,16,16,16]), where 2.1
      receives them
RC-2  the window was given against the  moderate  given at the ports: the restart   none: release 2.3 has no
      deskew's drop, an event inside              DESKEW_DEPTH + 6 cycles after     window
      the block                                   the first lane's cap_valid rise
                                                  of a burst dropped at its
                                                  deadline, and the 3 (D-PHY) or 4
                                                  (C-PHY) cycles before it
RC-3  20 short packets 3 cycles apart,  moderate  none: release 1.0's rule that     specification 16.1 states the
      lane 3 14 cycles late and                   the lanes count together from     outcome; burst_deadline
      missing packet 5: one overrun,              the first burst after a drop      starts the next bursts 19
      then lanes 0 to 2's packets 12              (section 4.1)                     cycles after each deadline
      to 20 merged with lane 3's 7 to
      15 (2.1 merges them with no
      count)
RC-4  lane 3 skips packet 5 with no     moderate  none, release 1.0's numbering;    specification 16.1
      skew and begins its next burst              stated
      3 cycles later: every later
      packet merged one apart with no
      drop, in 2.1 and 2.2
RC-5  a burst begun before a drop on    moderate  none, release 1.0's discard;      specification 16.1
      one lane and after it on the                stated
      others: every later packet
      merged one apart, in 2.1 and 2.2
RC-6  one-cycle lane bursts (no word)   moderate  none; stated                      specification 16.1
      on every lane among short
      packets, lane 3 4 to 15 cycles
      late: the next worded burst is
      dropped as an overrun (2.1) or
      lost without a count (2.2)
====  ================================  ========  ================================  =============================

The rest held: with RX_EN unchanged the capture never gives the lanes of a
burst different decisions, ten packets 3 cycles apart with one lane 14
cycles late merged with no drop, the lanes numbered one behind inside the
stated window gave one counted drop, and an APPLY after the window received
the burst in flight whole and ignored the rest. C-PHY was read in the RTL and
not simulated, and the idle clear, a PHY change, reset, the VC filter's
two-burst limit and overruns of a later burst were not worked.

13 Review of release 2.3
========================

Release 2.3 moves the RX_EN decision from the capture into the deskew, a
change of the receive architecture, so it had the same review. The
reviewer had the requirements, the specification's receive sections (3.4,
3.5, 4.1, 4.2, 4.4, 15 and 16), the interface's sections 3.1, 4.2 and 5
and the draft of section 17.1, and worked every case by hand without the
RTL. The RTL patch took the fixes of RD-1 and RD-3 before the layout. The
findings are listed below.

====  ================================  ========  ================================  =============================
No.   Failing case                      Severity  Fix                               Covered by
====  ================================  ========  ================================  =============================
RD-1  D-PHY, 24 frame ends 3 cycles     serious   a drop counts when the dropped    rx_enable_drop (errors run)
      apart, lane 0 silent in the                 burst, or a later burst that it
      first, and an APPLY setting                 discards, began with RX_EN 1
      RX_EN in the core 1 to 3 cycles
      after its first word: the drop
      of the disabled first burst
      discards five enabled ones and
      nothing counts
RD-2  C-PHY, RX_EN held at 1, a code    moderate  none needed in the RTL, which     code_error_decision (errors
      error in the first word of a                counts a code error with the      run)
      burst dropped for a silent                  decision of the burst its word
      trio: the draft's words                     is written under; the
      "merged into" would not count it            specification says so
RD-3  C-PHY, a long packet begun with   moderate  a trio that discards its words    code_error_decision (errors
      RX_EN 0 behind a dropped burst,             after a drop keeps the decision   run)
      RX_EN set before the drop: a                of the burst it was in (three
      code error in a word discarded              registers)
      after the drop counts
RD-4  C-PHY, the sync word at           moderate  specification 17.1 takes the      rx_enable_deadline (skew
      alignment 0 delays the first                decision at the first word as     run) at 1 to 13 preamble
      word by a cycle, so "complete               the deskew takes it, and the      symbols; 0, 7 and 14 are
      after its seventh symbol"                   deadline of section 4.1 is the    not sent
      misplaces the deadline and the              deskew's
      decision
RD-5  VC filter on, RX_EN set between   minor     none: the received VC is kept     none; specification 17.1
      bursts in flight: two disabled              for two bursts (section 4.4),     states it
      bursts take the two received-VC             and a burst that began with
      records, so a dropped long                  RX_EN 0 takes one of them
      packet of another VC behind
      them uses an expected line
RD-6  no clk edge given for the         minor     specification 17.1 gives the      rx_enable_bursts (skew run)
      decision at the ports                       edge measured on each PHY         finds the turn on each PHY
RD-7  the interface's exception after   minor     rewritten: specification 4.1,     none
      a drop, specification 4.1's                 4.4, 16.1 and 17.1, interface
      count of every drop and 4.4's               3.1 and 4.2
      code errors no longer hold
====  ================================  ========  ================================  =============================

The rest held: nine burst records cover the six bursts that can open within
a deadline, a burst dropped with RX_EN 1 and disabled bursts behind it
counts once, RX_EN falling in a long packet leaves it checked whole, and a
disabled burst uses no line. CLEAR, SNAPSHOT, the idle clear, both resets
and a PHY change were worked and held. Power with RX_EN at 0 rises, since
the lane units and the deskew run on the traffic, and no run measures it.
