// -----------------------------------------------------------------------------
// reg_file.sv    configuration, status and interrupt registers
// -----------------------------------------------------------------------------

module reg_file (
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          scan_en,

  // Bus access
  input  logic [9:0]    reg_read_address,
  output logic [31:0]   reg_read_data,
  input  logic          reg_write_enable,
  input  logic [9:0]    reg_write_address,
  input  logic [3:0]    reg_write_strobe,
  input  logic [31:0]   reg_write_data,

  // Crossing
  output logic [75:0]   cfg_bus,
  input  logic          status_load,
  input  logic [383:0]  status_bus,
  input  logic          core_in_reset,
  input  logic          tx_frame_irq,
  input  logic          rx_frame_irq,
  input  logic          rx_error_irq,

  output logic          irq
);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL        = 10'h004;
  localparam logic [9:0] ADDRESS_TX_PACKET   = 10'h005;
  localparam logic [9:0] ADDRESS_TX_FRAME    = 10'h006;
  localparam logic [9:0] ADDRESS_TX_BLANK    = 10'h007;
  localparam logic [9:0] ADDRESS_RX_PACKET   = 10'h008;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE  = 10'h00A;
  localparam logic [9:0] ADDRESS_IRQ_STATUS  = 10'h00B;
  localparam logic [9:0] ADDRESS_STATUS      = 10'h00D;
  localparam logic [9:0] ADDRESS_RX_COUNT0   = 10'h010;
  localparam logic [9:0] ADDRESS_RX_COUNT1   = 10'h011;
  localparam logic [9:0] ADDRESS_RX_COUNT2   = 10'h012;
  localparam logic [9:0] ADDRESS_RX_COUNT3   = 10'h013;
  localparam logic [9:0] ADDRESS_RX_COUNT4   = 10'h014;
  localparam logic [9:0] ADDRESS_TX_COUNT0   = 10'h015;
  localparam logic [9:0] ADDRESS_TX_COUNT1   = 10'h016;
  localparam logic [9:0] ADDRESS_FAIL_POS    = 10'h018;
  localparam logic [9:0] ADDRESS_FAIL_RX_LO  = 10'h019;
  localparam logic [9:0] ADDRESS_FAIL_RX_HI  = 10'h01A;
  localparam logic [9:0] ADDRESS_FAIL_EXP_LO = 10'h01B;
  localparam logic [9:0] ADDRESS_FAIL_EXP_HI = 10'h01C;

  localparam logic [31:0] BLOCK_ID = 32'h4350_4543;

  // Writable fields
  localparam logic [31:0] CTRL_FIELDS      = 32'h0000_0037;
  localparam logic [31:0] TX_PACKET_FIELDS = 32'hFFFF_003F;
  localparam logic [31:0] HALF_LOW_FIELDS  = 32'h0000_FFFF;
  localparam logic [31:0] HALF_HIGH_FIELDS = 32'hFFFF_0000;
  localparam logic [31:0] IRQ_FIELDS       = 32'h0000_0007;

  logic          phy_sel;
  logic          rx_en;
  logic          tx_en;
  logic [1:0]    tx_vc;
  logic [5:0]    tx_dt;
  logic [15:0]   tx_wc;
  logic [15:0]   tx_lines;
  logic [15:0]   hblank;
  logic [15:0]   rx_wc;
  logic [2:0]    irq_enable;
  logic [2:0]    irq_status;
  logic          config_enable;
  logic          config_clock;
  logic          status_valid;
  logic [31:0]   register_read;
  logic [31:0]   status_read;

  // ---------------------------------------------------------------------------
  // Write merge
  // ---------------------------------------------------------------------------

  logic          write_ctrl;
  logic          write_tx_packet;
  logic          write_tx_frame;
  logic          write_tx_blank;
  logic          write_rx_packet;
  logic          write_irq_enable;
  logic          write_irq_status;
  logic [31:0]   write_mask;
  logic [31:0]   ctrl_value;
  logic [31:0]   tx_packet_value;
  logic [31:0]   tx_frame_value;
  logic [31:0]   tx_blank_value;
  logic [31:0]   rx_packet_value;
  logic [31:0]   irq_enable_value;
  logic [31:0]   ctrl_next;
  logic [31:0]   tx_packet_next;
  logic [31:0]   tx_frame_next;
  logic [31:0]   tx_blank_next;
  logic [31:0]   rx_packet_next;
  logic [31:0]   irq_enable_next;
  logic [2:0]    irq_clear;
  logic [2:0]    irq_event;
  logic [2:0]    irq_status_next;

  function automatic logic [31:0] merge (
    input logic         write,
    input logic [31:0]  current,
    input logic [31:0]  data,
    input logic [31:0]  mask,
    input logic [31:0]  fields
  );
    return write ? ((current & ~mask) | (data & mask & fields)) : current;
  endfunction

  assign write_mask = {{8{reg_write_strobe[3]}},
                       {8{reg_write_strobe[2]}},
                       {8{reg_write_strobe[1]}},
                       {8{reg_write_strobe[0]}}};

  assign ctrl_value       = {26'd0, tx_vc, 1'b0, tx_en, rx_en, phy_sel};
  assign tx_packet_value  = {tx_wc, 10'd0, tx_dt};
  assign tx_frame_value   = {16'd0, tx_lines};
  assign tx_blank_value   = {16'd0, hblank};
  assign rx_packet_value  = {rx_wc, 16'd0};
  assign irq_enable_value = {29'd0, irq_enable};

  assign write_ctrl       = reg_write_enable && (reg_write_address == ADDRESS_CTRL);
  assign write_tx_packet  = reg_write_enable && (reg_write_address == ADDRESS_TX_PACKET);
  assign write_tx_frame   = reg_write_enable && (reg_write_address == ADDRESS_TX_FRAME);
  assign write_tx_blank   = reg_write_enable && (reg_write_address == ADDRESS_TX_BLANK);
  assign write_rx_packet  = reg_write_enable && (reg_write_address == ADDRESS_RX_PACKET);
  assign write_irq_enable = reg_write_enable && (reg_write_address == ADDRESS_IRQ_ENABLE);
  assign write_irq_status = reg_write_enable && (reg_write_address == ADDRESS_IRQ_STATUS);

  assign ctrl_next       = merge(write_ctrl,       ctrl_value,       reg_write_data, write_mask, CTRL_FIELDS);
  assign tx_packet_next  = merge(write_tx_packet,  tx_packet_value,  reg_write_data, write_mask, TX_PACKET_FIELDS);
  assign tx_frame_next   = merge(write_tx_frame,   tx_frame_value,   reg_write_data, write_mask, HALF_LOW_FIELDS);
  assign tx_blank_next   = merge(write_tx_blank,   tx_blank_value,   reg_write_data, write_mask, HALF_LOW_FIELDS);
  assign rx_packet_next  = merge(write_rx_packet,  rx_packet_value,  reg_write_data, write_mask, HALF_HIGH_FIELDS);
  assign irq_enable_next = merge(write_irq_enable, irq_enable_value, reg_write_data, write_mask, IRQ_FIELDS);

  // Interrupt status, an event wins over its clear
  assign irq_clear       = write_irq_status ? (reg_write_data[2:0] & write_mask[2:0]) : 3'd0;
  assign irq_event       = {rx_error_irq, rx_frame_irq, tx_frame_irq};
  assign irq_status_next = (irq_status & ~irq_clear) | irq_event;

  // ---------------------------------------------------------------------------
  // Configuration and interrupt registers
  // ---------------------------------------------------------------------------

  // The gate also opens in reset, so that the registers behind it take their reset values in simulation
  assign config_enable = reg_write_enable || !hresetn;

  clock_gate u_config_gate (
    .clk          (hclk),
    .enable       (config_enable),
    .test_enable  (scan_en),
    .gclk         (config_clock)
  );

  always_ff @(posedge config_clock or negedge hresetn) begin
    if (!hresetn) begin
      phy_sel    <= 1'b0;
      rx_en      <= 1'b0;
      tx_en      <= 1'b0;
      tx_vc      <= 2'd0;
      tx_dt      <= 6'h24;
      tx_wc      <= 16'h1680;
      tx_lines   <= 16'h0001;
      hblank     <= 16'h0008;
      rx_wc      <= 16'h1680;
      irq_enable <= 3'd0;
    end else begin
      phy_sel    <= ctrl_next[0];
      rx_en      <= ctrl_next[1];
      tx_en      <= ctrl_next[2];
      tx_vc      <= ctrl_next[5:4];
      tx_dt      <= tx_packet_next[5:0];
      tx_wc      <= tx_packet_next[31:16];
      tx_lines   <= tx_frame_next[15:0];
      hblank     <= tx_blank_next[15:0];
      rx_wc      <= rx_packet_next[31:16];
      irq_enable <= irq_enable_next[2:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= 3'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq        <= |(irq_status_next & irq_enable_next[2:0]);
    end
  end

  assign cfg_bus = {1'b0, rx_wc, hblank, tx_lines, tx_wc, tx_dt, tx_vc, tx_en, rx_en, phy_sel};

  // ---------------------------------------------------------------------------
  // Status valid
  // ---------------------------------------------------------------------------

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_valid <= 1'b0;
    end else if (status_load) begin
      status_valid <= 1'b1;
    end
  end



  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  // Writable registers read their next value, so a read right behind a write returns the new data
  always_comb begin
    case (reg_read_address)
      ADDRESS_ID          : register_read = BLOCK_ID;
      ADDRESS_CTRL        : register_read = ctrl_next;
      ADDRESS_TX_PACKET   : register_read = tx_packet_next;
      ADDRESS_TX_FRAME    : register_read = tx_frame_next;
      ADDRESS_TX_BLANK    : register_read = tx_blank_next;
      ADDRESS_RX_PACKET   : register_read = rx_packet_next;
      ADDRESS_IRQ_ENABLE  : register_read = irq_enable_next;
      ADDRESS_IRQ_STATUS  : register_read = {29'd0, irq_status_next};
      ADDRESS_STATUS      : register_read = {31'd0, core_in_reset};
      default             : register_read = 32'd0;
    endcase
  end

  always_comb begin
    case (reg_read_address)
      ADDRESS_RX_COUNT0   : status_read = status_bus[31:0];
      ADDRESS_RX_COUNT1   : status_read = status_bus[63:32];
      ADDRESS_RX_COUNT2   : status_read = status_bus[95:64];
      ADDRESS_RX_COUNT3   : status_read = status_bus[127:96];
      ADDRESS_RX_COUNT4   : status_read = status_bus[159:128];
      ADDRESS_TX_COUNT0   : status_read = status_bus[191:160];
      ADDRESS_TX_COUNT1   : status_read = status_bus[223:192];
      ADDRESS_FAIL_POS    : status_read = status_bus[255:224];
      ADDRESS_FAIL_RX_LO  : status_read = status_bus[287:256];
      ADDRESS_FAIL_RX_HI  : status_read = status_bus[319:288];
      ADDRESS_FAIL_EXP_LO : status_read = status_bus[351:320];
      ADDRESS_FAIL_EXP_HI : status_read = status_bus[383:352];
      default             : status_read = 32'd0;
    endcase
  end

  // Copies read 0 until the first snapshot
  assign reg_read_data = register_read | (status_read & {32{status_valid}});

  // ---------------------------------------------------------------------------
  // Rules
  // ---------------------------------------------------------------------------

  status_load_once_per_command : assert property (
    @(posedge hclk) disable iff (!hresetn)
    status_load |=> !status_load
  );

endmodule
