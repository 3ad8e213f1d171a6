// -----------------------------------------------------------------------------
// cphy_decoder.sv    C-PHY sync search, alignment and demap
// -----------------------------------------------------------------------------

module cphy_decoder
  import csi2_pec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic [20:0] in_symbols,
  input  logic        in_valid,

  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_active,
  output logic        code_error
);

  // Symbol words, symbol 0 in bits [2:0]
  localparam logic [20:0] SYNC_WORD  = {SYMBOL_3, {5{SYMBOL_4}}, SYMBOL_3};
  localparam logic [20:0] TRAIL_WORD = {7{SYMBOL_4}};

  // D[15:10] of the two-flip words, 0xB000 >> 10
  localparam logic [5:0]  PAIR_BASE  = 6'd44;

  // Bits [15:10] of a word by its flip positions: {4 + position, 2'b00} for
  // one flip, PAIR_BASE + pair index for two
  function automatic logic [5:0] flip_field(input logic [6:0] flip);
    logic [5:0] field;
    logic [5:0] pair;
    field = '0;
    pair  = '0;
    for (int position = 0; position < 7; position++) begin
      if (flip == 7'(1 << position)) begin
        field = {4'(4 + position), 2'b00};
      end
    end
    for (int first = 0; first < 6; first++) begin
      for (int second = first + 1; second < 7; second++) begin
        if (flip == 7'((1 << first) | (1 << second))) begin
          field = PAIR_BASE + pair;
        end
        pair = pair + 6'd1;
      end
    end
    return field;
  endfunction

  // {three or more flips, two or more up to symbol j, one or more up to j}
  function automatic logic [13:0] running_counts(input logic [6:0] flip);
    logic [6:0] one;
    logic [6:0] two;
    logic       three;
    one[0] = flip[0];
    two[0] = 1'b0;
    three  = 1'b0;
    for (int j = 1; j < 7; j++) begin
      three  = three | (two[j-1] & flip[j]);
      two[j] = two[j-1] | (one[j-1] & flip[j]);
      one[j] = one[j-1] | flip[j];
    end
    return {three, two[6:1], one};
  endfunction

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  logic       gclk;
  logic       gate_enable;
  logic       live;
  logic       last_live;
  logic       window_valid_q;
  logic       locked;
  logic       aligned_valid;
  logic       trail_seen;
  logic       located_valid;
  logic       located_error;
  logic [1:0] active_delay;

  assign live        = in_valid & enable;
  assign gate_enable = live | last_live | window_valid_q | locked | aligned_valid | trail_seen |
                       located_valid | out_valid | code_error | |active_delay | out_active;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable | !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ===========================================================================
  // Window of the last and the current cycle
  // ===========================================================================

  logic [20:0] last_symbols;
  logic [20:0] older_symbols;
  logic [41:0] window;
  logic        window_valid;

  assign window       = {in_symbols, last_symbols};
  assign window_valid = live & last_live;

  always_ff @(posedge gclk) begin
    last_symbols  <= in_symbols;
    older_symbols <= last_symbols;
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

  // The seven 21-bit compares are registered, and the lowest alignment is
  // picked in the next cycle, to keep the wide compares and the priority
  // encoder apart.
  logic [6:0] match_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= '0;
    end else begin
      for (int a = 0; a < 7; a++) begin
        match_q[a] <= (window[3*a +: 21] == SYNC_WORD);
      end
    end
  end

  // Lowest matching alignment
  logic [2:0] found_alignment;

  always_comb begin
    found_alignment = 3'd0;
    for (int a = 6; a >= 0; a--) begin
      if (match_q[a]) begin
        found_alignment = 3'(a);
      end
    end
  end

  logic [2:0] alignment;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      locked    <= 1'b0;
      alignment <= 3'd0;
    end else begin
      locked <= window_valid_q & (locked | |match_q);
      if (window_valid_q & ~locked & |match_q) begin
        alignment <= found_alignment;
      end
    end
  end

  // ===========================================================================
  // Alignment
  // ===========================================================================

  // The window that held the sync passes here while locked is still low, so
  // the first aligned word is the header word.
  logic [41:0] window_q;
  logic [20:0] aligned_symbols;

  assign window_q = {last_symbols, older_symbols};

  always_ff @(posedge gclk) begin
    aligned_symbols <= window_q[3*alignment +: 21];
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= window_valid_q & locked;
    end
  end

  // ===========================================================================
  // Flip location
  // ===========================================================================

  logic [2:0]  symbol [7];
  logic [6:0]  flip;
  logic [6:0]  invalid;
  logic [6:0]  flip_one;
  logic [6:1]  flip_two;
  logic        flip_three;
  logic        trail;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      symbol[j]  = aligned_symbols[3*j +: 3];
      flip[j]    = (symbol[j] == SYMBOL_4);
      invalid[j] = symbol[j][2] & (symbol[j][1] | symbol[j][0]);
    end
  end

  // Flips up to each symbol
  always_comb begin
    {flip_three, flip_two, flip_one} = running_counts(flip);
  end

  assign trail = (aligned_symbols == TRAIL_WORD);

  // The trail word ends the burst. It and the symbols after it are neither
  // passed on nor counted as code errors.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      trail_seen <= 1'b0;
    end else begin
      trail_seen <= aligned_valid & (trail_seen | trail);
    end
  end

  // Gather selects: slot k takes symbol k + 2 after two flips up to k + 1,
  // else symbol k + 1 after one flip up to k, else symbol k
  logic [13:0] located_pairs;
  logic [4:0]  located_skip_two;
  logic [5:0]  located_skip_one;
  logic        located_none;
  logic        located_pair;
  logic [5:0]  located_field;

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 7; j++) begin
      located_pairs[2*j +: 2] <= symbol[j][1:0];
    end
    located_skip_two <= flip_two[5:1];
    located_skip_one <= flip_one[5:0];
    located_none     <= ~flip_one[6];
    located_pair     <= flip_two[6];
    located_field    <= flip_field(flip);
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      located_valid <= 1'b0;
      located_error <= 1'b0;
    end else begin
      located_valid <= aligned_valid & ~trail & ~trail_seen;
      located_error <= |invalid | flip_three | (flip == 7'b1100000);
    end
  end

  // ===========================================================================
  // Gather and offset
  // ===========================================================================

  logic [1:0]  pair_in [7];
  logic [1:0]  slot [7];
  logic [15:0] word;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      pair_in[j] = located_pairs[2*j +: 2];
    end

    for (int k = 0; k < 5; k++) begin
      slot[k] = located_skip_two[k] ? pair_in[k+2] :
                located_skip_one[k] ? pair_in[k+1] :
                                      pair_in[k];
    end
    slot[5] = located_skip_one[5] ? pair_in[6] : pair_in[5];
    slot[6] = pair_in[6];
  end

  assign word[9:0]   = {slot[4], slot[3], slot[2], slot[1], slot[0]};
  assign word[11:10] = located_pair ? located_field[1:0] : slot[5];
  assign word[15:12] = located_none ? {2'b00, slot[6]} : located_field[5:2];

  always_ff @(posedge gclk) begin
    out_data <= located_error ? 16'h0000 : word;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      code_error <= 1'b0;
    end else begin
      out_valid  <= located_valid;
      code_error <= located_valid & located_error;
    end
  end

  // ===========================================================================
  // Burst activity, delayed as the words
  // ===========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_delay <= '0;
      out_active   <= 1'b0;
    end else begin
      active_delay <= {active_delay[0], last_live};
      out_active   <= active_delay[1];
    end
  end

endmodule
