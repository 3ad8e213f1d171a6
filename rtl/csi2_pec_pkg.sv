// -----------------------------------------------------------------------------
// csi2_pec_pkg.sv    shared sizes, codes and constants
// -----------------------------------------------------------------------------

package csi2_pec_pkg;

  // Sizes
  localparam int DESKEW_DEPTH     = 16;
  localparam int SCAN_CHAINS      = 8;
  localparam int LINE_WORDS       = 1024;
  localparam int BANK_WORDS       = 512;
  localparam int WORD_ADDR_BITS   = 10;
  localparam int BANK_ADDR_BITS   = 9;
  localparam int DPHY_LANES       = 4;
  localparam int CPHY_TRIOS       = 3;
  localparam int COUNTER_BITS     = 16;

  // D-PHY framing
  localparam logic [7:0] DPHY_SYNC = 8'hB8;

  // C-PHY symbols {flip, rotation, polarity}
  localparam logic [2:0] SYMBOL_3 = 3'b011;
  localparam logic [2:0] SYMBOL_4 = 3'b100;

  // Data types
  localparam logic [5:0] DT_FRAME_START = 6'h00;
  localparam logic [5:0] DT_FRAME_END   = 6'h01;
  localparam logic [5:0] DT_LINE_START  = 6'h02;
  localparam logic [5:0] DT_LINE_END    = 6'h03;
  localparam logic [5:0] DT_LONG_FIRST  = 6'h10;

  // Line timing
  localparam int HBLANK_MIN = 8;

  // Header ECC parity columns of D0 to D23
  function automatic logic [5:0] ecc_column(input int index);
    case (index)
      0       : return 6'h07;
      1       : return 6'h0B;
      2       : return 6'h0D;
      3       : return 6'h0E;
      4       : return 6'h13;
      5       : return 6'h15;
      6       : return 6'h16;
      7       : return 6'h19;
      8       : return 6'h1A;
      9       : return 6'h1C;
      10      : return 6'h23;
      11      : return 6'h25;
      12      : return 6'h26;
      13      : return 6'h29;
      14      : return 6'h2A;
      15      : return 6'h2C;
      16      : return 6'h31;
      17      : return 6'h32;
      18      : return 6'h34;
      19      : return 6'h38;
      20      : return 6'h1F;
      21      : return 6'h2F;
      22      : return 6'h37;
      23      : return 6'h3B;
      default : return 6'h00;
    endcase
  endfunction

  function automatic logic [5:0] header_ecc(input logic [23:0] data);
    logic [5:0] parity;
    parity = '0;
    for (int i = 0; i < 24; i++) begin
      if (data[i]) begin
        parity = parity ^ ecc_column(i);
      end
    end
    return parity;
  endfunction

  // CRC-16, reflected polynomial 0x8408, one byte
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc ^ {8'h00, data};
    for (int i = 0; i < 8; i++) begin
      next = next[0] ? ((next >> 1) ^ 16'h8408) : (next >> 1);
    end
    return next;
  endfunction

  // C-PHY header CRC over DI, 0x00, WC
  function automatic logic [15:0] header_crc(input logic [7:0] di, input logic [15:0] wc);
    logic [15:0] crc;
    crc = 16'hFFFF;
    crc = crc16_byte(crc, di);
    crc = crc16_byte(crc, 8'h00);
    crc = crc16_byte(crc, wc[7:0]);
    crc = crc16_byte(crc, wc[15:8]);
    return crc;
  endfunction

endpackage
