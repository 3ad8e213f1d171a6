// -----------------------------------------------------------------------------
// buffer_ports.sv    line buffer ports, release 1.2 against 1.3
// -----------------------------------------------------------------------------

// =============================================================================
// Read-valid of one release
// =============================================================================

// A bank's registered read enable, carried to the edge at which its word
// reaches rd_data, for the bank that the read data selects point at
module buffer_read_valid (
  input  logic       clk,
  input  logic [3:0] bank_enable,
  input  logic [1:0] buffer_read,
  input  logic [2:0] read_bank_delay,
  input  logic [2:0] read_buffer_delay,
  output logic       read_valid
);

  logic [3:0] bank_read;
  logic [3:0] macro_sampled = 4'b0000;
  logic [3:0] output_loaded = 4'b0000;

  assign bank_read = bank_enable & {{2{buffer_read[1]}}, {2{buffer_read[0]}}};

  always @(posedge clk) begin
    macro_sampled <= bank_read;
    output_loaded <= macro_sampled;
  end

  assign read_valid = output_loaded[{read_buffer_delay[2], read_bank_delay[2]}];

endmodule

// =============================================================================
// Miter
// =============================================================================

module buffer_ports (
  input logic        rst_n,
  input logic        scan_en,
  input logic [63:0] fill_data,
  input logic        fill_valid,
  input logic        fill_last,
  input logic        take,
  input logic        release_buffer,
  input logic        rd_en,
  input logic [9:0]  rd_addr,
  input logic        clear,
  input logic [63:0] macro_dout_0,
  input logic [63:0] macro_dout_1,
  input logic [63:0] macro_dout_2,
  input logic [63:0] macro_dout_3
);

  // Clock, one edge a step
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Inputs change just after a rising edge, as register outputs do. The
  // reset may be asserted at any step, and it is held at the first step and
  // released at a rising edge. The macro outputs are free at every step.
  initial assume (!rst_n);

  always @($global_clock) begin
    if (!$rose(clk)) begin
      assume ($stable({scan_en, fill_data, fill_valid, fill_last, take, release_buffer, rd_en, rd_addr, clear}));
      assume (!$rose(rst_n));
    end
  end

  // ---------------------------------------------------------------------------
  // Releases
  // ---------------------------------------------------------------------------

  logic        released_fill_ready;
  logic        released_avail;
  logic [63:0] released_rd_data;
  logic        released_overflow_flag;
  logic [3:0]  released_bank_enable;
  logic [1:0]  released_buffer_read;
  logic [2:0]  released_read_bank_delay;
  logic [2:0]  released_read_buffer_delay;
  logic        released_read_valid;

  logic        gated_fill_ready;
  logic        gated_avail;
  logic [63:0] gated_rd_data;
  logic        gated_overflow_flag;
  logic [3:0]  gated_bank_enable;
  logic [1:0]  gated_buffer_read;
  logic [2:0]  gated_read_bank_delay;
  logic [2:0]  gated_read_buffer_delay;
  logic        gated_read_valid;

  buffer_released released (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fill_data         (fill_data),
    .fill_valid        (fill_valid),
    .fill_last         (fill_last),
    .fill_ready        (released_fill_ready),
    .avail             (released_avail),
    .take              (take),
    .release_buffer    (release_buffer),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (released_rd_data),
    .overflow_flag     (released_overflow_flag),
    .clear             (clear),
    .bank_enable       (released_bank_enable),
    .buffer_read       (released_buffer_read),
    .read_bank_delay   (released_read_bank_delay),
    .read_buffer_delay (released_read_buffer_delay),
    .macro_dout_0      (macro_dout_0),
    .macro_dout_1      (macro_dout_1),
    .macro_dout_2      (macro_dout_2),
    .macro_dout_3      (macro_dout_3)
  );

  buffer_gated gated (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fill_data         (fill_data),
    .fill_valid        (fill_valid),
    .fill_last         (fill_last),
    .fill_ready        (gated_fill_ready),
    .avail             (gated_avail),
    .take              (take),
    .release_buffer    (release_buffer),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (gated_rd_data),
    .overflow_flag     (gated_overflow_flag),
    .clear             (clear),
    .bank_enable       (gated_bank_enable),
    .buffer_read       (gated_buffer_read),
    .read_bank_delay   (gated_read_bank_delay),
    .read_buffer_delay (gated_read_buffer_delay),
    .macro_dout_0      (macro_dout_0),
    .macro_dout_1      (macro_dout_1),
    .macro_dout_2      (macro_dout_2),
    .macro_dout_3      (macro_dout_3)
  );

  buffer_read_valid released_valid (
    .clk               (clk),
    .bank_enable       (released_bank_enable),
    .buffer_read       (released_buffer_read),
    .read_bank_delay   (released_read_bank_delay),
    .read_buffer_delay (released_read_buffer_delay),
    .read_valid        (released_read_valid)
  );

  buffer_read_valid gated_valid (
    .clk               (clk),
    .bank_enable       (gated_bank_enable),
    .buffer_read       (gated_buffer_read),
    .read_bank_delay   (gated_read_bank_delay),
    .read_buffer_delay (gated_read_buffer_delay),
    .read_valid        (gated_read_valid)
  );

  // ---------------------------------------------------------------------------
  // Ports at every step
  // ---------------------------------------------------------------------------

  always @* begin
    fill_ready_equal : assert (released_fill_ready == gated_fill_ready);
    avail_equal : assert (released_avail == gated_avail);
    overflow_flag_equal : assert (released_overflow_flag == gated_overflow_flag);
    read_valid_equal : assert (released_read_valid == gated_read_valid);
    if (released_read_valid) begin
      rd_data_equal : assert (released_rd_data == gated_rd_data);
    end
  end

endmodule
