diff -ruN a/rtl/exp_buffer.sv b/rtl/exp_buffer.sv
--- a/rtl/exp_buffer.sv	2026-12-26 11:58:41.399183241 +0000
+++ b/rtl/exp_buffer.sv	2026-12-26 11:58:41.404338608 +0000
@@ -56,43 +56,47 @@
 
   // Banks, word address bit 9 selects
   lb_sram u_exp0_bank0 (
-    .clk  (clk),
-    .men  (bank_enable[0]),
-    .wen  (buffer_write[0]),
-    .ren  (buffer_read[0]),
-    .addr (buffer_address[0]),
-    .din  (buffer_write_data[0]),
-    .dout (bank_read_data[0])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .men     (bank_enable[0]),
+    .wen     (buffer_write[0]),
+    .ren     (buffer_read[0]),
+    .addr    (buffer_address[0]),
+    .din     (buffer_write_data[0]),
+    .dout    (bank_read_data[0])
   );
 
   lb_sram u_exp0_bank1 (
-    .clk  (clk),
-    .men  (bank_enable[1]),
-    .wen  (buffer_write[0]),
-    .ren  (buffer_read[0]),
-    .addr (buffer_address[0]),
-    .din  (buffer_write_data[0]),
-    .dout (bank_read_data[1])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .men     (bank_enable[1]),
+    .wen     (buffer_write[0]),
+    .ren     (buffer_read[0]),
+    .addr    (buffer_address[0]),
+    .din     (buffer_write_data[0]),
+    .dout    (bank_read_data[1])
   );
 
   lb_sram u_exp1_bank0 (
-    .clk  (clk),
-    .men  (bank_enable[2]),
-    .wen  (buffer_write[1]),
-    .ren  (buffer_read[1]),
-    .addr (buffer_address[1]),
-    .din  (buffer_write_data[1]),
-    .dout (bank_read_data[2])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .men     (bank_enable[2]),
+    .wen     (buffer_write[1]),
+    .ren     (buffer_read[1]),
+    .addr    (buffer_address[1]),
+    .din     (buffer_write_data[1]),
+    .dout    (bank_read_data[2])
   );
 
   lb_sram u_exp1_bank1 (
-    .clk  (clk),
-    .men  (bank_enable[3]),
-    .wen  (buffer_write[1]),
-    .ren  (buffer_read[1]),
-    .addr (buffer_address[1]),
-    .din  (buffer_write_data[1]),
-    .dout (bank_read_data[3])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .men     (bank_enable[3]),
+    .wen     (buffer_write[1]),
+    .ren     (buffer_read[1]),
+    .addr    (buffer_address[1]),
+    .din     (buffer_write_data[1]),
+    .dout    (bank_read_data[3])
   );
 
 endmodule
diff -ruN a/rtl/lb_sram.sv b/rtl/lb_sram.sv
--- a/rtl/lb_sram.sv	2026-12-26 11:58:41.399406800 +0000
+++ b/rtl/lb_sram.sv	2026-12-26 11:58:41.404531149 +0000
@@ -4,6 +4,7 @@
 
 module lb_sram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        men,
   input  logic        wen,
   input  logic        ren,
@@ -13,6 +14,8 @@
 );
 
   logic [63:0] macro_dout;
+  logic        macro_read_q;
+  logic        output_clock;
   logic [63:0] dout_q;
 
   // Macro, BIST port tied off
@@ -36,10 +39,26 @@
     .A_BIST_BM   (64'd0)
   );
 
-  // Bank output register
-  // It loads every cycle without an enable. The macro holds DOUT between
-  // reads, and a hold mux would spend part of the 0.8 ns left after the access.
+  // Output register enable
+  // It has no reset, so that a read whose word arrives after the core reset
+  // is asserted still loads dout_q. men is low in reset, so it clears at the
+  // first clock edge.
   always_ff @(posedge clk) begin
+    macro_read_q <= men & ren;
+  end
+
+  clock_gate u_output_clock_gate (
+    .clk         (clk),
+    .enable      (macro_read_q),
+    .test_enable (scan_en),
+    .gclk        (output_clock)
+  );
+
+  // Bank output register
+  // It loads only at the edge after the macro's read, when the new word is at
+  // DOUT. The gate holds it between reads, since a hold mux would spend part
+  // of the 0.8 ns left after the access.
+  always_ff @(posedge output_clock) begin
     dout_q <= macro_dout;
   end
 
diff -ruN a/rtl/stim_buffer.sv b/rtl/stim_buffer.sv
--- a/rtl/stim_buffer.sv	2026-12-26 11:58:41.399738412 +0000
+++ b/rtl/stim_buffer.sv	2026-12-26 11:58:41.404836171 +0000
@@ -56,43 +56,47 @@
 
   // Banks, word address bit 9 selects
   lb_sram u_stim0_bank0 (
-    .clk  (clk),
-    .men  (bank_enable[0]),
-    .wen  (buffer_write[0]),
-    .ren  (buffer_read[0]),
-    .addr (buffer_address[0]),
-    .din  (buffer_write_data[0]),
-    .dout (bank_read_data[0])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .men     (bank_enable[0]),
+    .wen     (buffer_write[0]),
+    .ren     (buffer_read[0]),
+    .addr    (buffer_address[0]),
+    .din     (buffer_write_data[0]),
+    .dout    (bank_read_data[0])
   );
 
   lb_sram u_stim0_bank1 (
-    .clk  (clk),
-    .men  (bank_enable[1]),
-    .wen  (buffer_write[0]),
-    .ren  (buffer_read[0]),
-    .addr (buffer_address[0]),
-    .din  (buffer_write_data[0]),
-    .dout (bank_read_data[1])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .men     (bank_enable[1]),
+    .wen     (buffer_write[0]),
+    .ren     (buffer_read[0]),
+    .addr    (buffer_address[0]),
+    .din     (buffer_write_data[0]),
+    .dout    (bank_read_data[1])
   );
 
   lb_sram u_stim1_bank0 (
-    .clk  (clk),
-    .men  (bank_enable[2]),
-    .wen  (buffer_write[1]),
-    .ren  (buffer_read[1]),
-    .addr (buffer_address[1]),
-    .din  (buffer_write_data[1]),
-    .dout (bank_read_data[2])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .men     (bank_enable[2]),
+    .wen     (buffer_write[1]),
+    .ren     (buffer_read[1]),
+    .addr    (buffer_address[1]),
+    .din     (buffer_write_data[1]),
+    .dout    (bank_read_data[2])
   );
 
   lb_sram u_stim1_bank1 (
-    .clk  (clk),
-    .men  (bank_enable[3]),
-    .wen  (buffer_write[1]),
-    .ren  (buffer_read[1]),
-    .addr (buffer_address[1]),
-    .din  (buffer_write_data[1]),
-    .dout (bank_read_data[3])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .men     (bank_enable[3]),
+    .wen     (buffer_write[1]),
+    .ren     (buffer_read[1]),
+    .addr    (buffer_address[1]),
+    .din     (buffer_write_data[1]),
+    .dout    (bank_read_data[3])
   );
 
 endmodule
