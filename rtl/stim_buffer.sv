// -----------------------------------------------------------------------------
// stim_buffer.sv    stimulus line ping-pong buffers
// -----------------------------------------------------------------------------

module stim_buffer
  import csi2_pec_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [63:0]               fill_data,
  input  logic                      fill_valid,
  input  logic                      fill_last,
  output logic                      fill_ready,
  output logic                      avail,
  input  logic                      take,
  input  logic                      release_buffer,
  input  logic                      rd_en,
  input  logic [WORD_ADDR_BITS-1:0] rd_addr,
  output logic [63:0]               rd_data,
  output logic                      overflow_flag,
  input  logic                      clear
);

  logic [3:0]                     bank_enable;
  logic [1:0]                     buffer_write;
  logic [1:0]                     buffer_read;
  logic [1:0][BANK_ADDR_BITS-1:0] buffer_address;
  logic [1:0][63:0]               buffer_write_data;
  logic [3:0][63:0]               bank_read_data;

  // Control and read path
  line_buffer_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fill_data         (fill_data),
    .fill_valid        (fill_valid),
    .fill_last         (fill_last),
    .fill_ready        (fill_ready),
    .avail             (avail),
    .take              (take),
    .release_buffer    (release_buffer),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .overflow_flag     (overflow_flag),
    .clear             (clear),
    .bank_enable       (bank_enable),
    .buffer_write      (buffer_write),
    .buffer_read       (buffer_read),
    .buffer_address    (buffer_address),
    .buffer_write_data (buffer_write_data),
    .bank_read_data    (bank_read_data)
  );

  // Banks, word address bit 9 selects
  lb_sram u_stim0_bank0 (
    .clk  (clk),
    .men  (bank_enable[0]),
    .wen  (buffer_write[0]),
    .ren  (buffer_read[0]),
    .addr (buffer_address[0]),
    .din  (buffer_write_data[0]),
    .dout (bank_read_data[0])
  );

  lb_sram u_stim0_bank1 (
    .clk  (clk),
    .men  (bank_enable[1]),
    .wen  (buffer_write[0]),
    .ren  (buffer_read[0]),
    .addr (buffer_address[0]),
    .din  (buffer_write_data[0]),
    .dout (bank_read_data[1])
  );

  lb_sram u_stim1_bank0 (
    .clk  (clk),
    .men  (bank_enable[2]),
    .wen  (buffer_write[1]),
    .ren  (buffer_read[1]),
    .addr (buffer_address[1]),
    .din  (buffer_write_data[1]),
    .dout (bank_read_data[2])
  );

  lb_sram u_stim1_bank1 (
    .clk  (clk),
    .men  (bank_enable[3]),
    .wen  (buffer_write[1]),
    .ren  (buffer_read[1]),
    .addr (buffer_address[1]),
    .din  (buffer_write_data[1]),
    .dout (bank_read_data[3])
  );

endmodule
