// -----------------------------------------------------------------------------
// cphy_mapper.sv    16-bit word to seven C-PHY symbols
// -----------------------------------------------------------------------------

module cphy_mapper
  import csi2_pec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic [15:0] in_data,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,

  output logic [20:0] out_symbols,
  output logic        out_valid
);

  // Word kinds
  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_PREAMBLE = 2'd1;
  localparam logic [1:0] KIND_SYNC     = 2'd2;
  localparam logic [1:0] KIND_TRAIL    = 2'd3;

  // Symbol words, symbol 0 in bits [2:0]
  localparam logic [20:0] PREAMBLE_WORD = {7{SYMBOL_3}};
  localparam logic [20:0] SYNC_WORD     = {SYMBOL_3, {5{SYMBOL_4}}, SYMBOL_3};
  localparam logic [20:0] TRAIL_WORD    = {7{SYMBOL_4}};

  // Flip positions of pairs 0 to 19, bit i set for symbol i
  function automatic logic [6:0] pair_mask(input logic [4:0] pair);
    case (pair)
      5'd0    : return 7'b0000011;
      5'd1    : return 7'b0000101;
      5'd2    : return 7'b0001001;
      5'd3    : return 7'b0010001;
      5'd4    : return 7'b0100001;
      5'd5    : return 7'b1000001;
      5'd6    : return 7'b0000110;
      5'd7    : return 7'b0001010;
      5'd8    : return 7'b0010010;
      5'd9    : return 7'b0100010;
      5'd10   : return 7'b1000010;
      5'd11   : return 7'b0001100;
      5'd12   : return 7'b0010100;
      5'd13   : return 7'b0100100;
      5'd14   : return 7'b1000100;
      5'd15   : return 7'b0011000;
      5'd16   : return 7'b0101000;
      5'd17   : return 7'b1001000;
      5'd18   : return 7'b0110000;
      5'd19   : return 7'b1010000;
      default : return 7'b0000000;
    endcase
  endfunction

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  // A burst is sent only if enable was high at its first word, and then to
  // its end, so a configuration change in mid-burst does not cut it short.
  logic       gclk;
  logic       gate_enable;
  logic       in_valid_prev;
  logic       flip_valid;
  logic       burst_on;

  assign burst_on    = in_valid & (in_valid_prev ? flip_valid : enable);
  assign gate_enable = (in_valid & enable) | flip_valid | out_valid;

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
  // Stage 1: subtract and locate flips
  // ===========================================================================

  logic [4:0]  pair;
  logic [2:0]  single;
  logic [6:0]  flip_next;
  logic [6:0]  flip_mask;
  logic [13:0] flip_bits;
  logic [1:0]  flip_kind;

  // Offsets 0x4000 and 0xB000 leave the low bits unchanged
  assign pair   = 5'(in_data[15:10] - 6'd44);
  assign single = in_data[14:12] - 3'd4;

  always_comb begin
    if (in_data[15:14] == 2'b00) begin
      flip_next = 7'b0000000;
    end else if (in_data[15:12] < 4'hB) begin
      flip_next = 7'b0000001 << single;
    end else begin
      flip_next = pair_mask(pair);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      flip_valid <= 1'b0;
      flip_kind  <= KIND_DATA;
    end else begin
      flip_valid <= burst_on;
      flip_kind  <= in_kind;
    end
  end

  always_ff @(posedge gclk) begin
    flip_mask <= flip_next;
    flip_bits <= in_data[13:0];
  end

  // ===========================================================================
  // Stage 2: place pairs
  // ===========================================================================

  // Symbol i takes bit pair i less the number of flips below it
  logic [20:0] data_symbols;
  logic [20:0] symbols_next;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      int below;
      below = 0;
      for (int j = 0; j < i; j++) begin
        below = below + int'(flip_mask[j]);
      end
      if (flip_mask[i]) begin
        data_symbols[3*i +: 3] = SYMBOL_4;
      end else begin
        data_symbols[3*i +: 3] = {1'b0, flip_bits[2*(i - below) +: 2]};
      end
    end
  end

  always_comb begin
    case (flip_kind)
      KIND_PREAMBLE : symbols_next = PREAMBLE_WORD;
      KIND_SYNC     : symbols_next = SYNC_WORD;
      KIND_TRAIL    : symbols_next = TRAIL_WORD;
      default       : symbols_next = data_symbols;
    endcase
  end

  // Symbols fall to 0 between bursts
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_symbols <= '0;
    end else begin
      out_valid   <= flip_valid;
      out_symbols <= flip_valid ? symbols_next : '0;
    end
  end

endmodule
