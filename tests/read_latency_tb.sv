// -----------------------------------------------------------------------------
// read_latency_tb.sv    line buffer read latency, whole block RTL
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module read_latency_tb;

  import csi2_pec_model::*;

  localparam real CLK_PERIOD    = 8.333;
  localparam real HCLK_PERIOD   = 16.667;
  localparam int  LIMIT         = 4;
  localparam int  BUFFERS       = 2;
  localparam int  LINE_WORDS    = 1024;
  localparam int  BANK_WORDS    = 512;
  localparam int  WATCHDOG      = 40000;

  localparam bit [11:0] REG_CTRL      = 12'h010;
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

  initial begin
    clk = 1'b0;
    #(CLK_PERIOD);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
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
  // Expected lines
  // ===========================================================================

  // Every word of both lines differs, so the word under compare names its
  // buffer and address by value alone
  function automatic bit [63:0] line_word(int buffer, int word);
    return {8'hE0 | 8'(buffer), 8'h5A, 16'(word), 16'(word * 3 + 7) ^ 16'hBEEF, ~16'(word)};
  endfunction

  int tag [bit [63:0]];

  // ===========================================================================
  // Probes
  // ===========================================================================

  // Edge 0 is the bank address register in the expected buffer's control,
  // which takes exp_rd_addr when its buffer is read. Edge 4 is the checker's
  // compare flag register, loaded while compare_write is high. Both are
  // sampled at the falling edge, half a cycle after the edge that loaded them.
  longint address_cycle [BUFFERS][LINE_WORDS];
  int     latency [BUFFERS][LINE_WORDS];
  longint flag_cycle [BUFFERS][LINE_WORDS];
  bit     read_seen [BUFFERS];
  bit     compare_seen;
  bit [63:0] operand_seen;
  int     reads;
  int     compares;
  int     flags_set;
  int     untagged;
  int     unread;

  initial begin
    for (int b = 0; b < BUFFERS; b++) begin
      for (int w = 0; w < LINE_WORDS; w++) begin
        address_cycle[b][w] = -1;
        latency[b][w]       = -1;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (read_seen[b]) begin
          int word;
          word = {dut.u_exp_buffer.u_control.channel_enable_q[b][1], dut.u_exp_buffer.u_control.channel_address_q[b]};
          address_cycle[b][word] = cycle;
          reads++;
        end
      end
      if (compare_seen) begin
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
          if (dut.u_packet_checker.compare_flag !== 1'b0) begin
            flags_set++;
          end
        end
      end
    end
    for (int b = 0; b < BUFFERS; b++) begin
      read_seen[b] = (dut.u_exp_buffer.u_control.read_request[b] === 1'b1);
    end
    compare_seen = (dut.u_packet_checker.compare_write === 1'b1);
    operand_seen = dut.u_packet_checker.read_data;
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

  task automatic configure();
    bit error;
    ahb_write(REG_CTRL, 32'h0000_0002, error);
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

  task automatic fill_line(int buffer);
    for (int w = 0; w < LINE_WORDS; w++) begin
      @(posedge clk);
      #1;
      fill_exp_valid = 1'b1;
      fill_exp_data  = line_word(buffer, w);
      fill_exp_last  = (w == LINE_WORDS - 1);
      do @(posedge clk); while (fill_exp_ready !== 1'b1);
      #1;
      fill_exp_valid = 1'b0;
      fill_exp_last  = 1'b0;
    end
  endtask

  task automatic send_packet(int buffer);
    word_q_t    words;
    csi2_packet packet;
    lane_burst  burst;
    cap_q_t     cycles;
    int         no_lag [4];

    for (int w = 0; w < LINE_WORDS; w++) begin
      words.push_back(line_word(buffer, w));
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
    for (int b = 0; b < BUFFERS; b++) begin
      for (int w = 0; w < LINE_WORDS; w++) begin
        tag[line_word(b, w)] = b * LINE_WORDS + w;
      end
    end

    // Both resets for 8 hclk periods
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #1;
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);

    configure();
    fill_line(0);
    fill_line(1);
    repeat (32) @(posedge clk);
    send_packet(0);
    send_packet(1);

    // Drain the compare pipeline
    repeat (64) @(posedge clk);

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

    // Every word of both lines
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

    if (failed == 0) begin
      $display("READ LATENCY PASS: %0d cycles at most, limit %0d", worst, LIMIT);
    end else begin
      $error("READ LATENCY FAIL: %0d findings, worst latency %0d cycles, limit %0d", failed, worst, LIMIT);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * CLK_PERIOD);
    $fatal(1, "READ LATENCY FAIL: watchdog after %0d clk periods", WATCHDOG);
  end

endmodule
