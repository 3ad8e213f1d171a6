// -----------------------------------------------------------------------------
// crc16_unit.sv    pipelined CRC-16 over 64-bit words
// -----------------------------------------------------------------------------

module crc16_unit
  import csi2_pec_pkg::crc16_byte;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Word in, byte 0 first, in_bytes 1 to 8
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [3:0]  in_bytes,
  input  logic [63:0] in_data,

  // CRC through the word presented two cycles earlier, held
  output logic        out_valid,
  output logic [15:0] out_crc
);

  // ===========================================================================
  // Linear parts
  // ===========================================================================

  // CRC of eight bytes from a zero state
  function automatic logic [15:0] data_part(input logic [63:0] data);
    logic [15:0] crc;
    crc = '0;
    for (int i = 0; i < 8; i++) begin
      crc = crc16_byte(crc, data[8*i +: 8]);
    end
    return crc;
  endfunction

  // State after a number of zero bytes
  function automatic logic [15:0] state_part(input logic [15:0] state, input int bytes);
    logic [15:0] crc;
    crc = state;
    for (int i = 0; i < bytes; i++) begin
      crc = crc16_byte(crc, 8'h00);
    end
    return crc;
  endfunction

  // ===========================================================================
  // Clock gates
  // ===========================================================================

  logic data_clk;
  logic state_clk;
  logic stage_valid;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  // ===========================================================================
  // Data part and byte count
  // ===========================================================================

  // Valid bytes move to the top of the word and zeros lead them. Leading
  // zero bytes leave a zero state at zero, so one data matrix serves all counts.
  logic [2:0]  lead_bytes;
  logic [63:0] aligned_data;
  logic [15:0] data_crc;
  logic        stage_start;
  logic [7:0]  stage_count;

  assign lead_bytes   = 3'(4'd8 - in_bytes);
  assign aligned_data = in_data << {lead_bytes, 3'b000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    data_crc    <= data_part(aligned_data);
    stage_start <= in_start;
    stage_count <= 8'b1 << lead_bytes;
  end

  // ===========================================================================
  // State update
  // ===========================================================================

  // Bit k of stage_count selects 8 - k zero bytes
  logic [15:0] state;
  logic [15:0] state_shifted;

  assign state = stage_start ? 16'hFFFF : out_crc;

  always_comb begin
    state_shifted = '0;
    for (int k = 0; k < 8; k++) begin
      if (stage_count[k]) begin
        state_shifted = state_shifted | state_part(state, 8 - k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge state_clk) begin
    out_crc <= state_shifted ^ data_crc;
  end

endmodule
