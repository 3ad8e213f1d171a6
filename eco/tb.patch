diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-26 01:20:29.696096808 +0000
+++ b/tb/README.rst	2026-12-26 01:20:29.698737542 +0000
@@ -38,7 +38,10 @@
 alignments and skew in one number. Each burst is decoded as it was driven
 (ECC correction, header CRC, demapping, the D-PHY trail word dropped on every
 lane), and the receive scoreboard predicts every counter and the FAIL
-registers from it and from the expected line. Check points read the status
+registers from it and from the expected line. With RX_VC_FILTER set, a burst
+is judged by the corrected VC of a trusted header, by the VC as received in
+lane 0 or trio 0 when the header is not trusted, and by lane 0's first word
+when the burst is dropped. Check points read the status
 through SNAPSHOT, mostly with CLEAR, and then IRQ_STATUS and ``irq``.
 
 The transmit checker compares every burst on ``tx_data`` word for word with
@@ -84,14 +87,19 @@
                     then C-PHY, HBLANK = 8, fills at full rate; prints the four
                     FIGURE lines (the receive ones only when the frame was
                     clean) and fails over 720 or 960
-``dphy_frame``      every BMP and RAW16 case each way on D-PHY; lane bit         129 us
+``dphy_frame``      every BMP and RAW16 case each way on D-PHY; lane bit         139 us
                     offsets 0, 7, 8 and 15, lanes a byte apart, mixed offsets
                     with cycle skew; HBLANK 0, 3, 8, 9, 12 and 21; VC 0 to 3;
                     line start and end packets ignored; ten one-line frames
                     with WC 1, 4, 5, 7, 11, 15, 17, 23, 29 and 47 under one
-                    check, so the footer falls at every byte of a word
-``cphy_frame``      the same on C-PHY, symbol alignments 0 to 6 on each trio     153 us
-``errors``          single ECC errors on all 30 header bits, bits [7:6] set,     265 us
+                    check, so the footer falls at every byte of a word; a
+                    VC 0 frame with VC 1 frame start, frame end and long
+                    packets (a wrong length and a bad footer among them)
+                    between its lines, with the filter on for VC 0, then
+                    the same with the filter off and RX_VC at 2, where each
+                    VC 1 long packet takes an expected line
+``cphy_frame``      the same on C-PHY, symbol alignments 0 to 6 on each trio     164 us
+``errors``          single ECC errors on all 30 header bits, bits [7:6] set,     293 us
                     double errors on long and short packets, header CRC
                     errors, long packets of 1 to 6 bytes (D-PHY) and 1 to 4
                     (C-PHY) with an uncorrectable header at lane offset 0 and
@@ -104,12 +112,18 @@
                     across a frame start, truncated, long and short lines, a
                     burst ending after its header word, each on both PHYs
                     where it applies; RX_CODE_ERRORS stopping at 0xFFFF with
-                    an error in every cycle
+                    an error in every cycle; with the filter on for VC 0 and
+                    a VC 0 line after each: VC 1 headers corrected in DI[6],
+                    in WC and in the parity, a VC 0 header corrected in
+                    DI[7], uncorrectable headers received as VC 1 (no line)
+                    and as VC 0 (a line), header CRC errors likewise, code
+                    errors in VC 1 packets, one of them in trio 0 with the
+                    other trios DESKEW_DEPTH cycles late
 ``byte_errors``     single-byte errors at words 0, 511, 512 and 1,023 of both    295 us
                     expected buffers, an error on the received side, a partial
                     last word, a packet of 8,200 bytes compared over its first
                     1,024 words; FAIL_POSITION and FAIL words after every line
-``skew``            lags of DESKEW_DEPTH cycles (passes) and one more (overrun,  79 us
+``skew``            lags of DESKEW_DEPTH cycles (passes) and one more (overrun,  114 us
                     its line used up) at offsets 0 and 15, or alignments 0
                     and 6, with the first or the last lane late and mixed
                     offsets; a used lane without a word, in long and short
@@ -120,13 +134,24 @@
                     back-to-back lines at HBLANK = 8, a long burst whose last
                     lane never locks, a long and a short burst with the last
                     lane DESKEW_DEPTH + 1 cycles late, and every other line
-                    checked against its own expected line
+                    checked against its own expected line; with the filter
+                    on for VC 0, dropped VC 1 bursts between VC 0 lines
+                    (the last lane late or never locking, no line used;
+                    lane 0 never locking, a line used), a dropped VC 0
+                    burst and a dropped short VC 1 burst; with the filter
+                    off and RX_VC at 0 (D-PHY) or 2 (C-PHY), VC 1 bursts
+                    with the last lane late or never locking between VC 0
+                    lines, each using a line; a VC 1 line whose lane 0
+                    starts while the VC 0 line or frame end ahead of it
+                    still waits for its late last lane, then dropped (its
+                    last lane DESKEW_DEPTH + 1 cycles late or never
+                    locking) with no line used
 ``line_lengths``    lines of 1, 2, 511, 512, 513 and 1,024 words with the        477 us
                     consumer waiting: receive packets arriving from 6 cycles
                     before to 12 after the last fill word, the builder waiting
                     for its stimulus; overlong lines; both buffers full and the
                     older line first
-``registers``       reset values, byte and halfword writes, unused and           84 us
+``registers``       reset values, byte and halfword writes, unused and           139 us
                     read-only addresses, transfers not taken, a read right
                     behind a write of each writable register, wait states,
                     CMD writes that start nothing (one wait state, also under
@@ -135,7 +160,12 @@
                     CMD under ``rst_n``, APPLY during a burst each way,
                     TX_START while sending or with TX_EN clear, TX_EN cleared
                     while a line waits for its stimulus (nothing sent after
-                    the APPLY), CLEAR meeting increments
+                    the APPLY), CLEAR meeting increments; RX_VC_FILTER and
+                    RX_VC read back in every write above; an APPLY that
+                    swaps RX_VC 0 and 1 with RX_WC 64 and 40, each way and
+                    on both PHYs, with a VC 0 packet of 64 bytes sent one
+                    clk cycle later at each step until the new outcome has
+                    held for four steps
 ``resets``          ``rst_n``, ``hresetn`` and both at 8 hclk periods in         70 us
                     mid-traffic with a packet under way and fills mid-line;
                     access in the first cycle after each, counters,
@@ -218,6 +248,10 @@
                                                start of its data phase and it ended within
                                                four hclk periods of the reset
 APPLY met by ``hresetn``                       the old configuration whole or the new whole
+APPLY of RX_VC and RX_WC beside a header       taken under the old values or ignored under
+                                               the new (or the reverse), changing once along
+                                               the sweep; a length error or any other count
+                                               is a mix and fails
 SNAPSHOT met by ``rst_n``                      the old status whole or the new whole
 CLEAR and SNAPSHOT meeting increments          counts over the scan between frames sent less
                                                CLEARs and frames sent
@@ -258,3 +292,11 @@
 packet with a bad header arrives while no expected buffer is complete, so
 their missing lines are not exercised. The wait for all used lanes low after a
 PHY_SEL change is not checked with lanes busy.
+
+The filter runs with RX_VC at 0 and 1 only. A dropped burst of another VC
+whose lane 0 starts two or more cycles after the first lane is not sent,
+because the edge of the drop is not visible at the ports and decides whether
+lane 0's word counts, so the scoreboard fails such a burst. An APPLY that
+changes RX_VC_FILTER itself beside a header is not swept. No burst starts on
+lane 0 while two bursts ahead of it are still being collected, so the drop of
+such a burst as in release 1.0 is not exercised.
diff -ru a/tb/csi2_pec_model.sv b/tb/csi2_pec_model.sv
--- a/tb/csi2_pec_model.sv	2026-12-26 01:20:29.696208537 +0000
+++ b/tb/csi2_pec_model.sv	2026-12-26 01:20:29.698824104 +0000
@@ -36,6 +36,17 @@
   localparam int HEADER_CORRECTED     = 1;
   localparam int HEADER_BAD           = 2;
 
+  // Receive VC filter outcomes
+  localparam int VC_TAKEN             = 0;
+  localparam int VC_IGNORED           = 1;
+  localparam int VC_COUNTED_ONLY      = 2;
+  localparam int VC_UNDECIDED         = 3;
+
+  // Lane 0 or trio 0 in a dropped burst
+  localparam int LANE0_NONE           = 0;
+  localparam int LANE0_ON_TIME        = 1;
+  localparam int LANE0_LATE           = 2;
+
   // Parity columns of header bits D0 to D23
   localparam bit [5:0] ECC_COLUMN [24] = '{
     6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
@@ -405,6 +416,7 @@
   class rx_result;
     int           header_status;
     bit [7:0]     di;
+    bit [1:0]     received_vc;
     bit [15:0]    wc;
     bit           is_long;
     int           merged_words;
@@ -442,6 +454,7 @@
       result.merged_words  = burst.word.size() - 1;
       header               = {stream[6], stream[5], stream[4]};
       result.header_status = ecc_check(header, stream[7], fixed);
+      result.received_vc   = stream[4][7:6];
       header_bytes         = 8;
     end else begin
       bit [15:0] crc;
@@ -472,6 +485,7 @@
       fixed                = header;
       header_crc_bytes     = '{stream[0], stream[1], stream[2], stream[3]};
       result.header_status = (crc == crc16(header_crc_bytes)) ? HEADER_CLEAN : HEADER_BAD;
+      result.received_vc   = stream[0][7:6];
       header_bytes         = 6;
     end
 
@@ -661,6 +675,69 @@
   endfunction
 
   // ===========================================================================
+  // Receive VC filter
+  // ===========================================================================
+
+  // First word of lane 0 or trio 0 in a dropped burst. It counts as given
+  // before the drop only when lane 0 started within a cycle of the earliest
+  // lane, since the drop edge itself is not visible at the ports.
+  function automatic int lane0_first_word(cap_q_t cycles, bit cphy, output bit [1:0] vc);
+    int earliest;
+    int start;
+
+    vc       = 2'd0;
+    earliest = -1;
+    start    = -1;
+    foreach (cycles[j]) begin
+      if (earliest < 0 && (cycles[j].valid & (cphy ? 4'b0111 : 4'b1111)) != 0) begin
+        earliest = j;
+      end
+      if (start < 0 && cycles[j].valid[0]) begin
+        start = j;
+      end
+    end
+
+    if (cphy) begin
+      bit [20:0] aligned [$];
+      bit        error;
+      bit [15:0] value;
+      cphy_align(cycles, 0, aligned);
+      if (aligned.size() == 0 || aligned[0] == CPHY_TRAIL) begin
+        return LANE0_NONE;
+      end
+      value = cphy_demap(aligned[0], error);
+      vc    = value[7:6];
+    end else begin
+      bit [15:0] aligned [$];
+      dphy_align(cycles, 0, aligned);
+      if (aligned.size() < 2) begin
+        return LANE0_NONE;
+      end
+      vc = aligned[0][15:14];
+    end
+    return (start - earliest <= 1) ? LANE0_ON_TIME : LANE0_LATE;
+  endfunction
+
+  // A decoded burst under RX_VC_FILTER and RX_VC. A trusted header is judged
+  // by its corrected VC, an untrusted one by the VC as received.
+  function automatic int vc_filter(rx_result result, bit filter, bit [1:0] rx_vc);
+    if (!filter) begin
+      return VC_TAKEN;
+    end
+    if (result.header_status == HEADER_BAD) begin
+      return (result.received_vc == rx_vc) ? VC_TAKEN : VC_COUNTED_ONLY;
+    end
+    return (result.di[7:6] == rx_vc) ? VC_TAKEN : VC_IGNORED;
+  endfunction
+
+  function automatic int vc_filter_drop(int lane0, bit [1:0] lane0_vc, bit filter, bit [1:0] rx_vc);
+    if (!filter || lane0 == LANE0_NONE || lane0_vc == rx_vc) begin
+      return VC_TAKEN;
+    end
+    return (lane0 == LANE0_ON_TIME) ? VC_COUNTED_ONLY : VC_UNDECIDED;
+  endfunction
+
+  // ===========================================================================
   // Line compare
   // ===========================================================================
 
@@ -856,6 +933,54 @@
                                   "C-PHY decode");
     end
 
+    // Received and corrected VC, and lane 0 of a dropped burst
+    begin
+      csi2_packet packet;
+      lane_burst  burst;
+      rx_result   result;
+      cap_q_t     cycles;
+      bit [1:0]   vc;
+      int         delay [4];
+
+      packet = long_packet(2'd1, DT_RAW16, '{8'h11, 8'h22, 8'h33, 8'h44});
+      packet.header_flip = 24'h000040;
+      result = rx_decode(dphy_burst(packet));
+      failures += self_test_check(result.header_status == HEADER_CORRECTED && result.di[7:6] == 2'd1 &&
+                                  result.received_vc == 2'd0 && vc_filter(result, 1'b1, 2'd0) == VC_IGNORED &&
+                                  vc_filter(result, 1'b1, 2'd1) == VC_TAKEN && vc_filter(result, 1'b0, 2'd0) == VC_TAKEN,
+                                  "D-PHY VC corrected in DI[6]");
+      packet.header_flip = 24'h001040;
+      result = rx_decode(dphy_burst(packet));
+      failures += self_test_check(result.header_status == HEADER_BAD && result.received_vc == 2'd0 &&
+                                  vc_filter(result, 1'b1, 2'd0) == VC_TAKEN &&
+                                  vc_filter(result, 1'b1, 2'd1) == VC_COUNTED_ONLY,
+                                  "D-PHY VC of an uncorrectable header");
+      packet = long_packet(2'd2, DT_RAW16, '{8'h11, 8'h22, 8'h33, 8'h44});
+      packet.crc_flip = 16'h0004;
+      result = rx_decode(cphy_burst(packet));
+      failures += self_test_check(result.header_status == HEADER_BAD && result.received_vc == 2'd2,
+                                  "C-PHY VC of a bad header CRC");
+
+      for (int cphy = 0; cphy < 2; cphy++) begin
+        burst = make_burst(packet, cphy[0]);
+        cycles.delete();
+        delay = cphy ? '{0, 0, 35, 0} : '{0, 0, 0, 80};
+        serialize_burst(burst, delay, cycles);
+        failures += self_test_check(lane0_first_word(cycles, cphy[0], vc) == LANE0_ON_TIME && vc == 2'd2,
+                                    $sformatf("lane 0 of a dropped burst, PHY %0d", cphy));
+        cycles.delete();
+        delay = cphy ? '{35, 0, 0, 0} : '{80, 0, 0, 0};
+        serialize_burst(burst, delay, cycles);
+        failures += self_test_check(lane0_first_word(cycles, cphy[0], vc) == LANE0_LATE && vc == 2'd2,
+                                    $sformatf("late lane 0 of a dropped burst, PHY %0d", cphy));
+        foreach (cycles[j]) begin
+          cycles[j].valid[0] = 1'b0;
+        end
+        failures += self_test_check(lane0_first_word(cycles, cphy[0], vc) == LANE0_NONE,
+                                    $sformatf("dropped burst without lane 0, PHY %0d", cphy));
+      end
+    end
+
     // Merged words of a burst: one for a short packet, 1 + ceil((WC + 2) / 8)
     // on D-PHY and 1 + ceil((WC + 2) / 6) on C-PHY for a long one
     for (int cphy = 0; cphy < 2; cphy++) begin
diff -ru a/tb/csi2_pec_tb.sv b/tb/csi2_pec_tb.sv
--- a/tb/csi2_pec_tb.sv	2026-12-26 01:20:29.696291122 +0000
+++ b/tb/csi2_pec_tb.sv	2026-12-26 01:20:29.698897451 +0000
@@ -88,6 +88,8 @@
     bit        rx_en;
     bit        tx_en;
     bit [1:0]  vc;
+    bit        rx_filter;
+    bit [1:0]  rx_vc;
     bit [5:0]  dt;
     bit [15:0] tx_wc;
     bit [15:0] lines;
@@ -108,6 +110,8 @@
     bit        overrun;
     bit        uses_line;
     bit        allow_missing;
+    int        lane0;
+    bit [1:0]  lane0_vc;
   endclass
 
   class tx_observed;
@@ -844,6 +848,7 @@
     record.allow_missing = allow_missing;
     serialize_burst(burst, delay, cycles);
     record.uses_line = overrun && dropped_long(cycles, burst.cphy);
+    record.lane0     = lane0_first_word(cycles, burst.cphy, record.lane0_vc);
     cycles[0].burst_start = 1'b1;
     cap_records.push_back(record);
     foreach (cycles[i]) begin
@@ -874,6 +879,7 @@
       cap_queue.push_back(cycles[i]);
     end
     record.uses_line = dropped_long(cycles, burst.cphy);
+    record.lane0     = lane0_first_word(cycles, burst.cphy, record.lane0_vc);
     repeat (gap) begin
       cap_queue.push_back('0);
     end
@@ -906,6 +912,7 @@
     record.burst     = burst;
     record.overrun   = 1'b1;
     record.uses_line = dropped_long(cycles, burst.cphy);
+    record.lane0     = lane0_first_word(cycles, burst.cphy, record.lane0_vc);
     cycles[0].burst_start = 1'b1;
     cap_records.push_back(record);
     foreach (cycles[i]) begin
@@ -986,6 +993,106 @@
     end
   endfunction
 
+  // A burst that is dropped, started on lane 0 one cycle after lane 0 of the
+  // burst ahead of it ends, while the lane that lags in the burst ahead still
+  // delivers. Lags are whole cycles, lane 0 on time in both. The lane
+  // unlocked of the dropped burst, when given, never locks, and the function
+  // then returns 0 and sends nothing when that lane would still find a sync.
+  function automatic bit rx_send_behind(lane_burst ahead, int ahead_delay[4], lane_burst dropped,
+                                        int dropped_delay[4], int unlocked = -1, int gap = 8);
+    cap_q_t   cycles;
+    cap_q_t   later;
+    rx_record record;
+    int       unit;
+    int       start;
+    int       ahead_end;
+
+    unit = dropped.cphy ? 7 : 16;
+    serialize_burst(ahead, ahead_delay, cycles);
+    serialize_burst(dropped, dropped_delay, later);
+
+    // Sync byte cleared, or the sync word sent as a second preamble word
+    if (unlocked >= 0) begin
+      int first;
+      first = dropped_delay[unlocked] / unit;
+      if (dropped.cphy) begin
+        bit [20:0] aligned [$];
+        later[first + 1].data[21*unlocked +: 21] = CPHY_PREAMBLE;
+        cphy_align(later, unlocked, aligned);
+        if (aligned.size() > 0) begin
+          return 1'b0;
+        end
+      end else begin
+        bit [15:0] aligned [$];
+        later[first].data[16*unlocked +: 8] = 8'h00;
+        dphy_align(later, unlocked, aligned);
+        if (aligned.size() > 0) begin
+          return 1'b0;
+        end
+      end
+    end
+
+    // One low cycle on lane 0 between the bursts
+    start     = 0;
+    ahead_end = 0;
+    foreach (cycles[j]) begin
+      if (cycles[j].valid[0]) begin
+        start = j + 2;
+      end
+      if (cycles[j].valid != 4'b0000) begin
+        ahead_end = j;
+      end
+    end
+
+    // Every lane must go low between the bursts, and lane 0's header word of
+    // the dropped burst must come before the last data word of the one ahead
+    for (int k = 0; k < dropped.lanes(); k++) begin
+      int ahead_last;
+      ahead_last = -1;
+      foreach (cycles[j]) begin
+        if (cycles[j].valid[k]) begin
+          ahead_last = j;
+        end
+      end
+      if (start + dropped_delay[k] / unit < ahead_last + 2) begin
+        fail($sformatf("bench: lane %0d of the dropped burst starts before the burst ahead has ended there", k));
+      end
+    end
+    if (start + (dropped.cphy ? 2 : 0) >= ahead_end - 1) begin
+      fail("bench: lane 0 of the dropped burst starts after the burst ahead is collected");
+    end
+
+    while (cycles.size() < start + later.size()) begin
+      cycles.push_back('0);
+    end
+    foreach (later[i]) begin
+      cycles[start + i].data  = cycles[start + i].data | later[i].data;
+      cycles[start + i].valid = cycles[start + i].valid | later[i].valid;
+    end
+    cycles[0].burst_start     = 1'b1;
+    cycles[start].burst_start = 1'b1;
+
+    record       = new();
+    record.burst = ahead;
+    cap_records.push_back(record);
+    record           = new();
+    record.burst     = dropped;
+    record.overrun   = 1'b1;
+    record.uses_line = dropped_long(later, dropped.cphy);
+    record.lane0     = lane0_first_word(later, dropped.cphy, record.lane0_vc);
+    cap_records.push_back(record);
+
+    foreach (cycles[i]) begin
+      cycles[i].payload_first = 1'b0;
+      cycles[i].payload_last  = 1'b0;
+      cap_queue.push_back(cycles[i]);
+    end
+    repeat (gap) begin
+      cap_queue.push_back('0);
+    end
+    return 1'b1;
+  endfunction
+
   // Bursts back to back with the same lags, each lane starting the next burst
   // 8 cycles (9 at bit offset 0) after it ended the last one there. Lags
   // further apart than that leave no cycle in which all used lanes are low.
@@ -1021,6 +1128,20 @@
     end
   endfunction
 
+  // A burst with no record, for runs that judge its outcome themselves
+  function automatic void rx_send_unscored(lane_burst burst, int delay[4], int gap = 8);
+    cap_q_t cycles;
+    serialize_burst(burst, delay, cycles);
+    foreach (cycles[i]) begin
+      cycles[i].payload_first = 1'b0;
+      cycles[i].payload_last  = 1'b0;
+      cap_queue.push_back(cycles[i]);
+    end
+    repeat (gap) begin
+      cap_queue.push_back('0);
+    end
+  endfunction
+
   function automatic void rx_packet(csi2_packet packet, int gap = 8);
     rx_send(make_burst(packet, core_cfg.cphy), no_lag, gap);
   endfunction
@@ -1104,29 +1225,39 @@
     int        first_word;
     bit [63:0] first_rx;
     bit [63:0] first_exp;
+    int        outcome;
 
     if (!core_cfg.rx_en) begin
       return;
     end
     if (record.overrun) begin
       expect_count(C_RX_OVERRUNS, 1);
-
-      if (record.uses_line) begin
+      outcome = vc_filter_drop(record.lane0, record.lane0_vc, core_cfg.rx_filter, core_cfg.rx_vc);
+      if (outcome == VC_UNDECIDED) begin
+        fail("bench: a dropped burst of another VC with lane 0 late has no stated outcome");
+      end
+      if (record.uses_line && outcome == VC_TAKEN) begin
         rx_skip_line(record, "a dropped long packet");
       end
       return;
     end
 
-    result = rx_decode(record.burst);
+    result  = rx_decode(record.burst);
+    outcome = vc_filter(result, core_cfg.rx_filter, core_cfg.rx_vc);
     if (result.header_status == HEADER_BAD) begin
       expect_count(C_RX_CODE, result.code_errors, result.code_errors + result.code_errors_after);
       expect_count(C_RX_HEADER, 1);
-      if (result.merged_words >= 2) begin
+      if (result.merged_words >= 2 && outcome == VC_TAKEN) begin
         rx_skip_line(record, "a long packet with a bad header");
       end
       return;
     end
     expect_count(C_RX_CODE, result.code_errors);
+
+    // Another VC: only the code errors, found ahead of the header, count
+    if (outcome == VC_IGNORED) begin
+      return;
+    end
     if (result.header_status == HEADER_CORRECTED) begin
       expect_count(C_RX_ECC, 1);
     end
@@ -1418,7 +1549,7 @@
   endfunction
 
   function automatic bit [31:0] ctrl_of(config_t cfg);
-    return {26'h0, cfg.vc, 1'b0, cfg.tx_en, cfg.rx_en, cfg.cphy};
+    return {24'h0, cfg.rx_vc, cfg.vc, cfg.rx_filter, cfg.tx_en, cfg.rx_en, cfg.cphy};
   endfunction
 
   function automatic void compare_status(status_view view, string what);
@@ -2311,6 +2442,74 @@
         wait_quiet();
       end
       check($sformatf("%s frames of every WC residue", cphy ? "C-PHY" : "D-PHY"));
+      test_vc_frames(cphy);
+    endtask
+
+    // A packet's expected line, taken by the fill before the packet is sent
+    task take_line(word_q_t words, string name);
+      fill_line line;
+      line = exp_push(words, name);
+      wait_line(line, 4);
+    endtask
+
+    // VC 1 frame marks and long packets between the lines of a VC 0 frame,
+    // once with the filter on and once off with RX_VC at 2. With the filter
+    // off every long packet takes a line, so each VC 1 packet gets one.
+    task test_vc_frames(bit cphy);
+      string      name;
+      byte_q_t    lines [4];
+      byte_q_t    embedded [4];
+      int         lags [4][4];
+
+      name = cphy ? "C-PHY" : "D-PHY";
+      lags = cphy ? '{'{0, 0, 0, 0}, '{3, 1, 6, 0}, '{0, 10, 20, 0}, '{6, 0, 2, 0}}
+                  : '{'{0, 0, 0, 0}, '{7, 0, 15, 3}, '{0, 8, 16, 24}, '{9, 9, 1, 4}};
+      foreach (lines[i]) begin
+        lines[i] = random_bytes(96);
+      end
+      embedded = '{random_bytes(40), random_bytes(200), random_bytes(96), random_bytes(13)};
+
+      for (int filter = 1; filter >= 0; filter--) begin
+        config_t    cfg;
+        csi2_packet packet;
+
+        phase = $sformatf("%s VC 1 between VC 0 lines, filter %s", name, filter ? "on" : "off");
+        cfg   = make_config(cphy, DT_RAW16, 96, 1);
+        cfg.rx_filter = filter[0];
+        cfg.rx_vc     = filter ? 2'd0 : 2'd2;
+        apply_config(cfg);
+
+        rx_send(make_burst(short_packet(2'd0, DT_FRAME_START, 16'd7), cphy), lags[1]);
+        rx_send(make_burst(short_packet(2'd1, DT_FRAME_START, 16'd1), cphy), lags[2]);
+        foreach (lines[i]) begin
+          byte_q_t payload;
+
+          // Embedded data on VC 1: a wrong length and a bad footer among them
+          if (!filter) begin
+            take_line(random_words(12), $sformatf("line of VC 1 packet %0d", i));
+          end
+          packet = long_packet(2'd1, 6'h12, embedded[i]);
+          if (i == 2) begin
+            packet.footer = packet.footer ^ 16'h0100;
+          end
+          rx_send(make_burst(packet, cphy), lags[(i + 1) % 4]);
+
+          // The VC 0 line, the second with one wrong byte
+          take_line(bytes_to_words(lines[i]), $sformatf("VC 0 line %0d", i));
+          payload = lines[i];
+          if (i == 1) begin
+            payload[50] = payload[50] ^ 8'h24;
+          end
+          rx_send(make_burst(long_packet(2'd0, DT_RAW16, payload), cphy), lags[i]);
+
+          if (i == 1) begin
+            rx_send(make_burst(short_packet(2'd1, DT_FRAME_END, 16'd1), cphy), lags[3]);
+            check({phase, ", VC 1 frame end"});
+          end
+        end
+        rx_send(make_burst(short_packet(2'd0, DT_FRAME_END, 16'd7), cphy), lags[0]);
+        check(phase);
+      end
     endtask
 
     // =========================================================================
@@ -2480,6 +2679,127 @@
         rx_send(burst, no_lag);
       end
       check("RX_CODE_ERRORS at 0xFFFF");
+
+      test_vc_errors(1'b0);
+      test_vc_errors(1'b1);
+    endtask
+
+    // Damaged headers and code errors on VC 1 with the filter on for VC 0,
+    // each followed by a VC 0 line that must meet its own expected line. A
+    // packet that still takes a line under the filter gets one of its own.
+    task test_vc_errors(bit cphy);
+      string      name;
+      config_t    cfg;
+      int         cases;
+      byte_q_t    payload;
+      csi2_packet packet;
+      lane_burst  burst;
+      int         lag [4];
+      bit [23:0]  fixed;
+
+      name  = cphy ? "C-PHY" : "D-PHY";
+      cfg   = make_config(cphy, 6'h2A, 16, 1);
+      cfg.rx_filter = 1'b1;
+      apply_config(cfg);
+      rx_packet(short_packet(2'd0, DT_FRAME_START, 16'd9));
+      cases = cphy ? 6 : 9;
+
+      for (int c = 0; c < cases; c++) begin
+        bit takes_line;
+        bit checked;
+
+        lag        = no_lag;
+        takes_line = 1'b0;
+        checked    = 1'b0;
+        payload    = random_bytes(16);
+        packet     = long_packet(2'd1, 6'h2A, payload);
+        if (!cphy) begin
+          case (c)
+            // Corrected: DI[6] so that it arrives as VC 0, a WC bit, a parity bit
+            0 : packet.header_flip = 24'h000040;
+            1 : packet.header_flip = 24'h001000;
+            2 : begin
+              packet = short_packet(2'd1, DT_FRAME_END, 16'd9);
+              packet.ecc_flip = 8'h01;
+            end
+            // Uncorrectable: arriving as VC 1, as VC 0, and a short one
+            3 : packet.header_flip = 24'h001008;
+            4 : begin
+              packet.header_flip = 24'h001040;
+              takes_line = 1'b1;
+            end
+            5 : begin
+              packet = short_packet(2'd1, DT_FRAME_END, 16'd9);
+              packet.header_flip = 24'h000101;
+            end
+            // VC 0 corrected in DI[7], arriving as VC 2: taken and counted
+            6 : begin
+              packet = long_packet(2'd0, 6'h2A, payload);
+              packet.header_flip = 24'h000080;
+              takes_line = 1'b1;
+              checked    = 1'b1;
+            end
+            // VC 0 uncorrectable: a line as before
+            7 : begin
+              packet = long_packet(2'd0, 6'h2A, payload);
+              packet.header_flip = 24'h100100;
+              takes_line = 1'b1;
+            end
+            // VC 1 with a length other than RX_WC and a bad footer
+            default : begin
+              packet = long_packet(2'd1, 6'h2A, random_bytes(21));
+              packet.footer = ~packet.footer;
+            end
+          endcase
+          if ((c >= 3 && c <= 5) || c == 7) begin
+            if (ecc_check({packet.wc, packet.di} ^ packet.header_flip, {2'b00, ecc_parity({packet.wc, packet.di})},
+                          fixed) != HEADER_BAD) begin
+              fail($sformatf("bench: header flip %06h is not a detected double error", packet.header_flip));
+            end
+          end
+          burst = make_burst(packet, cphy);
+        end else begin
+          case (c)
+            // Header CRC errors: arriving as VC 1, and as VC 0 with DI[6] flipped
+            0 : packet.crc_flip = 16'h0020;
+            1 : begin
+              packet.header_flip = 24'h000040;
+              takes_line = 1'b1;
+            end
+            default : ;
+          endcase
+          burst = make_burst(packet, cphy);
+          case (c)
+            // Code error in trio 0's first payload word, the other trios
+            // DESKEW_DEPTH cycles late, so it is found before the header
+            2 : begin
+              burst.word[3][11:9] = 3'd6;
+              lag = '{0, 7 * DESKEW, 7 * DESKEW, 0};
+            end
+            // Code error in trio 1's header word, so the CRC fails too
+            3 : burst.word[2][26:24] = 3'd5;
+            // Code errors in a later word on two trios, and a clean VC 1 packet
+            4 : begin
+              burst.word[4][20:18] = 3'd7;
+              burst.word[4][50:48] = 3'd5;
+              lag = '{0, 3, 6, 0};
+            end
+            default : ;
+          endcase
+        end
+
+        phase = $sformatf("%s VC filter case %0d", name, c);
+        if (takes_line) begin
+          take_line(checked ? bytes_to_words(payload) : random_words(2), $sformatf("line of %s", phase));
+        end
+        rx_send(burst, lag);
+        payload = random_bytes(16);
+        take_line(bytes_to_words(payload), $sformatf("VC 0 line after %s", phase));
+        rx_send(make_burst(long_packet(2'd0, 6'h2A, payload), cphy), no_lag);
+        check(phase);
+      end
+      rx_packet(short_packet(2'd0, DT_FRAME_END, 16'd9));
+      check($sformatf("%s VC filter frame end", name));
     endtask
 
     // Long packets of two merged words (1 to 6 bytes on D-PHY, 1 to 4 on
@@ -2880,7 +3200,163 @@
           rx_short(DT_FRAME_END, 16'd2);
           check(phase);
         end
+
+        test_vc_drops(cphy[0]);
+        test_vc_drop_behind(cphy[0]);
+      end
+    endtask
+
+    // Dropped bursts between VC 0 lines with the filter on, then off. With
+    // the filter on, a VC 1 burst whose lane 0 gave its first word takes no
+    // line. One whose lane 0 never locks, and a dropped VC 0 burst, still
+    // take one as before.
+    task test_vc_drops(bit cphy);
+      config_t  cfg;
+      int       unit;
+      int       last;
+      int       lag [4];
+      int       tries;
+      bit       sent;
+      byte_q_t  payload;
+
+      unit  = cphy ? 7 : 16;
+      last  = cphy ? 2 : 3;
+      phase = $sformatf("%s dropped VC 1 bursts", cphy ? "C-PHY" : "D-PHY");
+      cfg   = make_config(cphy, 6'h2B, 256, 1);
+      cfg.rx_filter = 1'b1;
+      apply_config(cfg);
+      lag       = '{0, 0, 0, 0};
+      lag[last] = unit * (DESKEW + 1);
+
+      rx_packet(short_packet(2'd0, DT_FRAME_START, 16'd3));
+      for (int c = 0; c < 5; c++) begin
+
+        // VC 1 with the last lane late, VC 1 with the last lane never
+        // locking, VC 1 with lane 0 never locking, VC 0 with the last lane
+        // late, a short VC 1 burst with the last lane late
+        case (c)
+          0 : rx_send(make_burst(long_packet(2'd1, 6'h12, random_bytes(256)), cphy), lag, 8, 1'b1);
+          1, 2 : begin
+            if (c == 2) begin
+              take_line(random_words(32), "line of the VC 1 burst without lane 0");
+            end
+            tries = 0;
+            do begin
+              sent = rx_send_unlocked(make_burst(long_packet(2'd1, 6'h12, random_bytes(256)), cphy),
+                                      (c == 1) ? last : 0);
+              tries++;
+            end while (!sent && tries < 200);
+            if (!sent) begin
+              fail("no payload found that keeps the lane from locking");
+            end
+          end
+          3 : begin
+            take_line(random_words(32), "line of the dropped VC 0 burst");
+            rx_send(make_burst(long_packet(2'd0, 6'h2B, random_bytes(256)), cphy), lag, 8, 1'b1);
+          end
+          default : rx_send(make_burst(short_packet(2'd1, DT_FRAME_END, 16'd3), cphy), lag, 8, 1'b1);
+        endcase
+
+        payload = random_bytes(256);
+        take_line(bytes_to_words(payload), $sformatf("VC 0 line %0d after a drop", c));
+        rx_packet(long_packet(2'd0, 6'h2B, payload));
+      end
+      rx_packet(short_packet(2'd0, DT_FRAME_END, 16'd3));
+      check(phase);
+
+      // Filter off as in release 1.0. Each VC 1 long burst whose lane 0 gave
+      // its first words still takes a line, also with RX_VC at 2 (C-PHY).
+      phase = $sformatf("%s dropped VC 1 bursts, filter off", cphy ? "C-PHY" : "D-PHY");
+      cfg.rx_filter = 1'b0;
+      cfg.rx_vc     = cphy ? 2'd2 : 2'd0;
+      apply_config(cfg);
+      rx_packet(short_packet(2'd0, DT_FRAME_START, 16'd3));
+      for (int c = 0; c < 2; c++) begin
+        take_line(random_words(32), $sformatf("line of dropped VC 1 burst %0d", c));
+        if (c == 0) begin
+          rx_send(make_burst(long_packet(2'd1, 6'h12, random_bytes(256)), cphy), lag, 8, 1'b1);
+        end else begin
+          tries = 0;
+          do begin
+            sent = rx_send_unlocked(make_burst(long_packet(2'd1, 6'h12, random_bytes(256)), cphy), last);
+            tries++;
+          end while (!sent && tries < 200);
+          if (!sent) begin
+            fail("no payload found that keeps the lane from locking");
+          end
+        end
+
+        payload = random_bytes(256);
+        take_line(bytes_to_words(payload), $sformatf("VC 0 line %0d after a drop, filter off", c));
+        rx_packet(long_packet(2'd0, 6'h2B, payload));
+      end
+      rx_packet(short_packet(2'd0, DT_FRAME_END, 16'd3));
+      check(phase);
+    endtask
+
+    // A VC 1 burst dropped after its lane 0 began while the VC 0 burst ahead
+    // was still being collected, so that its VC is held as the next burst's
+    // until the drop. The line of the VC 0 packet after the drop is in its
+    // buffer before the drop, so a drop that used a line would take it.
+    task test_vc_drop_behind(bit cphy);
+      config_t  cfg;
+      int       unit;
+      int       last;
+      int       ahead [4];
+      int       behind [4];
+      int       tries;
+      bit       sent;
+      byte_q_t  lines [4];
+      string    name;
+
+      unit = cphy ? 7 : 16;
+      last = cphy ? 2 : 3;
+      name = $sformatf("%s VC 1 burst dropped behind a late lane", cphy ? "C-PHY" : "D-PHY");
+      cfg  = make_config(cphy, 6'h2B, 256, 1);
+      cfg.rx_filter = 1'b1;
+      apply_config(cfg);
+      foreach (lines[i]) begin
+        lines[i] = random_bytes(256);
       end
+
+      // A VC 0 line with the last lane DESKEW_DEPTH / 2 cycles late, then a
+      // VC 1 line whose last lane is DESKEW_DEPTH + 1 cycles behind its lane 0
+      phase        = {name, ", behind a line"};
+      ahead        = '{0, 0, 0, 0};
+      ahead[last]  = unit * (DESKEW / 2);
+      behind       = '{0, 0, 0, 0};
+      behind[last] = unit * (DESKEW + 1);
+      rx_packet(short_packet(2'd0, DT_FRAME_START, 16'd4));
+      take_line(bytes_to_words(lines[0]), "VC 0 line ahead of the VC 1 burst");
+      take_line(bytes_to_words(lines[1]), "VC 0 line after the VC 1 burst");
+      void'(rx_send_behind(make_burst(long_packet(2'd0, 6'h2B, lines[0]), cphy), ahead,
+                           make_burst(long_packet(2'd1, 6'h12, random_bytes(256)), cphy), behind));
+      rx_packet(long_packet(2'd0, 6'h2B, lines[1]));
+      rx_packet(short_packet(2'd0, DT_FRAME_END, 16'd4));
+      check(phase);
+
+      // A VC 0 frame end with the last lane DESKEW_DEPTH cycles late, then a
+      // VC 1 line whose last lane never locks
+      phase        = {name, ", behind a frame end"};
+      ahead[last]  = unit * DESKEW;
+      behind[last] = unit * DESKEW;
+      rx_packet(short_packet(2'd0, DT_FRAME_START, 16'd5));
+      take_line(bytes_to_words(lines[2]), "VC 0 line of the frame");
+      take_line(bytes_to_words(lines[3]), "VC 0 line of the next frame");
+      rx_packet(long_packet(2'd0, 6'h2B, lines[2]));
+      tries = 0;
+      do begin
+        sent = rx_send_behind(make_burst(short_packet(2'd0, DT_FRAME_END, 16'd5), cphy), ahead,
+                              make_burst(long_packet(2'd1, 6'h12, random_bytes(256)), cphy), behind, last);
+        tries++;
+      end while (!sent && tries < 200);
+      if (!sent) begin
+        fail("no payload found that keeps the lane from locking");
+      end
+      rx_packet(short_packet(2'd0, DT_FRAME_START, 16'd6));
+      rx_packet(long_packet(2'd0, 6'h2B, lines[3]));
+      rx_packet(short_packet(2'd0, DT_FRAME_END, 16'd6));
+      check(phase);
     endtask
 
     // =========================================================================
@@ -3032,7 +3508,7 @@
       // Reset values
       phase = "reset values";
       reg_expect(REG_ID, ID_VALUE);
-      reg_expect(REG_CTRL, 32'h0, 32'h37);
+      reg_expect(REG_CTRL, 32'h0, 32'hFF);
       reg_expect(REG_TX_PACKET, 32'h16800024, 32'hFFFF003F);
       reg_expect(REG_TX_FRAME, 32'h1, 32'hFFFF);
       reg_expect(REG_TX_BLANK, 32'h8, 32'hFFFF);
@@ -3063,9 +3539,11 @@
       ahb_transfer(1'b1, REG_RX_PACKET + 2, 3'b001, 32'h0456_FFFF, unused, response);
       reg_expect(REG_RX_PACKET, 32'h0456_0000, 32'hFFFF0000);
       ahb_transfer(1'b1, REG_CTRL, 3'b000, 32'hFFFF_FF35, unused, response);
-      reg_expect(REG_CTRL, 32'h35, 32'h37);
+      reg_expect(REG_CTRL, 32'h35, 32'hFF);
+      ahb_transfer(1'b1, REG_CTRL, 3'b000, 32'h0000_00CA, unused, response);
+      reg_expect(REG_CTRL, 32'hCA, 32'hFF);
       ahb_transfer(1'b1, REG_CTRL + 1, 3'b000, 32'hFFFF_00FF, unused, response);
-      reg_expect(REG_CTRL, 32'h35, 32'h37);
+      reg_expect(REG_CTRL, 32'hCA, 32'hFF);
       reg_write(REG_TX_BLANK, 32'h0000_1234);
       ahb_transfer(1'b1, REG_TX_BLANK + 1, 3'b000, 32'h0000_5600, unused, response);
       reg_expect(REG_TX_BLANK, 32'h5634, 32'hFFFF);
@@ -3117,7 +3595,7 @@
       begin
         bit [11:0] address [6] = '{REG_CTRL, REG_TX_PACKET, REG_TX_FRAME, REG_TX_BLANK, REG_RX_PACKET,
                                    REG_IRQ_ENABLE};
-        bit [31:0] fields [6]  = '{32'h0000_0037, 32'hFFFF_003F, 32'h0000_FFFF, 32'h0000_FFFF, 32'hFFFF_0000,
+        bit [31:0] fields [6]  = '{32'h0000_00FF, 32'hFFFF_003F, 32'h0000_FFFF, 32'h0000_FFFF, 32'hFFFF_0000,
                                    32'h0000_0007};
         foreach (address[i]) begin
           for (int v = 0; v < 3; v++) begin
@@ -3289,6 +3767,130 @@
       // CLEAR and SNAPSHOT meeting counter increments
       phase = "clear meets increments";
       test_clear_meets_increments();
+
+      // APPLY of RX_VC and RX_WC beside a header
+      test_vc_apply_sweep();
+    endtask
+
+    // An APPLY that swaps RX_VC and RX_WC, both ways round. Its address phase
+    // starts APPLY_LEAD hclk cycles after an hclk edge, and step n sends a VC 0
+    // packet n clk cycles after that edge. Under one configuration the packet
+    // is taken with RX_WC equal to its WC, under the other it is ignored. Any
+    // other count, such as a length error from the new RX_WC, is a mix of the
+    // two. The sweep runs until both ways have given the new outcome four
+    // times in a row.
+    task test_vc_apply_sweep();
+      localparam int APPLY_LEAD = 5;
+
+      for (int cphy = 0; cphy < 2; cphy++) begin
+        config_t    ends [2];
+        byte_q_t    payload;
+        lane_burst  burst;
+        bit         line_ready;
+        int         first_new [2];
+        int         new_count [2];
+
+        ends[0] = make_config(cphy[0], 6'h2A, 64, 1);
+        ends[0].rx_filter = 1'b1;
+        ends[1]       = ends[0];
+        ends[1].rx_vc = 2'd1;
+        ends[1].rx_wc = 40;
+        payload    = random_bytes(64);
+        burst      = make_burst(long_packet(2'd0, 6'h2A, payload), cphy[0]);
+        line_ready = 1'b0;
+        first_new  = '{-1, -1};
+        new_count  = '{0, 0};
+        phase = $sformatf("%s APPLY beside a header", cphy ? "C-PHY" : "D-PHY");
+        apply_config(ends[0]);
+        check({phase, ", before"});
+
+        for (int delay = 0; delay < 40 && (new_count[0] < 4 || new_count[1] < 4); delay++) begin
+          for (int way = 0; way < 2; way++) begin
+            config_t    new_cfg;
+            status_view view;
+            bit         taken;
+            bit         ignored;
+            bit         is_new;
+
+            // The core holds ends[way]
+            new_cfg = ends[1 - way];
+            reg_write(REG_RX_PACKET, {new_cfg.rx_wc, 16'h0});
+            reg_write(REG_CTRL, ctrl_of(new_cfg));
+            if (!line_ready) begin
+              take_line(bytes_to_words(payload), "line of the APPLY sweep");
+              line_ready = 1'b1;
+            end
+
+            @(posedge hclk);
+            fork
+              begin
+                hclk_cycles(APPLY_LEAD);
+                command_ok(CMD_APPLY);
+              end
+              begin
+                clk_cycles(delay);
+                rx_send_unscored(burst, no_lag);
+              end
+            join
+            core_cfg = new_cfg;
+            wait_rx_idle(24);
+            snapshot(1'b1, view);
+
+            taken   = view.counter[C_RX_LINES] == 1;
+            ignored = view.counter[C_RX_LINES] == 0;
+            for (int i = C_RX_FRAMES; i <= C_RX_CODE; i++) begin
+              if (view.counter[i] != 0) begin
+                taken   = 1'b0;
+                ignored = 1'b0;
+              end
+            end
+            if (view.fail_position != 0) begin
+              taken   = 1'b0;
+              ignored = 1'b0;
+            end
+            if (!taken && !ignored) begin
+              fail($sformatf("RX_VC %0d to %0d, step %0d: RX_COUNT0 to 4 %08h %08h %08h %08h %08h, %s",
+                             ends[way].rx_vc, new_cfg.rx_vc, delay, view.raw[0], view.raw[1], view.raw[2],
+                             view.raw[3], view.raw[4], "neither whole outcome"));
+            end
+            note($sformatf("%s: RX_VC %0d to %0d, step %0d, packet %s", phase, ends[way].rx_vc, new_cfg.rx_vc,
+                           delay, taken ? "taken" : "ignored"));
+
+            // The outcome turns from old to new once along the sweep
+            is_new = (new_cfg.rx_vc == 2'd0) ? taken : ignored;
+            if (is_new) begin
+              new_count[way]++;
+              if (first_new[way] < 0) begin
+                first_new[way] = delay;
+              end
+            end else if (first_new[way] >= 0) begin
+              fail($sformatf("RX_VC %0d to %0d: the old outcome at step %0d, after the new one at step %0d",
+                             ends[way].rx_vc, new_cfg.rx_vc, delay, first_new[way]));
+            end
+            if (taken) begin
+              bit missing;
+              void'(rx_take_line(missing));
+              line_ready = 1'b0;
+            end
+            expect_counters_cleared();
+          end
+        end
+
+        for (int way = 0; way < 2; way++) begin
+          if (first_new[way] <= 0) begin
+            fail($sformatf("%s: the sweep from RX_VC %0d has no old and new outcome (first new at step %0d)",
+                           phase, ends[way].rx_vc, first_new[way]));
+          end
+          note($sformatf("%s: from RX_VC %0d the new outcome from step %0d on", phase, ends[way].rx_vc,
+                         first_new[way]), 1'b1);
+        end
+
+        // A line left in a buffer would meet the next packet
+        if (line_ready) begin
+          rx_packet(long_packet(2'd0, 6'h2A, payload));
+        end
+        check({phase, ", after"});
+      end
     endtask
 
     // A frame whose second line waits for its stimulus, with TX_EN cleared by
@@ -3552,7 +4154,7 @@
 
         // Access in the first cycle after the reset ends
         reg_read(kind == RESET_CORE ? REG_CTRL : REG_ID, value);
-        if (kind == RESET_CORE && value[5:0] != ctrl_of(cfg)) begin
+        if (kind == RESET_CORE && value[7:0] != ctrl_of(cfg)) begin
           fail($sformatf("CTRL %08h after rst_n, %08h written", value, ctrl_of(cfg)));
         end
         if (kind != RESET_CORE && value != ID_VALUE) begin
@@ -3563,7 +4165,7 @@
           if (response != RESP_OKAY) begin
             fail($sformatf("SNAPSHOT in the first cycles after hresetn got %s", response_name(response)));
           end
-          reg_expect(REG_CTRL, 32'h0, 32'h37);
+          reg_expect(REG_CTRL, 32'h0, 32'hFF);
           reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h7);
         end else begin
           hclk_cycles(4);
@@ -3869,7 +4471,7 @@
         // The core's configuration afterwards: the reset one, or whole old or
         // whole new after hresetn alone
         if (kind == RESET_CORE) begin
-          reg_expect(REG_CTRL, ctrl_of(new_cfg), 32'h37);
+          reg_expect(REG_CTRL, ctrl_of(new_cfg), 32'hFF);
         end
         hclk_cycles(6);
         if (kind == RESET_BUS) begin
@@ -4286,7 +4888,7 @@
 
       phase = "reset values from a random start";
       reg_expect(REG_ID, ID_VALUE);
-      reg_expect(REG_CTRL, 32'h0, 32'h37);
+      reg_expect(REG_CTRL, 32'h0, 32'hFF);
       reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7);
       if (irq !== 1'b0 || tx_valid !== 4'b0000 || fill_exp_ready !== 1'b1 || fill_stim_ready !== 1'b1) begin
         fail($sformatf("after reset irq %b, tx_valid %b, fill ready %b/%b", irq, tx_valid, fill_exp_ready, fill_stim_ready));
