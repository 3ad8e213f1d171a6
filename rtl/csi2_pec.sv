// -----------------------------------------------------------------------------
// csi2_pec.sv    CSI-2 packet emulator and checker, top level
// -----------------------------------------------------------------------------

module csi2_pec
  import csi2_pec_pkg::*;
(
  // Capture and transmit
  input  logic [63:0]              cap_data,
  input  logic [3:0]               cap_valid,
  output logic [63:0]              tx_data,
  output logic [3:0]               tx_valid,

  // Expected fill
  input  logic [63:0]              fill_exp_data,
  input  logic                     fill_exp_valid,
  input  logic                     fill_exp_last,
  output logic                     fill_exp_ready,

  // Stimulus fill
  input  logic [63:0]              fill_stim_data,
  input  logic                     fill_stim_valid,
  input  logic                     fill_stim_last,
  output logic                     fill_stim_ready,

  // Core clock and reset
  input  logic                     clk,
  input  logic                     rst_n,

  // AHB-Lite
  input  logic                     hclk,
  input  logic                     hresetn,
  input  logic                     hsel,
  input  logic [11:0]              haddr,
  input  logic [1:0]               htrans,
  input  logic                     hwrite,
  input  logic [2:0]               hsize,
  input  logic [31:0]              hwdata,
  input  logic                     hready,
  output logic                     hreadyout,
  output logic                     hresp,
  output logic [31:0]              hrdata,
  output logic                     irq,

  // Test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic core_rst_n;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Active configuration and commands
  // ---------------------------------------------------------------------------

  logic         cfg_phy_sel;
  logic         cfg_rx_en;
  logic         cfg_tx_en;
  logic [1:0]   cfg_tx_vc;
  logic [5:0]   cfg_tx_dt;
  logic [15:0]  cfg_tx_wc;
  logic [15:0]  cfg_tx_lines;
  logic [15:0]  cfg_hblank;
  logic [15:0]  cfg_rx_wc;
  logic         core_tx_start;
  logic         core_clear;
  logic [383:0] status_core;
  logic         tx_frame_event;
  logic         rx_frame_event;
  logic         rx_error_event;

  // ---------------------------------------------------------------------------
  // Receive lane layer
  // ---------------------------------------------------------------------------

  logic [63:0]  lane_data;
  logic [3:0]   lane_valid;

  rx_capture u_rx_capture (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rx_enable  (cfg_rx_en),
    .phy_sel    (cfg_phy_sel),
    .cap_data   (cap_data),
    .cap_valid  (cap_valid),
    .lane_data  (lane_data),
    .lane_valid (lane_valid)
  );

  logic         dphy_enable;
  logic         cphy_enable;
  logic [63:0]  dphy_data;
  logic [3:0]   dphy_valid;
  logic [3:0]   dphy_active;
  logic [47:0]  cphy_data;
  logic [2:0]   cphy_valid;
  logic [2:0]   cphy_active;
  logic [2:0]   cphy_code_error;

  assign dphy_enable = cfg_rx_en & ~cfg_phy_sel;
  assign cphy_enable = cfg_rx_en & cfg_phy_sel;

  dphy_aligner u_dphy_aligner0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (dphy_enable),
    .in_data    (lane_data[15:0]),
    .in_valid   (lane_valid[0]),
    .out_data   (dphy_data[15:0]),
    .out_valid  (dphy_valid[0]),
    .out_active (dphy_active[0])
  );

  dphy_aligner u_dphy_aligner1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (dphy_enable),
    .in_data    (lane_data[31:16]),
    .in_valid   (lane_valid[1]),
    .out_data   (dphy_data[31:16]),
    .out_valid  (dphy_valid[1]),
    .out_active (dphy_active[1])
  );

  dphy_aligner u_dphy_aligner2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (dphy_enable),
    .in_data    (lane_data[47:32]),
    .in_valid   (lane_valid[2]),
    .out_data   (dphy_data[47:32]),
    .out_valid  (dphy_valid[2]),
    .out_active (dphy_active[2])
  );

  dphy_aligner u_dphy_aligner3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (dphy_enable),
    .in_data    (lane_data[63:48]),
    .in_valid   (lane_valid[3]),
    .out_data   (dphy_data[63:48]),
    .out_valid  (dphy_valid[3]),
    .out_active (dphy_active[3])
  );

  cphy_decoder u_cphy_decoder0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (cphy_enable),
    .in_symbols (lane_data[20:0]),
    .in_valid   (lane_valid[0]),
    .out_data   (cphy_data[15:0]),
    .out_valid  (cphy_valid[0]),
    .out_active (cphy_active[0]),
    .code_error (cphy_code_error[0])
  );

  cphy_decoder u_cphy_decoder1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (cphy_enable),
    .in_symbols (lane_data[41:21]),
    .in_valid   (lane_valid[1]),
    .out_data   (cphy_data[31:16]),
    .out_valid  (cphy_valid[1]),
    .out_active (cphy_active[1]),
    .code_error (cphy_code_error[1])
  );

  cphy_decoder u_cphy_decoder2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (cphy_enable),
    .in_symbols (lane_data[62:42]),
    .in_valid   (lane_valid[2]),
    .out_data   (cphy_data[47:32]),
    .out_valid  (cphy_valid[2]),
    .out_active (cphy_active[2]),
    .code_error (cphy_code_error[2])
  );

  // Lane select by PHY
  logic [63:0]  deskew_data;
  logic [3:0]   deskew_valid;
  logic [3:0]   deskew_active;

  assign deskew_data   = cfg_phy_sel ? {16'h0000, cphy_data} : dphy_data;
  assign deskew_valid  = cfg_phy_sel ? {1'b0, cphy_valid}    : dphy_valid;
  assign deskew_active = cfg_phy_sel ? {1'b0, cphy_active}   : dphy_active;

  logic [63:0]  merged_data;
  logic         merged_valid;
  logic         merged_first;
  logic         burst_end;
  logic         overrun;
  logic         overrun_long;

  lane_deskew u_lane_deskew (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .phy_sel      (cfg_phy_sel),
    .lane_data    (deskew_data),
    .lane_valid   (deskew_valid),
    .lane_active  (deskew_active),
    .merged_data  (merged_data),
    .merged_valid (merged_valid),
    .merged_first (merged_first),
    .burst_end    (burst_end),
    .overrun      (overrun),
    .overrun_long (overrun_long)
  );

  // ---------------------------------------------------------------------------
  // Checker and expected buffers
  // ---------------------------------------------------------------------------

  logic         exp_avail;
  logic         exp_take;
  logic         exp_release;
  logic         exp_rd_en;
  logic [9:0]   exp_rd_addr;
  logic [63:0]  exp_rd_data;
  logic         fill_exp_overflow;
  logic [191:0] rx_status;
  logic [63:0]  fail_rx;
  logic [63:0]  fail_exp;

  packet_checker u_packet_checker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .phy_sel        (cfg_phy_sel),
    .rx_wc          (cfg_rx_wc),
    .merged_data    (merged_data),
    .merged_valid   (merged_valid),
    .merged_first   (merged_first),
    .burst_end      (burst_end),
    .overrun        (overrun),
    .overrun_long   (overrun_long),
    .code_error     (cphy_code_error),
    .exp_avail      (exp_avail),
    .exp_take       (exp_take),
    .exp_release    (exp_release),
    .exp_rd_en      (exp_rd_en),
    .exp_rd_addr    (exp_rd_addr),
    .exp_rd_data    (exp_rd_data),
    .clear          (core_clear),
    .rx_status      (rx_status),
    .fail_rx        (fail_rx),
    .fail_exp       (fail_exp),
    .rx_frame_event (rx_frame_event),
    .rx_error_event (rx_error_event)
  );

  exp_buffer u_exp_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fill_data     (fill_exp_data),
    .fill_valid    (fill_exp_valid),
    .fill_last     (fill_exp_last),
    .fill_ready    (fill_exp_ready),
    .avail         (exp_avail),
    .take          (exp_take),
    .release_buffer(exp_release),
    .rd_en         (exp_rd_en),
    .rd_addr       (exp_rd_addr),
    .rd_data       (exp_rd_data),
    .overflow_flag (fill_exp_overflow),
    .clear         (core_clear)
  );

  // ---------------------------------------------------------------------------
  // Emulator and stimulus buffers
  // ---------------------------------------------------------------------------

  logic         pkt_start;
  logic         pkt_long;
  logic [7:0]   pkt_di;
  logic [15:0]  pkt_wc;
  logic         pkt_done;
  logic         tx_busy;
  logic         tx_stall;
  logic         fill_stim_overflow;
  logic [63:0]  tx_status;

  frame_sequencer u_frame_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .tx_enable          (cfg_tx_en),
    .tx_start           (core_tx_start),
    .tx_lines           (cfg_tx_lines),
    .hblank             (cfg_hblank),
    .tx_dt              (cfg_tx_dt),
    .tx_vc              (cfg_tx_vc),
    .tx_wc              (cfg_tx_wc),
    .pkt_start          (pkt_start),
    .pkt_long           (pkt_long),
    .pkt_di             (pkt_di),
    .pkt_wc             (pkt_wc),
    .pkt_done           (pkt_done),
    .busy               (tx_busy),
    .stall              (tx_stall),
    .fill_exp_overflow  (fill_exp_overflow),
    .fill_stim_overflow (fill_stim_overflow),
    .clear              (core_clear),
    .tx_status          (tx_status),
    .tx_frame_event     (tx_frame_event)
  );

  logic         stim_avail;
  logic         stim_take;
  logic         stim_release;
  logic         stim_rd_en;
  logic [9:0]   stim_rd_addr;
  logic [63:0]  stim_rd_data;
  logic [63:0]  tx_word;
  logic         tx_word_valid;
  logic [1:0]   tx_word_kind;

  packet_builder u_packet_builder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .phy_sel       (cfg_phy_sel),
    .pkt_start     (pkt_start),
    .pkt_long      (pkt_long),
    .pkt_di        (pkt_di),
    .pkt_wc        (pkt_wc),
    .pkt_done      (pkt_done),
    .stall         (tx_stall),
    .stim_avail    (stim_avail),
    .stim_take     (stim_take),
    .stim_release  (stim_release),
    .stim_rd_en    (stim_rd_en),
    .stim_rd_addr  (stim_rd_addr),
    .stim_rd_data  (stim_rd_data),
    .tx_word       (tx_word),
    .tx_word_valid (tx_word_valid),
    .tx_word_kind  (tx_word_kind)
  );

  stim_buffer u_stim_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fill_data     (fill_stim_data),
    .fill_valid    (fill_stim_valid),
    .fill_last     (fill_stim_last),
    .fill_ready    (fill_stim_ready),
    .avail         (stim_avail),
    .take          (stim_take),
    .release_buffer(stim_release),
    .rd_en         (stim_rd_en),
    .rd_addr       (stim_rd_addr),
    .rd_data       (stim_rd_data),
    .overflow_flag (fill_stim_overflow),
    .clear         (core_clear)
  );

  // ---------------------------------------------------------------------------
  // Transmit lane layer
  // ---------------------------------------------------------------------------

  logic         dphy_tx_enable;
  logic         cphy_tx_enable;
  logic [63:0]  dphy_tx_data;
  logic [3:0]   dphy_tx_valid;
  logic [62:0]  cphy_tx_symbols;
  logic [2:0]   cphy_tx_valid;

  assign dphy_tx_enable = cfg_tx_en & ~cfg_phy_sel;
  assign cphy_tx_enable = cfg_tx_en & cfg_phy_sel;

  dphy_lane_tx u_dphy_lane_tx (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (dphy_tx_enable),
    .in_data  (tx_word),
    .in_valid (tx_word_valid),
    .tx_data  (dphy_tx_data),
    .tx_valid (dphy_tx_valid)
  );

  cphy_mapper u_cphy_mapper0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .enable      (cphy_tx_enable),
    .in_data     (tx_word[15:0]),
    .in_valid    (tx_word_valid),
    .in_kind     (tx_word_kind),
    .out_symbols (cphy_tx_symbols[20:0]),
    .out_valid   (cphy_tx_valid[0])
  );

  cphy_mapper u_cphy_mapper1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .enable      (cphy_tx_enable),
    .in_data     (tx_word[31:16]),
    .in_valid    (tx_word_valid),
    .in_kind     (tx_word_kind),
    .out_symbols (cphy_tx_symbols[41:21]),
    .out_valid   (cphy_tx_valid[1])
  );

  cphy_mapper u_cphy_mapper2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .enable      (cphy_tx_enable),
    .in_data     (tx_word[47:32]),
    .in_valid    (tx_word_valid),
    .in_kind     (tx_word_kind),
    .out_symbols (cphy_tx_symbols[62:42]),
    .out_valid   (cphy_tx_valid[2])
  );

  // Output select by PHY
  assign tx_data  = cfg_phy_sel ? {1'b0, cphy_tx_symbols} : dphy_tx_data;
  assign tx_valid = cfg_phy_sel ? {1'b0, cphy_tx_valid}   : dphy_tx_valid;

  // ---------------------------------------------------------------------------
  // Status words
  // ---------------------------------------------------------------------------

  assign status_core = {fail_exp[63:32],
                        fail_exp[31:0],
                        fail_rx[63:32],
                        fail_rx[31:0],
                        rx_status[191:160],
                        tx_status,
                        rx_status[159:0]};

  // ---------------------------------------------------------------------------
  // Bus slave, registers and crossings
  // ---------------------------------------------------------------------------

  logic [9:0]   reg_read_address;
  logic [31:0]  reg_read_data;
  logic         reg_write_enable;
  logic [9:0]   reg_write_address;
  logic [3:0]   reg_write_strobe;
  logic [31:0]  reg_write_data;
  logic         cmd_req;
  logic [3:0]   cmd_bits;
  logic         cmd_done;
  logic         cmd_error;
  logic [75:0]  cfg_bus;
  logic         status_load;
  logic [383:0] status_hclk;
  logic         core_in_reset;
  logic         tx_frame_irq;
  logic         rx_frame_irq;
  logic         rx_error_irq;

  ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .reg_read_address  (reg_read_address),
    .reg_read_data     (reg_read_data),
    .reg_write_enable  (reg_write_enable),
    .reg_write_address (reg_write_address),
    .reg_write_strobe  (reg_write_strobe),
    .reg_write_data    (reg_write_data),
    .cmd_req           (cmd_req),
    .cmd_bits          (cmd_bits),
    .cmd_done          (cmd_done),
    .cmd_error         (cmd_error)
  );

  reg_file u_reg_file (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .reg_read_address  (reg_read_address),
    .reg_read_data     (reg_read_data),
    .reg_write_enable  (reg_write_enable),
    .reg_write_address (reg_write_address),
    .reg_write_strobe  (reg_write_strobe),
    .reg_write_data    (reg_write_data),
    .cfg_bus           (cfg_bus),
    .status_load       (status_load),
    .status_bus        (status_hclk),
    .core_in_reset     (core_in_reset),
    .tx_frame_irq      (tx_frame_irq),
    .rx_frame_irq      (rx_frame_irq),
    .rx_error_irq      (rx_error_irq),
    .irq               (irq)
  );

  cdc_bridge u_cdc_bridge (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .cmd_req        (cmd_req),
    .cmd_bits       (cmd_bits),
    .cfg_bus        (cfg_bus),
    .cmd_done       (cmd_done),
    .cmd_error      (cmd_error),
    .status_load    (status_load),
    .status_hclk    (status_hclk),
    .core_in_reset  (core_in_reset),
    .tx_frame_irq   (tx_frame_irq),
    .rx_frame_irq   (rx_frame_irq),
    .rx_error_irq   (rx_error_irq),
    .cfg_phy_sel    (cfg_phy_sel),
    .cfg_rx_en      (cfg_rx_en),
    .cfg_tx_en      (cfg_tx_en),
    .cfg_tx_vc      (cfg_tx_vc),
    .cfg_tx_dt      (cfg_tx_dt),
    .cfg_tx_wc      (cfg_tx_wc),
    .cfg_tx_lines   (cfg_tx_lines),
    .cfg_hblank     (cfg_hblank),
    .cfg_rx_wc      (cfg_rx_wc),
    .core_tx_start  (core_tx_start),
    .core_clear     (core_clear),
    .status_core    (status_core),
    .tx_frame_event (tx_frame_event),
    .rx_frame_event (rx_frame_event),
    .rx_error_event (rx_error_event)
  );

endmodule
