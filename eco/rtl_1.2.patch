diff -ru a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv	2026-12-26 06:18:59.510814926 +0000
+++ b/rtl/ahb_slave.sv	2026-12-26 06:19:07.035143227 +0000
@@ -31,7 +31,10 @@
   output logic          cmd_req,
   output logic [3:0]    cmd_bits,
   input  logic          cmd_done,
-  input  logic          cmd_error
+  input  logic          cmd_error,
+
+  // Interrupt self-test
+  output logic          irq_test
 );
 
   localparam logic [9:0] ADDRESS_CMD = 10'h00C;
@@ -41,7 +44,8 @@
     COMMAND_DATA,
     COMMAND_WAIT,
     ERROR_FIRST,
-    ERROR_SECOND
+    ERROR_SECOND,
+    TEST_DONE
   } state_t;
 
   state_t        state;
@@ -52,6 +56,8 @@
   logic          transfer_enable;
   logic          transfer_clock;
   logic          command_nonzero;
+  logic          command_test;
+  state_t        command_end;
   logic          sequential_unused;
 
   // ---------------------------------------------------------------------------
@@ -117,13 +123,20 @@
   assign command_nonzero = |cmd_bits;
   assign cmd_req         = (state == COMMAND_DATA) && command_nonzero;
 
+  // IRQ_TEST takes no part in the command. A CMD write that ends with OKAY
+  // and has bit 4 set passes through TEST_DONE, its last data-phase cycle,
+  // so that IRQ_STATUS[3] is set at the edge that completes the write.
+  assign command_test = hwdata[4] && reg_write_strobe[0];
+  assign command_end  = command_test ? TEST_DONE : IDLE;
+  assign irq_test     = (state == TEST_DONE);
+
   // hreadyout is a register, so every CMD write waits one cycle for its data before the value is known
   always_comb begin
     state_next = state;
     case (state)
       COMMAND_DATA       : begin
         if (!command_nonzero) begin
-          state_next = IDLE;
+          state_next = command_end;
         end else if (cmd_error) begin
           state_next = ERROR_FIRST;
         end else begin
@@ -134,7 +147,7 @@
         if (cmd_error) begin
           state_next = ERROR_FIRST;
         end else if (cmd_done) begin
-          state_next = IDLE;
+          state_next = command_end;
         end
       end
       ERROR_FIRST        : state_next = ERROR_SECOND;
diff -ru a/rtl/csi2_pec.sv b/rtl/csi2_pec.sv
--- a/rtl/csi2_pec.sv	2026-12-26 06:18:59.510955730 +0000
+++ b/rtl/csi2_pec.sv	2026-12-26 06:19:07.041201667 +0000
@@ -489,6 +489,7 @@
   logic         tx_frame_irq;
   logic         rx_frame_irq;
   logic         rx_error_irq;
+  logic         irq_test;
 
   ahb_slave u_ahb_slave (
     .hclk              (hclk),
@@ -513,7 +514,8 @@
     .cmd_req           (cmd_req),
     .cmd_bits          (cmd_bits),
     .cmd_done          (cmd_done),
-    .cmd_error         (cmd_error)
+    .cmd_error         (cmd_error),
+    .irq_test          (irq_test)
   );
 
   reg_file u_reg_file (
@@ -533,6 +535,7 @@
     .tx_frame_irq      (tx_frame_irq),
     .rx_frame_irq      (rx_frame_irq),
     .rx_error_irq      (rx_error_irq),
+    .irq_test          (irq_test),
     .irq               (irq)
   );
 
diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv	2026-12-26 06:18:59.511946238 +0000
+++ b/rtl/reg_file.sv	2026-12-26 06:19:07.040288585 +0000
@@ -23,6 +23,7 @@
   input  logic          tx_frame_irq,
   input  logic          rx_frame_irq,
   input  logic          rx_error_irq,
+  input  logic          irq_test,
 
   output logic          irq
 );
@@ -57,7 +58,7 @@
   localparam logic [31:0] TX_PACKET_FIELDS = 32'hFFFF_003F;
   localparam logic [31:0] HALF_LOW_FIELDS  = 32'h0000_FFFF;
   localparam logic [31:0] HALF_HIGH_FIELDS = 32'hFFFF_0000;
-  localparam logic [31:0] IRQ_FIELDS       = 32'h0000_0007;
+  localparam logic [31:0] IRQ_FIELDS       = 32'h0000_000F;
 
   logic          phy_sel;
   logic          rx_en;
@@ -70,8 +71,8 @@
   logic [15:0]   tx_lines;
   logic [15:0]   hblank;
   logic [15:0]   rx_wc;
-  logic [2:0]    irq_enable;
-  logic [2:0]    irq_status;
+  logic [3:0]    irq_enable;
+  logic [3:0]    irq_status;
   logic          config_enable;
   logic          config_clock;
   logic          status_valid;
@@ -102,9 +103,9 @@
   logic [31:0]   tx_blank_next;
   logic [31:0]   rx_packet_next;
   logic [31:0]   irq_enable_next;
-  logic [2:0]    irq_clear;
-  logic [2:0]    irq_event;
-  logic [2:0]    irq_status_next;
+  logic [3:0]    irq_clear;
+  logic [3:0]    irq_event;
+  logic [3:0]    irq_status_next;
 
   function automatic logic [31:0] merge (
     input logic         write,
@@ -126,7 +127,7 @@
   assign tx_frame_value   = {16'd0, tx_lines};
   assign tx_blank_value   = {16'd0, hblank};
   assign rx_packet_value  = {rx_wc, 16'd0};
-  assign irq_enable_value = {29'd0, irq_enable};
+  assign irq_enable_value = {28'd0, irq_enable};
 
   assign write_ctrl       = reg_write_enable && (reg_write_address == ADDRESS_CTRL);
   assign write_tx_packet  = reg_write_enable && (reg_write_address == ADDRESS_TX_PACKET);
@@ -144,8 +145,8 @@
   assign irq_enable_next = merge(write_irq_enable, irq_enable_value, reg_write_data, write_mask, IRQ_FIELDS);
 
   // Interrupt status, an event wins over its clear
-  assign irq_clear       = write_irq_status ? (reg_write_data[2:0] & write_mask[2:0]) : 3'd0;
-  assign irq_event       = {rx_error_irq, rx_frame_irq, tx_frame_irq};
+  assign irq_clear       = write_irq_status ? (reg_write_data[3:0] & write_mask[3:0]) : 4'd0;
+  assign irq_event       = {irq_test, rx_error_irq, rx_frame_irq, tx_frame_irq};
   assign irq_status_next = (irq_status & ~irq_clear) | irq_event;
 
   // ---------------------------------------------------------------------------
@@ -175,7 +176,7 @@
       tx_lines   <= 16'h0001;
       hblank     <= 16'h0008;
       rx_wc      <= 16'h1680;
-      irq_enable <= 3'd0;
+      irq_enable <= 4'd0;
     end else begin
       phy_sel    <= ctrl_next[0];
       rx_en      <= ctrl_next[1];
@@ -188,17 +189,17 @@
       tx_lines   <= tx_frame_next[15:0];
       hblank     <= tx_blank_next[15:0];
       rx_wc      <= rx_packet_next[31:16];
-      irq_enable <= irq_enable_next[2:0];
+      irq_enable <= irq_enable_next[3:0];
     end
   end
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
-      irq_status <= 3'd0;
+      irq_status <= 4'd0;
       irq        <= 1'b0;
     end else begin
       irq_status <= irq_status_next;
-      irq        <= |(irq_status_next & irq_enable_next[2:0]);
+      irq        <= |(irq_status_next & irq_enable_next[3:0]);
     end
   end
 
@@ -232,7 +233,7 @@
       ADDRESS_TX_BLANK    : register_read = tx_blank_next;
       ADDRESS_RX_PACKET   : register_read = rx_packet_next;
       ADDRESS_IRQ_ENABLE  : register_read = irq_enable_next;
-      ADDRESS_IRQ_STATUS  : register_read = {29'd0, irq_status_next};
+      ADDRESS_IRQ_STATUS  : register_read = {28'd0, irq_status_next};
       ADDRESS_STATUS      : register_read = {31'd0, core_in_reset};
       default             : register_read = 32'd0;
     endcase
