// -----------------------------------------------------------------------------
// lane_deskew.sv    lane FIFOs and merge into stream words
// -----------------------------------------------------------------------------

module lane_deskew
  import csi2_pec_pkg::*;
#(
  parameter int DEPTH = DESKEW_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        phy_sel,

  input  logic [63:0] lane_data,
  input  logic [3:0]  lane_valid,
  input  logic [3:0]  lane_active,

  output logic [63:0] merged_data,
  output logic        merged_valid,
  output logic        merged_first,
  output logic        burst_end,
  output logic        overrun,
  output logic        overrun_long
);

  localparam int                    INDEX_BITS  = $clog2(DEPTH);
  localparam int                    QUIET_BITS  = $clog2(4 * DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX  = INDEX_BITS'(DEPTH - 1);
  localparam logic [QUIET_BITS-1:0] QUIET_LIMIT = QUIET_BITS'(4 * DEPTH);

  // Merge states of the current burst
  typedef enum logic [1:0] {
    COLLECT = 2'd0,
    RUN     = 2'd1,
    FLUSH   = 2'd2,
    DISCARD = 2'd3
  } merge_state_t;

  // Lane bursts started and not yet retired: 0 when the lane has not started
  // the current burst, 1 when its latest burst is the current one, more when
  // it is ahead. The first word of each lane burst is tagged in the FIFO.
  localparam int                    PHASE_BITS    = $clog2(DEPTH + 2);
  localparam logic [PHASE_BITS-1:0] PHASE_CURRENT = PHASE_BITS'(1);
  localparam logic [PHASE_BITS-1:0] PHASE_MAX     = PHASE_BITS'(DEPTH + 1);

  // Cycles since the first word of a burst, 0 before it
  localparam int                  AGE_BITS  = $clog2(DEPTH + 2);
  localparam logic [AGE_BITS-1:0] AGE_LIMIT = AGE_BITS'(DEPTH + 1);

  // ===========================================================================
  // Lane inputs
  // ===========================================================================

  // The PHY is changed only between bursts, so a local copy a cycle late
  // takes phy_sel off the merge control paths.
  logic        cphy_mode;
  logic [3:0]  used;
  logic [3:0]  valid;
  logic [3:0]  active;
  logic [15:0] word_in [4];

  assign used = {~cphy_mode, 3'b111};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      valid[k]   = lane_valid[k] & used[k];
      active[k]  = lane_active[k] & used[k];
      word_in[k] = lane_data[16*k +: 16];
    end
  end

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  logic                  gclk;
  logic                  gate_enable;
  logic [3:0]            active_last;
  logic [3:0]            empty;
  merge_state_t          state;
  logic [QUIET_BITS-1:0] quiet_count;

  assign gate_enable = |active | |active_last | ~&empty | (state != COLLECT) |
                       (phy_sel != cphy_mode) | (quiet_count != QUIET_LIMIT) |
                       merged_valid | burst_end | overrun | overrun_long;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable | !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ===========================================================================
  // Lane bursts
  // ===========================================================================

  // Each lane counts its bursts against the current one, so a lane that falls
  // and rises again while a slower lane still delivers fills its FIFO for the
  // bursts after it. The first word of every lane burst is tagged in the FIFO.
  logic [3:0]            got_word;
  logic [3:0]            rise;
  logic [3:0]            first_in;
  logic [PHASE_BITS-1:0] phase [4];
  logic [PHASE_BITS-1:0] phase_now [4];
  logic [3:0]            in_current;
  logic [3:0]            in_later;
  logic [3:0]            left_current;

  assign rise     = active & ~active_last;
  assign first_in = ~got_word;

  // Decoded from the registered count, so no adder sits in the merge control
  logic [3:0] phase_zero;
  logic [3:0] phase_one;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      phase_zero[k]   = (phase[k] == '0);
      phase_one[k]    = (phase[k] == PHASE_CURRENT);
      phase_now[k]    = (rise[k] && phase[k] != PHASE_MAX) ? phase[k] + 1'b1 : phase[k];
      in_current[k]   = rise[k] ? phase_zero[k] : phase_one[k];
      in_later[k]     = ~phase_zero[k] & (rise[k] | ~phase_one[k]);
      left_current[k] = (in_current[k] & ~active[k]) | in_later[k];
    end
  end

  // ===========================================================================
  // FIFO heads
  // ===========================================================================

  // Each index carries a lap bit that flips when it wraps, so the levels come
  // from compares and no count has to be added up behind the merge decision.
  logic [16:0]           entry [4][DEPTH];
  logic [INDEX_BITS-1:0] read_index [4];
  logic [INDEX_BITS-1:0] write_index [4];
  logic [INDEX_BITS-1:0] read_index_next [4];
  logic [INDEX_BITS-1:0] write_index_next [4];
  logic [3:0]            read_lap;
  logic [3:0]            write_lap;
  logic [3:0]            read_lap_next;
  logic [3:0]            write_lap_next;
  logic [3:0]            full;
  logic [3:0]            single;
  logic [3:0]            head_tag;
  logic [3:0]            next_tag;
  logic [15:0]           head_word [4];
  logic [3:0]            head_first;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_index_next[k]  = (read_index[k] == LAST_INDEX) ? '0 : read_index[k] + 1'b1;
      write_index_next[k] = (write_index[k] == LAST_INDEX) ? '0 : write_index[k] + 1'b1;
      read_lap_next[k]    = read_lap[k] ^ (read_index[k] == LAST_INDEX);
      write_lap_next[k]   = write_lap[k] ^ (write_index[k] == LAST_INDEX);

      empty[k]            = (read_index[k] == write_index[k]) & (read_lap[k] == write_lap[k]);
      full[k]             = (read_index[k] == write_index[k]) & (read_lap[k] != write_lap[k]);
      single[k]           = (read_index_next[k] == write_index[k]) & (read_lap_next[k] == write_lap[k]);

      head_tag[k]         = entry[k][read_index[k]][16];
      head_word[k]        = entry[k][read_index[k]][15:0];
      next_tag[k]         = entry[k][read_index_next[k]][16];
    end
  end

  // ===========================================================================
  // Merge control
  // ===========================================================================

  // In COLLECT the head must be the current burst's tagged first word. After
  // that, a tagged head belongs to the next burst and closes the lane. An
  // empty FIFO passes the incoming word straight through, which is how the
  // last lane's first word and all its later words bypass the FIFO.
  logic       collecting;
  logic       running;
  logic       flushing;
  logic       discarding;
  logic       pending_drop;
  logic       overdue;
  logic [3:0] bypass_ready;
  logic [3:0] available;
  logic [3:0] closed;
  logic       go;
  logic       any_closed;

  assign collecting = (state == COLLECT);
  assign running    = (state == RUN);
  assign flushing   = (state == FLUSH);
  assign discarding = (state == DISCARD);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bypass_ready[k] = empty[k] & valid[k] & in_current[k];
      available[k]    = (~empty[k] & (collecting ? head_first[k] : ~head_tag[k])) | bypass_ready[k];
      closed[k]       = collecting ? (~head_first[k] & left_current[k]) :
                                     ((~empty[k] & head_tag[k]) |
                                      (empty[k] & ~(in_current[k] & active[k])));
    end
  end

  // A burst already marked for a drop, or past its deadline, is not merged
  assign go         = (running | (collecting & ~pending_drop & ~overdue)) & &(available | ~used);
  assign any_closed = |(closed & used);

  // Words of the current burst are dropped from the cycle in which it
  // finishes, and the words left in the FIFOs are flushed from that cycle on.
  // A burst that finishes with at most one word left in each lane retires in
  // the same cycle, so the next burst can merge in the following one. The
  // clean tests look at registers only, to keep retire early in the cycle.
  // A dropped burst never flushes, so a tagged head here is the next burst's.
  logic       finish;
  logic       flush_now;
  logic [3:0] want_current;
  logic [3:0] want_later;
  logic [3:0] want_write;
  logic [3:0] flush_pop;
  logic [3:0] clean;
  logic [3:0] pop;
  logic [3:0] write;
  logic [3:0] overflow;

  assign finish    = running & any_closed;
  assign flush_now = finish | flushing;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      want_current[k] = valid[k] & in_current[k] & ~flush_now;
      want_later[k]   = valid[k] & in_later[k];
      want_write[k]   = (want_current[k] & ~(go & empty[k])) | want_later[k];
      flush_pop[k]    = flush_now & ~empty[k] & ~head_tag[k];
      clean[k]        = empty[k] | head_tag[k] | single[k] | next_tag[k];
      pop[k]          = (go & ~empty[k]) | flush_pop[k];
      write[k]        = want_write[k] & (~full[k] | pop[k]);
      overflow[k]     = want_write[k] & full[k] & ~pop[k];
    end
  end

  // Burst events
  logic quiet;
  logic idle_clear;
  logic drop;
  logic abandon;
  logic pending_set;
  logic retire;

  // A burst is dropped when a lane overruns its FIFO or a used lane has no
  // first word by the deadline, and passed over silently once every lane has
  // left it without a word. A later burst that loses a word to a full FIFO is
  // marked, and dropped as soon as it becomes the current one.
  assign drop        = collecting & (|overflow | pending_drop | overdue);
  assign abandon     = collecting & &(closed | ~used) & ~|overflow & ~pending_drop;
  assign pending_set = |(overflow & in_later);
  assign retire      = flush_now & &clean;

  // Burst counts and words left over are cleared after 4 x DEPTH cycles with
  // every lane low, which is well past the deadline of any burst.
  assign quiet      = ~|active;
  assign idle_clear = quiet & (quiet_count == QUIET_LIMIT - 1'b1);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= '0;
    end else if (quiet_count != QUIET_LIMIT) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // ===========================================================================
  // Burst deadline
  // ===========================================================================

  // The current burst is timed from its first word until it merges, and the
  // next one from its first word, which may come while the current one runs.
  // The lead lanes are those that gave the first word, and their words tell
  // a long packet from a short one.
  logic [3:0]          current_first;
  logic [3:0]          later_first;
  logic [AGE_BITS-1:0] current_age;
  logic [AGE_BITS-1:0] later_age;
  logic [AGE_BITS-1:0] current_age_step;
  logic [AGE_BITS-1:0] later_age_step;
  logic [AGE_BITS-1:0] current_age_next;
  logic [3:0]          current_lead;
  logic [3:0]          later_lead;
  logic [3:0]          current_lead_step;
  logic [3:0]          later_lead_step;
  logic [1:0]          current_words;
  logic [1:0]          later_words;
  logic [1:0]          current_words_step;
  logic [1:0]          later_words_step;
  logic                current_long;

  assign current_first = want_current & first_in & used;
  assign later_first   = want_later & first_in & used;

  always_comb begin
    if (current_age != '0) begin
      current_age_step   = (current_age == AGE_LIMIT) ? current_age : current_age + 1'b1;
      current_lead_step  = current_lead;
      current_words_step = (current_words == 2'd2 || !(|(current_lead & want_current))) ?
                           current_words : current_words + 2'd1;
    end else begin
      current_age_step   = AGE_BITS'(|current_first);
      current_lead_step  = current_first;
      current_words_step = 2'(|current_first);
    end

    if (later_age != '0) begin
      later_age_step   = (later_age == AGE_LIMIT) ? later_age : later_age + 1'b1;
      later_lead_step  = later_lead;
      later_words_step = (later_words == 2'd2 || !(|(later_lead & want_later))) ?
                         later_words : later_words + 2'd1;
    end else begin
      later_age_step   = AGE_BITS'(|later_first);
      later_lead_step  = later_first;
      later_words_step = 2'(|later_first);
    end

    // Retiring hands the next burst's timing to the current one
    if (idle_clear | discarding | (~collecting & ~retire)) begin
      current_age_next = '0;
    end else if (retire) begin
      current_age_next = later_age_step;
    end else begin
      current_age_next = current_age_step;
    end
  end

  // A short packet is one word on every lane, so a second word is a long packet
  assign current_long = (current_words == 2'd2);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      current_age   <= '0;
      later_age     <= '0;
      current_lead  <= '0;
      later_lead    <= '0;
      current_words <= '0;
      later_words   <= '0;
      overdue       <= 1'b0;
    end else begin
      current_age <= current_age_next;
      overdue     <= (current_age_next == AGE_LIMIT);

      if (idle_clear | discarding | retire) begin
        later_age   <= '0;
        later_lead  <= '0;
        later_words <= '0;
      end else begin
        later_age   <= later_age_step;
        later_lead  <= later_lead_step;
        later_words <= later_words_step;
      end

      if (retire) begin
        current_lead  <= later_lead_step;
        current_words <= later_words_step;
      end else begin
        current_lead  <= current_lead_step;
        current_words <= current_words_step;
      end
    end
  end

  // ===========================================================================
  // Merge state
  // ===========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= COLLECT;
      pending_drop <= 1'b0;
    end else if (idle_clear) begin
      state        <= COLLECT;
      pending_drop <= 1'b0;
    end else begin
      case (state)
        COLLECT : begin
          if (go) begin
            state <= RUN;
          end else if (drop) begin
            state <= DISCARD;
          end else if (abandon) begin
            state <= FLUSH;
          end
        end
        RUN : begin
          if (finish) begin
            state <= retire ? COLLECT : FLUSH;
          end
        end
        FLUSH : begin
          if (retire) begin
            state <= COLLECT;
          end
        end
        default : begin
          state <= COLLECT;
        end
      endcase

      pending_drop <= ~drop & ~discarding & (pending_set | pending_drop);
    end
  end

  // ===========================================================================
  // Lane state
  // ===========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cphy_mode   <= 1'b0;
      active_last <= '0;
      got_word    <= '0;
      head_first  <= '0;
      read_lap    <= '0;
      write_lap   <= '0;
      for (int k = 0; k < 4; k++) begin
        phase[k]       <= '0;
        read_index[k]  <= '0;
        write_index[k] <= '0;
      end
    end else begin
      cphy_mode   <= phy_sel;
      active_last <= active;
      got_word    <= active & (got_word | valid);

      // A drop clears every FIFO and burst count. Lanes still in a burst then
      // stay at count 0 until they rise again, so their words are ignored.
      for (int k = 0; k < 4; k++) begin
        if (idle_clear | discarding) begin
          phase[k]       <= PHASE_BITS'(discarding & rise[k]);
          read_index[k]  <= '0;
          write_index[k] <= '0;
          read_lap[k]    <= 1'b0;
          write_lap[k]   <= 1'b0;
          head_first[k]  <= 1'b0;
        end else begin
          // Retiring the current burst moves every lane one burst back
          if (retire) begin
            phase[k] <= (phase_now[k] == '0) ? '0 : phase_now[k] - 1'b1;
          end else begin
            phase[k] <= phase_now[k];
          end

          if (write[k]) begin
            write_index[k] <= write_index_next[k];
            write_lap[k]   <= write_lap_next[k];
          end

          if (pop[k]) begin
            read_index[k] <= read_index_next[k];
            read_lap[k]   <= read_lap_next[k];
          end

          // The head is the current burst's first word
          if (retire) begin
            head_first[k] <= (~empty[k] & ~(pop[k] & single[k])) | write[k];
          end else if (write[k] & want_current[k] & first_in[k]) begin
            head_first[k] <= 1'b1;
          end else if (pop[k]) begin
            head_first[k] <= 1'b0;
          end
        end
      end
    end
  end

  // ===========================================================================
  // FIFO storage
  // ===========================================================================

  // One clock gate per entry, opened only for the write into it, in place of
  // a write enable on each of its 17 flops
  for (genvar k = 0; k < 4; k++) begin : g_lane
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [16:0] stored;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write[k] & (write_index[k] == INDEX_BITS'(i))),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= {first_in[k], word_in[k]};
      end

      assign entry[k][i] = stored;
    end
  end

  // ===========================================================================
  // Merged word
  // ===========================================================================

  // D-PHY byte i is byte i / 4 of lane i % 4. C-PHY is {trio 2, trio 1, trio 0}.
  logic [15:0] lane_word [4];
  logic [63:0] merged;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_word[k] = empty[k] ? word_in[k] : head_word[k];
    end

    if (cphy_mode) begin
      merged = {16'h0000, lane_word[2], lane_word[1], lane_word[0]};
    end else begin
      for (int i = 0; i < 8; i++) begin
        merged[8*i +: 8] = lane_word[i % 4][8*(i / 4) +: 8];
      end
    end
  end

  always_ff @(posedge gclk) begin
    merged_data <= merged;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      merged_first <= 1'b0;
      burst_end    <= 1'b0;
      overrun      <= 1'b0;
      overrun_long <= 1'b0;
    end else begin
      merged_valid <= go;
      merged_first <= go & collecting;
      burst_end    <= finish | drop;
      overrun      <= drop;
      overrun_long <= drop & current_long;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // A word of the burst being merged never finds its FIFO full
  overflow_only_before_merge : assert property (
    @(posedge clk) disable iff (!rst_n) running |-> ~|(overflow & want_current)
  );

endmodule
