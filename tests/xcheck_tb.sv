// -----------------------------------------------------------------------------
// xcheck_tb.sv    control outputs known after reset, netlist
// -----------------------------------------------------------------------------

`timescale 1ns/100fs

module xcheck_tb;

  localparam real HCLK_PERIOD   = 16.667;
  localparam int  RESET_PERIODS = 8;
  localparam int  START_PERIODS = 4;
  localparam int  CHECK_PERIODS = 64;
  localparam int  OUTPUTS       = 9;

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

  // ===========================================================================
  // Clocks
  // ===========================================================================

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

  // Rising edges at whole periods, so the rising edges of both clocks meet
  // (every second clk edge at 8.333 ns, every seventh at 7.143 ns), while
  // falling clk edges stay more than 1 ns clear of rising hclk edges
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

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  localparam string NAME [OUTPUTS] = '{
    "tx_valid[0]", "tx_valid[1]", "tx_valid[2]", "tx_valid[3]",
    "fill_exp_ready", "fill_stim_ready", "hreadyout", "hresp", "irq"
  };

  logic [OUTPUTS-1:0] watched;
  assign watched = {irq, hresp, hreadyout, fill_stim_ready, fill_exp_ready, tx_valid};

  // Window 0 runs from the assertion to the release, window 1 after it. The
  // resets are asynchronous, so the outputs must be known at once, before a
  // clock edge could load a known value into a flop whose reset is missing.
  localparam string WINDOW [2] = '{"in reset", "after reset"};

  int  window;
  int  samples [2];
  int  unknown [2][OUTPUTS];
  real first_unknown [2][OUTPUTS];

  task automatic take_sample();
    if (window >= 0) begin
      samples[window]++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(watched[i])) begin
          if (unknown[window][i] == 0) begin
            first_unknown[window][i] = $realtime;
          end
          unknown[window][i]++;
        end
      end
    end
  endtask

  // Sampled mid-cycle, away from both clocks' rising edges
  always @(negedge clk) begin
    take_sample();
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    real asserted;
    real released;
    int  failed;
    int  unknown_before;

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
    hready          = 1'b1;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    rst_n           = 1'b1;
    hresetn         = 1'b1;
    window          = -1;
    samples         = '{0, 0};
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        unknown[w][i] = 0;
      end
    end

    $display("clk period %0.3f ns, hclk period %0.3f ns", clk_period_ns, HCLK_PERIOD);

    // Every register starts unknown, with both clocks running
    repeat (START_PERIODS) @(posedge hclk);
    @(negedge clk);
    unknown_before = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_before += $isunknown(watched[i]);
    end
    $display("before reset: %0d of %0d control outputs unknown", unknown_before, OUTPUTS);

    // Both resets for the minimum length, released after an hclk edge as the
    // fabric releases hresetn
    @(posedge hclk);
    #1.0;
    rst_n    = 1'b0;
    hresetn  = 1'b0;
    asserted = $realtime;
    window   = 0;

    // One sample just after the assertion, since a rising clk edge may come
    // before the next falling one (at 7.143 ns it does, 1.4 ns later) and
    // load a flop whose reset is missing
    #0.1;
    take_sample();
    repeat (RESET_PERIODS) @(posedge hclk);
    #1.0;
    rst_n    = 1'b1;
    hresetn  = 1'b1;
    released = $realtime;
    window   = 1;
    $display("resets low from %0.3f to %0.3f ns (%0.3f ns)", asserted, released, released - asserted);

    repeat (CHECK_PERIODS) @(posedge hclk);
    window = -1;

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      string line;
      line = $sformatf("%s:", NAME[i]);
      for (int w = 0; w < 2; w++) begin
        if (unknown[w][i] == 0) begin
          line = {line, $sformatf(" %s known in %0d samples", WINDOW[w], samples[w])};
        end else begin
          line = {line, $sformatf(" %s UNKNOWN in %0d of %0d samples from %0.3f ns", WINDOW[w], unknown[w][i],
                                  samples[w], first_unknown[w][i])};
        end
        line = {line, w == 0 ? "," : ""};
      end
      if (unknown[0][i] + unknown[1][i] > 0) begin
        failed++;
      end
      $display("%s", line);
    end
    if (failed == 0) begin
      $display("XCHECK PASS: %0d control outputs known from the assertion to %0d hclk periods after the release",
               OUTPUTS, CHECK_PERIODS);
    end else begin
      $error("XCHECK FAIL: %0d of %0d control outputs unknown", failed, OUTPUTS);
    end
    $finish;
  end

endmodule
