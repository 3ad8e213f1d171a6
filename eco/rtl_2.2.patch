diff -ruN a/rtl/csi2_pec.sv b/rtl/csi2_pec.sv
--- a/rtl/csi2_pec.sv
+++ b/rtl/csi2_pec.sv
@@ -93,6 +93,7 @@
 
   logic [63:0]  lane_data;
   logic [3:0]   lane_valid;
+  logic         burst_restart;
 
   rx_capture u_rx_capture (
     .clk        (clk),
@@ -100,6 +101,7 @@
     .scan_en    (scan_en),
     .rx_enable  (cfg_rx_en),
     .phy_sel    (cfg_phy_sel),
+    .restart    (burst_restart),
     .cap_data   (cap_data),
     .cap_valid  (cap_valid),
     .lane_data  (lane_data),
@@ -224,21 +226,22 @@
   logic         overrun_long;
 
   lane_deskew u_lane_deskew (
-    .clk          (clk),
-    .rst_n        (core_rst_n),
-    .scan_en      (scan_en),
-    .phy_sel      (cfg_phy_sel),
-    .lane_data    (deskew_data),
-    .lane_valid   (deskew_valid),
-    .lane_active  (deskew_active),
-    .vc_filter    (cfg_vc_filter),
-    .rx_vc        (cfg_rx_vc),
-    .merged_data  (merged_data),
-    .merged_valid (merged_valid),
-    .merged_first (merged_first),
-    .burst_end    (burst_end),
-    .overrun      (overrun),
-    .overrun_long (overrun_long)
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .scan_en       (scan_en),
+    .phy_sel       (cfg_phy_sel),
+    .lane_data     (deskew_data),
+    .lane_valid    (deskew_valid),
+    .lane_active   (deskew_active),
+    .vc_filter     (cfg_vc_filter),
+    .rx_vc         (cfg_rx_vc),
+    .merged_data   (merged_data),
+    .merged_valid  (merged_valid),
+    .merged_first  (merged_first),
+    .burst_end     (burst_end),
+    .overrun       (overrun),
+    .overrun_long  (overrun_long),
+    .burst_restart (burst_restart)
   );
 
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/lane_deskew.sv b/rtl/lane_deskew.sv
--- a/rtl/lane_deskew.sv
+++ b/rtl/lane_deskew.sv
@@ -23,7 +23,8 @@
   output logic        merged_first,
   output logic        burst_end,
   output logic        overrun,
-  output logic        overrun_long
+  output logic        overrun_long,
+  output logic        burst_restart
 );
 
   localparam int                    INDEX_BITS  = $clog2(DEPTH);
@@ -272,69 +273,101 @@
   end
 
   // ===========================================================================
-  // Burst deadline
+  // Burst records
   // ===========================================================================
 
-  // The current burst is timed from its first word until it merges, and the
-  // next one from its first word, which may come while the current one runs.
-  // The lead lanes are those that gave the first word, and their words tell
-  // a long packet from a short one.
-  logic [3:0]          current_first;
-  logic [3:0]          later_first;
+  // Slot 0 records the current burst and slot j the j-th burst after it, each
+  // timed from its own first word. A lane begins a burst at most every second
+  // cycle, so DEPTH / 2 + 1 slots hold every burst that can still merge. A
+  // lane further ahead is there only while an earlier burst is past its
+  // deadline, and that drop clears it.
+  localparam int SLOTS = DEPTH / 2 + 1;
+
+  // The later slots move on one cycle after a retire, from a registered copy
+  // of it, so that retire drives only the current burst's record. Until they
+  // have moved, slot j is read from the register of slot j + 1.
+  logic                retired;
+  logic [AGE_BITS-1:0] later_age_q    [1:SLOTS-1];
+  logic [SLOTS-1:1]    later_long_q;
   logic [AGE_BITS-1:0] current_age;
-  logic [AGE_BITS-1:0] later_age;
-  logic [AGE_BITS-1:0] current_age_step;
-  logic [AGE_BITS-1:0] later_age_step;
-  logic [AGE_BITS-1:0] current_age_next;
-  logic [3:0]          current_lead;
-  logic [3:0]          later_lead;
-  logic [3:0]          current_lead_step;
-  logic [3:0]          later_lead_step;
-  logic [1:0]          current_words;
-  logic [1:0]          later_words;
-  logic [1:0]          current_words_step;
-  logic [1:0]          later_words_step;
   logic                current_long;
+  logic [AGE_BITS-1:0] slot_age       [SLOTS];
+  logic [SLOTS-1:0]    slot_long;
+  logic [AGE_BITS-1:0] slot_age_step  [SLOTS];
+  logic [SLOTS-1:0]    slot_long_step;
+  logic [SLOTS-1:0]    slot_fresh;
+  logic [AGE_BITS-1:0] current_age_next;
+  logic                current_long_next;
+  logic [SLOTS-1:0]    lane_slot      [4];
+  logic [3:0]          first_word;
+  logic [3:0]          next_word;
+  logic [3:0]          current_first;
+  logic [3:0]          current_next;
+  logic [3:0]          later_first;
 
-  assign current_first = want_current & first_in & used;
-  assign later_first   = want_later & first_in & used;
+  // One load each on the lane valids, which also feed the merge decision
+  assign first_word    = valid & first_in;
+  assign next_word     = valid & ~first_in;
+  assign current_first = first_word & in_current & ~flush_now;
+  assign current_next  = next_word & in_current & ~flush_now;
 
   always_comb begin
-    if (current_age != '0) begin
-      current_age_step   = (current_age == AGE_LIMIT) ? current_age : current_age + 1'b1;
-      current_lead_step  = current_lead;
-      current_words_step = (current_words == 2'd2 || !(|(current_lead & want_current))) ?
-                           current_words : current_words + 2'd1;
-    end else begin
-      current_age_step   = AGE_BITS'(|current_first);
-      current_lead_step  = current_first;
-      current_words_step = 2'(|current_first);
+    slot_age[0]  = current_age;
+    slot_long[0] = current_long;
+    for (int j = 1; j < SLOTS - 1; j++) begin
+      slot_age[j]  = retired ? later_age_q[j+1] : later_age_q[j];
+      slot_long[j] = retired ? later_long_q[j+1] : later_long_q[j];
     end
+    slot_age[SLOTS-1]  = retired ? '0 : later_age_q[SLOTS-1];
+    slot_long[SLOTS-1] = ~retired & later_long_q[SLOTS-1];
+  end
 
-    if (later_age != '0) begin
-      later_age_step   = (later_age == AGE_LIMIT) ? later_age : later_age + 1'b1;
-      later_lead_step  = later_lead;
-      later_words_step = (later_words == 2'd2 || !(|(later_lead & want_later))) ?
-                         later_words : later_words + 2'd1;
-    end else begin
-      later_age_step   = AGE_BITS'(|later_first);
-      later_lead_step  = later_first;
-      later_words_step = 2'(|later_first);
+  // Slot of each lane's latest burst, decoded from the registered count
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      for (int j = 0; j < SLOTS; j++) begin
+        lane_slot[k][j] = rise[k] ? (phase[k] == PHASE_BITS'(j)) : (phase[k] == PHASE_BITS'(j + 1));
+      end
+      later_first[k] = first_word[k] & lane_slot[k][1];
+    end
+  end
+
+  always_comb begin
+    for (int j = 0; j < SLOTS; j++) begin
+      logic first_here;
+      logic later_here;
+      first_here = (j == 0) ? |current_first : 1'b0;
+      later_here = (j == 0) ? |current_next : 1'b0;
+      for (int k = 0; k < 4; k++) begin
+        if (j != 0) begin
+          first_here = first_here | (first_word[k] & lane_slot[k][j]);
+          later_here = later_here | (next_word[k] & lane_slot[k][j]);
+        end
+      end
+
+      // A lane's words come one a cycle, so a further word in the cycle after
+      // the burst's first word is a lead lane's second word, a long packet.
+      slot_fresh[j] = (slot_age[j] == '0);
+      if (!slot_fresh[j]) begin
+        slot_age_step[j]  = (slot_age[j] == AGE_LIMIT) ? slot_age[j] : slot_age[j] + 1'b1;
+        slot_long_step[j] = slot_long[j] | ((slot_age[j] == AGE_BITS'(1)) & later_here);
+      end else begin
+        slot_age_step[j]  = AGE_BITS'(first_here);
+        slot_long_step[j] = 1'b0;
+      end
     end
 
-    // Retiring hands the next burst's timing to the current one
+    // Retiring hands the next burst's record to the current one
     if (idle_clear | discarding | (~collecting & ~retire)) begin
       current_age_next = '0;
     end else if (retire) begin
-      current_age_next = later_age_step;
+      current_age_next = slot_age_step[1];
     end else begin
-      current_age_next = current_age_step;
+      current_age_next = slot_age_step[0];
     end
+    current_long_next = retire ? slot_long_step[1] : slot_long_step[0];
   end
 
-  // A short packet is one word on every lane, so a second word is a long packet
-  assign current_long = (current_words == 2'd2);
-
   // ===========================================================================
   // Received VC of a burst
   // ===========================================================================
@@ -359,14 +392,14 @@
   assign first_vc = cphy_mode ? word_in[0][7:6] : word_in[0][15:14];
 
   always_comb begin
-    current_vc_seen_step = current_first[0] | ((current_age != '0) & current_vc_seen);
+    current_vc_seen_step = current_first[0] | (~slot_fresh[0] & current_vc_seen);
     current_vc_step      = current_first[0] ? first_vc : current_vc;
-    later_vc_kept        = (later_age != '0) & later_vc_seen;
+    later_vc_kept        = ~slot_fresh[1] & later_vc_seen;
     later_vc_seen_step   = later_first[0] | later_vc_kept;
     later_vc_step        = (later_first[0] & ~later_vc_kept) ? first_vc : later_vc;
   end
 
-  assign drop_other_vc = vc_filter & current_vc_seen & (current_age != '0) & (current_vc != rx_vc);
+  assign drop_other_vc = vc_filter & current_vc_seen & ~slot_fresh[0] & (current_vc != rx_vc);
 
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
@@ -395,33 +428,28 @@
 
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
-      current_age   <= '0;
-      later_age     <= '0;
-      current_lead  <= '0;
-      later_lead    <= '0;
-      current_words <= '0;
-      later_words   <= '0;
-      overdue       <= 1'b0;
-    end else begin
-      current_age <= current_age_next;
-      overdue     <= (current_age_next == AGE_LIMIT);
-
-      if (idle_clear | discarding | retire) begin
-        later_age   <= '0;
-        later_lead  <= '0;
-        later_words <= '0;
-      end else begin
-        later_age   <= later_age_step;
-        later_lead  <= later_lead_step;
-        later_words <= later_words_step;
+      current_age  <= '0;
+      current_long <= 1'b0;
+      retired      <= 1'b0;
+      later_long_q <= '0;
+      overdue      <= 1'b0;
+      for (int j = 1; j < SLOTS; j++) begin
+        later_age_q[j] <= '0;
       end
+    end else begin
+      current_age  <= current_age_next;
+      current_long <= ~idle_clear & ~discarding & current_long_next;
+      overdue      <= (current_age_next == AGE_LIMIT);
+      retired      <= retire & ~idle_clear & ~discarding;
 
-      if (retire) begin
-        current_lead  <= later_lead_step;
-        current_words <= later_words_step;
-      end else begin
-        current_lead  <= current_lead_step;
-        current_words <= current_words_step;
+      for (int j = 1; j < SLOTS; j++) begin
+        if (idle_clear | discarding) begin
+          later_age_q[j]  <= '0;
+          later_long_q[j] <= 1'b0;
+        end else begin
+          later_age_q[j]  <= slot_age_step[j];
+          later_long_q[j] <= slot_long_step[j];
+        end
       end
     end
   end
@@ -598,6 +626,9 @@
     end
   end
 
+  // The capture restarts its burst counts with the deskew's
+  assign burst_restart = discarding;
+
   // ===========================================================================
   // Assertions
   // ===========================================================================
diff -ruN a/rtl/rx_capture.sv b/rtl/rx_capture.sv
--- a/rtl/rx_capture.sv
+++ b/rtl/rx_capture.sv
@@ -10,6 +10,7 @@
   input  logic        scan_en,
   input  logic        rx_enable,
   input  logic        phy_sel,
+  input  logic        restart,
 
   input  logic [63:0] cap_data,
   input  logic [3:0]  cap_valid,
@@ -18,16 +19,14 @@
   output logic [3:0]  lane_valid
 );
 
-  localparam int                  AGE_BITS  = $clog2(DESKEW_DEPTH + 1);
-  localparam logic [AGE_BITS-1:0] AGE_LIMIT = AGE_BITS'(DESKEW_DEPTH);
-
-  // Burst as the capture sees it
-  typedef struct packed {
-    logic                open;
-    logic                take;
-    logic [3:0]          started;
-    logic [AGE_BITS-1:0] age;
-  } burst_t;
+  // A lane begins a burst at most every second cycle and a burst stays open
+  // for DESKEW_DEPTH cycles at most, so DESKEW_DEPTH / 2 slots hold every
+  // burst in flight. Burst numbers count modulo twice that, and a burst's
+  // slot is the low bits of its number.
+  localparam int SLOTS       = DESKEW_DEPTH / 2;
+  localparam int SLOT_BITS   = $clog2(SLOTS);
+  localparam int NUMBER_BITS = SLOT_BITS + 1;
+  localparam int OPEN_BITS   = $clog2(SLOTS + 1);
 
   // ===========================================================================
   // Burst qualification
@@ -47,7 +46,6 @@
   logic       phy_sel_last;
   logic       armed;
   logic       decision;
-  logic       decision_q;
 
   assign used      = {~phy_sel, 3'b111};
   assign used_last = {~phy_sel_last, 3'b111};
@@ -55,73 +53,93 @@
   assign rise_last = cap_valid_last & ~cap_valid_older & used_last;
   assign decision  = rx_enable & armed;
 
+  // ===========================================================================
+  // Burst numbers
+  // ===========================================================================
+
   // RX_EN is taken once a burst, at the first word of its first lane, and
-  // every lane that starts within DESKEW_DEPTH cycles of it takes the same
-  // decision. A lane that starts again before a slow lane has joined opens
-  // the later burst, and a third start in that time shares its decision.
-  burst_t     current_q;
-  burst_t     later_q;
-  burst_t     current;
-  burst_t     later;
-  logic [3:0] join_current;
-  logic [3:0] join_later;
-  logic       later_take;
-  logic       current_close;
+  // held in the burst's slot until every used lane has begun the burst or
+  // DESKEW_DEPTH cycles have passed. Each lane counts its own bursts, so its
+  // n-th burst takes the decision of burst n. A lane still missing at the
+  // deadline skips the burst.
+  logic [NUMBER_BITS-1:0]  lane_number_q [4];
+  logic [NUMBER_BITS-1:0]  oldest_q;
+  logic [NUMBER_BITS-1:0]  newest_q;
+  logic [SLOTS-1:0]        take_q;
+  logic [DESKEW_DEPTH-1:0] opened_q;
+  logic [OPEN_BITS-1:0]    opened_count_q;
 
   // The registers hold the state before the starts of the last cycle, which
   // are added here from the registered valids, so that the capture inputs
   // meet only the port registers.
-  assign join_current  = rise_last & ~current_q.started & {4{current_q.open}};
-  assign join_later    = rise_last & current_q.started & {4{current_q.open}};
-  assign later_take    = later_q.open ? later_q.take : decision_q;
-
-  // The current burst closes once every used lane has joined it or its
-  // deadline has passed, and the later one takes its place.
-  assign current_close = current_q.open &
-                         ((((current_q.started | join_current) & used_last) == used_last) |
-                          (current_q.age == AGE_LIMIT));
+  logic [NUMBER_BITS-1:0]  lane_number [4];
+  logic [NUMBER_BITS-1:0]  newest;
+  logic [NUMBER_BITS-1:0]  open_count;
+  logic [SLOTS-1:0]        take;
+  logic [3:0]              opens;
+  logic [3:0]              joined;
+  logic [3:0]              skips;
+  logic                    opening;
+  logic                    close_late;
+  logic                    close;
 
   always_comb begin
-    current = current_q;
-    later   = later_q;
-    if (!current_q.open) begin
-      current.open    = |rise_last;
-      current.take    = |rise_last & decision_q;
-      current.started = rise_last;
-      current.age     = AGE_BITS'(|rise_last);
-    end else if (current_close) begin
-      current.open    = later_q.open | |join_later;
-      current.take    = (later_q.open | |join_later) & later_take;
-      current.started = later_q.started | join_later;
-      current.age     = later_q.open ? later_q.age + 1'b1 : AGE_BITS'(|join_later);
-      later           = '0;
-    end else begin
-      current.started = current_q.started | join_current;
-      current.age     = current_q.age + 1'b1;
-      if (later_q.open || |join_later) begin
-        later.open    = 1'b1;
-        later.take    = later_take;
-        later.started = later_q.started | join_later;
-        later.age     = later_q.open ? later_q.age + 1'b1 : AGE_BITS'(1);
-      end
+    for (int k = 0; k < 4; k++) begin
+      opens[k] = rise_last[k] & (lane_number_q[k] == newest_q);
+    end
+    opening = |opens;
+    newest  = newest_q + NUMBER_BITS'(opening);
+
+    // A new burst takes the decision that its first lane was given
+    take = take_q;
+    if (opening) begin
+      take[newest_q[SLOT_BITS-1:0]] = |(opens & lane_valid);
     end
+
+    // Every open burst was opened within the last DESKEW_DEPTH cycles, so
+    // when an opening leaves that window while as many bursts are open as
+    // the window holds openings, it was the oldest open burst's
+    open_count = newest_q - oldest_q;
+    close_late = opened_q[DESKEW_DEPTH-1] & (open_count == NUMBER_BITS'(opened_count_q));
+
+    // No lane count lies before the oldest open burst, so these compares need no sum
+    for (int k = 0; k < 4; k++) begin
+      skips[k]       = close_late & (lane_number_q[k] == oldest_q);
+      lane_number[k] = lane_number_q[k] + NUMBER_BITS'(rise_last[k] | skips[k]);
+      joined[k]      = (lane_number_q[k] != oldest_q) | rise_last[k] | ~used_last[k];
+    end
+    close = close_late | (((oldest_q != newest_q) | opening) & &joined);
   end
 
   // Decision of a lane that starts in this cycle
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      if (!current.open) begin
-        pass[k] = decision;
-      end else if (current.started[k]) begin
-        pass[k] = later.open ? later.take : decision;
+      if (lane_number[k] != newest) begin
+        pass[k] = take[lane_number[k][SLOT_BITS-1:0]] & armed;
       end else begin
-        pass[k] = current.take;
+        pass[k] = decision;
       end
     end
   end
 
   assign lane_valid_next = cap_valid & (lane_valid | (rise & pass));
 
+  // A drop in the deskew restarts the counts, as it restarts its own. Every
+  // lane then counts from the next burst number, and the starts of the last
+  // cycle open that burst with the decision they were given. A lane burst
+  // begun two or three cycles before the restart (two to five on C-PHY) is
+  // still in the lane units, so the deskew counts it after the drop while it
+  // keeps its old number here.
+  logic fresh;
+  logic fresh_opening;
+  logic fresh_all;
+  logic opened_now;
+
+  assign fresh         = restart | ~armed;
+  assign fresh_opening = |rise_last;
+  assign fresh_all     = (rise_last == used_last);
+  assign opened_now    = fresh ? fresh_opening : opening;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cap_valid_last  <= 4'b0000;
@@ -129,21 +147,47 @@
       lane_valid      <= 4'b0000;
       phy_sel_last    <= 1'b0;
       armed           <= 1'b0;
-      decision_q      <= 1'b0;
-      current_q       <= '0;
-      later_q         <= '0;
+      oldest_q        <= '0;
+      newest_q        <= '0;
+      take_q          <= '0;
+      opened_q        <= '0;
+      opened_count_q  <= '0;
+      for (int k = 0; k < 4; k++) begin
+        lane_number_q[k] <= '0;
+      end
     end else begin
       cap_valid_last  <= cap_valid;
       cap_valid_older <= cap_valid_last;
       lane_valid      <= lane_valid_next;
       phy_sel_last    <= phy_sel;
       armed           <= (phy_sel == phy_sel_last) & (armed | ~|(cap_valid & used));
-      decision_q      <= decision;
-      current_q       <= current;
-      later_q         <= later;
+      opened_q        <= {opened_q[DESKEW_DEPTH-2:0], opened_now};
+      opened_count_q  <= opened_count_q + OPEN_BITS'(opened_now) - OPEN_BITS'(opened_q[DESKEW_DEPTH-1]);
+
+      if (fresh) begin
+        for (int k = 0; k < 4; k++) begin
+          lane_number_q[k] <= newest_q + NUMBER_BITS'(rise_last[k]);
+        end
+        oldest_q <= newest_q + NUMBER_BITS'(fresh_opening & fresh_all);
+        newest_q <= newest_q + NUMBER_BITS'(fresh_opening);
+        if (fresh_opening) begin
+          take_q[newest_q[SLOT_BITS-1:0]] <= |(rise_last & lane_valid);
+        end
+      end else begin
+        lane_number_q <= lane_number;
+        oldest_q      <= oldest_q + NUMBER_BITS'(close);
+        newest_q      <= newest;
+        take_q        <= take;
+      end
     end
   end
 
+  // A burst opens beyond the last slot only when the oldest closes
+  slots_suffice : assert property (
+    @(posedge clk) disable iff (!rst_n)
+      (~fresh & opening & (open_count == NUMBER_BITS'(SLOTS))) |-> close
+  );
+
   // ===========================================================================
   // Data registers
   // ===========================================================================
@@ -152,7 +196,7 @@
   logic gclk;
   logic gate_enable;
 
-  assign gate_enable = |cap_valid & (rx_enable | decision_q | current_q.take | later_q.take | |lane_valid);
+  assign gate_enable = |cap_valid & (rx_enable | |take_q | |lane_valid);
 
   clock_gate u_clock_gate (
     .clk         (clk),
