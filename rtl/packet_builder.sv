// -----------------------------------------------------------------------------
// packet_builder.sv    packet words from stimulus line, both PHYs
// -----------------------------------------------------------------------------

module packet_builder
  import csi2_pec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        phy_sel,

  // Frame sequencer
  input  logic        pkt_start,
  input  logic        pkt_long,
  input  logic [7:0]  pkt_di,
  input  logic [15:0] pkt_wc,
  output logic        pkt_done,
  output logic        stall,

  // Stimulus buffer
  input  logic        stim_avail,
  output logic        stim_take,
  output logic        stim_release,
  output logic        stim_rd_en,
  output logic [9:0]  stim_rd_addr,
  input  logic [63:0] stim_rd_data,

  // Lane layer
  output logic [63:0] tx_word,
  output logic        tx_word_valid,
  output logic [1:0]  tx_word_kind
);

  // Word kinds
  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_PREAMBLE = 2'd1;
  localparam logic [1:0] KIND_SYNC     = 2'd2;
  localparam logic [1:0] KIND_TRAIL    = 2'd3;

  // Bytes after the footer
  localparam logic [7:0] DPHY_PAD = 8'hFF;
  localparam logic [7:0] CPHY_PAD = 8'h00;

  typedef enum logic [1:0] {
    FRONT_IDLE = 2'd0,
    FRONT_WAIT = 2'd1,
    FRONT_RUN  = 2'd2
  } front_t;

  typedef enum logic [2:0] {
    SLOT_NONE     = 3'd0,
    SLOT_PREAMBLE = 3'd1,
    SLOT_SYNC     = 3'd2,
    SLOT_HEADER   = 3'd3,
    SLOT_DATA     = 3'd4,
    SLOT_TRAIL    = 3'd5
  } slot_kind_t;

  // One output word. bytes is the payload left before the stream word,
  // clipped to -2 to 8 in four bits, so 14 and 15 stand for -2 and -1.
  typedef struct packed {
    slot_kind_t kind;
    logic       stream;
    logic       read;
    logic       first;
    logic [3:0] bytes;
    logic [1:0] phase;
  } slot_t;

  // The same word in stages 5 and 6, after its read and CRC
  typedef struct packed {
    slot_kind_t kind;
    logic       stream;
    logic [3:0] bytes;
    logic [1:0] phase;
  } late_slot_t;

  localparam slot_t      SLOT_IDLE      = '{kind: SLOT_NONE, default: '0};
  localparam late_slot_t LATE_SLOT_IDLE = '{kind: SLOT_NONE, default: '0};

  // ===========================================================================
  // Clock gates
  // ===========================================================================

  front_t     front_state;
  slot_t      slot;
  slot_t      stage [1:4];
  late_slot_t late_stage [5:6];
  logic       burst_cphy;
  logic       front_clk;
  logic       pipe_clk;
  logic       read_clk;
  logic       gear_clk;
  logic       pipe_active;

  always_comb begin
    pipe_active = (slot.kind != SLOT_NONE) | tx_word_valid | stim_release;
    for (int k = 1; k <= 4; k++) begin
      pipe_active = pipe_active | (stage[k].kind != SLOT_NONE);
    end
    for (int k = 5; k <= 6; k++) begin
      pipe_active = pipe_active | (late_stage[k].kind != SLOT_NONE);
    end
  end

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (pkt_start | (front_state != FRONT_IDLE) | !rst_n),
    .test_enable (scan_en),
    .gclk        (front_clk)
  );

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_active | !rst_n),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stage[3].read),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  clock_gate u_gear_gate (
    .clk         (clk),
    .enable      (late_stage[6].stream & burst_cphy),
    .test_enable (scan_en),
    .gclk        (gear_clk)
  );

  // ===========================================================================
  // Front: burst fields and slot sequence
  // ===========================================================================

  // The front issues one slot a cycle. Every slot then moves down a fixed
  // pipeline of six stages to tx_word, so bursts keep the front's spacing.

  logic        [7:0]  burst_di;
  logic        [15:0] burst_wc;
  logic               burst_long;
  logic        [16:0] stream_left;
  logic signed [16:0] payload_left;
  logic        [1:0]  gear_phase;
  logic               first_pending;
  logic               slot_last;

  logic               run_start;
  logic               run_cphy;
  slot_kind_t         next_kind;
  logic        [3:0]  step;
  logic               stream_now;
  logic        [3:0]  bytes_code;

  // Burst start, the stimulus line owned first for a long packet
  always_comb begin
    run_start = 1'b0;
    run_cphy  = burst_cphy;
    if (front_state == FRONT_IDLE) begin
      run_start = pkt_start & (~pkt_long | stim_avail);
      run_cphy  = phy_sel;
    end else if (front_state == FRONT_WAIT) begin
      run_start = stim_avail;
    end
  end

  // Slot order
  always_comb begin
    next_kind = SLOT_NONE;
    if (run_start) begin
      next_kind = run_cphy ? SLOT_PREAMBLE : SLOT_HEADER;
    end else if (front_state == FRONT_RUN) begin
      case (slot.kind)
        SLOT_PREAMBLE : next_kind = SLOT_SYNC;
        SLOT_SYNC     : next_kind = SLOT_HEADER;
        SLOT_HEADER   : next_kind = burst_long ? SLOT_DATA : SLOT_TRAIL;
        SLOT_DATA     : next_kind = slot_last ? SLOT_TRAIL : SLOT_DATA;
        default       : next_kind = SLOT_NONE;
      endcase
    end
  end

  // Data slot fields
  assign step       = burst_cphy ? 4'd6 : 4'd8;
  assign stream_now = ~burst_cphy | (gear_phase != 2'd3);

  always_comb begin
    if (payload_left < 0) begin
      bytes_code = (payload_left == -17'sd1) ? 4'd15 : 4'd14;
    end else if (payload_left >= 17'sd8) begin
      bytes_code = 4'd8;
    end else begin
      bytes_code = {1'b0, payload_left[2:0]};
    end
  end

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state   <= FRONT_IDLE;
      slot          <= SLOT_IDLE;
      slot_last     <= 1'b0;
      burst_di      <= '0;
      burst_wc      <= '0;
      burst_long    <= 1'b0;
      burst_cphy    <= 1'b0;
      stream_left   <= '0;
      payload_left  <= '0;
      gear_phase    <= '0;
      first_pending <= 1'b0;
      stim_rd_addr  <= '0;
      stim_take     <= 1'b0;
      stall         <= 1'b0;
      pkt_done      <= 1'b0;
    end else begin
      stim_take <= 1'b0;
      stall     <= 1'b0;

      // pkt_done comes with the trail slot, seven cycles ahead of the trail
      // on tx_word, so the sequencer can time the blanking from it.
      pkt_done  <= (next_kind == SLOT_TRAIL);

      // burst fields
      if (front_state == FRONT_IDLE && pkt_start) begin
        burst_di      <= pkt_di;
        burst_wc      <= pkt_wc;
        burst_long    <= pkt_long;
        burst_cphy    <= phy_sel;
        stream_left   <= {1'b0, pkt_wc} + 17'd2;
        payload_left  <= signed'({1'b0, pkt_wc});
        gear_phase    <= '0;
        first_pending <= 1'b1;
        front_state   <= FRONT_WAIT;
        stall         <= ~run_start;
      end

      if (run_start) begin
        front_state <= FRONT_RUN;
        stim_take   <= (front_state == FRONT_IDLE) ? pkt_long : 1'b1;
      end

      if (front_state == FRONT_RUN && slot.kind == SLOT_TRAIL) begin
        front_state <= FRONT_IDLE;
      end

      // slot register, read address and counters
      slot      <= SLOT_IDLE;
      slot.kind <= next_kind;

      if (next_kind == SLOT_DATA) begin
        slot.stream <= stream_now;
        slot.read   <= stream_now & (payload_left > 0);
        slot.first  <= stream_now & first_pending;
        slot.bytes  <= bytes_code;
        slot.phase  <= gear_phase;
        slot_last   <= (stream_left[16:4] == '0) && (stream_left[3:0] <= step);
        stream_left <= stream_left - 17'(step);

        if (burst_cphy) begin
          gear_phase <= gear_phase + 2'd1;
        end

        if (stream_now) begin
          payload_left  <= payload_left - 17'sd8;
          first_pending <= 1'b0;
          stim_rd_addr  <= first_pending ? '0 : stim_rd_addr + 10'd1;
        end
      end
    end
  end

  assign stim_rd_en = slot.read;

  // ===========================================================================
  // Pipeline stages 1 to 6
  // ===========================================================================

  // The line goes back at the trail, once its last read data has arrived
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 4; k++) begin
        stage[k] <= SLOT_IDLE;
      end
      late_stage[5] <= LATE_SLOT_IDLE;
      late_stage[6] <= LATE_SLOT_IDLE;
      stim_release  <= 1'b0;
    end else begin
      stage[1] <= slot;
      for (int k = 2; k <= 4; k++) begin
        stage[k] <= stage[k-1];
      end
      late_stage[5].kind   <= stage[4].kind;
      late_stage[5].stream <= stage[4].stream;
      late_stage[5].bytes  <= stage[4].bytes;
      late_stage[5].phase  <= stage[4].phase;
      late_stage[6]        <= late_stage[5];
      stim_release         <= (stage[2].kind == SLOT_TRAIL) & burst_long;
    end
  end

  // ===========================================================================
  // Read data and payload CRC
  // ===========================================================================

  logic [63:0] read_data;
  logic [63:0] delay_first;
  logic [63:0] delay_second;
  logic        crc_valid;
  logic [15:0] crc_value;

  // Read data arrives three cycles after its address
  always_ff @(posedge read_clk) begin
    read_data <= stim_rd_data;
  end

  crc16_unit u_crc16_unit (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage[4].read),
    .in_start  (stage[4].first),
    .in_bytes  (stage[4].bytes),
    .in_data   (read_data),
    .out_valid (crc_valid),
    .out_crc   (crc_value)
  );

  // Payload waits out the CRC latency
  always_ff @(posedge pipe_clk) begin
    delay_first  <= read_data;
    delay_second <= delay_first;
  end

  // ===========================================================================
  // Stage 6: footer, gearbox and output
  // ===========================================================================

  logic [15:0]  footer;
  logic [7:0]   pad;
  logic [63:0]  data_word;
  logic [63:16] gear_previous;
  logic [47:0]  gear_word;

  // An empty payload leaves the CRC at its start value
  assign footer = (burst_wc == 16'd0) ? 16'hFFFF : crc_value;
  assign pad    = burst_cphy ? CPHY_PAD : DPHY_PAD;

  // Payload bytes, then footer low and high, then pad
  logic [3:0] left;
  logic       left_negative;

  assign left          = late_stage[6].bytes;
  assign left_negative = left[3] & left[2];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (4'(b) < left && !left_negative) begin
        data_word[8*b +: 8] = delay_second[8*b +: 8];
      end else if (4'(b) == left) begin
        data_word[8*b +: 8] = footer[7:0];
      end else if (4'(b) == 4'(left + 4'd1)) begin
        data_word[8*b +: 8] = footer[15:8];
      end else begin
        data_word[8*b +: 8] = pad;
      end
    end
  end

  // Three stream words make four 48-bit words
  always_ff @(posedge gear_clk) begin
    gear_previous <= data_word[63:16];
  end

  always_comb begin
    case (late_stage[6].phase)
      2'd0    : gear_word = data_word[47:0];
      2'd1    : gear_word = {data_word[31:0], gear_previous[63:48]};
      2'd2    : gear_word = {data_word[15:0], gear_previous[63:32]};
      default : gear_word = gear_previous[63:16];
    endcase
  end

  // Header words
  logic [63:0] dphy_header;
  logic [63:0] cphy_header;
  logic [5:0]  header_parity;
  logic [15:0] header_check;

  assign header_parity = header_ecc({burst_wc, burst_di});
  assign header_check  = header_crc(burst_di, burst_wc);
  assign dphy_header   = {2'b00, header_parity, burst_wc, burst_di, {4{DPHY_SYNC}}};
  assign cphy_header   = {16'h0000, header_check, burst_wc, 8'h00, burst_di};

  // Output register
  logic [63:0] word_next;
  logic [1:0]  kind_next;

  always_comb begin
    word_next = '0;
    kind_next = KIND_DATA;
    case (late_stage[6].kind)
      SLOT_PREAMBLE : kind_next = KIND_PREAMBLE;
      SLOT_SYNC     : kind_next = KIND_SYNC;
      SLOT_HEADER   : word_next = burst_cphy ? cphy_header : dphy_header;
      SLOT_DATA     : word_next = burst_cphy ? {16'h0000, gear_word} : data_word;
      SLOT_TRAIL    : begin
        word_next = burst_cphy ? 64'h0 : {8{DPHY_PAD}};
        kind_next = burst_cphy ? KIND_TRAIL : KIND_DATA;
      end
      default       : word_next = '0;
    endcase
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_word_valid <= 1'b0;
      tx_word_kind  <= KIND_DATA;
    end else begin
      tx_word_valid <= (late_stage[6].kind != SLOT_NONE);
      tx_word_kind  <= kind_next;
    end
  end

  always_ff @(posedge pipe_clk) begin
    tx_word <= word_next;
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  pkt_start_only_when_idle : assert property (
    @(posedge clk) disable iff (!rst_n) pkt_start |-> (front_state == FRONT_IDLE)
  );

  payload_crc_in_time : assert property (
    @(posedge clk) disable iff (!rst_n) $past(stage[4].read, 2) |-> crc_valid
  );

endmodule
