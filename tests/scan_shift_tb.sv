// -----------------------------------------------------------------------------
// scan_shift_tb.sv    scan chain shift through the gate netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS       = 8;
  localparam real   SHIFT_PERIOD = 40.0;
  localparam int    COMPARED     = 128;
  localparam int    MAX_EDGES    = 8192;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic [63:0]       cap_data;
  logic [3:0]        cap_valid;
  logic [63:0]       tx_data;
  logic [3:0]        tx_valid;
  logic [63:0]       fill_exp_data;
  logic              fill_exp_valid;
  logic              fill_exp_last;
  logic              fill_exp_ready;
  logic [63:0]       fill_stim_data;
  logic              fill_stim_valid;
  logic              fill_stim_last;
  logic              fill_stim_ready;
  logic              clk;
  logic              rst_n;
  logic              hclk;
  logic              hresetn;
  logic              hsel;
  logic [11:0]       haddr;
  logic [1:0]        htrans;
  logic              hwrite;
  logic [2:0]        hsize;
  logic [31:0]       hwdata;
  logic              hready;
  logic              hreadyout;
  logic              hresp;
  logic [31:0]       hrdata;
  logic              irq;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  csi2_pec dut (.*);

  // ===========================================================================
  // Shift clocks
  // ===========================================================================

  // Both clock ports shift in phase at the scan period
  initial begin
    clk  = 1'b0;
    hclk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2);
      clk  = ~clk;
      hclk = ~hclk;
    end
  end

  // ===========================================================================
  // Chain lengths from the netlist
  // ===========================================================================

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: no length given for chain %0d", chain);
      end
      inverted = 0;
      void'($value$plusargs($sformatf("chain%0d_invert=%%d", chain), inverted));
      invert[chain] = (inverted != 0);
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (longest + COMPARED > MAX_EDGES) begin
      $fatal(1, "SCAN SHIFT FAIL: chains of %0d flops exceed the harness limit", longest);
    end
  end

  // ===========================================================================
  // Pattern and check
  // ===========================================================================

  // One xorshift stream a chain, so no two chains carry the same pattern and
  // no chain's pattern repeats within the compared window.
  bit [31:0] state [CHAINS];
  bit        sent [CHAINS][MAX_EDGES];
  int        good [CHAINS];
  int        bad [CHAINS];
  int        unknown [CHAINS];
  int        first_bad [CHAINS];

  function automatic bit next_bit(int chain);
    bit [31:0] x;
    x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  initial begin
    int edges;
    int failed;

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
    rst_n           = 1'b1;
    hresetn         = 1'b1;
    scan_en         = 1'b1;
    test_mode       = 1'b1;
    scan_in         = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]     = 32'h9E3779B9 ^ (32'(chain + 1) * 32'h01000193);
      good[chain]      = 0;
      bad[chain]       = 0;
      unknown[chain]   = 0;
      first_bad[chain] = -1;
    end
    #1;

    // Inputs change and outputs are sampled at the falling edge
    edges = 0;
    while (edges < longest + COMPARED) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain] && edges < length[chain] + COMPARED) begin
          logic expected;
          expected = sent[chain][edges - length[chain]] ^ invert[chain];
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] === expected) begin
            good[chain]++;
          end else begin
            bad[chain]++;
          end
          if (scan_out[chain] !== expected && first_bad[chain] < 0) begin
            first_bad[chain] = edges;
          end
        end
        sent[chain][edges] = next_bit(chain);
        scan_in[chain]     = sent[chain][edges];
      end
      @(posedge clk);
      edges++;
    end
    @(negedge clk);

    // One line a chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = (good[chain] == COMPARED) ? "pass" : "FAIL";
      if (good[chain] != COMPARED) begin
        failed++;
      end
      $display("chain %0d: %0d flops, %0d of %0d bits arrived after %0d edges, %0d wrong, %0d unknown%s: %s",
               chain, length[chain], good[chain], COMPARED, length[chain], bad[chain], unknown[chain],
               first_bad[chain] < 0 ? "" : $sformatf(", first miss after edge %0d", first_bad[chain]),
               verdict);
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d edges at %0.1f ns", CHAINS, edges, SHIFT_PERIOD);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
