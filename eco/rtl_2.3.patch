diff -ruN a/rtl/csi2_pec.sv b/rtl/csi2_pec.sv
--- a/rtl/csi2_pec.sv
+++ b/rtl/csi2_pec.sv
@@ -93,15 +93,12 @@
 
   logic [63:0]  lane_data;
   logic [3:0]   lane_valid;
-  logic         burst_restart;
 
   rx_capture u_rx_capture (
     .clk        (clk),
     .rst_n      (core_rst_n),
     .scan_en    (scan_en),
-    .rx_enable  (cfg_rx_en),
     .phy_sel    (cfg_phy_sel),
-    .restart    (burst_restart),
     .cap_data   (cap_data),
     .cap_valid  (cap_valid),
     .lane_data  (lane_data),
@@ -118,7 +115,7 @@
   logic [2:0]   cphy_active;
   logic [2:0]   cphy_code_error;
 
-  // RX_EN is taken once a burst in rx_capture, so the lane units follow the PHY alone.
+  // RX_EN acts in the deskew, so the lane units follow the PHY alone
   assign dphy_enable = ~cfg_phy_sel;
   assign cphy_enable = cfg_phy_sel;
 
@@ -224,24 +221,27 @@
   logic         burst_end;
   logic         overrun;
   logic         overrun_long;
+  logic [2:0]   code_error;
 
   lane_deskew u_lane_deskew (
     .clk           (clk),
     .rst_n         (core_rst_n),
     .scan_en       (scan_en),
     .phy_sel       (cfg_phy_sel),
+    .rx_enable     (cfg_rx_en),
     .lane_data     (deskew_data),
     .lane_valid    (deskew_valid),
     .lane_active   (deskew_active),
     .vc_filter     (cfg_vc_filter),
     .rx_vc         (cfg_rx_vc),
+    .code_error_in (cphy_code_error),
     .merged_data   (merged_data),
     .merged_valid  (merged_valid),
     .merged_first  (merged_first),
     .burst_end     (burst_end),
     .overrun       (overrun),
     .overrun_long  (overrun_long),
-    .burst_restart (burst_restart)
+    .code_error    (code_error)
   );
 
   // ---------------------------------------------------------------------------
@@ -273,7 +273,7 @@
     .burst_end      (burst_end),
     .overrun        (overrun),
     .overrun_long   (overrun_long),
-    .code_error     (cphy_code_error),
+    .code_error     (code_error),
     .exp_avail      (exp_avail),
     .exp_take       (exp_take),
     .exp_release    (exp_release),
diff -ruN a/rtl/lane_deskew.sv b/rtl/lane_deskew.sv
--- a/rtl/lane_deskew.sv
+++ b/rtl/lane_deskew.sv
@@ -11,12 +11,14 @@
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic        phy_sel,
+  input  logic        rx_enable,
 
   input  logic [63:0] lane_data,
   input  logic [3:0]  lane_valid,
   input  logic [3:0]  lane_active,
   input  logic        vc_filter,
   input  logic [1:0]  rx_vc,
+  input  logic [2:0]  code_error_in,
 
   output logic [63:0] merged_data,
   output logic        merged_valid,
@@ -24,7 +26,7 @@
   output logic        burst_end,
   output logic        overrun,
   output logic        overrun_long,
-  output logic        burst_restart
+  output logic [2:0]  code_error
 );
 
   localparam int                    INDEX_BITS  = $clog2(DEPTH);
@@ -277,7 +279,7 @@
   // ===========================================================================
 
   // Slot 0 records the current burst and slot j the j-th burst after it, each
-  // timed from its own first word. A lane begins a burst at most every second
+  // timed from its own first word and holding the RX_EN in force at it. A lane begins a burst at most every second
   // cycle, so DEPTH / 2 + 1 slots hold every burst that can still merge. A
   // lane further ahead is there only while an earlier burst is past its
   // deadline, and that drop clears it.
@@ -289,15 +291,22 @@
   logic                retired;
   logic [AGE_BITS-1:0] later_age_q    [1:SLOTS-1];
   logic [SLOTS-1:1]    later_long_q;
+  logic [SLOTS-1:1]    later_take_q;
   logic [AGE_BITS-1:0] current_age;
   logic                current_long;
+  logic                current_take;
   logic [AGE_BITS-1:0] slot_age       [SLOTS];
   logic [SLOTS-1:0]    slot_long;
+  logic [SLOTS-1:0]    slot_take;
   logic [AGE_BITS-1:0] slot_age_step  [SLOTS];
   logic [SLOTS-1:0]    slot_long_step;
+  logic [SLOTS-1:0]    slot_take_step;
   logic [SLOTS-1:0]    slot_fresh;
   logic [AGE_BITS-1:0] current_age_next;
   logic                current_long_next;
+  logic                current_take_next;
+  logic                take_now;
+  logic                later_taken;
   logic [SLOTS-1:0]    lane_slot      [4];
   logic [3:0]          first_word;
   logic [3:0]          next_word;
@@ -314,12 +323,15 @@
   always_comb begin
     slot_age[0]  = current_age;
     slot_long[0] = current_long;
+    slot_take[0] = current_take;
     for (int j = 1; j < SLOTS - 1; j++) begin
       slot_age[j]  = retired ? later_age_q[j+1] : later_age_q[j];
       slot_long[j] = retired ? later_long_q[j+1] : later_long_q[j];
+      slot_take[j] = retired ? later_take_q[j+1] : later_take_q[j];
     end
     slot_age[SLOTS-1]  = retired ? '0 : later_age_q[SLOTS-1];
     slot_long[SLOTS-1] = ~retired & later_long_q[SLOTS-1];
+    slot_take[SLOTS-1] = ~retired & later_take_q[SLOTS-1];
   end
 
   // Slot of each lane's latest burst, decoded from the registered count
@@ -351,9 +363,11 @@
       if (!slot_fresh[j]) begin
         slot_age_step[j]  = (slot_age[j] == AGE_LIMIT) ? slot_age[j] : slot_age[j] + 1'b1;
         slot_long_step[j] = slot_long[j] | ((slot_age[j] == AGE_BITS'(1)) & later_here);
+        slot_take_step[j] = slot_take[j];
       end else begin
         slot_age_step[j]  = AGE_BITS'(first_here);
         slot_long_step[j] = 1'b0;
+        slot_take_step[j] = rx_enable;
       end
     end
 
@@ -366,6 +380,24 @@
       current_age_next = slot_age_step[0];
     end
     current_long_next = retire ? slot_long_step[1] : slot_long_step[0];
+
+    // The current burst keeps its decision while it merges, since its age
+    // is cleared once it leaves COLLECT
+    if (retire) begin
+      current_take_next = slot_take_step[1];
+    end else if (collecting) begin
+      current_take_next = slot_take_step[0];
+    end else begin
+      current_take_next = current_take;
+    end
+    take_now = collecting ? slot_take_step[0] : current_take;
+
+    // A drop also discards the later bursts in flight, so it counts when
+    // any of them was taken
+    later_taken = 1'b0;
+    for (int j = 1; j < SLOTS; j++) begin
+      later_taken = later_taken | (slot_take[j] & ~slot_fresh[j]);
+    end
   end
 
   // ===========================================================================
@@ -430,8 +462,10 @@
     if (!rst_n) begin
       current_age  <= '0;
       current_long <= 1'b0;
+      current_take <= 1'b0;
       retired      <= 1'b0;
       later_long_q <= '0;
+      later_take_q <= '0;
       overdue      <= 1'b0;
       for (int j = 1; j < SLOTS; j++) begin
         later_age_q[j] <= '0;
@@ -439,6 +473,7 @@
     end else begin
       current_age  <= current_age_next;
       current_long <= ~idle_clear & ~discarding & current_long_next;
+      current_take <= ~idle_clear & ~discarding & current_take_next;
       overdue      <= (current_age_next == AGE_LIMIT);
       retired      <= retire & ~idle_clear & ~discarding;
 
@@ -446,9 +481,11 @@
         if (idle_clear | discarding) begin
           later_age_q[j]  <= '0;
           later_long_q[j] <= 1'b0;
+          later_take_q[j] <= 1'b0;
         end else begin
           later_age_q[j]  <= slot_age_step[j];
           later_long_q[j] <= slot_long_step[j];
+          later_take_q[j] <= slot_take_step[j];
         end
       end
     end
@@ -618,16 +655,47 @@
       overrun      <= 1'b0;
       overrun_long <= 1'b0;
     end else begin
-      merged_valid <= go;
-      merged_first <= go & collecting;
-      burst_end    <= finish | drop;
-      overrun      <= drop;
-      overrun_long <= drop & current_long & ~drop_other_vc;
+      merged_valid <= go & take_now;
+      merged_first <= go & collecting & take_now;
+      burst_end    <= (finish & take_now) | (drop & (take_now | later_taken));
+      overrun      <= drop & (take_now | later_taken);
+      overrun_long <= drop & current_long & ~drop_other_vc & take_now;
     end
   end
 
-  // The capture restarts its burst counts with the deskew's
-  assign burst_restart = discarding;
+  // ===========================================================================
+  // Code errors
+  // ===========================================================================
+
+  // A trio's code error comes with its word and counts only if the burst
+  // that the word is written under was taken, whether it merges or drops.
+  // A lane that discards its words after a drop keeps the decision of the
+  // burst it was in.
+  logic [2:0] word_taken;
+  logic [2:0] discard_take;
+
+  always_comb begin
+    for (int k = 0; k < 3; k++) begin
+      word_taken[k] = |lane_slot[k] ? 1'b0 : discard_take[k];
+      if (lane_slot[k][0]) begin
+        word_taken[k] = take_now;
+      end
+      for (int j = 1; j < SLOTS; j++) begin
+        if (lane_slot[k][j]) begin
+          word_taken[k] = slot_take_step[j];
+        end
+      end
+      code_error[k] = code_error_in[k] & word_taken[k];
+    end
+  end
+
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      discard_take <= 3'b000;
+    end else if (discarding) begin
+      discard_take <= word_taken;
+    end
+  end
 
   // ===========================================================================
   // Assertions
diff -ruN a/rtl/rx_capture.sv b/rtl/rx_capture.sv
--- a/rtl/rx_capture.sv
+++ b/rtl/rx_capture.sv
@@ -2,15 +2,11 @@
 // rx_capture.sv    capture bus port registers
 // -----------------------------------------------------------------------------
 
-module rx_capture
-  import csi2_pec_pkg::*;
-(
+module rx_capture (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
-  input  logic        rx_enable,
   input  logic        phy_sel,
-  input  logic        restart,
 
   input  logic [63:0] cap_data,
   input  logic [3:0]  cap_valid,
@@ -19,175 +15,39 @@
   output logic [3:0]  lane_valid
 );
 
-  // A lane begins a burst at most every second cycle and a burst stays open
-  // for DESKEW_DEPTH cycles at most, so DESKEW_DEPTH / 2 slots hold every
-  // burst in flight. Burst numbers count modulo twice that, and a burst's
-  // slot is the low bits of its number.
-  localparam int SLOTS       = DESKEW_DEPTH / 2;
-  localparam int SLOT_BITS   = $clog2(SLOTS);
-  localparam int NUMBER_BITS = SLOT_BITS + 1;
-  localparam int OPEN_BITS   = $clog2(SLOTS + 1);
-
   // ===========================================================================
   // Burst qualification
   // ===========================================================================
 
   // After reset and after a PHY change no burst starts until every used lane
   // has had cap_valid low in one cycle, so that all lanes begin on the same
-  // burst and their burst counts stay aligned.
+  // burst and their burst counts stay aligned. Every later lane burst is
+  // passed on, and the deskew applies RX_EN to the burst it merges.
   logic [3:0] used;
-  logic [3:0] used_last;
   logic [3:0] cap_valid_last;
-  logic [3:0] cap_valid_older;
-  logic [3:0] rise;
-  logic [3:0] rise_last;
-  logic [3:0] pass;
+  logic [3:0] burst_start;
   logic [3:0] lane_valid_next;
   logic       phy_sel_last;
   logic       armed;
-  logic       decision;
 
-  assign used      = {~phy_sel, 3'b111};
-  assign used_last = {~phy_sel_last, 3'b111};
-  assign rise      = cap_valid & ~cap_valid_last & used;
-  assign rise_last = cap_valid_last & ~cap_valid_older & used_last;
-  assign decision  = rx_enable & armed;
-
-  // ===========================================================================
-  // Burst numbers
-  // ===========================================================================
-
-  // RX_EN is taken once a burst, at the first word of its first lane, and
-  // held in the burst's slot until every used lane has begun the burst or
-  // DESKEW_DEPTH cycles have passed. Each lane counts its own bursts, so its
-  // n-th burst takes the decision of burst n. A lane still missing at the
-  // deadline skips the burst.
-  logic [NUMBER_BITS-1:0]  lane_number_q [4];
-  logic [NUMBER_BITS-1:0]  oldest_q;
-  logic [NUMBER_BITS-1:0]  newest_q;
-  logic [SLOTS-1:0]        take_q;
-  logic [DESKEW_DEPTH-1:0] opened_q;
-  logic [OPEN_BITS-1:0]    opened_count_q;
-
-  // The registers hold the state before the starts of the last cycle, which
-  // are added here from the registered valids, so that the capture inputs
-  // meet only the port registers.
-  logic [NUMBER_BITS-1:0]  lane_number [4];
-  logic [NUMBER_BITS-1:0]  newest;
-  logic [NUMBER_BITS-1:0]  open_count;
-  logic [SLOTS-1:0]        take;
-  logic [3:0]              opens;
-  logic [3:0]              joined;
-  logic [3:0]              skips;
-  logic                    opening;
-  logic                    close_late;
-  logic                    close;
-
-  always_comb begin
-    for (int k = 0; k < 4; k++) begin
-      opens[k] = rise_last[k] & (lane_number_q[k] == newest_q);
-    end
-    opening = |opens;
-    newest  = newest_q + NUMBER_BITS'(opening);
-
-    // A new burst takes the decision that its first lane was given
-    take = take_q;
-    if (opening) begin
-      take[newest_q[SLOT_BITS-1:0]] = |(opens & lane_valid);
-    end
-
-    // Every open burst was opened within the last DESKEW_DEPTH cycles, so
-    // when an opening leaves that window while as many bursts are open as
-    // the window holds openings, it was the oldest open burst's
-    open_count = newest_q - oldest_q;
-    close_late = opened_q[DESKEW_DEPTH-1] & (open_count == NUMBER_BITS'(opened_count_q));
-
-    // No lane count lies before the oldest open burst, so these compares need no sum
-    for (int k = 0; k < 4; k++) begin
-      skips[k]       = close_late & (lane_number_q[k] == oldest_q);
-      lane_number[k] = lane_number_q[k] + NUMBER_BITS'(rise_last[k] | skips[k]);
-      joined[k]      = (lane_number_q[k] != oldest_q) | rise_last[k] | ~used_last[k];
-    end
-    close = close_late | (((oldest_q != newest_q) | opening) & &joined);
-  end
-
-  // Decision of a lane that starts in this cycle
-  always_comb begin
-    for (int k = 0; k < 4; k++) begin
-      if (lane_number[k] != newest) begin
-        pass[k] = take[lane_number[k][SLOT_BITS-1:0]] & armed;
-      end else begin
-        pass[k] = decision;
-      end
-    end
-  end
-
-  assign lane_valid_next = cap_valid & (lane_valid | (rise & pass));
-
-  // A drop in the deskew restarts the counts, as it restarts its own. Every
-  // lane then counts from the next burst number, and the starts of the last
-  // cycle open that burst with the decision they were given. A lane burst
-  // begun two or three cycles before the restart (two to five on C-PHY) is
-  // still in the lane units, so the deskew counts it after the drop while it
-  // keeps its old number here.
-  logic fresh;
-  logic fresh_opening;
-  logic fresh_all;
-  logic opened_now;
-
-  assign fresh         = restart | ~armed;
-  assign fresh_opening = |rise_last;
-  assign fresh_all     = (rise_last == used_last);
-  assign opened_now    = fresh ? fresh_opening : opening;
+  assign used            = {~phy_sel, 3'b111};
+  assign burst_start     = cap_valid & ~cap_valid_last & {4{armed}};
+  assign lane_valid_next = cap_valid & (lane_valid | burst_start);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      cap_valid_last  <= 4'b0000;
-      cap_valid_older <= 4'b0000;
-      lane_valid      <= 4'b0000;
-      phy_sel_last    <= 1'b0;
-      armed           <= 1'b0;
-      oldest_q        <= '0;
-      newest_q        <= '0;
-      take_q          <= '0;
-      opened_q        <= '0;
-      opened_count_q  <= '0;
-      for (int k = 0; k < 4; k++) begin
-        lane_number_q[k] <= '0;
-      end
+      cap_valid_last <= 4'b0000;
+      lane_valid     <= 4'b0000;
+      phy_sel_last   <= 1'b0;
+      armed          <= 1'b0;
     end else begin
-      cap_valid_last  <= cap_valid;
-      cap_valid_older <= cap_valid_last;
-      lane_valid      <= lane_valid_next;
-      phy_sel_last    <= phy_sel;
-      armed           <= (phy_sel == phy_sel_last) & (armed | ~|(cap_valid & used));
-      opened_q        <= {opened_q[DESKEW_DEPTH-2:0], opened_now};
-      opened_count_q  <= opened_count_q + OPEN_BITS'(opened_now) - OPEN_BITS'(opened_q[DESKEW_DEPTH-1]);
-
-      if (fresh) begin
-        for (int k = 0; k < 4; k++) begin
-          lane_number_q[k] <= newest_q + NUMBER_BITS'(rise_last[k]);
-        end
-        oldest_q <= newest_q + NUMBER_BITS'(fresh_opening & fresh_all);
-        newest_q <= newest_q + NUMBER_BITS'(fresh_opening);
-        if (fresh_opening) begin
-          take_q[newest_q[SLOT_BITS-1:0]] <= |(rise_last & lane_valid);
-        end
-      end else begin
-        lane_number_q <= lane_number;
-        oldest_q      <= oldest_q + NUMBER_BITS'(close);
-        newest_q      <= newest;
-        take_q        <= take;
-      end
+      cap_valid_last <= cap_valid;
+      lane_valid     <= lane_valid_next;
+      phy_sel_last   <= phy_sel;
+      armed          <= (phy_sel == phy_sel_last) & (armed | ~|(cap_valid & used));
     end
   end
 
-  // A burst opens beyond the last slot only when the oldest closes
-  slots_suffice : assert property (
-    @(posedge clk) disable iff (!rst_n)
-      (~fresh & opening & (open_count == NUMBER_BITS'(SLOTS))) |-> close
-  );
-
   // ===========================================================================
   // Data registers
   // ===========================================================================
@@ -196,7 +56,7 @@
   logic gclk;
   logic gate_enable;
 
-  assign gate_enable = |cap_valid & (rx_enable | |take_q | |lane_valid);
+  assign gate_enable = |cap_valid & (armed | |lane_valid);
 
   clock_gate u_clock_gate (
     .clk         (clk),
