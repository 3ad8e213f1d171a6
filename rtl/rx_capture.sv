// -----------------------------------------------------------------------------
// rx_capture.sv    capture bus port registers
// -----------------------------------------------------------------------------

module rx_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_enable,
  input  logic        phy_sel,

  input  logic [63:0] cap_data,
  input  logic [3:0]  cap_valid,

  output logic [63:0] lane_data,
  output logic [3:0]  lane_valid
);

  // ===========================================================================
  // Burst qualification
  // ===========================================================================

  // A lane burst is passed on only if rx_enable was high at its first word.
  // After reset and after a PHY change no burst starts until every used lane
  // has had cap_valid low in one cycle, so that all lanes begin on the same
  // burst and their burst counts stay aligned.
  logic [3:0] used;
  logic [3:0] cap_valid_last;
  logic [3:0] burst_start;
  logic [3:0] lane_valid_next;
  logic       phy_sel_last;
  logic       armed;

  assign used            = {~phy_sel, 3'b111};
  assign burst_start     = cap_valid & ~cap_valid_last & {4{rx_enable & armed}};
  assign lane_valid_next = cap_valid & (lane_valid | burst_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid_last <= 4'b0000;
      lane_valid     <= 4'b0000;
      phy_sel_last   <= 1'b0;
      armed          <= 1'b0;
    end else begin
      cap_valid_last <= cap_valid;
      lane_valid     <= lane_valid_next;
      phy_sel_last   <= phy_sel;
      armed          <= (phy_sel == phy_sel_last) & (armed | ~|(cap_valid & used));
    end
  end

  // ===========================================================================
  // Data registers
  // ===========================================================================

  // Open in every cycle in which some lane_valid_next can be high
  logic gclk;
  logic gate_enable;

  assign gate_enable = |cap_valid & (rx_enable | |lane_valid);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    lane_data <= cap_data;
  end

endmodule
