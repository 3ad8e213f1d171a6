diff -ru a/rtl/cdc_bridge.sv b/rtl/cdc_bridge.sv
--- a/rtl/cdc_bridge.sv	2026-12-25 22:46:27.417231391 +0000
+++ b/rtl/cdc_bridge.sv	2026-12-25 22:47:21.034318581 +0000
@@ -12,7 +12,7 @@
   // Fabric side
   input  logic          cmd_req,
   input  logic [3:0]    cmd_bits,
-  input  logic [75:0]   cfg_bus,
+  input  logic [77:0]   cfg_bus,
   output logic          cmd_done,
   output logic          cmd_error,
   output logic          status_load,
@@ -32,6 +32,8 @@
   output logic [15:0]   cfg_tx_lines,
   output logic [15:0]   cfg_hblank,
   output logic [15:0]   cfg_rx_wc,
+  output logic          cfg_vc_filter,
+  output logic [1:0]    cfg_rx_vc,
   output logic          core_tx_start,
   output logic          core_clear,
   input  logic [383:0]  status_core,
@@ -62,7 +64,7 @@
   logic          status_clock;
   logic          command_clock;
   logic [3:0]    held_command;
-  logic [74:0]   held_config;
+  logic [77:0]   held_config;
   logic          acknowledge_toggle;
   logic          acknowledge_synced;
   logic          acknowledge_stage3;
@@ -74,7 +76,6 @@
   logic [2:0]    event_stage4;
   logic [2:0]    event_seen;
   logic [383:0]  snapshot;
-  logic          config_spare_unused;
 
   // hresetn arrives late in the hclk cycle, so the level that crosses is taken from a register
   always_ff @(posedge hclk or negedge hresetn) begin
@@ -129,10 +130,9 @@
   // No reset, so a core capture under way while hresetn falls still reads whole data
   always_ff @(posedge command_clock) begin
     held_command <= cmd_bits;
-    held_config  <= cfg_bus[74:0];
+    held_config  <= cfg_bus;
   end
 
-  assign config_spare_unused = cfg_bus[75];
 
   // Acknowledge detect
   sync_2ff u_acknowledge_sync (
@@ -261,25 +261,29 @@
   // APPLY loads one edge ahead of the other bits, so a TX_START of the same write sees the new configuration
   always_ff @(posedge config_clock or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      cfg_phy_sel  <= 1'b0;
-      cfg_rx_en    <= 1'b0;
-      cfg_tx_en    <= 1'b0;
-      cfg_tx_vc    <= 2'd0;
-      cfg_tx_dt    <= 6'h24;
-      cfg_tx_wc    <= 16'h1680;
-      cfg_tx_lines <= 16'h0001;
-      cfg_hblank   <= 16'h0008;
-      cfg_rx_wc    <= 16'h1680;
+      cfg_phy_sel   <= 1'b0;
+      cfg_rx_en     <= 1'b0;
+      cfg_tx_en     <= 1'b0;
+      cfg_tx_vc     <= 2'd0;
+      cfg_tx_dt     <= 6'h24;
+      cfg_tx_wc     <= 16'h1680;
+      cfg_tx_lines  <= 16'h0001;
+      cfg_hblank    <= 16'h0008;
+      cfg_rx_wc     <= 16'h1680;
+      cfg_vc_filter <= 1'b0;
+      cfg_rx_vc     <= 2'd0;
     end else begin
-      cfg_phy_sel  <= held_config[0];
-      cfg_rx_en    <= held_config[1];
-      cfg_tx_en    <= held_config[2];
-      cfg_tx_vc    <= held_config[4:3];
-      cfg_tx_dt    <= held_config[10:5];
-      cfg_tx_wc    <= held_config[26:11];
-      cfg_tx_lines <= held_config[42:27];
-      cfg_hblank   <= held_config[58:43];
-      cfg_rx_wc    <= held_config[74:59];
+      cfg_phy_sel   <= held_config[0];
+      cfg_rx_en     <= held_config[1];
+      cfg_tx_en     <= held_config[2];
+      cfg_tx_vc     <= held_config[4:3];
+      cfg_tx_dt     <= held_config[10:5];
+      cfg_tx_wc     <= held_config[26:11];
+      cfg_tx_lines  <= held_config[42:27];
+      cfg_hblank    <= held_config[58:43];
+      cfg_rx_wc     <= held_config[74:59];
+      cfg_vc_filter <= held_config[75];
+      cfg_rx_vc     <= held_config[77:76];
     end
   end
 
diff -ru a/rtl/csi2_pec.sv b/rtl/csi2_pec.sv
--- a/rtl/csi2_pec.sv	2026-12-25 22:46:27.417517618 +0000
+++ b/rtl/csi2_pec.sv	2026-12-25 22:47:21.034792690 +0000
@@ -78,6 +78,8 @@
   logic [15:0]  cfg_tx_lines;
   logic [15:0]  cfg_hblank;
   logic [15:0]  cfg_rx_wc;
+  logic         cfg_vc_filter;
+  logic [1:0]   cfg_rx_vc;
   logic         core_tx_start;
   logic         core_clear;
   logic [383:0] status_core;
@@ -228,6 +230,8 @@
     .lane_data    (deskew_data),
     .lane_valid   (deskew_valid),
     .lane_active  (deskew_active),
+    .vc_filter    (cfg_vc_filter),
+    .rx_vc        (cfg_rx_vc),
     .merged_data  (merged_data),
     .merged_valid (merged_valid),
     .merged_first (merged_first),
@@ -257,6 +261,8 @@
     .scan_en        (scan_en),
     .phy_sel        (cfg_phy_sel),
     .rx_wc          (cfg_rx_wc),
+    .vc_filter      (cfg_vc_filter),
+    .rx_vc          (cfg_rx_vc),
     .merged_data    (merged_data),
     .merged_valid   (merged_valid),
     .merged_first   (merged_first),
@@ -476,7 +482,7 @@
   logic [3:0]   cmd_bits;
   logic         cmd_done;
   logic         cmd_error;
-  logic [75:0]  cfg_bus;
+  logic [77:0]  cfg_bus;
   logic         status_load;
   logic [383:0] status_hclk;
   logic         core_in_reset;
@@ -556,6 +562,8 @@
     .cfg_tx_lines   (cfg_tx_lines),
     .cfg_hblank     (cfg_hblank),
     .cfg_rx_wc      (cfg_rx_wc),
+    .cfg_vc_filter  (cfg_vc_filter),
+    .cfg_rx_vc      (cfg_rx_vc),
     .core_tx_start  (core_tx_start),
     .core_clear     (core_clear),
     .status_core    (status_core),
diff -ru a/rtl/lane_deskew.sv b/rtl/lane_deskew.sv
--- a/rtl/lane_deskew.sv	2026-12-25 22:46:27.417808924 +0000
+++ b/rtl/lane_deskew.sv	2026-12-26 00:31:12.456788220 +0000
@@ -15,6 +15,8 @@
   input  logic [63:0] lane_data,
   input  logic [3:0]  lane_valid,
   input  logic [3:0]  lane_active,
+  input  logic        vc_filter,
+  input  logic [1:0]  rx_vc,
 
   output logic [63:0] merged_data,
   output logic        merged_valid,
@@ -333,6 +335,64 @@
   // A short packet is one word on every lane, so a second word is a long packet
   assign current_long = (current_words == 2'd2);
 
+  // ===========================================================================
+  // Received VC of a burst
+  // ===========================================================================
+
+  // DI[7:6] of lane 0's first word, as received, for the current burst and
+  // the next. A dropped long burst of another VC then leaves the expected
+  // lines alone. A third burst begun on lane 0 keeps no VC.
+  // The drop reads the registered VC only, since a first word of the drop's
+  // own cycle would put the whole merge decision ahead of the compare.
+  logic [1:0] first_vc;
+  logic [1:0] current_vc;
+  logic [1:0] later_vc;
+  logic [1:0] current_vc_step;
+  logic [1:0] later_vc_step;
+  logic       current_vc_seen;
+  logic       later_vc_seen;
+  logic       current_vc_seen_step;
+  logic       later_vc_seen_step;
+  logic       later_vc_kept;
+  logic       drop_other_vc;
+
+  assign first_vc = cphy_mode ? word_in[0][7:6] : word_in[0][15:14];
+
+  always_comb begin
+    current_vc_seen_step = current_first[0] | ((current_age != '0) & current_vc_seen);
+    current_vc_step      = current_first[0] ? first_vc : current_vc;
+    later_vc_kept        = (later_age != '0) & later_vc_seen;
+    later_vc_seen_step   = later_first[0] | later_vc_kept;
+    later_vc_step        = (later_first[0] & ~later_vc_kept) ? first_vc : later_vc;
+  end
+
+  assign drop_other_vc = vc_filter & current_vc_seen & (current_age != '0) & (current_vc != rx_vc);
+
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      current_vc      <= '0;
+      later_vc        <= '0;
+      current_vc_seen <= 1'b0;
+      later_vc_seen   <= 1'b0;
+    end else begin
+      if (retire) begin
+        current_vc      <= later_vc_step;
+        current_vc_seen <= later_vc_seen_step;
+      end else begin
+        current_vc      <= current_vc_step;
+        current_vc_seen <= current_vc_seen_step;
+      end
+
+      if (idle_clear | discarding | retire) begin
+        later_vc      <= '0;
+        later_vc_seen <= 1'b0;
+      end else begin
+        later_vc      <= later_vc_step;
+        later_vc_seen <= later_vc_seen_step;
+      end
+    end
+  end
+
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       current_age   <= '0;
@@ -534,7 +594,7 @@
       merged_first <= go & collecting;
       burst_end    <= finish | drop;
       overrun      <= drop;
-      overrun_long <= drop & current_long;
+      overrun_long <= drop & current_long & ~drop_other_vc;
     end
   end
 
diff -ru a/rtl/packet_checker.sv b/rtl/packet_checker.sv
--- a/rtl/packet_checker.sv	2026-12-25 22:46:27.418029117 +0000
+++ b/rtl/packet_checker.sv	2026-12-25 22:46:55.264963097 +0000
@@ -12,6 +12,8 @@
   input  logic                      scan_en,
   input  logic                      phy_sel,
   input  logic [15:0]               rx_wc,
+  input  logic                      vc_filter,
+  input  logic [1:0]                rx_vc,
 
   input  logic [63:0]               merged_data,
   input  logic                      merged_valid,
@@ -149,6 +151,7 @@
   // Header register
   logic        word_clk;
   logic [5:0]  header_dt;
+  logic [1:0]  header_vc;
   logic [15:0] header_wc;
   logic        header_bad;
   logic        header_corrected;
@@ -163,16 +166,19 @@
   always_ff @(posedge word_clk or negedge rst_n) begin
     if (!rst_n) begin
       header_dt        <= '0;
+      header_vc        <= '0;
       header_wc        <= '0;
       header_bad       <= 1'b0;
       header_corrected <= 1'b0;
     end else if (phy_sel) begin
       header_dt        <= in_data[5:0];
+      header_vc        <= in_data[7:6];
       header_wc        <= in_data[31:16];
       header_bad       <= cphy_bad;
       header_corrected <= 1'b0;
     end else begin
       header_dt        <= in_data[37:32] ^ dphy_flip[5:0];
+      header_vc        <= in_data[39:38] ^ dphy_flip[7:6];
       header_wc        <= in_data[55:40] ^ dphy_flip[23:8];
       header_bad       <= dphy_bad;
       header_corrected <= dphy_corrected;
@@ -278,6 +284,7 @@
   // ===========================================================================
 
   logic        header_long;
+  logic        vc_other;
   logic        buffer_free;
   logic        decide_long;
   logic        untrusted_long;
@@ -300,13 +307,17 @@
 
   assign header_long = (header_dt >= DT_LONG_FIRST);
 
+  // The VC filter is taken with RX_WC at the decision. An untrusted header
+  // is judged on its received VC, so a burst of another VC uses no line.
+  assign vc_other = vc_filter & (header_vc != rx_vc);
+
   // The buffer handshake is seen by avail one cycle late
   assign buffer_free = exp_avail & ~exp_take & ~exp_release & (lines_owed == 16'h0000);
 
   // A long packet lost to a deskew overrun uses a line as one with a bad header.
   // A short packet is one merged word on either PHY, so a bad header with a
   // second word behind it is taken as long.
-  assign decide_long       = (state == DECIDE) & ~header_bad & header_long;
+  assign decide_long       = (state == DECIDE) & ~header_bad & header_long & ~vc_other;
   assign untrusted_long    = (state == UNTRUSTED) & (burst_words == 2'd2);
   assign unchecked_long    = untrusted_long | overrun_long;
   assign take_now          = decide_long & buffer_free;
@@ -324,7 +335,9 @@
     state_next = state;
     case (state)
       DECIDE : begin
-        if (header_bad) begin
+        if (vc_other) begin
+          state_next = DRAIN;
+        end else if (header_bad) begin
           state_next = UNTRUSTED;
         end else if (header_long) begin
           state_next = PAYLOAD;
@@ -409,7 +422,7 @@
     end else if (decide_long || unchecked_long) begin
       line_started <= 1'b1;
       line_index   <= line_started ? line_index + 16'h0001 : 16'h0000;
-    end else if (state == DECIDE && !header_bad && header_dt == DT_FRAME_START) begin
+    end else if (state == DECIDE && !header_bad && !vc_other && header_dt == DT_FRAME_START) begin
       line_started <= 1'b0;
     end
   end
@@ -744,10 +757,10 @@
   always_comb begin
     event_next                = '0;
     event_next[LINES]         = marker & packet_held;
-    event_next[FRAMES]        = (state == DECIDE) & ~header_bad & (header_dt == DT_FRAME_END);
+    event_next[FRAMES]        = (state == DECIDE) & ~header_bad & ~vc_other & (header_dt == DT_FRAME_END);
     event_next[MISMATCH]      = mismatch;
     event_next[MISSING_LINES] = line_missing;
-    event_next[ECC_CORRECTED] = (state == DECIDE) & header_corrected;
+    event_next[ECC_CORRECTED] = (state == DECIDE) & header_corrected & ~vc_other;
     event_next[HEADER_ERRORS] = (state == DECIDE) & header_bad;
     event_next[CRC_ERRORS]    = d2_end_check & crc_differs;
     event_next[LENGTH_ERRORS] = marker & (packet_wc_differs | truncate);
diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv	2026-12-25 22:46:27.418098016 +0000
+++ b/rtl/reg_file.sv	2026-12-25 22:47:21.031341837 +0000
@@ -16,7 +16,7 @@
   input  logic [31:0]   reg_write_data,
 
   // Crossing
-  output logic [75:0]   cfg_bus,
+  output logic [77:0]   cfg_bus,
   input  logic          status_load,
   input  logic [383:0]  status_bus,
   input  logic          core_in_reset,
@@ -53,7 +53,7 @@
   localparam logic [31:0] BLOCK_ID = 32'h4350_4543;
 
   // Writable fields
-  localparam logic [31:0] CTRL_FIELDS      = 32'h0000_0037;
+  localparam logic [31:0] CTRL_FIELDS      = 32'h0000_00FF;
   localparam logic [31:0] TX_PACKET_FIELDS = 32'hFFFF_003F;
   localparam logic [31:0] HALF_LOW_FIELDS  = 32'h0000_FFFF;
   localparam logic [31:0] HALF_HIGH_FIELDS = 32'hFFFF_0000;
@@ -63,6 +63,8 @@
   logic          rx_en;
   logic          tx_en;
   logic [1:0]    tx_vc;
+  logic          vc_filter;
+  logic [1:0]    rx_vc;
   logic [5:0]    tx_dt;
   logic [15:0]   tx_wc;
   logic [15:0]   tx_lines;
@@ -119,7 +121,7 @@
                        {8{reg_write_strobe[1]}},
                        {8{reg_write_strobe[0]}}};
 
-  assign ctrl_value       = {26'd0, tx_vc, 1'b0, tx_en, rx_en, phy_sel};
+  assign ctrl_value       = {24'd0, rx_vc, tx_vc, vc_filter, tx_en, rx_en, phy_sel};
   assign tx_packet_value  = {tx_wc, 10'd0, tx_dt};
   assign tx_frame_value   = {16'd0, tx_lines};
   assign tx_blank_value   = {16'd0, hblank};
@@ -166,6 +168,8 @@
       rx_en      <= 1'b0;
       tx_en      <= 1'b0;
       tx_vc      <= 2'd0;
+      vc_filter  <= 1'b0;
+      rx_vc      <= 2'd0;
       tx_dt      <= 6'h24;
       tx_wc      <= 16'h1680;
       tx_lines   <= 16'h0001;
@@ -177,6 +181,8 @@
       rx_en      <= ctrl_next[1];
       tx_en      <= ctrl_next[2];
       tx_vc      <= ctrl_next[5:4];
+      vc_filter  <= ctrl_next[3];
+      rx_vc      <= ctrl_next[7:6];
       tx_dt      <= tx_packet_next[5:0];
       tx_wc      <= tx_packet_next[31:16];
       tx_lines   <= tx_frame_next[15:0];
@@ -196,7 +202,7 @@
     end
   end
 
-  assign cfg_bus = {1'b0, rx_wc, hblank, tx_lines, tx_wc, tx_dt, tx_vc, tx_en, rx_en, phy_sel};
+  assign cfg_bus = {rx_vc, vc_filter, rx_wc, hblank, tx_lines, tx_wc, tx_dt, tx_vc, tx_en, rx_en, phy_sel};
 
   // ---------------------------------------------------------------------------
   // Status valid
