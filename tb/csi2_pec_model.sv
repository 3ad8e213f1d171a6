// -----------------------------------------------------------------------------
// csi2_pec_model.sv    reference model of packets, lanes and compare
// -----------------------------------------------------------------------------

package csi2_pec_model;

  typedef byte unsigned byte_q_t[$];
  typedef bit [63:0]    word_q_t[$];

  // One capture cycle as driven on cap_data and cap_valid
  typedef struct packed {
    bit [63:0] data;
    bit [3:0]  valid;
    bit        burst_start;
    bit        payload_first;
    bit        payload_last;
  } cap_word_t;

  typedef cap_word_t cap_q_t[$];

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam bit [5:0] DT_FRAME_START = 6'h00;
  localparam bit [5:0] DT_FRAME_END   = 6'h01;
  localparam bit [5:0] DT_LINE_START  = 6'h02;
  localparam bit [5:0] DT_LINE_END    = 6'h03;
  localparam bit [5:0] DT_RGB888      = 6'h24;
  localparam bit [5:0] DT_RAW16       = 6'h2E;

  localparam bit [7:0] SYNC_BYTE      = 8'hB8;
  localparam bit [2:0] SYMBOL_FLIP    = 3'd4;

  localparam int HEADER_CLEAN         = 0;
  localparam int HEADER_CORRECTED     = 1;
  localparam int HEADER_BAD           = 2;

  // Parity columns of header bits D0 to D23
  localparam bit [5:0] ECC_COLUMN [24] = '{
    6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
    6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C,
    6'h31, 6'h32, 6'h34, 6'h38, 6'h1F, 6'h2F, 6'h37, 6'h3B
  };

  // C-PHY sync word, symbol 0 first
  localparam bit [20:0] CPHY_PREAMBLE = {7{3'd3}};
  localparam bit [20:0] CPHY_SYNC     = {3'd3, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd3};
  localparam bit [20:0] CPHY_TRAIL    = {7{3'd4}};

  // ===========================================================================
  // CRC-16 and header protection
  // ===========================================================================

  // Serial form, one bit at a time, least significant bit first
  function automatic bit [15:0] crc16_next(bit [15:0] crc, bit [7:0] data);
    for (int i = 0; i < 8; i++) begin
      bit feedback;
      feedback = crc[0] ^ data[i];
      crc      = crc >> 1;
      if (feedback) begin
        crc = crc ^ 16'h8408;
      end
    end
    return crc;
  endfunction

  function automatic bit [15:0] crc16(byte_q_t data, int count = -1);
    bit [15:0] crc;
    int        last;
    crc  = 16'hFFFF;
    last = (count < 0 || count > data.size()) ? data.size() : count;
    for (int i = 0; i < last; i++) begin
      crc = crc16_next(crc, data[i]);
    end
    return crc;
  endfunction

  function automatic bit [5:0] ecc_parity(bit [23:0] data);
    bit [5:0] parity;
    parity = '0;
    for (int i = 0; i < 24; i++) begin
      if (data[i]) begin
        parity = parity ^ ECC_COLUMN[i];
      end
    end
    return parity;
  endfunction

  // Returns HEADER_CLEAN, HEADER_CORRECTED or HEADER_BAD
  function automatic int ecc_check(bit [23:0] data, bit [7:0] ecc, output bit [23:0] fixed);
    bit [5:0] syndrome;
    fixed    = data;
    syndrome = ecc[5:0] ^ ecc_parity(data);
    if (syndrome == 6'h00) begin
      return HEADER_CLEAN;
    end
    for (int i = 0; i < 24; i++) begin
      if (syndrome == ECC_COLUMN[i]) begin
        fixed[i] = ~fixed[i];
        return HEADER_CORRECTED;
      end
    end
    if ($countones(syndrome) == 1) begin
      return HEADER_CORRECTED;
    end
    return HEADER_BAD;
  endfunction

  function automatic bit [15:0] header_crc(bit [7:0] di, bit [15:0] wc);
    byte_q_t bytes;
    bytes = '{di, 8'h00, wc[7:0], wc[15:8]};
    return crc16(bytes);
  endfunction

  // ===========================================================================
  // C-PHY mapping
  // ===========================================================================

  // Pair 0 is (0,1), pair 19 is (4,6); (5,6) has no number
  function automatic void pair_positions(int index, output int first, output int second);
    int count;
    count  = 0;
    first  = -1;
    second = -1;
    for (int a = 0; a < 6; a++) begin
      for (int b = a + 1; b < 7; b++) begin
        if (!(a == 5 && b == 6)) begin
          if (count == index) begin
            first  = a;
            second = b;
          end
          count++;
        end
      end
    end
  endfunction

  function automatic int pair_index(int first, int second);
    int count;
    count = 0;
    for (int a = 0; a < 6; a++) begin
      for (int b = a + 1; b < 7; b++) begin
        if (!(a == 5 && b == 6)) begin
          if (a == first && b == second) begin
            return count;
          end
          count++;
        end
      end
    end
    return -1;
  endfunction

  function automatic bit [20:0] cphy_map(bit [15:0] value);
    bit [20:0] symbols;
    bit [15:0] offset;
    bit [13:0] rest;
    int        flip_a;
    int        flip_b;
    int        used;

    flip_a = -1;
    flip_b = -1;
    if (value < 16'h4000) begin
      rest = value[13:0];
    end else if (value < 16'hB000) begin
      offset = value - 16'h4000;
      flip_a = offset[14:12];
      rest   = {2'b00, offset[11:0]};
    end else begin
      offset = value - 16'hB000;
      pair_positions(offset[14:10], flip_a, flip_b);
      rest   = {4'b0000, offset[9:0]};
    end

    symbols = '0;
    used    = 0;
    for (int j = 0; j < 7; j++) begin
      if (j == flip_a || j == flip_b) begin
        symbols[3*j +: 3] = SYMBOL_FLIP;
      end else begin
        symbols[3*j +: 3] = {1'b0, rest[2*used + 1], rest[2*used]};
        used++;
      end
    end
    return symbols;
  endfunction

  function automatic bit [15:0] cphy_demap(bit [20:0] symbols, output bit code_error);
    bit [15:0] rest;
    int        flips;
    int        flip_a;
    int        flip_b;
    int        used;
    int        index;

    code_error = 1'b0;
    flips      = 0;
    flip_a     = -1;
    flip_b     = -1;
    rest       = '0;
    used       = 0;
    for (int j = 0; j < 7; j++) begin
      bit [2:0] symbol;
      symbol = symbols[3*j +: 3];
      if (symbol > SYMBOL_FLIP) begin
        code_error = 1'b1;
      end else if (symbol == SYMBOL_FLIP) begin
        if (flips == 0) begin
          flip_a = j;
        end else begin
          flip_b = j;
        end
        flips++;
      end else begin
        rest[2*used +: 2] = symbol[1:0];
        used++;
      end
    end

    if (flips > 2) begin
      code_error = 1'b1;
    end
    if (code_error) begin
      return 16'h0000;
    end
    if (flips == 0) begin
      return {2'b00, rest[13:0]};
    end
    if (flips == 1) begin
      return 16'h4000 + {flip_a[3:0], rest[11:0]};
    end
    index = pair_index(flip_a, flip_b);
    if (index < 0) begin
      code_error = 1'b1;
      return 16'h0000;
    end
    return 16'hB000 + {index[5:0], rest[9:0]};
  endfunction

  // ===========================================================================
  // Packets and bursts
  // ===========================================================================

  class csi2_packet;
    bit [7:0]     di;
    bit [15:0]    wc;
    byte unsigned payload[$];
    bit [15:0]    footer;

    // Errors injected after the protection is computed
    bit [23:0]    header_flip;
    bit [7:0]     ecc_flip;
    bit [15:0]    crc_flip;

    function new(bit [1:0] vc = 2'd0, bit [5:0] dt = 6'h00, bit [15:0] wc = 16'h0000);
      this.di          = {vc, dt};
      this.wc          = wc;
      this.footer      = 16'h0000;
      this.header_flip = '0;
      this.ecc_flip    = '0;
      this.crc_flip    = '0;
    endfunction

    function bit is_long();
      return di[5:0] >= 6'h10;
    endfunction

    function void set_payload(byte_q_t bytes);
      payload = bytes;
      wc      = bytes.size();
      footer  = crc16(bytes);
    endfunction
  endclass

  function automatic csi2_packet short_packet(bit [1:0] vc, bit [5:0] dt, bit [15:0] value);
    csi2_packet packet;
    packet = new(vc, dt, value);
    return packet;
  endfunction

  function automatic csi2_packet long_packet(bit [1:0] vc, bit [5:0] dt, byte_q_t bytes);
    csi2_packet packet;
    packet = new(vc, dt, 16'h0000);
    packet.set_payload(bytes);
    return packet;
  endfunction

  // Cycle words of one burst in the tx_data layout, with the payload's first
  // and last word index (both -1 for a short packet)
  class lane_burst;
    bit        cphy;
    bit [63:0] word[$];
    int        payload_first;
    int        payload_last;

    function new(bit cphy = 1'b0);
      this.cphy          = cphy;
      this.payload_first = -1;
      this.payload_last  = -1;
    endfunction

    function int lanes();
      return cphy ? 3 : 4;
    endfunction

    function bit [3:0] valid_mask();
      return cphy ? 4'b0111 : 4'b1111;
    endfunction
  endclass

  function automatic byte_q_t packet_bytes(csi2_packet packet);
    byte_q_t bytes;
    if (packet.is_long()) begin
      bytes = packet.payload;
      bytes.push_back(packet.footer[7:0]);
      bytes.push_back(packet.footer[15:8]);
    end
    return bytes;
  endfunction

  function automatic lane_burst dphy_burst(csi2_packet packet);
    lane_burst burst;
    byte_q_t   stream;
    bit [23:0] header;
    bit [7:0]  ecc;
    int        words;

    burst  = new(1'b0);
    header = {packet.wc, packet.di};
    ecc    = {2'b00, ecc_parity(header)} ^ packet.ecc_flip;
    header = header ^ packet.header_flip;

    stream = '{SYNC_BYTE, SYNC_BYTE, SYNC_BYTE, SYNC_BYTE, header[7:0], header[15:8], header[23:16], ecc};
    stream = {stream, packet_bytes(packet)};
    while (stream.size() % 8 != 0) begin
      stream.push_back(8'hFF);
    end
    for (int i = 0; i < 8; i++) begin
      stream.push_back(8'hFF);
    end

    words = stream.size() / 8;
    for (int m = 0; m < words; m++) begin
      bit [63:0] word;
      for (int k = 0; k < 4; k++) begin
        word[16*k +: 16] = {stream[8*m + 4 + k], stream[8*m + k]};
      end
      burst.word.push_back(word);
    end

    if (packet.is_long() && packet.wc > 0) begin
      burst.payload_first = 1;
      burst.payload_last  = (packet.wc + 7) / 8;
    end
    return burst;
  endfunction

  function automatic lane_burst cphy_burst(csi2_packet packet);
    lane_burst burst;
    byte_q_t   stream;
    bit [15:0] crc;
    bit [23:0] header;
    int        words;

    burst  = new(1'b1);
    crc    = header_crc(packet.di, packet.wc) ^ packet.crc_flip;
    header = {packet.wc, packet.di} ^ packet.header_flip;

    stream = '{header[7:0], 8'h00, header[15:8], header[23:16], crc[7:0], crc[15:8]};
    stream = {stream, packet_bytes(packet)};
    while (stream.size() % 6 != 0) begin
      stream.push_back(8'h00);
    end

    burst.word.push_back({1'b0, CPHY_PREAMBLE, CPHY_PREAMBLE, CPHY_PREAMBLE});
    burst.word.push_back({1'b0, CPHY_SYNC, CPHY_SYNC, CPHY_SYNC});
    words = stream.size() / 6;
    for (int m = 0; m < words; m++) begin
      bit [63:0] word;
      word = '0;
      for (int t = 0; t < 3; t++) begin
        word[21*t +: 21] = cphy_map({stream[6*m + 2*t + 1], stream[6*m + 2*t]});
      end
      burst.word.push_back(word);
    end
    burst.word.push_back({1'b0, CPHY_TRAIL, CPHY_TRAIL, CPHY_TRAIL});

    if (packet.is_long() && packet.wc > 0) begin
      burst.payload_first = 3;
      burst.payload_last  = 2 + (6 + packet.wc - 1) / 6;
    end
    return burst;
  endfunction

  function automatic lane_burst make_burst(csi2_packet packet, bit cphy);
    return cphy ? cphy_burst(packet) : dphy_burst(packet);
  endfunction

  // ===========================================================================
  // Receiver view of a burst
  // ===========================================================================

  class rx_result;
    int           header_status;
    bit [7:0]     di;
    bit [15:0]    wc;
    bit           is_long;
    int           merged_words;
    int           code_errors;
    int           code_errors_after;
    byte unsigned data[$];
    bit           footer_present;
    bit [15:0]    footer;
  endclass

  // Decodes a burst as the receiver sees it after alignment and deskew. Each
  // D-PHY lane drops its last word, which is the trail word of a whole burst.
  // A C-PHY trail word ends its trio's words and is neither passed on nor
  // counted. Code errors in words after the packet's span (possible only with
  // a bad header) are counted apart in code_errors_after.
  function automatic rx_result rx_decode(lane_burst burst);
    rx_result result;
    byte_q_t  stream;
    bit [23:0] header;
    bit [23:0] fixed;
    int        packet_words;
    int        header_bytes;
    int        trio_end [3];

    result                   = new();
    result.code_errors       = 0;
    result.code_errors_after = 0;

    if (!burst.cphy) begin
      for (int m = 0; m < burst.word.size() - 1; m++) begin
        for (int i = 0; i < 8; i++) begin
          stream.push_back(burst.word[m][16*(i % 4) + 8*(i / 4) +: 8]);
        end
      end
      result.merged_words  = burst.word.size() - 1;
      header               = {stream[6], stream[5], stream[4]};
      result.header_status = ecc_check(header, stream[7], fixed);
      header_bytes         = 8;
    end else begin
      bit [15:0] crc;
      byte_q_t   header_crc_bytes;
      result.merged_words = burst.word.size() - 2;
      for (int t = 0; t < 3; t++) begin
        trio_end[t] = burst.word.size();
        for (int m = burst.word.size() - 1; m >= 2; m--) begin
          if (burst.word[m][21*t +: 21] == CPHY_TRAIL) begin
            trio_end[t] = m;
          end
        end
        if (trio_end[t] - 2 < result.merged_words) begin
          result.merged_words = trio_end[t] - 2;
        end
      end
      for (int m = 2; m < 2 + result.merged_words; m++) begin
        for (int t = 0; t < 3; t++) begin
          bit        error;
          bit [15:0] value;
          value = cphy_demap(burst.word[m][21*t +: 21], error);
          stream.push_back(value[7:0]);
          stream.push_back(value[15:8]);
        end
      end
      header               = {stream[3], stream[2], stream[0]};
      crc                  = {stream[5], stream[4]};
      fixed                = header;
      header_crc_bytes     = '{stream[0], stream[1], stream[2], stream[3]};
      result.header_status = (crc == crc16(header_crc_bytes)) ? HEADER_CLEAN : HEADER_BAD;
      header_bytes         = 6;
    end

    result.di      = fixed[7:0];
    result.wc      = fixed[23:8];
    result.is_long = fixed[5:0] >= 6'h10;

    // Packet span in words, header included
    if (result.header_status != HEADER_BAD && result.is_long) begin
      packet_words = (header_bytes + result.wc + 2 + (burst.cphy ? 5 : 7)) / (burst.cphy ? 6 : 8);
    end else begin
      packet_words = 1;
    end

    if (burst.cphy) begin
      for (int t = 0; t < 3; t++) begin
        for (int m = 2; m < trio_end[t]; m++) begin
          bit        error;
          bit [15:0] value;
          value = cphy_demap(burst.word[m][21*t +: 21], error);
          if (error && (m - 2) < packet_words) begin
            result.code_errors++;
          end else if (error) begin
            result.code_errors_after++;
          end
        end
      end
    end

    if (result.header_status != HEADER_BAD && result.is_long) begin
      for (int i = 0; i < result.wc && header_bytes + i < stream.size(); i++) begin
        result.data.push_back(stream[header_bytes + i]);
      end
      result.footer_present = (header_bytes + result.wc + 2 <= stream.size()) &&
                              (packet_words <= result.merged_words);
      if (header_bytes + result.wc + 1 < stream.size()) begin
        result.footer = {stream[header_bytes + result.wc + 1], stream[header_bytes + result.wc]};
      end
    end
    return result;
  endfunction

  // ===========================================================================
  // Lane layer: bit offsets, symbol alignments and skew
  // ===========================================================================

  // delay[k] is lane k's lag in bits (D-PHY) or symbols (C-PHY) behind a burst
  // that starts in cycle 0 at offset 0. Cycle words are appended to out.
  function automatic void serialize_burst(lane_burst burst, int delay[4], ref cap_q_t out);
    int unit;
    int count;
    int total;
    int start[4];
    int offset[4];
    int span[4];

    unit  = burst.cphy ? 7 : 16;
    count = burst.word.size();
    total = 0;
    for (int k = 0; k < burst.lanes(); k++) begin
      start[k]  = delay[k] / unit;
      offset[k] = delay[k] % unit;
      span[k]   = count + (offset[k] > 0 ? 1 : 0);
      if (start[k] + span[k] > total) begin
        total = start[k] + span[k];
      end
    end

    for (int j = 0; j < total; j++) begin
      cap_word_t entry;
      entry = '0;
      for (int k = 0; k < burst.lanes(); k++) begin
        int i;
        i = j - start[k];
        if (i >= 0 && i < span[k]) begin
          entry.valid[k] = 1'b1;
          if (!burst.cphy) begin
            bit [15:0] current;
            bit [15:0] previous;
            current  = (i < count) ? burst.word[i][16*k +: 16] : 16'hFFFF;
            previous = (i == 0) ? 16'h0000 : burst.word[i-1][16*k +: 16];
            if (offset[k] == 0) begin
              entry.data[16*k +: 16] = current;
            end else begin
              entry.data[16*k +: 16] = (current << offset[k]) | (previous >> (16 - offset[k]));
            end
          end else begin
            for (int s = 0; s < 7; s++) begin
              int       position;
              bit [2:0] symbol;
              position = 7*i + s - offset[k];
              if (position < 0) begin
                symbol = 3'd3;
              end else if (position >= 7*count) begin
                symbol = SYMBOL_FLIP;
              end else begin
                symbol = burst.word[position / 7][21*k + 3*(position % 7) +: 3];
              end
              entry.data[21*k + 3*s +: 3] = symbol;
            end
          end
        end
      end
      entry.payload_first = (j == burst.payload_first);
      entry.payload_last  = (j == burst.payload_last);
      out.push_back(entry);
    end
  endfunction

  // Sync search of one D-PHY lane as the specification states it. Returns
  // the lane's whole aligned words, the trail word last: aligned word j is
  // bits [o+15:o] of the window whose low half is lane word j.
  function automatic void dphy_align(cap_q_t cycles, int lane, ref bit [15:0] aligned[$]);
    bit [15:0] word [$];
    bit        started;
    int        offset;
    int        first;

    // The lane's first burst
    started = 1'b0;
    foreach (cycles[j]) begin
      if (cycles[j].valid[lane]) begin
        word.push_back(cycles[j].data[16*lane +: 16]);
        started = 1'b1;
      end else if (started) begin
        break;
      end
    end

    // Both halves of the window belong to the burst
    offset = -1;
    first  = -1;
    for (int j = 1; j < word.size() && offset < 0; j++) begin
      bit [31:0] window;
      window = {word[j], word[j-1]};
      for (int o = 0; o < 16 && offset < 0; o++) begin
        if (window[o +: 8] == SYNC_BYTE) begin
          offset = o;
          first  = j - 1;
        end
      end
    end
    if (offset < 0) begin
      return;
    end

    for (int j = first; j < word.size(); j++) begin
      if (offset == 0) begin
        aligned.push_back(word[j]);
      end else if (j + 1 < word.size()) begin
        bit [31:0] window;
        window = {word[j+1], word[j]};
        aligned.push_back(window[offset +: 16]);
      end
    end
  endfunction

  function automatic void cphy_align(cap_q_t cycles, int trio, ref bit [20:0] aligned[$]);
    bit [20:0] previous;
    int        alignment;
    bit        locked;
    alignment = -1;
    locked    = 1'b0;
    previous  = '0;
    foreach (cycles[j]) begin
      bit [41:0] window;
      if (!cycles[j].valid[trio]) begin
        if (alignment >= 0) begin
          break;
        end
        previous = cycles[j].data[21*trio +: 21];
        continue;
      end
      window = {cycles[j].data[21*trio +: 21], previous};
      if (locked) begin
        aligned.push_back(window[3*alignment +: 21]);
      end else begin
        for (int a = 0; a < 7; a++) begin
          if (alignment < 0 && window[3*a +: 21] == CPHY_SYNC) begin
            alignment = a;
          end
        end
        locked = (alignment >= 0);
      end
      previous = cycles[j].data[21*trio +: 21];
    end
  endfunction

  // ===========================================================================
  // Line compare
  // ===========================================================================

  // Compares received payload bytes with an expected line over the bytes
  // below min(wc, rx_wc), in words 0 to 1,023 only. Returns the number of
  // differing words.
  function automatic int line_compare(word_q_t expected, byte_q_t received, int wc, int rx_wc,
                                      output int first_word, output bit [63:0] first_rx,
                                      output bit [63:0] first_exp);
    int limit;
    int mismatches;

    limit      = (wc < rx_wc) ? wc : rx_wc;
    limit      = (received.size() < limit) ? received.size() : limit;
    mismatches = 0;
    first_word = -1;
    first_rx   = '0;
    first_exp  = '0;
    for (int k = 0; 8*k < limit && k < 1024; k++) begin
      bit [63:0] rx_word;
      bit [63:0] exp_word;
      bit        differs;
      rx_word  = '0;
      exp_word = (k < expected.size()) ? expected[k] : 64'h0;
      differs  = 1'b0;
      for (int i = 0; i < 8 && 8*k + i < limit; i++) begin
        rx_word[8*i +: 8] = received[8*k + i];
        if (received[8*k + i] != exp_word[8*i +: 8]) begin
          differs = 1'b1;
        end
      end
      if (differs) begin
        if (first_word < 0) begin
          first_word = k;
          first_rx   = rx_word;
          first_exp  = exp_word;
        end
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  // Packs payload bytes into 64-bit line words, byte 0 in bits [7:0]
  function automatic word_q_t bytes_to_words(byte_q_t bytes);
    word_q_t words;
    for (int i = 0; i < bytes.size(); i += 8) begin
      bit [63:0] word;
      word = '0;
      for (int b = 0; b < 8 && i + b < bytes.size(); b++) begin
        word[8*b +: 8] = bytes[i + b];
      end
      words.push_back(word);
    end
    return words;
  endfunction

  function automatic byte_q_t words_to_bytes(word_q_t words, int count);
    byte_q_t bytes;
    for (int i = 0; i < count && i / 8 < words.size(); i++) begin
      bytes.push_back(words[i / 8][8*(i % 8) +: 8]);
    end
    return bytes;
  endfunction

  // ===========================================================================
  // Self-test against the specification's check values
  // ===========================================================================

  function automatic int self_test_check(bit ok, string what);
    if (!ok) begin
      $display("MODEL SELF-TEST FAILED: %s", what);
      return 1;
    end
    return 0;
  endfunction

  function automatic int self_test();
    int        failures;
    byte_q_t   ascii;
    byte_q_t   counting;
    bit [15:0] map_value [7];
    bit [20:0] map_symbols [7];
    bit [23:0] fixed;

    failures = 0;

    // CRC-16 and header CRC
    ascii    = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    counting = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07};
    failures += self_test_check(crc16(ascii) == 16'h6F91, "CRC-16 of 123456789");
    failures += self_test_check(crc16(counting) == 16'h9DFD, "CRC-16 of 00..07");
    failures += self_test_check(header_crc(8'h24, 16'd5760) == 16'h07E5, "header CRC of DI 0x24, WC 5760");

    // Header ECC values
    failures += self_test_check(ecc_parity({16'd5760, 8'h24}) == 6'h2D, "ECC of DI 0x24, WC 5760");
    failures += self_test_check(ecc_parity({16'd1, 8'h00}) == 6'h1A, "ECC of frame start 1");

    // Correction of every single error, rejection of a double error
    for (int i = 0; i < 24; i++) begin
      bit [23:0] data;
      data = {16'd5760, 8'h24};
      failures += self_test_check(ecc_check(data ^ (24'd1 << i), {2'b00, ecc_parity(data)}, fixed) == HEADER_CORRECTED
                                  && fixed == data, $sformatf("ECC correction of D%0d", i));
    end
    for (int i = 0; i < 6; i++) begin
      bit [23:0] data;
      data = {16'd5760, 8'h24};
      failures += self_test_check(ecc_check(data, {2'b00, ecc_parity(data) ^ (6'd1 << i)}, fixed) == HEADER_CORRECTED
                                  && fixed == data, $sformatf("ECC correction of P%0d", i));
    end
    failures += self_test_check(ecc_check(24'h000003, 8'h00, fixed) == HEADER_BAD, "ECC double error");

    // Mapping examples
    map_value   = '{16'h0000, 16'h1234, 16'h3FFF, 16'h4000, 16'h5A5A, 16'hB000, 16'hFFFF};
    map_symbols = '{{3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0},
                    {3'd1, 3'd0, 3'd2, 3'd0, 3'd3, 3'd1, 3'd0},
                    {3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3},
                    {3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd4},
                    {3'd2, 3'd2, 3'd1, 3'd1, 3'd2, 3'd4, 3'd2},
                    {3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd4, 3'd4},
                    {3'd4, 3'd3, 3'd4, 3'd3, 3'd3, 3'd3, 3'd3}};
    for (int i = 0; i < 7; i++) begin
      failures += self_test_check(cphy_map(map_value[i]) == map_symbols[i],
                                  $sformatf("C-PHY mapping of 0x%04h", map_value[i]));
    end

    // Every word maps to a legal code and back
    for (int value = 0; value < 65536; value++) begin
      bit [20:0] symbols;
      bit        error;
      int        flips;
      symbols = cphy_map(value[15:0]);
      flips   = 0;
      for (int j = 0; j < 7; j++) begin
        if (symbols[3*j +: 3] == SYMBOL_FLIP) begin
          flips++;
        end
      end
      if (cphy_demap(symbols, error) != value[15:0] || error || flips > 2 ||
          (symbols[17:15] == SYMBOL_FLIP && symbols[20:18] == SYMBOL_FLIP)) begin
        failures += self_test_check(1'b0, $sformatf("C-PHY round trip of 0x%04h", value));
        break;
      end
    end

    // Code errors
    begin
      bit        error;
      bit [15:0] value;
      value = cphy_demap({3'd0, 3'd0, 3'd0, 3'd5, 3'd0, 3'd0, 3'd0}, error);
      failures += self_test_check(error && value == 16'h0000, "code error on symbol 5");
      value = cphy_demap({3'd0, 3'd0, 3'd4, 3'd4, 3'd4, 3'd0, 3'd0}, error);
      failures += self_test_check(error && value == 16'h0000, "code error on three flips");
      value = cphy_demap({3'd4, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0}, error);
      failures += self_test_check(error && value == 16'h0000, "code error on pair (5,6)");
      failures += self_test_check(cphy_demap(CPHY_SYNC, error) == 16'h0000 && error, "sync word is not data");
    end

    // Burst layout and its decode
    begin
      csi2_packet packet;
      lane_burst  burst;
      rx_result   result;
      byte_q_t    payload;
      for (int i = 0; i < 21; i++) begin
        payload.push_back(8'(8'hA0 + i));
      end
      packet = long_packet(2'd1, DT_RGB888, payload);

      burst = dphy_burst(packet);
      failures += self_test_check(burst.word[0] == ({8'h00, 8'hB8, 8'h00, 8'hB8, 8'h15, 8'hB8, 8'h64, 8'hB8} ^
                                                    {2'b00, ecc_parity({16'd21, 8'h64}), 56'h0}),
                                  "D-PHY header word");
      failures += self_test_check(burst.word.size() == 5 && burst.payload_last == 3, "D-PHY burst length");
      result = rx_decode(burst);
      failures += self_test_check(result.header_status == HEADER_CLEAN && result.data == payload &&
                                  result.footer_present && result.footer == crc16(payload) &&
                                  result.merged_words == 4,
                                  "D-PHY decode");

      burst = cphy_burst(packet);
      failures += self_test_check(burst.word[2][20:0] == cphy_map({8'h00, 8'h64}) &&
                                  burst.word[2][41:21] == cphy_map(16'd21) &&
                                  burst.word[2][62:42] == cphy_map(header_crc(8'h64, 16'd21)),
                                  "C-PHY header word");
      failures += self_test_check(burst.word.size() == 8 && burst.payload_last == 6, "C-PHY burst length");
      result = rx_decode(burst);
      failures += self_test_check(result.header_status == HEADER_CLEAN && result.data == payload &&
                                  result.footer_present && result.footer == crc16(payload) &&
                                  result.code_errors == 0 && result.code_errors_after == 0 &&
                                  result.merged_words == 5,
                                  "C-PHY decode");
    end

    // Merged words of a burst: one for a short packet, 1 + ceil((WC + 2) / 8)
    // on D-PHY and 1 + ceil((WC + 2) / 6) on C-PHY for a long one
    for (int cphy = 0; cphy < 2; cphy++) begin
      rx_result result;
      byte_q_t  payload;
      result = rx_decode(make_burst(short_packet(2'd0, DT_FRAME_END, 16'd9), cphy[0]));
      failures += self_test_check(result.merged_words == 1, $sformatf("short packet merged words, PHY %0d", cphy));
      for (int wc = 0; wc <= 20; wc++) begin
        int width;
        width  = cphy ? 6 : 8;
        result = rx_decode(make_burst(long_packet(2'd0, DT_RAW16, payload), cphy[0]));
        failures += self_test_check(result.merged_words == 1 + (wc + 2 + width - 1) / width,
                                    $sformatf("merged words of WC %0d, PHY %0d", wc, cphy));
        payload.push_back(8'(wc));
      end
    end

    // Lane offsets and symbol alignments recovered by the stated search
    begin
      csi2_packet packet;
      lane_burst  burst;
      byte_q_t    payload;
      for (int i = 0; i < 40; i++) begin
        payload.push_back((i % 3 == 0) ? SYNC_BYTE : 8'(i * 37));
      end
      packet = long_packet(2'd0, DT_RAW16, payload);

      burst = dphy_burst(packet);
      for (int offset = 0; offset < 16; offset++) begin
        cap_q_t    cycles;
        int        delay[4];
        bit [15:0] aligned[$];
        cycles.push_back('0);
        delay = '{offset, offset + 8, offset + 16, offset + 17};
        serialize_burst(burst, delay, cycles);
        for (int k = 0; k < 4; k++) begin
          bit ok;
          aligned.delete();
          dphy_align(cycles, k, aligned);
          ok = aligned.size() >= burst.word.size() - 1;
          for (int m = 0; m < burst.word.size() - 1 && ok; m++) begin
            ok = aligned[m] == burst.word[m][16*k +: 16];
          end
          failures += self_test_check(ok, $sformatf("D-PHY lane %0d at offset %0d", k, delay[k]));
        end
      end

      burst = cphy_burst(packet);
      for (int alignment = 0; alignment < 7; alignment++) begin
        cap_q_t    cycles;
        int        delay[4];
        bit [20:0] aligned[$];
        cycles.push_back('0);
        delay = '{alignment, alignment + 3, alignment + 7, 0};
        serialize_burst(burst, delay, cycles);
        for (int t = 0; t < 3; t++) begin
          bit ok;
          aligned.delete();
          cphy_align(cycles, t, aligned);
          ok = aligned.size() >= burst.word.size() - 3;
          for (int m = 2; m < burst.word.size() - 1 && ok; m++) begin
            ok = aligned[m - 2] == burst.word[m][21*t +: 21];
          end
          failures += self_test_check(ok, $sformatf("C-PHY trio %0d at alignment %0d", t, delay[t]));
        end
      end
    end

    // Compare with a byte mask
    begin
      word_q_t   expected;
      byte_q_t   received;
      int        first;
      bit [63:0] rx_word;
      bit [63:0] exp_word;
      expected = '{64'h0706050403020100, 64'h0F0E0D0C0B0A0908};
      received = words_to_bytes(expected, 16);
      received[9] = 8'h55;
      received[13] = 8'h66;
      failures += self_test_check(line_compare(expected, received, 16, 16, first, rx_word, exp_word) == 1 &&
                                  first == 1 && rx_word == 64'h0F0E660C0B0A5508 && exp_word == expected[1],
                                  "line compare");
      failures += self_test_check(line_compare(expected, received, 16, 9, first, rx_word, exp_word) == 0,
                                  "line compare below RX_WC");
      failures += self_test_check(line_compare(expected, received, 11, 16, first, rx_word, exp_word) == 1 &&
                                  rx_word == 64'h00000000000A5508, "line compare below WC");
    end

    return failures;
  endfunction

endpackage
