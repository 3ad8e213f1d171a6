// -----------------------------------------------------------------------------
// read_latency_tb.sv    line buffer read latency, RTL or netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module read_latency_tb;

  import csi2_pec_model::*;

  localparam real HCLK_PERIOD   = 16.667;
  localparam int  LIMIT         = 4;
  localparam int  STIM_LIMIT    = 3;
  localparam int  BUFFERS       = 2;
  localparam int  LINE_WORDS    = 1024;
  localparam int  BANK_WORDS    = 512;
  localparam int  WATCHDOG      = 40000;

  localparam bit [11:0] REG_CTRL      = 12'h010;
  localparam bit [11:0] REG_TX_PACKET = 12'h014;
  localparam bit [11:0] REG_TX_FRAME  = 12'h018;
  localparam bit [11:0] REG_RX_PACKET = 12'h020;
  localparam bit [11:0] REG_CMD       = 12'h030;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic [63:0] cap_data;
  logic [3:0]  cap_valid;
  logic [63:0] tx_data;
  logic [3:0]  tx_valid;
  logic [63:0] fill_exp_data;
  logic        fill_exp_valid;
  logic        fill_exp_last;
  logic        fill_exp_ready;
  logic [63:0] fill_stim_data;
  logic        fill_stim_valid;
  logic        fill_stim_last;
  logic        fill_stim_ready;
  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  csi2_pec dut (.*);

  // One slave on the bus
  assign hready = hreadyout;

  // Read where the variable is declared, so that every process has the
  // period from time zero
  function automatic real period_plusarg();
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      return text.atoreal();
    end
    return 8.333;
  endfunction

  real clk_period_ns = period_plusarg();

  initial begin
    clk = 1'b0;
    #(clk_period_ns);
    forever begin
      clk = 1'b1;
      #(clk_period_ns / 2);
      clk = 1'b0;
      #(clk_period_ns / 2);
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PERIOD);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Lines
  // ===========================================================================

  // Every word of every line differs, so the word under compare or in the
  // builder's read data register names its line and address by value alone.
  // Expected lines 0 and 1 match their packets, and lines 2 to 5 carry byte
  // errors that raise the compare flag.
  function automatic bit [63:0] line_word(int line, int word);
    return {8'hE0 | 8'(line), 8'h5A, 16'(word), 16'(word * 3 + 7) ^ 16'hBEEF, ~16'(word)};
  endfunction

  function automatic bit [63:0] stimulus_word(int buffer, int word);
    return {8'hD0 | 8'(buffer), 8'hA5, ~16'(word), 16'(word * 5 + 3) ^ 16'h1CE5, 16'(word)};
  endfunction

  int tag [bit [63:0]];
  int stim_tag [bit [63:0]];

  // ===========================================================================
  // Registers under probe
  // ===========================================================================

  logic [3:0]  exp_enable;
  logic [1:0]  exp_write;
  logic [17:0] exp_address;
  logic        compare_write;
  logic [63:0] compare_operand;
  logic        compare_flag;
  logic [3:0]  stim_enable;
  logic [1:0]  stim_write;
  logic [17:0] stim_address;
  logic [63:0] stim_read_data;

  // The netlist keeps the RTL register names as flat escaped identifiers, and
  // a module generated from it reads each flop's Q by that name.
`ifdef NETLIST_PROBES
  read_latency_probes u_probes (
    .exp_enable      (exp_enable),
    .exp_write       (exp_write),
    .exp_address     (exp_address),
    .compare_write   (compare_write),
    .compare_operand (compare_operand),
    .compare_flag    (compare_flag),
    .stim_enable     (stim_enable),
    .stim_write      (stim_write),
    .stim_address    (stim_address),
    .stim_read_data  (stim_read_data)
  );
`else
  assign exp_enable      = dut.u_exp_buffer.u_control.channel_enable_q;
  assign exp_write       = dut.u_exp_buffer.u_control.channel_write_q;
  assign exp_address     = dut.u_exp_buffer.u_control.channel_address_q;
  assign compare_write   = dut.u_packet_checker.compare_write;
  assign compare_operand = dut.u_packet_checker.read_data;
  assign compare_flag    = dut.u_packet_checker.compare_flag;
  assign stim_enable     = dut.u_stim_buffer.u_control.channel_enable_q;
  assign stim_write      = dut.u_stim_buffer.u_control.channel_write_q;
  assign stim_address    = dut.u_stim_buffer.u_control.channel_address_q;
  assign stim_read_data  = dut.u_packet_builder.read_data;
`endif

  // A read enables exactly one bank of its buffer and does not write
  function automatic bit read_launched(logic [1:0] enable, logic write);
    return (enable === 2'b01 || enable === 2'b10) && write === 1'b0;
  endfunction

  // ===========================================================================
  // Probes
  // ===========================================================================

  // Edge 0 is the bank address register in the buffer's control, which
  // takes the consumer's read address when its buffer is read. Edge 4 of the
  // expected read is the checker's compare flag register, loaded while
  // compare_write is high. The stimulus read ends at edge 3, when the
  // builder's read data register first holds the word. Every register is
  // sampled at the falling edge, half a cycle after the edge that loaded it.
  longint    address_cycle [BUFFERS][LINE_WORDS];
  int        latency [BUFFERS][LINE_WORDS];
  longint    flag_cycle [BUFFERS][LINE_WORDS];
  bit        read_seen [BUFFERS];
  bit        compare_seen;
  bit [63:0] operand_seen;
  int        reads;
  int        compares;
  int        flags_set;
  int        untagged;
  int        unread;

  // On the flag lines the compare flag rises at edge 4 of each word with a
  // byte error. Each rise is matched to the oldest errored read still waiting.
  typedef struct {
    int     buffer;
    int     word;
    longint cycle;
  } flag_read_t;

  bit         flag_phase;
  bit         corrupt [LINE_WORDS];
  flag_read_t flag_pending [$];
  longint     flag_address_cycle [BUFFERS][LINE_WORDS];
  int         flag_latency [BUFFERS][LINE_WORDS];
  longint     flag_rise_cycle [BUFFERS][LINE_WORDS];
  logic       flag_seen;
  int         flag_rises;
  int         flag_stray;

  longint      stim_address_cycle [BUFFERS][LINE_WORDS];
  int          stim_latency [BUFFERS][LINE_WORDS];
  longint      stim_data_cycle [BUFFERS][LINE_WORDS];
  bit          stim_read_seen [BUFFERS];
  logic [63:0] stim_data_seen;
  int          stim_reads;
  int          stim_arrivals;
  int          stim_early;

  initial begin
    for (int b = 0; b < BUFFERS; b++) begin
      for (int w = 0; w < LINE_WORDS; w++) begin
        address_cycle[b][w]      = -1;
        latency[b][w]            = -1;
        flag_address_cycle[b][w] = -1;
        flag_latency[b][w]       = -1;
        stim_address_cycle[b][w] = -1;
        stim_latency[b][w]       = -1;
      end
    end
  end

  // The RTL read request is combinational and is taken half a cycle ahead
  // of edge 0. The netlist has no name for it, so there the bank enables and
  // the write strobe that edge 0 loaded show the read.
  always @(negedge clk) begin
`ifdef NETLIST_PROBES
    for (int b = 0; b < BUFFERS; b++) begin
      read_seen[b]      = read_launched(exp_enable[2*b +: 2], exp_write[b]);
      stim_read_seen[b] = read_launched(stim_enable[2*b +: 2], stim_write[b]);
    end
`endif
    if (rst_n === 1'b1) begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (read_seen[b] && !flag_phase) begin
          int word;
          word = {exp_enable[2*b+1], exp_address[9*b +: 9]};
          address_cycle[b][word] = cycle;
          reads++;
        end
        if (read_seen[b] && flag_phase) begin
          int word;
          word = {exp_enable[2*b+1], exp_address[9*b +: 9]};
          if (corrupt[word]) begin
            flag_pending.push_back('{b, word, cycle});
          end
        end
        if (stim_read_seen[b]) begin
          int word;
          word = {stim_enable[2*b+1], stim_address[9*b +: 9]};
          stim_address_cycle[b][word] = cycle;
          stim_reads++;
        end
      end
      if (compare_seen && !flag_phase) begin
        compares++;
        if (!tag.exists(operand_seen)) begin
          untagged++;
        end else begin
          int b;
          int w;
          b = tag[operand_seen] / LINE_WORDS;
          w = tag[operand_seen] % LINE_WORDS;
          if (address_cycle[b][w] < 0) begin
            unread++;
          end else begin
            latency[b][w]    = int'(cycle - address_cycle[b][w]);
            flag_cycle[b][w] = cycle;
          end
          if (compare_flag !== 1'b0) begin
            flags_set++;
          end
        end
      end

      if (flag_phase && compare_flag === 1'b1 && flag_seen !== 1'b1) begin
        flag_rises++;
        if (flag_pending.size() == 0) begin
          flag_stray++;
        end else begin
          flag_read_t read;
          read = flag_pending.pop_front();
          flag_address_cycle[read.buffer][read.word] = read.cycle;
          flag_latency[read.buffer][read.word]       = int'(cycle - read.cycle);
          flag_rise_cycle[read.buffer][read.word]    = cycle;
        end
      end

      // A word read ahead of its own address is stale data from its bank
      if (stim_read_data !== stim_data_seen && !$isunknown(stim_read_data) && stim_tag.exists(stim_read_data)) begin
        int b;
        int w;
        b = stim_tag[stim_read_data] / LINE_WORDS;
        w = stim_tag[stim_read_data] % LINE_WORDS;
        if (stim_address_cycle[b][w] < 0) begin
          stim_early++;
        end else if (stim_latency[b][w] < 0) begin
          stim_latency[b][w]    = int'(cycle - stim_address_cycle[b][w]);
          stim_data_cycle[b][w] = cycle;
          stim_arrivals++;
        end
      end
    end
`ifndef NETLIST_PROBES
    for (int b = 0; b < BUFFERS; b++) begin
      read_seen[b]      = (dut.u_exp_buffer.u_control.read_request[b] === 1'b1);
      stim_read_seen[b] = (dut.u_stim_buffer.u_control.read_request[b] === 1'b1);
    end
`endif
    compare_seen   = (compare_write === 1'b1);
    operand_seen   = compare_operand;
    flag_seen      = compare_flag;
    stim_data_seen = stim_read_data;
  end

  // ===========================================================================
  // AHB-Lite writes
  // ===========================================================================

  task automatic ahb_write(bit [11:0] address, bit [31:0] data, output bit error);
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b1;
    hsize  = 3'b010;
    do @(posedge hclk); while (hready !== 1'b1);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    error = (hresp === 1'b1);
  endtask

  // D-PHY, receive and transmit enabled, frames of two RGB888 lines
  task automatic configure();
    bit error;
    ahb_write(REG_CTRL, 32'h0000_0006, error);
    ahb_write(REG_TX_PACKET, {16'(8 * LINE_WORDS), 10'h000, DT_RGB888}, error);
    ahb_write(REG_TX_FRAME, 32'(BUFFERS), error);
    ahb_write(REG_RX_PACKET, {16'(8 * LINE_WORDS), 16'h0000}, error);

    // The core may still show reset for a few hclk cycles
    for (int attempt = 0; attempt < 20; attempt++) begin
      ahb_write(REG_CMD, 32'h0000_0001, error);
      if (!error) begin
        return;
      end
    end
    $fatal(1, "READ LATENCY FAIL: APPLY never completed with OKAY");
  endtask

  // ===========================================================================
  // Streams
  // ===========================================================================

  task automatic fill_line(int line);
    for (int w = 0; w < LINE_WORDS; w++) begin
      @(posedge clk);
      #1;
      fill_exp_valid = 1'b1;
      fill_exp_data  = line_word(line, w);
      fill_exp_last  = (w == LINE_WORDS - 1);
      do @(posedge clk); while (fill_exp_ready !== 1'b1);
      #1;
      fill_exp_valid = 1'b0;
      fill_exp_last  = 1'b0;
    end
  endtask

  task automatic fill_stimulus(int buffer);
    for (int w = 0; w < LINE_WORDS; w++) begin
      @(posedge clk);
      #1;
      fill_stim_valid = 1'b1;
      fill_stim_data  = stimulus_word(buffer, w);
      fill_stim_last  = (w == LINE_WORDS - 1);
      do @(posedge clk); while (fill_stim_ready !== 1'b1);
      #1;
      fill_stim_valid = 1'b0;
      fill_stim_last  = 1'b0;
    end
  endtask

  task automatic send_frame();
    bit error;
    ahb_write(REG_CMD, 32'h0000_0004, error);
    if (error) begin
      $fatal(1, "READ LATENCY FAIL: TX_START got an ERROR response");
    end
    for (int c = 0; c < 4 * LINE_WORDS && stim_arrivals < BUFFERS * LINE_WORDS; c++) begin
      @(posedge clk);
    end
    repeat (16) @(posedge clk);
  endtask

  task automatic send_packet(int line);
    word_q_t    words;
    csi2_packet packet;
    lane_burst  burst;
    cap_q_t     cycles;
    int         no_lag [4];

    for (int w = 0; w < LINE_WORDS; w++) begin
      words.push_back(line_word(line, w) ^ (corrupt[w] ? 64'hFF : 64'h0));
    end
    packet = long_packet(2'd0, DT_RGB888, words_to_bytes(words, 8 * LINE_WORDS));
    burst  = dphy_burst(packet);
    no_lag = '{0, 0, 0, 0};
    serialize_burst(burst, no_lag, cycles);
    foreach (cycles[i]) begin
      @(posedge clk);
      #1;
      cap_data  = cycles[i].data;
      cap_valid = cycles[i].valid;
    end
    @(posedge clk);
    #1;
    cap_data  = '0;
    cap_valid = '0;
    repeat (16) @(posedge clk);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    int failed;
    int worst;
    int best;
    int measured;
    int stim_worst;
    int stim_best;
    int stim_measured;

    cap_data        = '0;
    cap_valid       = '0;
    fill_exp_data   = '0;
    fill_exp_valid  = 1'b0;
    fill_exp_last   = 1'b0;
    fill_stim_data  = '0;
    fill_stim_valid = 1'b0;
    fill_stim_last  = 1'b0;
    hsel            = 1'b0;
    haddr           = '0;
    htrans          = '0;
    hwrite          = 1'b0;
    hsize           = 3'b010;
    hwdata          = '0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    cycle           = 0;
    reads           = 0;
    compares        = 0;
    flags_set       = 0;
    untagged        = 0;
    unread          = 0;
    stim_reads      = 0;
    stim_arrivals   = 0;
    stim_early      = 0;
    flag_phase      = 1'b0;
    flag_rises      = 0;
    flag_stray      = 0;
    foreach (corrupt[w]) begin
      corrupt[w] = 1'b0;
    end
    for (int b = 0; b < BUFFERS; b++) begin
      for (int w = 0; w < LINE_WORDS; w++) begin
        tag[line_word(b, w)]          = b * LINE_WORDS + w;
        stim_tag[stimulus_word(b, w)] = b * LINE_WORDS + w;
      end
    end

    $display("clk period %0.3f ns, hclk period %0.3f ns", clk_period_ns, HCLK_PERIOD);

    // Both resets for 8 hclk periods
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #1;
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);

    configure();

    // Expected read, one received line a buffer
    fill_line(0);
    fill_line(1);
    repeat (32) @(posedge clk);
    send_packet(0);
    send_packet(1);

    // Drain the compare pipeline
    repeat (64) @(posedge clk);

    // Flag lines, with byte errors at the probed words but never at two
    // adjacent words, so that the flag falls between them
    flag_phase = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      foreach (corrupt[w]) begin
        corrupt[w] = (pass == 0) ? (w inside {0, BANK_WORDS}) : (w inside {BANK_WORDS - 1, LINE_WORDS - 1});
      end
      fill_line(2 + 2 * pass);
      fill_line(3 + 2 * pass);
      repeat (32) @(posedge clk);
      send_packet(2 + 2 * pass);
      send_packet(3 + 2 * pass);
      repeat (64) @(posedge clk);
    end
    flag_phase = 1'b0;
    foreach (corrupt[w]) begin
      corrupt[w] = 1'b0;
    end

    // Stimulus read, one frame of one line a buffer
    fill_stimulus(0);
    fill_stimulus(1);
    repeat (32) @(posedge clk);
    send_frame();

    // One line a probed word
    failed = 0;
    foreach (latency[b, w]) begin
      if (w inside {0, BANK_WORDS - 1, BANK_WORDS, LINE_WORDS - 1}) begin
        string place;
        place = $sformatf("buffer %0d word %4d bank %0d (u_exp%0d_bank%0d)", b, w, w / BANK_WORDS, b, w / BANK_WORDS);
        if (latency[b][w] < 0) begin
          failed++;
          $display("%s: no compare seen: FAIL", place);
        end else begin
          if (latency[b][w] > LIMIT) begin
            failed++;
          end
          $display("%s: address register at cycle %0d, compare flag at cycle %0d, latency %0d cycles: %s", place,
                   address_cycle[b][w], flag_cycle[b][w], latency[b][w], latency[b][w] > LIMIT ? "FAIL" : "pass");
        end
      end
    end
    foreach (flag_latency[b, w]) begin
      if (w inside {0, BANK_WORDS - 1, BANK_WORDS, LINE_WORDS - 1}) begin
        string place;
        place = $sformatf("buffer %0d word %4d bank %0d (u_exp%0d_bank%0d), byte error", b, w, w / BANK_WORDS, b,
                          w / BANK_WORDS);
        if (flag_latency[b][w] < 0) begin
          failed++;
          $display("%s: no compare flag rise seen: FAIL", place);
        end else begin
          if (flag_latency[b][w] > LIMIT) begin
            failed++;
          end
          $display("%s: address register at cycle %0d, compare flag rose at cycle %0d, latency %0d cycles: %s", place,
                   flag_address_cycle[b][w], flag_rise_cycle[b][w], flag_latency[b][w],
                   flag_latency[b][w] > LIMIT ? "FAIL" : "pass");
        end
      end
    end
    foreach (stim_latency[b, w]) begin
      if (w inside {0, BANK_WORDS - 1, BANK_WORDS, LINE_WORDS - 1}) begin
        string place;
        place = $sformatf("stimulus %0d word %4d bank %0d (u_stim%0d_bank%0d)", b, w, w / BANK_WORDS, b, w / BANK_WORDS);
        if (stim_latency[b][w] < 0) begin
          failed++;
          $display("%s: no read data seen: FAIL", place);
        end else begin
          if (stim_latency[b][w] > STIM_LIMIT) begin
            failed++;
          end
          $display("%s: address register at cycle %0d, read data register at cycle %0d, latency %0d cycles: %s", place,
                   stim_address_cycle[b][w], stim_data_cycle[b][w], stim_latency[b][w],
                   stim_latency[b][w] > STIM_LIMIT ? "FAIL" : "pass");
        end
      end
    end

    // Every word of both matching lines, and every byte error
    worst    = -1;
    best     = 1 << 30;
    measured = 0;
    foreach (latency[b, w]) begin
      if (latency[b][w] >= 0) begin
        measured++;
        worst = (latency[b][w] > worst) ? latency[b][w] : worst;
        best  = (latency[b][w] < best) ? latency[b][w] : best;
      end
    end
    $display("all words: %0d of %0d measured, latency %0d to %0d cycles, %0d reads, %0d compares, %0d flags set, %0d untagged, %0d unread",
             measured, BUFFERS * LINE_WORDS, best, worst, reads, compares, flags_set, untagged, unread);
    if (measured != BUFFERS * LINE_WORDS || worst > LIMIT || flags_set != 0 || untagged != 0 || unread != 0) begin
      failed++;
    end

    foreach (flag_latency[b, w]) begin
      worst = (flag_latency[b][w] > worst) ? flag_latency[b][w] : worst;
    end
    $display("all byte errors: %0d compare flag rises, %0d matched to an errored read, %0d stray, %0d errored reads without a rise",
             flag_rises, flag_rises - flag_stray, flag_stray, flag_pending.size());
    if (flag_rises != 4 * BUFFERS || flag_stray != 0 || flag_pending.size() != 0) begin
      failed++;
    end

    stim_worst    = -1;
    stim_best     = 1 << 30;
    stim_measured = 0;
    foreach (stim_latency[b, w]) begin
      if (stim_latency[b][w] >= 0) begin
        stim_measured++;
        stim_worst = (stim_latency[b][w] > stim_worst) ? stim_latency[b][w] : stim_worst;
        stim_best  = (stim_latency[b][w] < stim_best) ? stim_latency[b][w] : stim_best;
      end
    end
    $display("all stimulus words: %0d of %0d measured, latency %0d to %0d cycles, %0d reads, %0d ahead of their address",
             stim_measured, BUFFERS * LINE_WORDS, stim_best, stim_worst, stim_reads, stim_early);
    if (stim_measured != BUFFERS * LINE_WORDS || stim_worst > STIM_LIMIT || stim_early != 0) begin
      failed++;
    end

    if (failed == 0) begin
      $display("READ LATENCY PASS: expected read %0d cycles at most, limit %0d, stimulus read %0d cycles at most, limit %0d",
               worst, LIMIT, stim_worst, STIM_LIMIT);
    end else begin
      $error("READ LATENCY FAIL: %0d findings, worst latency %0d cycles, limit %0d, stimulus %0d cycles, limit %0d",
             failed, worst, LIMIT, stim_worst, STIM_LIMIT);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * clk_period_ns);
    $fatal(1, "READ LATENCY FAIL: watchdog after %0d clk periods", WATCHDOG);
  end

endmodule
