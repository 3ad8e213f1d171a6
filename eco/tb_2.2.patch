--- a/tb/README.rst
+++ b/tb/README.rst
@@ -59,9 +59,10 @@
 AHB master fails a register transfer with a wait state and a CMD write
 without one.
 
-The tests of release 2.1 judge their own traffic, and each reports its
-failures under a check name: ``clear_fail_record``, ``tx_config_change``,
-``tx_phy_gap`` or ``rx_enable_change``. Every failure is an ERROR line that
+The tests of releases 2.1 and 2.2 judge their own traffic, and each reports
+its failures under a check name: ``clear_fail_record``, ``tx_config_change``,
+``tx_phy_gap`` and ``rx_enable_change`` (release 2.1), ``rx_enable_bursts``
+and ``burst_deadline`` (release 2.2). Every failure is an ERROR line that
 starts with the name. When the run ends, each name that failed is raised
 once more as ``$error`` after the verdict line, because Verilator stops at
 the first ``$error``. The transmit tests take the bursts from the monitor
@@ -72,7 +73,14 @@
 phase ends a chosen time after the clk edge that drives the first cycle of
 a burst. The two clocks run free, so the times that can be reached follow
 their phases. Each sweep records the time that each trial got and judges
-the outcomes in that order.
+the outcomes in that order. The release 2.2 tests send streams of frame end
+bursts in which one lane lags the others by DESKEW_DEPTH - 4 to
+DESKEW_DEPTH cycles (12 to 16) and each lane is low for one cycle between
+its bursts. A lane then starts a burst every four cycles on D-PHY at bit
+offset 5, every three at offset 0, and every five or six on C-PHY at
+alignments 0 and 3, so that up to six bursts are in flight at once. The
+deadline test also drops long packets, and in part of its streams the lanes
+after the first one follow it by one and two cycles.
 
 The bench logs the clock edges and the ``rst_n`` edges, and numbers the edges
 after each reset as the interface description does. From them it judges, in
@@ -146,7 +154,7 @@
                     APPLY written 5 or 15 cycles after the first line, each
                     way, every gap exactly HBLANK, the one across the change
                     too (tx_phy_gap)
-``errors``          single ECC errors on all 30 header bits, bits [7:6] set,     293 us
+``errors``          single ECC errors on all 30 header bits, bits [7:6] set,     593 us
                     double errors on long and short packets, header CRC
                     errors, long packets of 1 to 6 bytes (D-PHY) and 1 to 4
                     (C-PHY) with an uncorrectable header at lane offset 0 and
@@ -165,7 +173,33 @@
                     DI[7], uncorrectable headers received as VC 1 (no line)
                     and as VC 0 (a line), header CRC errors likewise, code
                     errors in VC 1 packets, one of them in trio 0 with the
-                    other trios DESKEW_DEPTH cycles late
+                    other trios DESKEW_DEPTH cycles late; release 2.2:
+                    streams of twelve frame end bursts with one lane 12, 14
+                    or 16 cycles late and the same lane sending nothing in
+                    burst 2, 6 or 11, and with lane (late + 1) or (late + 2)
+                    sending nothing while the late lane lags 13 or 15
+                    cycles, every lane late in turn, on both PHYs at two
+                    lane burst lengths each; the bursts after the missing
+                    one start 19 cycles after its deadline, and each
+                    stream must give RX_FRAMES 11 and RX_OVERRUNS 1 with
+                    nothing else; with every lane first in turn, the next
+                    lanes one and (D-PHY) two cycles later and the lane
+                    before it 14 to 16 cycles late, streams of four drops
+                    behind one to four frame end bursts (one to three on
+                    C-PHY), each drop a frame end or a long packet of 4 to
+                    64 bytes without the late lane, the first lane or the
+                    next one, each dropped long packet counted in
+                    RX_MISSING_LINES with no expected buffer complete, the
+                    lines owed then released unchecked ahead of a line
+                    checked against its own packet, and one stream with
+                    both buffers complete in which the dropped long packet
+                    releases the first line unchecked and a later packet
+                    meets the second; a frame end with the next lane 12 or
+                    14 cycles late, during which one lane alone sends a
+                    second frame end three or one idle cycles after its
+                    first, every lane alone in turn on both PHYs, the first
+                    burst received and the second dropped at the deadline
+                    of its one word with no line used (burst_deadline)
 ``byte_errors``     single-byte errors at words 0, 511, 512 and 1,023 of both    399 us
                     expected buffers, an error on the received side, a partial
                     last word, a packet of 8,200 bytes compared over its first
@@ -177,7 +211,7 @@
                     registers holding word 100 whenever RX_MISMATCH counts it
                     and 0 otherwise, and fewer words counted the later the
                     CLEAR (clear_fail_record)
-``skew``            lags of DESKEW_DEPTH cycles (passes) and one more (overrun,  271 us
+``skew``            lags of DESKEW_DEPTH cycles (passes) and one more (overrun,  853 us
                     its line used up) at offsets 0 and 15, or alignments 0
                     and 6, with the first or the last lane late and mixed
                     offsets; a used lane without a word, in long and short
@@ -207,7 +241,15 @@
                     found by halves, for the lanes together; packets of 2,048,
                     2,296 and 2,552 bytes on both PHYs with RX_EN cleared 56,
                     86 and 116 cycles after the first word, each checked whole
-                    (rx_enable_change)
+                    (rx_enable_change); release 2.2: streams of thirty frame
+                    end bursts with an APPLY that sets RX_EN from 1 to 0 and
+                    from 0 to 1, swept in half clk periods so that the change
+                    falls between bursts 7 and 12, with lane 0 or trio 0
+                    DESKEW_DEPTH cycles late, on D-PHY at bit offset 5 and on
+                    C-PHY, then once for every late lane and lag of 12 to 16
+                    cycles over the same window, also on D-PHY at offset 0,
+                    RX_FRAMES counting exactly the bursts that began with
+                    RX_EN 1 and no other count (rx_enable_bursts)
 ``line_lengths``    lines of 1, 2, 511, 512, 513 and 1,024 words with the        477 us
                     consumer waiting: receive packets arriving from 6 cycles
                     before to 12 after the last fill word, the builder waiting
@@ -286,7 +328,7 @@
                     into it, each bit judged as stated
 ==================  ===========================================================  =======
 
-All twelve runs together take about 11 s of processor time in Verilator. The
+All twelve runs together take about 15 s of processor time in Verilator. The
 same runs go through the simulator with ``tools/sim_bench.sh``, four-state,
 where ``random_start`` uses the simulator's random two-state start of the
 ``csi2_pec`` module instead of the plusargs.
@@ -373,6 +415,11 @@
 RX_EN applied beside the first word of a       received whole or ignored whole, turning once
 burst                                          along the sweep and within 1.5 clk periods of
                                                where it turns with the lanes together
+RX_EN applied with bursts in flight            each burst received or ignored as a lone burst
+                                               with the lanes together would be at the same
+                                               time from its first word, either outcome for
+                                               a burst that starts within half a clk period
+                                               of the lone burst's turn, found by halves
 TX_STALLS                                      checked in ``workload`` (0) and
                                                ``line_lengths`` (1 or 2) only
 =============================================  ================================================
@@ -394,12 +441,12 @@
 may not set the counter inside the design. AHB bursts and writes back to back,
 a PHY change during a receive burst, and lanes that lag by more than
 DESKEW_DEPTH cycles between two bursts are not exercised. With RX_EN clear
-only single frame end bursts are sent. The cycle in which CLEAR meets an
+only frame end bursts are sent. The cycle in which CLEAR meets an
 increment is not known to the bench, so that case has the bound of section 4
 only. The cycle in which the core raises an event is not visible either, so
 events near a reset are placed by their bursts and by the measured time to
-``irq``. No dropped long packet or long packet with a bad header arrives while
-no expected buffer is complete, so their missing lines are not exercised. The
+``irq``. No long packet with a bad header arrives while no expected buffer
+is complete, so its missing line is not exercised. The
 wait for all used lanes low after a PHY_SEL change is not checked with lanes
 busy.
 
@@ -414,12 +461,13 @@
 A dropped burst of another VC whose lane 0 starts two or more cycles after
 the first lane is not sent, because the edge of the drop is not visible at
 the ports and decides whether lane 0's word counts, so the scoreboard fails
-such a burst. No burst starts on lane 0 while two bursts ahead of it are
-still being collected, so the drop of such a burst as in release 1.0 is not
-exercised. The checker's decision edge is not visible at the ports either,
-so the sweep of RX_VC_FILTER is judged against the step at which the RX_VC
-and RX_WC swap turns, which the specification puts at the same edge, with
-one step either way for a synchronizer that takes the APPLY one edge later.
+such a burst. With the filter on, no burst starts on lane 0 while two
+bursts ahead of it are still being collected, so the drop of such a burst
+as in release 1.0 is not exercised. The checker's decision edge is not
+visible at the ports either, so the sweep of RX_VC_FILTER is judged against
+the step at which the RX_VC and RX_WC swap turns, which the specification
+puts at the same edge, with one step either way for a synchronizer that
+takes the APPLY one edge later.
 
 The edge at which an event sets its IRQ_STATUS bit is seen only through the
 rise of ``irq``, so IRQ_TEST is placed against RX_ERROR alone, with only that
@@ -427,3 +475,18 @@
 exercised. No transfer is sent right behind a CMD write that ends in ERROR,
 since the master may cancel it, so SOFTWARE is read in the next transfer
 there (release 1.2).
+
+The cycle in which a burst with a missing lane is dropped is not visible at
+the ports. A lane word of the dropped burst that comes after the drop, or of
+a burst that began before it, may be discarded or dropped and counted
+again, so the release 2.2 streams send neither. No burst begins between a
+missing lane's burst and its drop, and the bursts after it start 19 cycles
+after its deadline. A late lane beside a missing one lags by at most
+DESKEW_DEPTH - 1 cycles, so that its word of the dropped burst comes before
+the deadline and not in the cycle of the drop. A lag of exactly DESKEW_DEPTH
+cycles, which passes, is sent only in bursts with every lane present. Where
+the late lane is present in a dropped long packet, it lags by at most
+DESKEW_DEPTH cycles less its word count, so that its last word also comes
+before the deadline. A C-PHY frame end burst takes five cycles or more on a
+trio, so at most three bursts ahead of a C-PHY burst are still waiting for
+the late trio when it begins.
--- a/tb/csi2_pec_tb.sv
+++ b/tb/csi2_pec_tb.sv
@@ -360,8 +360,8 @@
     end
   endfunction
 
-  // Checks of release 2.1 by name. Each failed one is raised again as
-  // $error after the verdict line, because Verilator stops at the first.
+  // Checks of releases 2.1 and 2.2 by name. Each failed one is raised again
+  // as $error after the verdict line, because Verilator stops at the first.
   string named_order [$];
   int    named_count [string];
   string named_first [string];
@@ -1168,6 +1168,73 @@
     end
   endfunction
 
+  // Bursts with the same lane lags, burst n starting in cycle start[n], with
+  // no record. In burst n the lane gone[n] stays low (-1 for none).
+  function automatic void lane_stream(lane_burst bursts [$], int start [$], int delay[4], int gone [$],
+                                      ref cap_q_t cycles);
+    int lanes;
+    lanes = bursts[0].lanes();
+    cycles.delete();
+    foreach (start[n]) begin
+      cap_q_t part;
+      serialize_burst(bursts[n], delay, part);
+      while (cycles.size() < start[n] + part.size()) begin
+        cycles.push_back('0);
+      end
+      foreach (part[i]) begin
+        cap_word_t entry;
+        entry = part[i];
+        if (gone[n] >= 0) begin
+          entry.valid[gone[n]] = 1'b0;
+          if (bursts[n].cphy) begin
+            entry.data[21*gone[n] +: 21] = '0;
+          end else begin
+            entry.data[16*gone[n] +: 16] = '0;
+          end
+        end
+        if ((cycles[start[n] + i].valid & entry.valid) != 4'b0000) begin
+          fail($sformatf("bench: burst %0d of the stream overlaps the burst before it", n));
+        end
+        cycles[start[n] + i].data  = cycles[start[n] + i].data | entry.data;
+        cycles[start[n] + i].valid = cycles[start[n] + i].valid | entry.valid;
+      end
+    end
+
+    // Every lane low for a cycle between its bursts
+    for (int k = 0; k < lanes; k++) begin
+      int bursts_sent;
+      int rises;
+      bursts_sent = 0;
+      foreach (gone[n]) begin
+        if (gone[n] != k) begin
+          bursts_sent++;
+        end
+      end
+      rises = 0;
+      foreach (cycles[j]) begin
+        if (cycles[j].valid[k] && (j == 0 || !cycles[j-1].valid[k])) begin
+          rises++;
+        end
+      end
+      if (rises != bursts_sent) begin
+        fail($sformatf("bench: lane %0d of the stream has %0d bursts, not %0d", k, rises, bursts_sent));
+      end
+    end
+  endfunction
+
+  // Copies of one burst, copy n starting in cycle start[n]. In copy missing
+  // the lane gone stays low.
+  function automatic void lagged_stream(lane_burst burst, int start [$], int delay[4], int missing, int gone,
+                                        ref cap_q_t cycles);
+    lane_burst copies [$];
+    int        lost [$];
+    foreach (start[n]) begin
+      copies.push_back(burst);
+      lost.push_back((n == missing) ? gone : -1);
+    end
+    lane_stream(copies, start, delay, lost, cycles);
+  endfunction
+
   function automatic void rx_packet(csi2_packet packet, int gap = 8);
     rx_send(make_burst(packet, core_cfg.cphy), no_lag, gap);
   endfunction
@@ -1989,10 +2056,16 @@
     // run again, and ran is then 0.
     task command_beside(bit [4:0] bits, real offset, lane_burst burst, int delay[4], ref real done[$],
                         output bit ran, output real actual);
-      cap_q_t  cycles;
+      cap_q_t cycles;
+      serialize_burst(burst, delay, cycles);
+      command_beside_cycles(bits, offset, cycles, done, ran, actual);
+    endtask
+
+    // The same for capture cycles already laid out, with no record
+    task command_beside_cycles(bit [4:0] bits, real offset, cap_q_t cycles, ref real done[$], output bit ran,
+                               output real actual);
       int      edges;
       realtime first;
-      serialize_burst(burst, delay, cycles);
       foreach (cycles[i]) begin
         cycles[i].burst_start   = 1'b0;
         cycles[i].payload_first = 1'b0;
@@ -3373,6 +3446,444 @@
 
       test_vc_errors(1'b0);
       test_vc_errors(1'b1);
+      test_burst_deadline();
+    endtask
+
+    // =========================================================================
+    // Deadline of a burst with a lane missing (release 2.2)
+    // =========================================================================
+
+    // Twelve frame end bursts, each lane low for one cycle between them, one
+    // lane 12 to 16 cycles behind the others, and one used lane sending
+    // nothing in burst 2, 6 or 11, which then starts with two or more bursts
+    // ahead of it in flight. It must be dropped at its deadline and counted
+    // once. The bursts after it start 19 cycles after that deadline, so they
+    // begin after the drop and must all be received. Where the lane that
+    // sends nothing is not the late one, the late lane lags by 13 or 15
+    // cycles, because its word of the dropped burst would otherwise come in
+    // the cycle of the drop. Lane bursts are three or two cycles long on
+    // D-PHY (bit offsets 5 and 0) and four or five on C-PHY (alignments 0
+    // and 3), by turns of the late lane.
+    task test_burst_deadline();
+      int missing [3] = '{2, 6, 11};
+
+      for (int cphy = 0; cphy < 2; cphy++) begin
+        lane_burst burst;
+        int        unit;
+        int        lanes;
+
+        unit   = cphy ? 7 : 16;
+        lanes  = cphy ? 3 : 4;
+        burst  = make_burst(short_packet(2'd0, DT_FRAME_END, 16'd6), cphy[0]);
+        phase  = $sformatf("%s burst deadline", cphy ? "C-PHY" : "D-PHY");
+        apply_config(make_config(cphy[0], 6'h2B, 16, 1));
+        check({phase, ", before"});
+
+        for (int late = 0; late < lanes; late++) begin
+          cap_q_t lone;
+          int     offset;
+          int     period;
+          int     together [4];
+          offset   = (late % 2 == 0) ? (cphy ? 0 : 5) : (cphy ? 3 : 0);
+          together = '{offset, offset, offset, offset};
+          serialize_burst(burst, together, lone);
+          period = lone.size() + 1;
+
+          for (int variant = 0; variant < 5; variant++) begin
+            int lag;
+            int gone;
+            int delay [4];
+            lag         = (variant < 3) ? DESKEW - 4 + 2 * variant : DESKEW - 3 + 2 * (variant - 3);
+            gone        = (variant < 3) ? late : (late + variant - 2) % lanes;
+            delay       = together;
+            delay[late] = offset + unit * lag;
+
+            foreach (missing[i]) begin
+              int         start [$];
+              cap_q_t     cycles;
+              status_view view;
+              bit [31:0]  irq_status;
+              bit         clean;
+
+              for (int n = 0; n < 12; n++) begin
+                if (n <= missing[i]) begin
+                  start.push_back(n * period);
+                end else begin
+                  start.push_back(missing[i] * period + DESKEW + 19 + (n - missing[i] - 1) * period);
+                end
+              end
+              lagged_stream(burst, start, delay, missing[i], gone, cycles);
+              foreach (cycles[j]) begin
+                cap_queue.push_back(cycles[j]);
+              end
+              wait_rx_idle(4 * DESKEW + 16);
+              snapshot(1'b1, view);
+              reg_read(REG_IRQ_STATUS, irq_status);
+              reg_write(REG_IRQ_STATUS, 32'hF);
+
+              clean = view.fail_position == 0 && view.fail_rx == 0 && view.fail_exp == 0 &&
+                      irq_status[3:0] == 4'b0110;
+              for (int c = 0; c < COUNTERS; c++) begin
+                if (view.counter[c] != ((c == C_RX_FRAMES) ? 11 : (c == C_RX_OVERRUNS) ? 1 : 0)) begin
+                  clean = 1'b0;
+                end
+              end
+              if (!clean) begin
+                named_fail("burst_deadline",
+                           {$sformatf("%s, %s %0d, %s %0d %0d cycles late, %s %0d without burst %0d: ", phase,
+                                      cphy ? "alignment" : "bit offset", offset, cphy ? "trio" : "lane", late, lag,
+                                      cphy ? "trio" : "lane", gone, missing[i]),
+                            $sformatf("RX_FRAMES %0d, RX_OVERRUNS %0d, RX_COUNT0 to 4 %08h %08h %08h %08h %08h, ",
+                                      view.counter[C_RX_FRAMES], view.counter[C_RX_OVERRUNS], view.raw[0],
+                                      view.raw[1], view.raw[2], view.raw[3], view.raw[4]),
+                            $sformatf("IRQ_STATUS %04b; expected RX_FRAMES 11 and RX_OVERRUNS 1 alone",
+                                      irq_status[3:0])});
+              end
+              note($sformatf("%s, %s %0d, %s %0d %0d cycles late, %s %0d without burst %0d: %0d frames, %0d overruns",
+                             phase, cphy ? "alignment" : "bit offset", offset, cphy ? "trio" : "lane", late, lag,
+                             cphy ? "trio" : "lane", gone, missing[i], view.counter[C_RX_FRAMES],
+                             view.counter[C_RX_OVERRUNS]));
+              expect_counters_cleared();
+            end
+          end
+        end
+        test_deadline_ahead(cphy[0]);
+        test_deadline_lone_lead(cphy[0]);
+        check({phase, ", after"});
+      end
+    endtask
+
+    // =========================================================================
+    // Deadline of a burst behind bursts in flight (release 2.2)
+    // =========================================================================
+
+    // Lane lead starts every burst, the lanes after it follow one and two
+    // cycles later, and lane (lead - 1) lags by up to DESKEW_DEPTH cycles.
+    // Each stream holds four drops, behind one, two, three and four frame
+    // end bursts, of frame ends or of long packets, without the late lane or
+    // another lane. Every word of a dropped burst comes before its deadline,
+    // which bounds the late lane's lag where it is present. In the first
+    // stream both expected buffers are complete, so its dropped long packet
+    // releases a line unchecked. In the others no buffer is complete, so each
+    // dropped long packet is a missing line and owes a line, and the lines
+    // owed are paid at the end with one-word lines.
+    task test_deadline_ahead(bit cphy);
+      lane_burst frame_end;
+      lane_burst received;
+      byte_q_t   payload [2];
+      word_q_t   words;
+      word_q_t   filler;
+      fill_line  line;
+      int        lanes;
+      int        owed;
+      int        reached [5];
+      int        bytes [3] = '{16, 40, 64};
+
+      lanes     = cphy ? 3 : 4;
+      frame_end = make_burst(short_packet(2'd0, DT_FRAME_END, 16'd7), cphy);
+      reached   = '{0, 0, 0, 0, 0};
+      if (fill_done[0].size() != 0 || rx_unchecked_pending != 0) begin
+        fail("bench: an expected line is complete or owed before the drops behind bursts in flight");
+      end
+
+      // Both buffers complete, the second line checked after the drops
+      payload[0]    = random_bytes(16);
+      payload[1]    = random_bytes(16);
+      payload[1][0] = ~payload[0][0];
+      foreach (payload[i]) begin
+        line = exp_push(bytes_to_words(payload[i]), $sformatf("held line %0d", i));
+      end
+      wait_line(line, 40);
+      received = make_burst(long_packet(2'd0, 6'h2B, payload[1]), cphy);
+      ahead_trial(cphy, 0, frame_end, '{make_burst(long_packet(2'd0, 6'h2B, payload[0]), cphy), frame_end},
+                  '{3, 2}, '{frame_end, received, frame_end}, lanes - 1, DESKEW, lanes - 2, 0, 1, reached);
+      repeat (2) begin
+        void'(fill_done[0].pop_front());
+      end
+
+      // No buffer complete
+      owed = 0;
+      for (int lead = 0; lead < lanes; lead++) begin
+        int late;
+        int offset;
+        late   = (lead + lanes - 1) % lanes;
+        offset = (lead % 2 == 0) ? (cphy ? 0 : 5) : (cphy ? 3 : 0);
+        for (int shape = 0; shape < 4; shape++) begin
+          lane_burst drops [$];
+          bit        long_drops;
+          int        gone;
+          int        lag;
+          long_drops = (shape >= 2);
+          gone       = (shape % 2 == 0) ? late : (shape == 1) ? lead : (lead + 1) % lanes;
+          lag        = (shape % 2 == 0) ? DESKEW : (shape == 1) ? DESKEW - 1 : DESKEW - 2;
+          for (int e = 0; e < 4; e++) begin
+            if (!long_drops) begin
+              drops.push_back(frame_end);
+            end else if (shape == 2) begin
+              drops.push_back(make_burst(long_packet(2'd0, 6'h2B, random_bytes(bytes[(lead + e) % 3])), cphy));
+            end else begin
+              drops.push_back(make_burst(long_packet(2'd0, 6'h2B, random_bytes(cphy ? 4 : 6)), cphy));
+            end
+          end
+          ahead_trial(cphy, offset, frame_end, drops, '{1, 2, 3, 4}, '{frame_end, frame_end}, lead, lag, gone,
+                      long_drops ? 4 : 0, 0, reached);
+          owed += long_drops ? 4 : 0;
+        end
+      end
+
+      // The lines owed go unchecked, and the next one meets its packet
+      payload[0] = random_bytes(16);
+      words      = bytes_to_words(payload[0]);
+      filler.push_back(~words[0]);
+      for (int i = 0; i < owed; i++) begin
+        void'(exp_push(filler, "owed line"));
+      end
+      line = exp_push(words, "line after the owed lines");
+      wait_line(line, 40);
+      rx_send_unscored(make_burst(long_packet(2'd0, 6'h2B, payload[0]), cphy), no_lag);
+      wait_rx_idle(40);
+      judge_deadline($sformatf("%s, a packet after %0d owed lines", phase, owed), 0, 0, 0, 1);
+      repeat (owed + 1) begin
+        void'(fill_done[0].pop_front());
+      end
+      note($sformatf("%s: drops behind 0, 1, 2, 3 and 4 bursts in flight: %0d, %0d, %0d, %0d and %0d", phase,
+                     reached[0], reached[1], reached[2], reached[3], reached[4]), 1'b1);
+    endtask
+
+    // One stream. Episode e sends ahead[e] frame end bursts and then
+    // dropped[e] without lane gone, and the next episode starts 19 cycles
+    // after that burst's deadline. The bursts of tail follow the last drop.
+    // Lane (lead + i) lags by i cycles and lane (lead - 1) by lag. reached[n]
+    // counts the drops that begin while the late lane has not yet begun n of
+    // the bursts ahead.
+    task ahead_trial(bit cphy, int offset, lane_burst frame_end, lane_burst dropped [$], int ahead [$],
+                     lane_burst tail [$], int lead, int lag, int gone, int missing, int lines, ref int reached [5]);
+      lane_burst bursts [$];
+      int        start [$];
+      int        lost [$];
+      int        shift [4];
+      int        delay [4];
+      int        together [4];
+      cap_q_t    cycles;
+      cap_q_t    lone;
+      int        unit;
+      int        lanes;
+      int        late;
+      int        short_span;
+      int        first;
+      int        time_now;
+      int        frames;
+      string     kind;
+      string     layout;
+      string     what;
+
+      unit     = cphy ? 7 : 16;
+      lanes    = cphy ? 3 : 4;
+      late     = (lead + lanes - 1) % lanes;
+      together = '{offset, offset, offset, offset};
+      shift    = '{0, 0, 0, 0};
+      for (int i = 0; i < lanes - 1; i++) begin
+        shift[(lead + i) % lanes] = i;
+      end
+      shift[late] = lag;
+      for (int k = 0; k < 4; k++) begin
+        delay[k] = offset + unit * shift[k];
+      end
+      serialize_burst(frame_end, together, lone);
+      short_span = lone.size();
+      first      = DESKEW;
+      for (int k = 0; k < lanes; k++) begin
+        if (k != gone && shift[k] < first) begin
+          first = shift[k];
+        end
+      end
+
+      time_now = 0;
+      frames   = 0;
+      foreach (dropped[e]) begin
+        int drop_start;
+        int behind;
+        int words;
+        for (int n = 0; n < ahead[e]; n++) begin
+          bursts.push_back(frame_end);
+          start.push_back(time_now);
+          lost.push_back(-1);
+          time_now += short_span + 1;
+          frames++;
+        end
+        drop_start = time_now;
+        bursts.push_back(dropped[e]);
+        start.push_back(drop_start);
+        lost.push_back(gone);
+
+        // Every lane's words before the deadline
+        words = dropped[e].word.size() - (cphy ? 3 : 1);
+        for (int k = 0; k < lanes; k++) begin
+          if (k != gone && shift[k] + words > first + DESKEW) begin
+            fail($sformatf("bench: lane %0d of a dropped burst delivers after its deadline", k));
+          end
+        end
+        behind = 0;
+        for (int n = 1; n <= ahead[e]; n++) begin
+          if (start[start.size() - 1 - n] + shift[late] >= drop_start + first) begin
+            behind++;
+          end
+        end
+        reached[behind]++;
+        time_now = drop_start + first + DESKEW + 19;
+      end
+      foreach (tail[i]) begin
+        bursts.push_back(tail[i]);
+        start.push_back(time_now);
+        lost.push_back(-1);
+        lone.delete();
+        serialize_burst(tail[i], together, lone);
+        time_now += lone.size() + 1;
+        if (tail[i] == frame_end) begin
+          frames++;
+        end
+      end
+
+      lane_stream(bursts, start, delay, lost, cycles);
+      foreach (cycles[j]) begin
+        cap_queue.push_back(cycles[j]);
+      end
+      wait_rx_idle(4 * DESKEW + 16);
+      kind   = "long packets";
+      layout = "bit offset";
+      if (dropped[0] == frame_end) begin
+        kind = "frame ends";
+      end
+      if (cphy) begin
+        layout = "alignment";
+      end
+      what = $sformatf("%s, %s %0d, %s %0d first, %s %0d %0d cycles late, %s %0d missing in %0d drops of %s",
+                       phase, layout, offset, cphy ? "trio" : "lane", lead, cphy ? "trio" : "lane", late, lag,
+                       cphy ? "trio" : "lane", gone, dropped.size(), kind);
+      judge_deadline(what, frames, dropped.size(), missing, lines);
+    endtask
+
+    // Counters after a stream of the deadline tests, then cleared
+    task judge_deadline(string what, int frames, int overruns, int missing, int lines);
+      status_view view;
+      bit [31:0]  irq_status;
+      bit [3:0]   irq_expected;
+      bit         clean;
+
+      snapshot(1'b1, view);
+      reg_read(REG_IRQ_STATUS, irq_status);
+      reg_write(REG_IRQ_STATUS, 32'hF);
+      irq_expected = {1'b0, overruns + missing > 0, frames > 0, 1'b0};
+      clean        = view.fail_position == 0 && view.fail_rx == 0 && view.fail_exp == 0 &&
+                     irq_status[3:0] == irq_expected;
+      for (int c = 0; c < COUNTERS; c++) begin
+        int expected;
+        expected = (c == C_RX_FRAMES) ? frames : (c == C_RX_OVERRUNS) ? overruns : (c == C_RX_MISSING) ? missing :
+                   (c == C_RX_LINES) ? lines : 0;
+        if (view.counter[c] != expected) begin
+          clean = 1'b0;
+        end
+      end
+      if (!clean) begin
+        named_fail("burst_deadline",
+                   {$sformatf("%s: RX_COUNT0 to 4 %08h %08h %08h %08h %08h, FAIL_POSITION %08h, IRQ_STATUS %04b; ", what,
+                              view.raw[0], view.raw[1], view.raw[2], view.raw[3], view.raw[4], view.fail_position,
+                              irq_status[3:0]),
+                    $sformatf("expected RX_FRAMES %0d, RX_OVERRUNS %0d, RX_MISSING_LINES %0d and RX_LINES %0d alone",
+                              frames, overruns, missing, lines)});
+      end
+      note($sformatf("%s: %0d frames, %0d overruns, %0d missing lines, %0d lines", what, view.counter[C_RX_FRAMES],
+                     view.counter[C_RX_OVERRUNS], view.counter[C_RX_MISSING], view.counter[C_RX_LINES]));
+      expect_counters_cleared();
+    endtask
+
+    // =========================================================================
+    // Deadline of a burst begun by one lane alone (release 2.2)
+    // =========================================================================
+
+    // A frame end burst with lane (lead + 1) 12 or 14 cycles late, and lane
+    // lead alone starting a second frame end three or one cycles after its
+    // first ended there, while the first still waits for the late lane. No
+    // other lane joins the second burst, so it has only the lead lane's word
+    // to time its deadline from, and it must be dropped and counted once,
+    // using no line. The first burst must be received.
+    task test_deadline_lone_lead(bit cphy);
+      lane_burst frame_end;
+      int        unit;
+      int        lanes;
+      string     layout;
+
+      unit      = cphy ? 7 : 16;
+      lanes     = cphy ? 3 : 4;
+      layout    = "bit offset";
+      if (cphy) begin
+        layout = "alignment";
+      end
+      frame_end = make_burst(short_packet(2'd0, DT_FRAME_END, 16'd5), cphy);
+
+      for (int lead = 0; lead < lanes; lead++) begin
+        for (int trial = 0; trial < 2; trial++) begin
+          cap_q_t first;
+          cap_q_t second;
+          cap_q_t cycles;
+          int     late;
+          int     lag;
+          int     space;
+          int     offset;
+          int     together [4];
+          int     delay [4];
+          int     lead_end;
+          int     start;
+          string  what;
+
+          late        = (lead + 1) % lanes;
+          lag         = DESKEW - 4 + 2 * trial;
+          space       = 3 - 2 * trial;
+          offset      = ((lead + trial) % 2 == 0) ? (cphy ? 0 : 5) : (cphy ? 3 : 0);
+          together    = '{offset, offset, offset, offset};
+          delay       = together;
+          delay[late] = offset + unit * lag;
+          serialize_burst(frame_end, delay, first);
+          serialize_burst(frame_end, together, second);
+
+          // Second burst on the lead lane alone
+          lead_end = 0;
+          foreach (first[j]) begin
+            cap_word_t entry;
+            entry       = '0;
+            entry.data  = first[j].data;
+            entry.valid = first[j].valid;
+            cycles.push_back(entry);
+            if (first[j].valid[lead]) begin
+              lead_end = j;
+            end
+          end
+          start = lead_end + 1 + space;
+          if (start >= lag) begin
+            fail("bench: the lone lane's second burst starts after the late lane's first");
+          end
+          while (cycles.size() < start + second.size()) begin
+            cycles.push_back('0);
+          end
+          foreach (second[i]) begin
+            cycles[start + i].valid[lead] = second[i].valid[lead];
+            if (cphy) begin
+              cycles[start + i].data[21*lead +: 21] = second[i].data[21*lead +: 21];
+            end else begin
+              cycles[start + i].data[16*lead +: 16] = second[i].data[16*lead +: 16];
+            end
+          end
+
+          foreach (cycles[j]) begin
+            cap_queue.push_back(cycles[j]);
+          end
+          wait_rx_idle(4 * DESKEW + 16);
+          what = $sformatf("%s, %s %0d, %s %0d alone in a second burst after %0d low cycles, %s %0d %0d cycles late",
+                           phase, layout, offset, cphy ? "trio" : "lane", lead, space,
+                           cphy ? "trio" : "lane", late, lag);
+          judge_deadline(what, 1, 1, 0, 0);
+        end
+      end
     endtask
 
     // Damaged headers and code errors on VC 1 with the filter on for VC 0,
@@ -4076,6 +4587,7 @@
         test_vc_drop_behind(cphy[0]);
       end
       test_rx_enable_change();
+      test_rx_enable_bursts();
     endtask
 
     // =========================================================================
@@ -4284,6 +4796,211 @@
       expect_counters_cleared();
     endtask
 
+    // =========================================================================
+    // RX_EN changed with bursts in flight (release 2.2)
+    // =========================================================================
+
+    // Thirty frame end bursts, each lane low for one cycle between them, and
+    // one lane 12 to 16 cycles behind the others, so that up to six bursts
+    // are in flight. An APPLY of RX_EN is swept so that the change falls
+    // between bursts 7 and 12. Each burst must take the RX_EN in force at its
+    // own first word, which is where a lone burst with the lanes together
+    // turns. D-PHY runs at bit offsets 5 and 0 (lane bursts of three and two
+    // cycles), C-PHY at alignment 0 (four cycles).
+    task test_rx_enable_bursts();
+      for (int shape = 0; shape < 3; shape++) begin
+        lane_burst burst;
+        cap_q_t    lone;
+        bit        cphy;
+        int        offset;
+        int        period;
+        int        lanes;
+        int        together [4];
+        string     name;
+
+        cphy     = (shape == 2);
+        offset   = (shape == 0) ? 5 : 0;
+        lanes    = cphy ? 3 : 4;
+        burst    = make_burst(short_packet(2'd0, DT_FRAME_END, 16'd9), cphy);
+        together = '{offset, offset, offset, offset};
+        serialize_burst(burst, together, lone);
+        period = lone.size() + 1;
+        name   = $sformatf("%s at %s %0d", cphy ? "C-PHY" : "D-PHY", cphy ? "alignment" : "bit offset", offset);
+        phase  = {name, ", RX_EN with bursts in flight"};
+        apply_config(make_config(cphy, 6'h2B, 16, 1));
+        check({phase, ", before"});
+
+        for (int turn_on = 0; turn_on < 2; turn_on++) begin
+          string way;
+          real   low;
+          real   high;
+          real   middle;
+          real   done [$];
+          real   fresh [$];
+          int    combinations;
+
+          way = {name, turn_on ? ", RX_EN 0 to 1" : ", RX_EN 1 to 0"};
+          rx_enable_turn(cphy, turn_on[0], lone, way, low, high);
+          middle = (low + high) / 2.0;
+
+          // Lane 0 late by DESKEW_DEPTH, the change in half cycles
+          if (shape != 1) begin
+            for (int s = 0; s < 8 * period; s++) begin
+              rx_enable_stream(cphy, turn_on[0], burst, offset, period, 0, DESKEW,
+                               middle + (7.5 * period + s / 2.0) * clk_period_ns, low, high, way, done);
+            end
+          end
+
+          // Every lane and lag, spread over the same window
+          combinations = 5 * lanes;
+          for (int c = 0; c < combinations; c++) begin
+            fresh.delete();
+            rx_enable_stream(cphy, turn_on[0], burst, offset, period, c % lanes, DESKEW - 4 + c / lanes,
+                             middle + (7.5 * period + 4.0 * period * c / combinations) * clk_period_ns, low, high,
+                             way, fresh);
+          end
+          note($sformatf("%s: a lone burst turns between %0.2f and %0.2f cycles, %0d stream trials", way,
+                         low / clk_period_ns, high / clk_period_ns, done.size() + combinations), 1'b1);
+        end
+        apply_config(make_config(cphy, 6'h2B, 16, 1));
+        check({phase, ", after"});
+      end
+    endtask
+
+    // The turn of a lone burst with the lanes together, found by halves: the
+    // new outcome with the APPLY at low, the old one at high
+    task rx_enable_turn(bit cphy, bit turn_on, cap_q_t lone, string what, output real low, output real high);
+      real   done [$];
+      real   actual;
+      bit    ran;
+      int    frames;
+      string seen;
+
+      low  = -40.0 * clk_period_ns;
+      high = 30.0 * clk_period_ns;
+      for (int i = 0; i < 2; i++) begin
+        rx_enable_stream_trial(cphy, turn_on, i ? high : low, lone, done, ran, actual, frames, seen);
+        if (frames < 0 || ((frames == 0) == turn_on) != i[0]) begin
+          named_fail("rx_enable_bursts", $sformatf("%s, lone burst, APPLY %0.2f cycles after the first word: %s",
+                                                   what, actual / clk_period_ns, seen));
+        end
+      end
+      for (int i = 0; i < 12 && high - low > clk_period_ns / 2.0; i++) begin
+        rx_enable_stream_trial(cphy, turn_on, (low + high) / 2.0, lone, done, ran, actual, frames, seen);
+        if (ran && frames < 0) begin
+          named_fail("rx_enable_bursts", $sformatf("%s, lone burst, APPLY %0.2f cycles after the first word: %s",
+                                                   what, actual / clk_period_ns, seen));
+        end else if (ran && (frames == 0) == turn_on) begin
+          high = actual;
+        end else if (ran) begin
+          low = actual;
+        end
+      end
+    endtask
+
+    // One stream with lane late by lag cycles and the APPLY planned offset
+    // ns after its first cycle. A burst whose first word comes more than
+    // half a clk period after the lone burst's turn must take the new RX_EN,
+    // and one more than half a period before it the old.
+    task rx_enable_stream(bit cphy, bit turn_on, lane_burst burst, int offset, int period, int late, int lag,
+                          real apply_offset, real low, real high, string way, ref real done[$]);
+      cap_q_t cycles;
+      int     delay [4];
+      int     start [$];
+      int     old_least;
+      int     old_most;
+      int     least;
+      int     most;
+      real    actual;
+      bit     ran;
+      int     frames;
+      string  seen;
+      string  what;
+
+      delay       = '{offset, offset, offset, offset};
+      delay[late] = offset + (cphy ? 7 : 16) * lag;
+      for (int n = 0; n < 30; n++) begin
+        start.push_back(n * period);
+      end
+      lagged_stream(burst, start, delay, -1, 0, cycles);
+      rx_enable_stream_trial(cphy, turn_on, apply_offset, cycles, done, ran, actual, frames, seen);
+      if (!ran) begin
+        return;
+      end
+
+      old_least = 0;
+      old_most  = 0;
+      foreach (start[n]) begin
+        real after;
+        after = actual - start[n] * clk_period_ns;
+        if (after >= high + clk_period_ns / 2.0) begin
+          old_least++;
+        end
+        if (after > low - clk_period_ns / 2.0) begin
+          old_most++;
+        end
+      end
+      least = turn_on ? start.size() - old_most : old_least;
+      most  = turn_on ? start.size() - old_least : old_most;
+
+      what = $sformatf("%s, %s %0d %0d cycles late, APPLY %0.2f cycles after the first word", way,
+                       cphy ? "trio" : "lane", late, lag, actual / clk_period_ns);
+      if (frames < 0) begin
+        named_fail("rx_enable_bursts", $sformatf("%s: %s; bursts neither received whole nor ignored whole", what, seen));
+      end else if (frames < least || frames > most) begin
+        named_fail("rx_enable_bursts", $sformatf("%s: %s; expected RX_FRAMES %0d to %0d", what, seen, least, most));
+      end
+      note($sformatf("%s: %0d frames (%0d to %0d)", what, frames, least, most));
+    endtask
+
+    // One APPLY of RX_EN placed offset ns after the clk edge that drives the
+    // first capture cycle. frames is RX_FRAMES, or -1 where another counter,
+    // a FAIL register or an event that the frames do not raise is set.
+    task rx_enable_stream_trial(bit cphy, bit turn_on, real offset, cap_q_t cycles, ref real done[$],
+                                output bit ran, output real actual, output int frames, output string seen);
+      config_t    from;
+      config_t    to;
+      status_view view;
+      bit [31:0]  irq_status;
+      bit         clean;
+
+      from       = make_config(cphy, 6'h2B, 16, 1);
+      from.rx_en = !turn_on;
+      to         = from;
+      to.rx_en   = turn_on;
+      reg_write(REG_CTRL, ctrl_of(from));
+      command_ok(CMD_APPLY);
+      core_cfg = from;
+      reg_write(REG_CTRL, ctrl_of(to));
+      command_beside_cycles(CMD_APPLY, offset, cycles, done, ran, actual);
+      frames = -1;
+      seen   = "";
+      if (!ran) begin
+        return;
+      end
+      core_cfg = to;
+      wait_rx_idle(4 * DESKEW + 16);
+      snapshot(1'b1, view);
+      reg_read(REG_IRQ_STATUS, irq_status);
+      reg_write(REG_IRQ_STATUS, 32'hF);
+
+      frames = view.counter[C_RX_FRAMES];
+      clean  = view.fail_position == 0 && view.fail_rx == 0 && view.fail_exp == 0 &&
+               irq_status[3:0] == ((frames > 0) ? 4'b0010 : 4'b0000);
+      for (int c = 0; c < COUNTERS; c++) begin
+        if (c != C_RX_FRAMES && view.counter[c] != 0) begin
+          clean = 1'b0;
+        end
+      end
+      seen = $sformatf("RX_FRAMES %0d, RX_OVERRUNS %0d, RX_COUNT0 to 4 %08h %08h %08h %08h %08h, IRQ_STATUS %04b",
+                       frames, view.counter[C_RX_OVERRUNS], view.raw[0], view.raw[1], view.raw[2], view.raw[3],
+                       view.raw[4], irq_status[3:0]);
+      if (!clean) begin
+        frames = -1;
+      end
+      expect_counters_cleared();
+    endtask
+
     // Dropped bursts between VC 0 lines with the filter on, then off. With
     // the filter on, a VC 1 burst whose lane 0 gave its first word takes no
     // line. One whose lane 0 never locks, and a dropped VC 0 burst, still
