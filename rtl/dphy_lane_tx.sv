// -----------------------------------------------------------------------------
// dphy_lane_tx.sv    stream bytes spread over four lanes
// -----------------------------------------------------------------------------

module dphy_lane_tx
  import csi2_pec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic [63:0] in_data,
  input  logic        in_valid,

  output logic [63:0] tx_data,
  output logic [3:0]  tx_valid
);

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  // A burst is sent only if enable was high at its first word, and then to
  // its end, so a configuration change in mid-burst does not cut it short.
  logic gclk;
  logic gate_enable;
  logic in_valid_prev;
  logic burst_on;

  assign burst_on    = in_valid & (in_valid_prev ? tx_valid[0] : enable);
  assign gate_enable = (in_valid & enable) | tx_valid[0];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable | !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_prev <= 1'b0;
    end else begin
      in_valid_prev <= in_valid;
    end
  end

  // ===========================================================================
  // Byte distribution
  // ===========================================================================

  // Stream byte n goes to lane n mod 4, the earlier byte in bits [7:0]
  logic [63:0] lane_words;

  always_comb begin
    for (int lane = 0; lane < DPHY_LANES; lane++) begin
      lane_words[16*lane      +: 8] = in_data[8*lane      +: 8];
      lane_words[16*lane + 8  +: 8] = in_data[8*lane + 32 +: 8];
    end
  end

  // Lanes carry zeros between bursts, as the HS leader does
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= '0;
      tx_data  <= '0;
    end else begin
      tx_valid <= {DPHY_LANES{burst_on}};
      tx_data  <= burst_on ? lane_words : '0;
    end
  end

endmodule
