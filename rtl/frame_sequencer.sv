// -----------------------------------------------------------------------------
// frame_sequencer.sv    frame and line timing of the emulator
// -----------------------------------------------------------------------------

module frame_sequencer
  import csi2_pec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration and command
  input  logic        tx_enable,
  input  logic        tx_start,
  input  logic [15:0] tx_lines,
  input  logic [15:0] hblank,
  input  logic [5:0]  tx_dt,
  input  logic [1:0]  tx_vc,
  input  logic [15:0] tx_wc,

  // Packet builder
  output logic        pkt_start,
  output logic        pkt_long,
  output logic [7:0]  pkt_di,
  output logic [15:0] pkt_wc,
  input  logic        pkt_done,
  output logic        busy,
  input  logic        stall,

  // Status
  input  logic        fill_exp_overflow,
  input  logic        fill_stim_overflow,
  input  logic        clear,
  output logic [63:0] tx_status,
  output logic        tx_frame_event
);

  // The frame end trail leaves tx_valid nine cycles after its pkt_done on
  // C-PHY (builder seven, mapper two), so the frame event waits at least ten.
  localparam logic [15:0] FRAME_END_GAP = 16'd10;

  typedef enum logic [1:0] {
    PACKET_FRAME_START = 2'd0,
    PACKET_LINE        = 2'd1,
    PACKET_FRAME_END   = 2'd2
  } packet_t;

  // ===========================================================================
  // Clock gates
  // ===========================================================================

  logic frame_clk;
  logic count_clk;
  logic start_accept;
  logic line_done;
  logic frame_done;

  assign start_accept = tx_start & tx_enable & ~busy;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (busy | start_accept | tx_frame_event | !rst_n),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (clear | line_done | frame_done | stall | !rst_n),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  // ===========================================================================
  // Blanking
  // ===========================================================================

  // Every burst waits for pkt_done, which the builder gives as it issues the
  // trail. pkt_start then follows after exactly the blanking, and the builder's
  // fixed latency puts that many idle cycles between the bursts on the lanes.
  packet_t     packet;
  logic        waiting;
  logic [15:0] gap_count;
  logic [15:0] gap_minimum;
  logic [15:0] gap_length;
  logic        gap_end;

  assign gap_minimum = (packet == PACKET_FRAME_END) ? FRAME_END_GAP : 16'(HBLANK_MIN);
  assign gap_length  = (hblank > gap_minimum) ? hblank : gap_minimum;
  assign gap_end     = busy & ~waiting & (gap_count == 16'd1);

  // ===========================================================================
  // Frame control
  // ===========================================================================

  logic [15:0] line_count;
  logic [15:0] frame_number;
  logic [15:0] frame_number_next;
  logic        more_lines;

  assign more_lines        = line_count < tx_lines;
  assign line_done         = pkt_done & (packet == PACKET_LINE);
  assign frame_done        = gap_end & (packet == PACKET_FRAME_END);

  // Frame number 0 means unnumbered frames, so it is skipped on wrap
  assign frame_number_next = (frame_number == 16'hFFFF) ? 16'h0001 : frame_number + 16'd1;

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      waiting        <= 1'b0;
      packet         <= PACKET_FRAME_START;
      gap_count      <= '0;
      line_count     <= '0;
      frame_number   <= 16'h0001;
      pkt_start      <= 1'b0;
      pkt_long       <= 1'b0;
      pkt_di         <= '0;
      pkt_wc         <= '0;
      tx_frame_event <= 1'b0;
    end else begin
      pkt_start      <= 1'b0;
      tx_frame_event <= frame_done;

      // frame start
      if (start_accept) begin
        busy       <= 1'b1;
        waiting    <= 1'b1;
        packet     <= PACKET_FRAME_START;
        line_count <= '0;
        pkt_start  <= 1'b1;
        pkt_long   <= 1'b0;
        pkt_di     <= {tx_vc, DT_FRAME_START};
        pkt_wc     <= frame_number;
      end

      // burst issued by the builder
      if (busy && waiting && pkt_done) begin
        waiting   <= 1'b0;
        gap_count <= gap_length - 16'd1;
        if (line_done) begin
          line_count <= line_count + 16'd1;
        end
      end

      // blanking
      if (busy && !waiting) begin
        gap_count <= gap_count - 16'd1;
      end

      // next burst, frame end or stop
      if (gap_end) begin
        if (packet == PACKET_FRAME_END || !tx_enable) begin
          busy         <= 1'b0;
          frame_number <= frame_number_next;
        end else if (more_lines) begin
          waiting   <= 1'b1;
          packet    <= PACKET_LINE;
          pkt_start <= 1'b1;
          pkt_long  <= 1'b1;
          pkt_di    <= {tx_vc, tx_dt};
          pkt_wc    <= tx_wc;
        end else begin
          waiting   <= 1'b1;
          packet    <= PACKET_FRAME_END;
          pkt_start <= 1'b1;
          pkt_long  <= 1'b0;
          pkt_di    <= {tx_vc, DT_FRAME_END};
          pkt_wc    <= frame_number;
        end
      end
    end
  end

  // ===========================================================================
  // Counters
  // ===========================================================================

  logic [COUNTER_BITS-1:0] lines_sent;
  logic [COUNTER_BITS-1:0] frames_sent;
  logic [COUNTER_BITS-1:0] stalls;

  // Saturating, CLEAR wins over an increment
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_sent  <= '0;
      frames_sent <= '0;
      stalls      <= '0;
    end else if (clear) begin
      lines_sent  <= '0;
      frames_sent <= '0;
      stalls      <= '0;
    end else begin
      if (line_done && !(&lines_sent)) begin
        lines_sent <= lines_sent + 1'b1;
      end
      if (frame_done && !(&frames_sent)) begin
        frames_sent <= frames_sent + 1'b1;
      end
      if (stall && !(&stalls)) begin
        stalls <= stalls + 1'b1;
      end
    end
  end

  assign tx_status = {14'b0, fill_stim_overflow, fill_exp_overflow, stalls,
                      frames_sent, lines_sent};

  // ===========================================================================
  // Assertions
  // ===========================================================================

  pkt_done_only_while_waiting : assert property (
    @(posedge clk) disable iff (!rst_n) pkt_done |-> (busy && waiting)
  );

endmodule
