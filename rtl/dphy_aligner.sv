// -----------------------------------------------------------------------------
// dphy_aligner.sv    D-PHY sync byte search and lane shift
// -----------------------------------------------------------------------------

module dphy_aligner
  import csi2_pec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic [15:0] in_data,
  input  logic        in_valid,

  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_active
);

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  logic gclk;
  logic gate_enable;
  logic live;
  logic last_live;
  logic window_valid_q;
  logic locked;

  assign live        = in_valid & enable;
  assign gate_enable = live | last_live | window_valid_q | locked | out_valid | out_active;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable | !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ===========================================================================
  // Window of the last and the current word
  // ===========================================================================

  // The window is searched only when both halves belong to the burst, so a
  // word held from before the burst never matches.
  logic [15:0] last_data;
  logic [15:0] older_data;
  logic [31:0] window;
  logic        window_valid;

  assign window       = {in_data, last_data};
  assign window_valid = live & last_live;

  always_ff @(posedge gclk) begin
    last_data  <= in_data;
    older_data <= last_data;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      last_live      <= 1'b0;
      window_valid_q <= 1'b0;
    end else begin
      last_live      <= live;
      window_valid_q <= window_valid;
    end
  end

  // ===========================================================================
  // Sync search
  // ===========================================================================

  logic [15:0] match;
  logic        found;
  logic [3:0]  found_offset;

  always_comb begin
    for (int o = 0; o < 16; o++) begin
      match[o] = (window[o +: 8] == DPHY_SYNC);
    end
  end

  // Lowest offset wins
  always_comb begin
    found_offset = 4'd0;
    for (int o = 15; o >= 0; o--) begin
      if (match[o]) begin
        found_offset = 4'(o);
      end
    end
  end

  assign found = |match;

  // Held until the window runs out at the end of the burst
  logic [3:0] offset;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      offset <= 4'd0;
    end else begin
      locked <= window_valid & (locked | found);
      if (window_valid & ~locked & found) begin
        offset <= found_offset;
      end
    end
  end

  // ===========================================================================
  // Lane shift
  // ===========================================================================

  // Stage two shifts the window of stage one, {last_data, older_data}, by the
  // offset registered with it.
  logic [30:0] window_q;
  logic        trail_word;

  assign window_q = {last_data[14:0], older_data};

  always_ff @(posedge gclk) begin
    out_data <= 16'(window_q >> offset);
  end

  // Drop the trail word, the last whole aligned word of the burst. At offset 0
  // it forms no window, and at other offsets it comes from the last window,
  // which stage two sees as a low lane.
  assign trail_word = ~live & (offset != 4'd0);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_active <= 1'b0;
    end else begin
      out_valid  <= window_valid_q & locked & ~trail_word;
      out_active <= last_live;
    end
  end

endmodule
