diff -ruN a/rtl/cphy_decoder.sv b/rtl/cphy_decoder.sv
--- a/rtl/cphy_decoder.sv	2026-12-27 23:04:37.417507376 +0000
+++ b/rtl/cphy_decoder.sv	2026-12-27 23:04:37.421629635 +0000
@@ -72,6 +72,7 @@
   logic       gclk;
   logic       gate_enable;
   logic       live;
+  logic       last_valid;
   logic       last_live;
   logic       window_valid_q;
   logic       locked;
@@ -81,7 +82,8 @@
   logic       located_error;
   logic [1:0] active_delay;
 
-  assign live        = in_valid & enable;
+  // enable is taken at the first word of a lane burst and kept to its end.
+  assign live        = in_valid & (last_valid ? last_live : enable);
   assign gate_enable = live | last_live | window_valid_q | locked | aligned_valid | trail_seen |
                        located_valid | out_valid | code_error | |active_delay | out_active;
 
@@ -92,6 +94,14 @@
     .gclk        (gclk)
   );
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      last_valid <= 1'b0;
+    end else begin
+      last_valid <= in_valid;
+    end
+  end
+
   // ===========================================================================
   // Window of the last and the current cycle
   // ===========================================================================
diff -ruN a/rtl/cphy_mapper.sv b/rtl/cphy_mapper.sv
--- a/rtl/cphy_mapper.sv	2026-12-27 23:04:37.417556798 +0000
+++ b/rtl/cphy_mapper.sv	2026-12-27 23:04:37.421693314 +0000
@@ -60,16 +60,14 @@
   // Clock gate
   // ===========================================================================
 
-  // A burst is sent only if enable was high at its first word, and then to
-  // its end, so a configuration change in mid-burst does not cut it short.
+  // enable comes with every word, so a burst is sent whole or not at all.
   logic       gclk;
   logic       gate_enable;
-  logic       in_valid_prev;
   logic       flip_valid;
   logic       burst_on;
 
-  assign burst_on    = in_valid & (in_valid_prev ? flip_valid : enable);
-  assign gate_enable = (in_valid & enable) | flip_valid | out_valid;
+  assign burst_on    = in_valid & enable;
+  assign gate_enable = burst_on | flip_valid | out_valid;
 
   clock_gate u_clock_gate (
     .clk         (clk),
@@ -78,14 +76,6 @@
     .gclk        (gclk)
   );
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      in_valid_prev <= 1'b0;
-    end else begin
-      in_valid_prev <= in_valid;
-    end
-  end
-
   // ===========================================================================
   // Stage 1: subtract and locate flips
   // ===========================================================================
diff -ruN a/rtl/csi2_pec.sv b/rtl/csi2_pec.sv
--- a/rtl/csi2_pec.sv	2026-12-27 23:04:37.417253520 +0000
+++ b/rtl/csi2_pec.sv	2026-12-27 23:04:37.421295660 +0000
@@ -116,8 +116,9 @@
   logic [2:0]   cphy_active;
   logic [2:0]   cphy_code_error;
 
-  assign dphy_enable = cfg_rx_en & ~cfg_phy_sel;
-  assign cphy_enable = cfg_rx_en & cfg_phy_sel;
+  // RX_EN is taken once a burst in rx_capture, so the lane units follow the PHY alone.
+  assign dphy_enable = ~cfg_phy_sel;
+  assign cphy_enable = cfg_phy_sel;
 
   dphy_aligner u_dphy_aligner0 (
     .clk        (clk),
@@ -308,6 +309,7 @@
 
   logic         pkt_start;
   logic         pkt_long;
+  logic         pkt_cphy;
   logic [7:0]   pkt_di;
   logic [15:0]  pkt_wc;
   logic         pkt_done;
@@ -321,6 +323,7 @@
     .rst_n              (core_rst_n),
     .scan_en            (scan_en),
     .tx_enable          (cfg_tx_en),
+    .phy_sel            (cfg_phy_sel),
     .tx_start           (core_tx_start),
     .tx_lines           (cfg_tx_lines),
     .hblank             (cfg_hblank),
@@ -329,6 +332,7 @@
     .tx_wc              (cfg_tx_wc),
     .pkt_start          (pkt_start),
     .pkt_long           (pkt_long),
+    .pkt_cphy           (pkt_cphy),
     .pkt_di             (pkt_di),
     .pkt_wc             (pkt_wc),
     .pkt_done           (pkt_done),
@@ -349,15 +353,16 @@
   logic [63:0]  stim_rd_data;
   logic [63:0]  tx_word;
   logic         tx_word_valid;
+  logic         tx_word_cphy;
   logic [1:0]   tx_word_kind;
 
   packet_builder u_packet_builder (
     .clk           (clk),
     .rst_n         (core_rst_n),
     .scan_en       (scan_en),
-    .phy_sel       (cfg_phy_sel),
     .pkt_start     (pkt_start),
     .pkt_long      (pkt_long),
+    .pkt_cphy      (pkt_cphy),
     .pkt_di        (pkt_di),
     .pkt_wc        (pkt_wc),
     .pkt_done      (pkt_done),
@@ -370,6 +375,7 @@
     .stim_rd_data  (stim_rd_data),
     .tx_word       (tx_word),
     .tx_word_valid (tx_word_valid),
+    .tx_word_cphy  (tx_word_cphy),
     .tx_word_kind  (tx_word_kind)
   );
 
@@ -402,8 +408,9 @@
   logic [62:0]  cphy_tx_symbols;
   logic [2:0]   cphy_tx_valid;
 
-  assign dphy_tx_enable = cfg_tx_en & ~cfg_phy_sel;
-  assign cphy_tx_enable = cfg_tx_en & cfg_phy_sel;
+  // Each word carries the PHY of its burst, and TX_EN acts in the sequencer.
+  assign dphy_tx_enable = ~tx_word_cphy;
+  assign cphy_tx_enable = tx_word_cphy;
 
   dphy_lane_tx u_dphy_lane_tx (
     .clk      (clk),
@@ -452,9 +459,14 @@
     .out_valid   (cphy_tx_valid[2])
   );
 
-  // Output select by PHY
-  assign tx_data  = cfg_phy_sel ? {1'b0, cphy_tx_symbols} : dphy_tx_data;
-  assign tx_valid = cfg_phy_sel ? {1'b0, cphy_tx_valid}   : dphy_tx_valid;
+  // Output merge. Both lane layers drive zeros between their own bursts, and
+  // the blanking keeps their bursts apart.
+  assign tx_data  = dphy_tx_data  | {1'b0, cphy_tx_symbols};
+  assign tx_valid = dphy_tx_valid | {1'b0, cphy_tx_valid};
+
+  one_lane_layer_at_a_time : assert property (
+    @(posedge clk) disable iff (!core_rst_n) !(|dphy_tx_valid && |cphy_tx_valid)
+  );
 
   // ---------------------------------------------------------------------------
   // Status words
diff -ruN a/rtl/dphy_aligner.sv b/rtl/dphy_aligner.sv
--- a/rtl/dphy_aligner.sv	2026-12-27 23:04:37.417839277 +0000
+++ b/rtl/dphy_aligner.sv	2026-12-27 23:04:37.422150270 +0000
@@ -25,11 +25,13 @@
   logic gclk;
   logic gate_enable;
   logic live;
+  logic last_valid;
   logic last_live;
   logic window_valid_q;
   logic locked;
 
-  assign live        = in_valid & enable;
+  // enable is taken at the first word of a lane burst and kept to its end.
+  assign live        = in_valid & (last_valid ? last_live : enable);
   assign gate_enable = live | last_live | window_valid_q | locked | out_valid | out_active;
 
   clock_gate u_clock_gate (
@@ -39,6 +41,14 @@
     .gclk        (gclk)
   );
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      last_valid <= 1'b0;
+    end else begin
+      last_valid <= in_valid;
+    end
+  end
+
   // ===========================================================================
   // Window of the last and the current word
   // ===========================================================================
diff -ruN a/rtl/dphy_lane_tx.sv b/rtl/dphy_lane_tx.sv
--- a/rtl/dphy_lane_tx.sv	2026-12-27 23:04:37.417882268 +0000
+++ b/rtl/dphy_lane_tx.sv	2026-12-27 23:04:37.422213889 +0000
@@ -21,15 +21,13 @@
   // Clock gate
   // ===========================================================================
 
-  // A burst is sent only if enable was high at its first word, and then to
-  // its end, so a configuration change in mid-burst does not cut it short.
-  logic gclk;
-  logic gate_enable;
-  logic in_valid_prev;
-  logic burst_on;
+  // enable comes with every word, so a burst is sent whole or not at all.
+  logic        gclk;
+  logic        gate_enable;
+  logic        word_valid;
+  logic [63:0] word_data;
 
-  assign burst_on    = in_valid & (in_valid_prev ? tx_valid[0] : enable);
-  assign gate_enable = (in_valid & enable) | tx_valid[0];
+  assign gate_enable = (in_valid & enable) | word_valid | tx_valid[0];
 
   clock_gate u_clock_gate (
     .clk         (clk),
@@ -38,16 +36,26 @@
     .gclk        (gclk)
   );
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // ===========================================================================
+  // Stage 1: word register
+  // ===========================================================================
+
+  // A second stage gives the latency of cphy_mapper, so the blanking between
+  // bursts stays exact when the PHY changes.
+  always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
-      in_valid_prev <= 1'b0;
+      word_valid <= 1'b0;
     end else begin
-      in_valid_prev <= in_valid;
+      word_valid <= in_valid & enable;
     end
   end
 
+  always_ff @(posedge gclk) begin
+    word_data <= in_data;
+  end
+
   // ===========================================================================
-  // Byte distribution
+  // Stage 2: byte distribution
   // ===========================================================================
 
   // Stream byte n goes to lane n mod 4, the earlier byte in bits [7:0]
@@ -55,8 +63,8 @@
 
   always_comb begin
     for (int lane = 0; lane < DPHY_LANES; lane++) begin
-      lane_words[16*lane      +: 8] = in_data[8*lane      +: 8];
-      lane_words[16*lane + 8  +: 8] = in_data[8*lane + 32 +: 8];
+      lane_words[16*lane      +: 8] = word_data[8*lane      +: 8];
+      lane_words[16*lane + 8  +: 8] = word_data[8*lane + 32 +: 8];
     end
   end
 
@@ -66,8 +74,8 @@
       tx_valid <= '0;
       tx_data  <= '0;
     end else begin
-      tx_valid <= {DPHY_LANES{burst_on}};
-      tx_data  <= burst_on ? lane_words : '0;
+      tx_valid <= {DPHY_LANES{word_valid}};
+      tx_data  <= word_valid ? lane_words : '0;
     end
   end
 
diff -ruN a/rtl/frame_sequencer.sv b/rtl/frame_sequencer.sv
--- a/rtl/frame_sequencer.sv	2026-12-27 23:04:37.417964161 +0000
+++ b/rtl/frame_sequencer.sv	2026-12-27 23:04:37.422355565 +0000
@@ -11,6 +11,7 @@
 
   // Configuration and command
   input  logic        tx_enable,
+  input  logic        phy_sel,
   input  logic        tx_start,
   input  logic [15:0] tx_lines,
   input  logic [15:0] hblank,
@@ -21,6 +22,7 @@
   // Packet builder
   output logic        pkt_start,
   output logic        pkt_long,
+  output logic        pkt_cphy,
   output logic [7:0]  pkt_di,
   output logic [15:0] pkt_wc,
   input  logic        pkt_done,
@@ -36,7 +38,8 @@
 );
 
   // The frame end trail leaves tx_valid nine cycles after its pkt_done on
-  // C-PHY (builder seven, mapper two), so the frame event waits at least ten.
+  // either PHY (builder seven, lane layer two), so the frame event waits at
+  // least ten.
   localparam logic [15:0] FRAME_END_GAP = 16'd10;
 
   typedef enum logic [1:0] {
@@ -115,6 +118,7 @@
       frame_number   <= 16'h0001;
       pkt_start      <= 1'b0;
       pkt_long       <= 1'b0;
+      pkt_cphy       <= 1'b0;
       pkt_di         <= '0;
       pkt_wc         <= '0;
       tx_frame_event <= 1'b0;
@@ -130,6 +134,7 @@
         line_count <= '0;
         pkt_start  <= 1'b1;
         pkt_long   <= 1'b0;
+        pkt_cphy   <= phy_sel;
         pkt_di     <= {tx_vc, DT_FRAME_START};
         pkt_wc     <= frame_number;
       end
@@ -158,6 +163,7 @@
           packet    <= PACKET_LINE;
           pkt_start <= 1'b1;
           pkt_long  <= 1'b1;
+          pkt_cphy  <= phy_sel;
           pkt_di    <= {tx_vc, tx_dt};
           pkt_wc    <= tx_wc;
         end else begin
@@ -165,6 +171,7 @@
           packet    <= PACKET_FRAME_END;
           pkt_start <= 1'b1;
           pkt_long  <= 1'b0;
+          pkt_cphy  <= phy_sel;
           pkt_di    <= {tx_vc, DT_FRAME_END};
           pkt_wc    <= frame_number;
         end
diff -ruN a/rtl/packet_builder.sv b/rtl/packet_builder.sv
--- a/rtl/packet_builder.sv	2026-12-27 23:04:37.418167532 +0000
+++ b/rtl/packet_builder.sv	2026-12-27 23:04:37.422802231 +0000
@@ -8,11 +8,11 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
-  input  logic        phy_sel,
 
   // Frame sequencer
   input  logic        pkt_start,
   input  logic        pkt_long,
+  input  logic        pkt_cphy,
   input  logic [7:0]  pkt_di,
   input  logic [15:0] pkt_wc,
   output logic        pkt_done,
@@ -29,6 +29,7 @@
   // Lane layer
   output logic [63:0] tx_word,
   output logic        tx_word_valid,
+  output logic        tx_word_cphy,
   output logic [1:0]  tx_word_kind
 );
 
@@ -161,7 +162,7 @@
     run_cphy  = burst_cphy;
     if (front_state == FRONT_IDLE) begin
       run_start = pkt_start & (~pkt_long | stim_avail);
-      run_cphy  = phy_sel;
+      run_cphy  = pkt_cphy;
     end else if (front_state == FRONT_WAIT) begin
       run_start = stim_avail;
     end
@@ -227,7 +228,7 @@
         burst_di      <= pkt_di;
         burst_wc      <= pkt_wc;
         burst_long    <= pkt_long;
-        burst_cphy    <= phy_sel;
+        burst_cphy    <= pkt_cphy;
         stream_left   <= {1'b0, pkt_wc} + 17'd2;
         payload_left  <= signed'({1'b0, pkt_wc});
         gear_phase    <= '0;
@@ -416,9 +417,11 @@
   always_ff @(posedge pipe_clk or negedge rst_n) begin
     if (!rst_n) begin
       tx_word_valid <= 1'b0;
+      tx_word_cphy  <= 1'b0;
       tx_word_kind  <= KIND_DATA;
     end else begin
       tx_word_valid <= (late_stage[6].kind != SLOT_NONE);
+      tx_word_cphy  <= burst_cphy;
       tx_word_kind  <= kind_next;
     end
   end
diff -ruN a/rtl/packet_checker.sv b/rtl/packet_checker.sv
--- a/rtl/packet_checker.sv	2026-12-27 23:04:37.418014866 +0000
+++ b/rtl/packet_checker.sv	2026-12-27 23:04:37.422528438 +0000
@@ -706,38 +706,53 @@
 
   logic        fail_clk;
   logic        mismatch;
-  logic        track;
+  logic        fail_load;
+  logic        fail_pending;
   logic        fail_valid;
+  logic [63:0] compared_rx;
+  logic [63:0] compared_exp;
+  logic [9:0]  compared_index;
+  logic [15:0] compared_line;
   logic [63:0] fail_rx_word;
   logic [63:0] fail_exp_word;
   logic [9:0]  fail_index;
   logic [15:0] fail_line;
 
-  // The FAIL words follow every compare until the first mismatch freezes them
-  assign mismatch = compare_valid & compare_flag;
-  assign track    = compare_write & ~fail_valid & ~mismatch;
+  // The compared word is held beside its flag. A failing word is loaded when
+  // no earlier count survives this edge, and turns valid at the next edge,
+  // where RX_MISMATCH counts it, so a CLEAR treats the record and the count
+  // alike.
+  assign mismatch  = compare_valid & compare_flag;
+  assign fail_load = mismatch & (clear | ~(fail_valid | fail_pending));
+
+  always_ff @(posedge pipe_clk) begin
+    compared_rx    <= rx_data;
+    compared_exp   <= read_data;
+    compared_index <= rx_index;
+    compared_line  <= compare_line;
+  end
 
   clock_gate u_fail_gate (
     .clk         (clk),
-    .enable      (track),
+    .enable      (fail_load),
     .test_enable (scan_en),
     .gclk        (fail_clk)
   );
 
   always_ff @(posedge fail_clk) begin
-    fail_rx_word  <= rx_data;
-    fail_exp_word <= read_data;
-    fail_index    <= rx_index;
-    fail_line     <= compare_line;
+    fail_rx_word  <= compared_rx;
+    fail_exp_word <= compared_exp;
+    fail_index    <= compared_index;
+    fail_line     <= compared_line;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      fail_valid <= 1'b0;
-    end else if (clear) begin
-      fail_valid <= 1'b0;
-    end else if (mismatch) begin
-      fail_valid <= 1'b1;
+      fail_pending <= 1'b0;
+      fail_valid   <= 1'b0;
+    end else begin
+      fail_pending <= fail_load;
+      fail_valid   <= ~clear & (fail_valid | fail_pending);
     end
   end
 
diff -ruN a/rtl/rx_capture.sv b/rtl/rx_capture.sv
--- a/rtl/rx_capture.sv	2026-12-27 23:04:37.418262570 +0000
+++ b/rtl/rx_capture.sv	2026-12-27 23:04:37.422985154 +0000
@@ -2,7 +2,9 @@
 // rx_capture.sv    capture bus port registers
 // -----------------------------------------------------------------------------
 
-module rx_capture (
+module rx_capture
+  import csi2_pec_pkg::*;
+(
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
@@ -16,36 +18,129 @@
   output logic [3:0]  lane_valid
 );
 
+  localparam int                  AGE_BITS  = $clog2(DESKEW_DEPTH + 1);
+  localparam logic [AGE_BITS-1:0] AGE_LIMIT = AGE_BITS'(DESKEW_DEPTH);
+
+  // Burst as the capture sees it
+  typedef struct packed {
+    logic                open;
+    logic                take;
+    logic [3:0]          started;
+    logic [AGE_BITS-1:0] age;
+  } burst_t;
+
   // ===========================================================================
   // Burst qualification
   // ===========================================================================
 
-  // A lane burst is passed on only if rx_enable was high at its first word.
   // After reset and after a PHY change no burst starts until every used lane
   // has had cap_valid low in one cycle, so that all lanes begin on the same
   // burst and their burst counts stay aligned.
   logic [3:0] used;
+  logic [3:0] used_last;
   logic [3:0] cap_valid_last;
-  logic [3:0] burst_start;
+  logic [3:0] cap_valid_older;
+  logic [3:0] rise;
+  logic [3:0] rise_last;
+  logic [3:0] pass;
   logic [3:0] lane_valid_next;
   logic       phy_sel_last;
   logic       armed;
+  logic       decision;
+  logic       decision_q;
+
+  assign used      = {~phy_sel, 3'b111};
+  assign used_last = {~phy_sel_last, 3'b111};
+  assign rise      = cap_valid & ~cap_valid_last & used;
+  assign rise_last = cap_valid_last & ~cap_valid_older & used_last;
+  assign decision  = rx_enable & armed;
+
+  // RX_EN is taken once a burst, at the first word of its first lane, and
+  // every lane that starts within DESKEW_DEPTH cycles of it takes the same
+  // decision. A lane that starts again before a slow lane has joined opens
+  // the later burst, and a third start in that time shares its decision.
+  burst_t     current_q;
+  burst_t     later_q;
+  burst_t     current;
+  burst_t     later;
+  logic [3:0] join_current;
+  logic [3:0] join_later;
+  logic       later_take;
+  logic       current_close;
+
+  // The registers hold the state before the starts of the last cycle, which
+  // are added here from the registered valids, so that the capture inputs
+  // meet only the port registers.
+  assign join_current  = rise_last & ~current_q.started & {4{current_q.open}};
+  assign join_later    = rise_last & current_q.started & {4{current_q.open}};
+  assign later_take    = later_q.open ? later_q.take : decision_q;
+
+  // The current burst closes once every used lane has joined it or its
+  // deadline has passed, and the later one takes its place.
+  assign current_close = current_q.open &
+                         ((((current_q.started | join_current) & used_last) == used_last) |
+                          (current_q.age == AGE_LIMIT));
+
+  always_comb begin
+    current = current_q;
+    later   = later_q;
+    if (!current_q.open) begin
+      current.open    = |rise_last;
+      current.take    = |rise_last & decision_q;
+      current.started = rise_last;
+      current.age     = AGE_BITS'(|rise_last);
+    end else if (current_close) begin
+      current.open    = later_q.open | |join_later;
+      current.take    = (later_q.open | |join_later) & later_take;
+      current.started = later_q.started | join_later;
+      current.age     = later_q.open ? later_q.age + 1'b1 : AGE_BITS'(|join_later);
+      later           = '0;
+    end else begin
+      current.started = current_q.started | join_current;
+      current.age     = current_q.age + 1'b1;
+      if (later_q.open || |join_later) begin
+        later.open    = 1'b1;
+        later.take    = later_take;
+        later.started = later_q.started | join_later;
+        later.age     = later_q.open ? later_q.age + 1'b1 : AGE_BITS'(1);
+      end
+    end
+  end
+
+  // Decision of a lane that starts in this cycle
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      if (!current.open) begin
+        pass[k] = decision;
+      end else if (current.started[k]) begin
+        pass[k] = later.open ? later.take : decision;
+      end else begin
+        pass[k] = current.take;
+      end
+    end
+  end
 
-  assign used            = {~phy_sel, 3'b111};
-  assign burst_start     = cap_valid & ~cap_valid_last & {4{rx_enable & armed}};
-  assign lane_valid_next = cap_valid & (lane_valid | burst_start);
+  assign lane_valid_next = cap_valid & (lane_valid | (rise & pass));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      cap_valid_last <= 4'b0000;
-      lane_valid     <= 4'b0000;
-      phy_sel_last   <= 1'b0;
-      armed          <= 1'b0;
+      cap_valid_last  <= 4'b0000;
+      cap_valid_older <= 4'b0000;
+      lane_valid      <= 4'b0000;
+      phy_sel_last    <= 1'b0;
+      armed           <= 1'b0;
+      decision_q      <= 1'b0;
+      current_q       <= '0;
+      later_q         <= '0;
     end else begin
-      cap_valid_last <= cap_valid;
-      lane_valid     <= lane_valid_next;
-      phy_sel_last   <= phy_sel;
-      armed          <= (phy_sel == phy_sel_last) & (armed | ~|(cap_valid & used));
+      cap_valid_last  <= cap_valid;
+      cap_valid_older <= cap_valid_last;
+      lane_valid      <= lane_valid_next;
+      phy_sel_last    <= phy_sel;
+      armed           <= (phy_sel == phy_sel_last) & (armed | ~|(cap_valid & used));
+      decision_q      <= decision;
+      current_q       <= current;
+      later_q         <= later;
     end
   end
 
@@ -57,7 +152,7 @@
   logic gclk;
   logic gate_enable;
 
-  assign gate_enable = |cap_valid & (rx_enable | |lane_valid);
+  assign gate_enable = |cap_valid & (rx_enable | decision_q | current_q.take | later_q.take | |lane_valid);
 
   clock_gate u_clock_gate (
     .clk         (clk),
