// -----------------------------------------------------------------------------
// packet_checker.sv    header check, payload compare, CRC and counters
// -----------------------------------------------------------------------------

module packet_checker
  import csi2_pec_pkg::COUNTER_BITS, csi2_pec_pkg::WORD_ADDR_BITS;
  import csi2_pec_pkg::DT_FRAME_START, csi2_pec_pkg::DT_FRAME_END, csi2_pec_pkg::DT_LONG_FIRST;
  import csi2_pec_pkg::ecc_column, csi2_pec_pkg::header_ecc, csi2_pec_pkg::crc16_byte;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      phy_sel,
  input  logic [15:0]               rx_wc,

  input  logic [63:0]               merged_data,
  input  logic                      merged_valid,
  input  logic                      merged_first,
  input  logic                      burst_end,
  input  logic                      overrun,
  input  logic                      overrun_long,
  input  logic [2:0]                code_error,

  input  logic                      exp_avail,
  output logic                      exp_take,
  output logic                      exp_release,
  output logic                      exp_rd_en,
  output logic [WORD_ADDR_BITS-1:0] exp_rd_addr,
  input  logic [63:0]               exp_rd_data,

  input  logic                      clear,
  output logic [191:0]              rx_status,
  output logic [63:0]               fail_rx,
  output logic [63:0]               fail_exp,
  output logic                      rx_frame_event,
  output logic                      rx_error_event
);

  // Counter slots, in status order
  localparam int LINES         = 0;
  localparam int FRAMES        = 1;
  localparam int MISMATCH      = 2;
  localparam int MISSING_LINES = 3;
  localparam int ECC_CORRECTED = 4;
  localparam int HEADER_ERRORS = 5;
  localparam int CRC_ERRORS    = 6;
  localparam int LENGTH_ERRORS = 7;
  localparam int OVERRUNS      = 8;
  localparam int CODE_ERRORS   = 9;
  localparam int COUNTERS      = 10;

  localparam logic [COUNTERS-1:0] ERROR_EVENTS = 10'b11_1110_1100;

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    PAYLOAD,
    UNTRUSTED,
    DRAIN
  } state_t;

  state_t state;
  state_t state_next;

  function automatic logic [63:0] byte_mask(input logic [7:0] mask);
    logic [63:0] bits;
    for (int i = 0; i < 8; i++) begin
      bits[8*i +: 8] = {8{mask[i]}};
    end
    return bits;
  endfunction

  // ===========================================================================
  // Input register
  // ===========================================================================

  logic        input_clk;
  logic [63:0] in_data;
  logic        in_valid;
  logic        in_first;
  logic        in_end;
  logic        end_late;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (merged_valid),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= merged_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_end   <= 1'b0;
      end_late <= 1'b0;
    end else begin
      in_valid <= merged_valid;
      in_first <= merged_valid & merged_first;
      in_end   <= burst_end;
      end_late <= in_end;
    end
  end

  // ===========================================================================
  // Header decode
  // ===========================================================================

  logic [23:0] dphy_data;
  logic [5:0]  syndrome;
  logic [23:0] dphy_flip;
  logic        parity_single;
  logic        dphy_corrected;
  logic        dphy_bad;
  logic [15:0] cphy_crc;
  logic        cphy_bad;

  // D-PHY ECC, bytes 4 to 7 of merged word 0
  assign dphy_data = in_data[55:32];
  assign syndrome  = in_data[61:56] ^ header_ecc(dphy_data);

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      dphy_flip[i] = (syndrome == ecc_column(i));
    end
    parity_single = 1'b0;
    for (int i = 0; i < 6; i++) begin
      parity_single = parity_single | (syndrome == 6'(1 << i));
    end
  end

  assign dphy_corrected = (|dphy_flip) | parity_single;
  assign dphy_bad       = (|syndrome) & ~dphy_corrected;

  // C-PHY header CRC over bytes 0 to 3
  always_comb begin
    cphy_crc = 16'hFFFF;
    for (int i = 0; i < 4; i++) begin
      cphy_crc = crc16_byte(cphy_crc, in_data[8*i +: 8]);
    end
  end

  assign cphy_bad = (cphy_crc != in_data[47:32]);

  // Header register
  logic        word_clk;
  logic [5:0]  header_dt;
  logic [15:0] header_wc;
  logic        header_bad;
  logic        header_corrected;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (in_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_dt        <= '0;
      header_wc        <= '0;
      header_bad       <= 1'b0;
      header_corrected <= 1'b0;
    end else if (phy_sel) begin
      header_dt        <= in_data[5:0];
      header_wc        <= in_data[31:16];
      header_bad       <= cphy_bad;
      header_corrected <= 1'b0;
    end else begin
      header_dt        <= in_data[37:32] ^ dphy_flip[5:0];
      header_wc        <= in_data[55:40] ^ dphy_flip[23:8];
      header_bad       <= dphy_bad;
      header_corrected <= dphy_corrected;
    end
  end

  // ===========================================================================
  // Burst tracking and 48-to-64 gearbox
  // ===========================================================================

  // The D-PHY word waits one cycle in word_hold, so payload word 0 is formed
  // after the header decision. On C-PHY word_hold keeps the bytes left over.
  logic        burst_cphy;
  logic [1:0]  burst_words;
  logic        stop_now;
  logic        stop_pending;
  logic        burst_stop;
  logic        payload_in;
  logic        hold_valid;
  logic [1:0]  phase;
  logic [63:0] word_hold;
  logic [63:0] hold_next;
  logic [7:0]  hold_mask;
  logic [63:0] incoming;
  logic [63:0] form_data;
  logic        form_strobe;

  // A C-PHY burst ends one cycle earlier, since no word waits in word_hold.
  // An end during the header decision is held over to the next cycle.
  assign payload_in = in_valid & ~in_first;
  assign stop_now   = burst_cphy ? in_end : end_late;
  assign burst_stop = stop_now | stop_pending | in_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_cphy   <= 1'b0;
      burst_words  <= '0;
      hold_valid   <= 1'b0;
      phase        <= '0;
      stop_pending <= 1'b0;
    end else begin
      hold_valid   <= payload_in;
      stop_pending <= (state == DECIDE) & stop_now;

      if (in_first) begin
        burst_cphy  <= phy_sel;
        burst_words <= 2'd1;
        phase       <= '0;
      end else begin
        if (payload_in && burst_words != 2'd2) begin
          burst_words <= burst_words + 2'd1;
        end
        if (burst_stop) begin
          phase <= '0;
        end else if (payload_in && burst_cphy) begin
          phase <= phase + 2'd1;
        end
      end
    end
  end

  assign hold_next = burst_cphy ? ({16'h0000, in_data[47:0]} >> {phase, 4'b0000}) : in_data;

  always_ff @(posedge word_clk) begin
    word_hold <= hold_next;
  end

  // Six bytes held after phase 1, four after 2, two after 3
  always_comb begin
    case (phase)
      2'd1 : begin
        hold_mask = 8'h3F;
        incoming  = {in_data[15:0], 48'h0};
      end
      2'd2 : begin
        hold_mask = 8'h0F;
        incoming  = {in_data[31:0], 32'h0};
      end
      2'd3 : begin
        hold_mask = 8'h03;
        incoming  = {in_data[47:0], 16'h0};
      end
      default : begin
        hold_mask = 8'h00;
        incoming  = '0;
      end
    endcase
  end

  // A burst that ends with bytes held flushes them as a last, zero-padded word
  always_comb begin
    if (burst_cphy) begin
      form_data   = (word_hold & byte_mask(hold_mask)) | (payload_in ? incoming : 64'h0);
      form_strobe = (phase != 2'd0) & (payload_in | burst_stop);
    end else begin
      form_data   = word_hold;
      form_strobe = hold_valid;
    end
  end

  // ===========================================================================
  // Packet state
  // ===========================================================================

  logic        header_long;
  logic        buffer_free;
  logic        decide_long;
  logic        untrusted_long;
  logic        unchecked_long;
  logic        take_now;
  logic        release_unchecked;
  logic        line_missing;
  logic        owed_service;
  logic [15:0] lines_owed;
  logic        packet_held;
  logic        packet_wc_differs;
  logic        packet_empty;
  logic        line_started;
  logic [15:0] line_index;
  logic        word_form;
  logic        word_last;
  logic        truncate;
  logic        marker;
  logic        marker_release;

  assign header_long = (header_dt >= DT_LONG_FIRST);

  // The buffer handshake is seen by avail one cycle late
  assign buffer_free = exp_avail & ~exp_take & ~exp_release & (lines_owed == 16'h0000);

  // A long packet lost to a deskew overrun uses a line as one with a bad header.
  // A short packet is one merged word on either PHY, so a bad header with a
  // second word behind it is taken as long.
  assign decide_long       = (state == DECIDE) & ~header_bad & header_long;
  assign untrusted_long    = (state == UNTRUSTED) & (burst_words == 2'd2);
  assign unchecked_long    = untrusted_long | overrun_long;
  assign take_now          = decide_long & buffer_free;
  assign release_unchecked = unchecked_long & buffer_free;
  assign line_missing      = (decide_long | unchecked_long) & ~buffer_free;

  assign owed_service = (lines_owed != 16'h0000) & exp_avail & ~exp_take & ~exp_release & ~marker_release;

  assign word_form      = (state == PAYLOAD) & form_strobe;
  assign truncate       = (state == PAYLOAD) & burst_stop & ~word_last;
  assign marker         = word_last | truncate;
  assign marker_release = marker & packet_held;

  always_comb begin
    state_next = state;
    case (state)
      DECIDE : begin
        if (header_bad) begin
          state_next = UNTRUSTED;
        end else if (header_long) begin
          state_next = PAYLOAD;
        end else begin
          state_next = DRAIN;
        end
      end
      PAYLOAD : begin
        if (burst_stop) begin
          state_next = IDLE;
        end else if (word_last) begin
          state_next = DRAIN;
        end
      end
      UNTRUSTED : begin
        if (burst_stop) begin
          state_next = IDLE;
        end else if (untrusted_long) begin
          state_next = DRAIN;
        end
      end
      DRAIN : begin
        if (burst_stop) begin
          state_next = IDLE;
        end
      end
      default : begin
        state_next = IDLE;
      end
    endcase

    if (in_first) begin
      state_next = DECIDE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      exp_take    <= 1'b0;
      exp_release <= 1'b0;
      packet_held <= 1'b0;
    end else begin
      state       <= state_next;
      exp_take    <= take_now;
      exp_release <= marker_release | release_unchecked | owed_service;

      if (take_now) begin
        packet_held <= 1'b1;
      end else if (marker) begin
        packet_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_wc_differs <= 1'b0;
      packet_empty      <= 1'b0;
    end else if (decide_long) begin
      packet_wc_differs <= (header_wc != rx_wc);
      packet_empty      <= (header_wc == 16'h0000);
    end
  end

  // Lines owed to packets that found no buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_owed <= '0;
    end else if (line_missing && !owed_service && lines_owed != 16'hFFFF) begin
      lines_owed <= lines_owed + 16'h0001;
    end else if (owed_service && !line_missing) begin
      lines_owed <= lines_owed - 16'h0001;
    end
  end

  // Line index of the latest long packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_started <= 1'b0;
      line_index   <= '0;
    end else if (decide_long || unchecked_long) begin
      line_started <= 1'b1;
      line_index   <= line_started ? line_index + 16'h0001 : 16'h0000;
    end else if (state == DECIDE && !header_bad && header_dt == DT_FRAME_START) begin
      line_started <= 1'b0;
    end
  end

  // ===========================================================================
  // Word formation and read address
  // ===========================================================================

  logic                      form_clk;
  logic [15:0]               payload_left;
  logic [15:0]               compare_left;
  logic                      footer_split;
  logic                      first_pending;
  logic                      address_over;
  logic                      payload_full;
  logic                      compare_full;
  logic                      footer_here;
  logic                      split;
  logic                      partial;
  logic                      footer_fits;
  logic                      index_over;
  logic                      read_word;
  logic [7:0]                word_mask;

  clock_gate u_form_gate (
    .clk         (clk),
    .enable      (word_form | decide_long | !rst_n),
    .test_enable (scan_en),
    .gclk        (form_clk)
  );

  assign payload_full = |payload_left[15:3];
  assign compare_full = |compare_left[15:3];
  assign footer_here  = ~footer_split & ~payload_full;
  assign split        = footer_here & (payload_left[2:0] == 3'd7);
  assign partial      = burst_cphy & ~payload_in;
  assign footer_fits  = ~partial | hold_mask[3'(payload_left[2:0] + 3'd1)];
  assign word_last    = word_form & (footer_split | (footer_here & ~split & footer_fits));
  assign index_over   = ~first_pending & (address_over | (&exp_rd_addr));
  assign read_word    = packet_held & (compare_left != 16'h0000) & ~index_over;

  // A flushed C-PHY word compares only the bytes that arrived
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_mask[i] = (compare_full | (compare_left[2:0] > 3'(i))) & (~partial | hold_mask[i]);
    end
  end

  // Byte counters, loaded at the header decision
  // The address starts at all ones, so the first word reads address 0.
  always_ff @(posedge form_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_left  <= '0;
      compare_left  <= '0;
      footer_split  <= 1'b0;
      first_pending <= 1'b0;
      exp_rd_addr   <= '0;
      address_over  <= 1'b0;
    end else if (decide_long) begin
      payload_left  <= header_wc;
      compare_left  <= (header_wc < rx_wc) ? header_wc : rx_wc;
      footer_split  <= 1'b0;
      first_pending <= 1'b1;
      exp_rd_addr   <= '1;
      address_over  <= 1'b0;
    end else begin
      payload_left  <= payload_full ? payload_left - 16'd8 : 16'h0000;
      compare_left  <= compare_full ? compare_left - 16'd8 : 16'h0000;
      footer_split  <= split;
      first_pending <= 1'b0;
      exp_rd_addr   <= exp_rd_addr + 1'b1;
      address_over  <= index_over;
    end
  end

  // ===========================================================================
  // Formed word
  // ===========================================================================

  logic        p_valid;
  logic        p_crc_valid;
  logic        p_footer_low;
  logic        p_footer_high;
  logic        p_end_check;
  logic        p_end_empty;
  logic [63:0] p_data;
  logic [3:0]  p_crc_bytes;
  logic [7:0]  p_mask;
  logic [2:0]  p_footer_index;
  logic        p_split;
  logic        p_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid       <= 1'b0;
      p_crc_valid   <= 1'b0;
      p_footer_low  <= 1'b0;
      p_footer_high <= 1'b0;
      exp_rd_en     <= 1'b0;
      p_end_check   <= 1'b0;
      p_end_empty   <= 1'b0;
    end else begin
      p_valid       <= word_form;
      p_crc_valid   <= word_form & (payload_left != 16'h0000);
      p_footer_low  <= word_form & footer_here;
      p_footer_high <= word_last;
      exp_rd_en     <= word_form & read_word;
      p_end_check   <= word_last;
      p_end_empty   <= packet_empty;
    end
  end

  always_ff @(posedge form_clk) begin
    p_data         <= form_data;
    p_crc_bytes    <= payload_full ? 4'd8 : {1'b0, payload_left[2:0]};
    p_mask         <= word_mask;
    p_footer_index <= payload_left[2:0];
    p_split        <= footer_split;
    p_first        <= first_pending;
  end

  // ===========================================================================
  // Payload CRC and footer
  // ===========================================================================

  logic [15:0] crc_value;
  logic [7:0]  footer_low;
  logic [7:0]  footer_high;
  logic        crc_valid;
  logic [15:0] footer_pair;

  crc16_unit u_crc16_unit (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (p_crc_valid),
    .in_start  (p_first),
    .in_bytes  (p_crc_bytes),
    .in_data   (p_data),
    .out_valid (crc_valid),
    .out_crc   (crc_value)
  );

  crc_two_cycles : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(p_crc_valid, 2) |-> crc_valid
  );

  // Footer high byte follows the low byte, or opens the next word
  assign footer_pair = 16'({8'h00, p_data} >> {p_footer_index, 3'b000});

  // ===========================================================================
  // Compare pipeline
  // ===========================================================================

  logic        pipe_clk;
  logic        d1_read;
  logic        d2_read;
  logic        d3_read;
  logic        compare_write;
  logic        compare_valid;
  logic        d1_end_check;
  logic        d2_end_check;
  logic        d1_end_empty;
  logic        d2_end_empty;
  logic [63:0] d1_data;
  logic [63:0] d2_data;
  logic [63:0] d3_data;
  logic [63:0] rx_data;
  logic [63:0] read_data;
  logic [7:0]  d1_mask;
  logic [7:0]  d2_mask;
  logic [7:0]  d3_mask;
  logic [7:0]  rx_mask;
  logic [9:0]  d1_index;
  logic [9:0]  d2_index;
  logic [9:0]  d3_index;
  logic [9:0]  rx_index;
  logic        d1_first;
  logic        d2_first;
  logic        d3_first;
  logic [15:0] first_line;
  logic [15:0] compare_line;
  logic        compare_flag;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (p_valid | d1_read | d2_read | d3_read | compare_write | !rst_n),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_read       <= 1'b0;
      d2_read       <= 1'b0;
      d3_read       <= 1'b0;
      compare_write <= 1'b0;
      compare_valid <= 1'b0;
      d1_end_check  <= 1'b0;
      d2_end_check  <= 1'b0;
      d1_end_empty  <= 1'b0;
      d2_end_empty  <= 1'b0;
    end else begin
      d1_read       <= exp_rd_en;
      d2_read       <= d1_read;
      d3_read       <= d2_read;
      compare_write <= d3_read;
      compare_valid <= compare_write;
      d1_end_check  <= p_end_check;
      d2_end_check  <= d1_end_check;
      d1_end_empty  <= p_end_empty;
      d2_end_empty  <= d1_end_empty;
    end
  end

  // Received bytes outside the compared range are zeroed here
  always_ff @(posedge pipe_clk) begin
    d1_data   <= p_data & byte_mask(p_mask);
    d1_mask   <= p_mask;
    d1_index  <= exp_rd_addr;
    d1_first  <= p_first;

    d2_data   <= d1_data;
    d2_mask   <= d1_mask;
    d2_index  <= d1_index;
    d2_first  <= d1_first;

    d3_data   <= d2_data;
    d3_mask   <= d2_mask;
    d3_index  <= d2_index;
    d3_first  <= d2_first;

    rx_data   <= d3_data;
    rx_mask   <= d3_mask;
    rx_index  <= d3_index;
    read_data <= exp_rd_data;

    compare_flag <= |((rx_data ^ read_data) & byte_mask(rx_mask));
  end

  // The line index is sampled while the first word sits in P and handed on as
  // that word enters the compare stage. Words of a line still in the pipe then
  // keep their index when the next header follows burst_end at once.
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      footer_low   <= '0;
      footer_high  <= '0;
      first_line   <= '0;
      compare_line <= '0;
    end else begin
      if (p_footer_low) begin
        footer_low <= footer_pair[7:0];
      end
      if (p_footer_high) begin
        footer_high <= p_split ? p_data[7:0] : footer_pair[15:8];
      end
      if (p_valid && p_first) begin
        first_line <= line_index;
      end
      if (d3_read && d3_first) begin
        compare_line <= first_line;
      end
    end
  end

  // Edge 0 is taken as the clk edge that ends the cycle in which the address is presented
  read_latency_four_cycles : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(exp_rd_en, 4) |-> compare_write && rx_index == $past(exp_rd_addr, 4)
  );

  compare_only_after_read : assert property (
    @(posedge clk) disable iff (!rst_n)
    compare_write |-> $past(exp_rd_en, 4)
  );

  // ===========================================================================
  // First failing word
  // ===========================================================================

  logic        fail_clk;
  logic        mismatch;
  logic        track;
  logic        fail_valid;
  logic [63:0] fail_rx_word;
  logic [63:0] fail_exp_word;
  logic [9:0]  fail_index;
  logic [15:0] fail_line;

  // The FAIL words follow every compare until the first mismatch freezes them
  assign mismatch = compare_valid & compare_flag;
  assign track    = compare_write & ~fail_valid & ~mismatch;

  clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (track),
    .test_enable (scan_en),
    .gclk        (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    fail_rx_word  <= rx_data;
    fail_exp_word <= read_data;
    fail_index    <= rx_index;
    fail_line     <= compare_line;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_valid <= 1'b0;
    end else if (clear) begin
      fail_valid <= 1'b0;
    end else if (mismatch) begin
      fail_valid <= 1'b1;
    end
  end

  assign fail_rx  = fail_rx_word & {64{fail_valid}};
  assign fail_exp = fail_exp_word & {64{fail_valid}};

  // ===========================================================================
  // Events and counters
  // ===========================================================================

  logic [COUNTERS-1:0]                   event_next;
  logic [COUNTERS-1:0]                   event_q;
  logic                                  crc_differs;

  assign crc_differs = (d2_end_empty ? 16'hFFFF : crc_value) != {footer_high, footer_low};

  always_comb begin
    event_next                = '0;
    event_next[LINES]         = marker & packet_held;
    event_next[FRAMES]        = (state == DECIDE) & ~header_bad & (header_dt == DT_FRAME_END);
    event_next[MISMATCH]      = mismatch;
    event_next[MISSING_LINES] = line_missing;
    event_next[ECC_CORRECTED] = (state == DECIDE) & header_corrected;
    event_next[HEADER_ERRORS] = (state == DECIDE) & header_bad;
    event_next[CRC_ERRORS]    = d2_end_check & crc_differs;
    event_next[LENGTH_ERRORS] = marker & (packet_wc_differs | truncate);
    event_next[OVERRUNS]      = overrun;
    event_next[CODE_ERRORS]   = |code_error;
  end

  // Each trio word with a code error counts once
  logic [1:0]                            code_error_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_error_count <= 2'd0;
    end else begin
      code_error_count <= 2'(code_error[0]) + 2'(code_error[1]) + 2'(code_error[2]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q        <= '0;
      rx_error_event <= 1'b0;
    end else begin
      event_q        <= event_next;
      rx_error_event <= |(event_next & ERROR_EVENTS);
    end
  end

  assign rx_frame_event = event_q[FRAMES];

  // Saturating at all ones, CLEAR wins
  for (genvar slot = 0; slot < COUNTERS; slot++) begin : g_counter

    logic                    counter_clk;
    logic [COUNTER_BITS-1:0] count;
    logic [1:0]              step;
    logic [COUNTER_BITS:0]   sum;

    assign step = (slot == CODE_ERRORS) ? code_error_count : 2'd1;
    assign sum  = {1'b0, count} + (COUNTER_BITS + 1)'(step);

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (event_q[slot] | clear | !rst_n),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= '0;
      end else if (sum[COUNTER_BITS]) begin
        count <= '1;
      end else begin
        count <= sum[COUNTER_BITS-1:0];
      end
    end

    assign rx_status[COUNTER_BITS*slot +: COUNTER_BITS] = count;

  end

  assign rx_status[191:160] = {fail_valid, 5'b00000, fail_index & {10{fail_valid}}, fail_line & {16{fail_valid}}};

endmodule
