// -----------------------------------------------------------------------------
// clock_gate_cell.v    kit clock gate cell, model for proofs
// -----------------------------------------------------------------------------

// The latch follows GATE or SCE while CLK is low, as in the Liberty
// statetable of sg13g2_slgcp_1, so the gated clock carries whole pulses only.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always @* begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
