// -----------------------------------------------------------------------------
// csi2_pec_tb.sv    self-checking top-level testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module csi2_pec_tb;

  import csi2_pec_model::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real HCLK_PERIOD_NS = 16.667;
  localparam real RESET_MIN_NS   = 8 * HCLK_PERIOD_NS;
  localparam int  DESKEW         = csi2_pec_pkg::DESKEW_DEPTH;

  // Registers
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CTRL          = 12'h010;
  localparam bit [11:0] REG_TX_PACKET     = 12'h014;
  localparam bit [11:0] REG_TX_FRAME      = 12'h018;
  localparam bit [11:0] REG_TX_BLANK      = 12'h01C;
  localparam bit [11:0] REG_RX_PACKET     = 12'h020;
  localparam bit [11:0] REG_IRQ_ENABLE    = 12'h028;
  localparam bit [11:0] REG_IRQ_STATUS    = 12'h02C;
  localparam bit [11:0] REG_CMD           = 12'h030;
  localparam bit [11:0] REG_STATUS        = 12'h034;
  localparam bit [11:0] REG_FAIL_POSITION = 12'h060;

  localparam bit [31:0] ID_VALUE          = 32'h43504543;

  localparam bit [3:0]  CMD_APPLY         = 4'b0001;
  localparam bit [3:0]  CMD_SNAPSHOT      = 4'b0010;
  localparam bit [3:0]  CMD_TX_START      = 4'b0100;
  localparam bit [3:0]  CMD_CLEAR         = 4'b1000;

  localparam int RESP_OKAY      = 0;
  localparam int RESP_ERROR     = 1;
  localparam int RESP_ABANDONED = 2;

  // Counters as the status registers hold them
  localparam int C_RX_LINES       = 0;
  localparam int C_RX_FRAMES      = 1;
  localparam int C_RX_MISMATCH    = 2;
  localparam int C_RX_MISSING     = 3;
  localparam int C_RX_ECC         = 4;
  localparam int C_RX_HEADER      = 5;
  localparam int C_RX_CRC         = 6;
  localparam int C_RX_LENGTH      = 7;
  localparam int C_RX_OVERRUNS    = 8;
  localparam int C_RX_CODE        = 9;
  localparam int C_TX_LINES       = 10;
  localparam int C_TX_FRAMES      = 11;
  localparam int C_TX_STALLS      = 12;
  localparam int C_EXP_OVERFLOW   = 13;
  localparam int C_STIM_OVERFLOW  = 14;
  localparam int COUNTERS         = 15;

  localparam string COUNTER_NAME [COUNTERS] = '{
    "RX_LINES", "RX_FRAMES", "RX_MISMATCH", "RX_MISSING_LINES", "RX_ECC_CORRECTED",
    "RX_HEADER_ERRORS", "RX_CRC_ERRORS", "RX_LENGTH_ERRORS", "RX_OVERRUNS", "RX_CODE_ERRORS",
    "TX_LINES", "TX_FRAMES", "TX_STALLS", "FILL_EXP_OVERFLOW", "FILL_STIM_OVERFLOW"
  };

  // Interrupt bits
  localparam int IRQ_TX_FRAME = 0;
  localparam int IRQ_RX_FRAME = 1;
  localparam int IRQ_RX_ERROR = 2;

  // Fill line states
  localparam int LINE_QUEUED   = 0;
  localparam int LINE_ACCEPTED = 1;
  localparam int LINE_LOST     = 2;

  // Reset kinds
  localparam int RESET_CORE = 0;
  localparam int RESET_BUS  = 1;
  localparam int RESET_BOTH = 2;

  // ===========================================================================
  // Types
  // ===========================================================================

  typedef struct packed {
    bit        cphy;
    bit        rx_en;
    bit        tx_en;
    bit [1:0]  vc;
    bit [5:0]  dt;
    bit [15:0] tx_wc;
    bit [15:0] lines;
    bit [15:0] hblank;
    bit [15:0] rx_wc;
  } config_t;

  class fill_line;
    bit [63:0] word[$];
    int        state;
    longint    first_cycle;
    longint    last_cycle;
    string     name;
  endclass

  class rx_record;
    lane_burst burst;
    bit        overrun;
    bit        uses_line;
    bit        allow_missing;
  endclass

  class tx_observed;
    bit [63:0] word[$];
    bit [3:0]  mask;
    longint    start_cycle;
    longint    end_cycle;
  endclass

  class tx_frame;
    config_t cfg;
    config_t other;
    bit      either;
    longint  switch_start;
    longint  switch_end;
    bit      switched;
    longint  stop_cycle;
    int      number;
    int      burst_index;
  endclass

  class status_view;
    int        counter[COUNTERS];
    bit [31:0] raw[$];
    bit [31:0] fail_position;
    bit [63:0] fail_rx;
    bit [63:0] fail_exp;
  endclass

  class image_case;
    string   name;
    bit [5:0] dt;
    byte_q_t line[$];
  endclass

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;

  logic [63:0] cap_data;
  logic [3:0]  cap_valid;
  wire  [63:0] tx_data;
  wire  [3:0]  tx_valid;

  logic [63:0] fill_exp_data;
  logic        fill_exp_valid;
  logic        fill_exp_last;
  wire         fill_exp_ready;
  logic [63:0] fill_stim_data;
  logic        fill_stim_valid;
  logic        fill_stim_last;
  wire         fill_stim_ready;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;

  wire         scan_en   = 1'b0;
  logic        test_mode;
  wire  [7:0]  scan_in   = 8'h00;
  wire  [7:0]  scan_out;

  csi2_pec dut (
    .cap_data        (cap_data),
    .cap_valid       (cap_valid),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid),
    .fill_exp_data   (fill_exp_data),
    .fill_exp_valid  (fill_exp_valid),
    .fill_exp_last   (fill_exp_last),
    .fill_exp_ready  (fill_exp_ready),
    .fill_stim_data  (fill_stim_data),
    .fill_stim_valid (fill_stim_valid),
    .fill_stim_last  (fill_stim_last),
    .fill_stim_ready (fill_stim_ready),
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // The only slave on its bus, so hready is its own hreadyout unless a test
  // stands in for another slave's wait state.
  logic ahb_hold_ready;
  assign hready = hreadyout & ~ahb_hold_ready;

  // Input drivers. The runs are class methods, and the simulator does not
  // re-evaluate logic fed by a variable that a class method writes, so a run
  // sets the values here and every port is written by this module process.
  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic        hold;
  } ahb_drive_t;

  ahb_drive_t ahb_next;
  logic       rst_n_next;
  logic       hresetn_next;
  logic       test_mode_next;
  event       drive_inputs;

  // Both resets start high and fall before the first clock edge, so that the
  // asynchronous resets see a falling edge from any start state.
  initial begin
    rst_n_next     = 1'b1;
    hresetn_next   = 1'b1;
    test_mode_next = 1'b0;
    rst_n          = 1'b1;
    hresetn        = 1'b1;
    test_mode      = 1'b0;
    #1.0;
    rst_n_next   = 1'b0;
    hresetn_next = 1'b0;
    -> drive_inputs;
  end

  always @(drive_inputs) begin
    hsel           <= ahb_next.sel;
    htrans         <= ahb_next.trans;
    haddr          <= ahb_next.addr;
    hwrite         <= ahb_next.write;
    hsize          <= ahb_next.size;
    hwdata         <= ahb_next.wdata;
    ahb_hold_ready <= ahb_next.hold;
    rst_n           = rst_n_next;
    hresetn         = hresetn_next;
    test_mode       = test_mode_next;
  end

  function automatic void ahb_address(bit sel, bit [1:0] trans, bit [11:0] address, bit write, bit [2:0] size = 3'b010);
    ahb_next.sel   = sel;
    ahb_next.trans = trans;
    ahb_next.addr  = address;
    ahb_next.write = write;
    ahb_next.size  = size;
    -> drive_inputs;
  endfunction

  function automatic void ahb_data(bit [31:0] data);
    ahb_next.wdata = data;
    -> drive_inputs;
  endfunction

  function automatic void ahb_hold(bit hold);
    ahb_next.hold = hold;
    -> drive_inputs;
  endfunction

  function automatic void set_test_mode(bit value);
    test_mode_next = value;
    -> drive_inputs;
  endfunction

  function automatic void set_resets(bit core, bit bus);
    rst_n_next   = core;
    hresetn_next = bus;
    -> drive_inputs;
  endfunction

  // ===========================================================================
  // Run state
  // ===========================================================================

  string   test_name;
  string   phase;
  real     clk_period_ns;
  longint  clk_cycle;
  int      errors;
  bit      outputs_live;
  bit      finished;

  config_t core_cfg;
  config_t reset_cfg;
  bit [2:0] irq_enable_shadow;

  int       expect_lo [COUNTERS];
  int       expect_hi [COUNTERS];
  bit       expect_fail_valid;
  bit       expect_fail_line_known;
  int       expect_fail_line;
  int       expect_fail_word;
  bit [63:0] expect_fail_rx;
  bit [63:0] expect_fail_exp;
  bit [2:0] irq_lo;
  bit [2:0] irq_hi;

  int       rx_line_index;
  bit       rx_line_index_known;
  realtime  irq_latency;
  int       rx_unchecked_pending;

  // ===========================================================================
  // Messages and verdict
  // ===========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) begin
      $display("ERROR %0.3f ns [%s/%s] %s", $realtime, test_name, phase, message);
    end
  endfunction

  // Progress lines only with +verbose, since sign-off takes a line with the
  // word error in it for the cause of a failure
  bit verbose;

  function automatic void note(string message, bit shown = 1'b0);
    if (verbose || shown) begin
      $display("NOTE  %0.3f ns [%s] %s", $realtime, test_name, message);
    end
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
    end
    $finish;
  endtask

  function automatic string reset_name(int kind);
    case (kind)
      RESET_CORE : return "rst_n";
      RESET_BUS  : return "hresetn";
      default    : return "both resets";
    endcase
  endfunction

  function automatic string transfer_name(int transfer);
    case (transfer)
      0       : return "an apply";
      1       : return "a snapshot";
      default : return "an event";
    endcase
  endfunction

  function automatic string response_name(int response);
    case (response)
      RESP_OKAY  : return "OKAY";
      RESP_ERROR : return "ERROR";
      default    : return "abandoned";
    endcase
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    string text;
    clk           = 1'b0;
    hclk          = 1'b0;
    clk_period_ns = 8.333;
    if ($value$plusargs("period_ns=%s", text)) begin
      clk_period_ns = text.atoreal();
    end
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #2.9;
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
      end
    join_none
  end

  bit clk_counting;

  always @(posedge clk) begin
    clk_cycle <= clk_counting ? clk_cycle + 1 : 0;
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Core reset: transmit and fill ready stay low, the bench's view is cleared
  always @(negedge rst_n) begin
    if (outputs_live) begin
      core_reset_seen();
    end
  end

  always @(negedge hresetn) begin
    if (outputs_live) begin
      irq_enable_shadow = '0;
      irq_lo            = '0;
      irq_hi            = '0;
    end
  end

  int core_reset_edges;
  int bus_reset_edges;
  int core_release_edges;

  // hclk edges since rst_n last rose
  always @(posedge hclk) begin
    core_release_edges <= (rst_n === 1'b1) ? core_release_edges + 1 : 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (outputs_live && core_reset_edges > 0) begin
        if (fill_exp_ready !== 1'b0 || fill_stim_ready !== 1'b0) begin
          fail($sformatf("fill ready %b/%b while rst_n is low", fill_exp_ready, fill_stim_ready));
        end
        if (tx_valid !== 4'b0000) begin
          fail($sformatf("tx_valid %b while rst_n is low", tx_valid));
        end
      end
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      if (outputs_live && bus_reset_edges > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
      end
      bus_reset_edges++;
    end else begin
      bus_reset_edges = 0;
    end
  end

  // Edge times and rst_n history, to number the clock edges after a reset
  localparam int EDGE_LOG = 4096;

  realtime clk_edge_log [$];
  realtime hclk_edge_log [$];
  realtime core_fall [$];
  realtime core_rise [$];
  bit      core_rise_test_mode [$];

  always @(posedge clk) begin
    clk_edge_log.push_back($realtime);
    if (clk_edge_log.size() > EDGE_LOG) begin
      void'(clk_edge_log.pop_front());
    end
  end

  always @(posedge hclk) begin
    hclk_edge_log.push_back($realtime);
    if (hclk_edge_log.size() > EDGE_LOG) begin
      void'(hclk_edge_log.pop_front());
    end
  end

  always @(negedge rst_n) begin
    core_fall.push_back($realtime);
  end

  // The step from unknown to 1 at time 0 is no release
  always @(posedge rst_n) begin
    if (core_fall.size() > core_rise.size()) begin
      core_rise.push_back($realtime);
      core_rise_test_mode.push_back(test_mode === 1'b1);
    end
  end

  // Time of the n-th edge after time, 0 for the time itself; -1 where the log
  // no longer reaches back, and a far time for an edge still to come
  function automatic realtime edge_after(ref realtime edges [$], input realtime time_ns, input int n);
    int low;
    int high;
    if (n == 0) begin
      return time_ns;
    end
    if (edges.size() == 0 || edges[0] > time_ns) begin
      return -1.0;
    end
    low  = 0;
    high = edges.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (edges[middle] > time_ns) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    return (low + n - 1 < edges.size()) ? edges[low + n - 1] : 1.0e15;
  endfunction

  // The hclk edge before an edge
  function automatic realtime hclk_edge_before(realtime time_ns);
    for (int i = hclk_edge_log.size() - 1; i >= 0; i--) begin
      if (hclk_edge_log[i] < time_ns - 0.001) begin
        return hclk_edge_log[i];
      end
    end
    return -1.0;
  endfunction

  // STATUS.CORE_RESET after an hclk edge: 1, 0, or -1 where a synchronizer
  // may take the change one edge later. It is 1 from hclk edge 2 (3) after
  // rst_n falls. The core reset ends at clk edge 2 (3) after rst_n rises, edge
  // 0 (1) in test_mode, and CORE_RESET is 0 from hclk edge 2 (3) after that.
  function automatic int core_reset_expected(realtime time_ns);
    int reset_index;
    reset_index = -1;
    foreach (core_fall[i]) begin
      if (core_fall[i] <= time_ns) begin
        reset_index = i;
      end
    end
    if (reset_index < 0) begin
      return -1;
    end

    for (int i = reset_index; i >= 0; i--) begin
      realtime set_early;
      realtime set_late;
      set_early = edge_after(hclk_edge_log, core_fall[i], 2);
      set_late  = edge_after(hclk_edge_log, core_fall[i], 3);

      if (i < core_rise.size() && core_rise[i] <= time_ns) begin
        realtime end_early;
        realtime end_late;
        realtime clear_early;
        realtime clear_late;
        int      shift;
        shift       = core_rise_test_mode[i] ? 0 : 2;
        end_early   = edge_after(clk_edge_log, core_rise[i], shift);
        end_late    = edge_after(clk_edge_log, core_rise[i], shift + 1);
        clear_early = edge_after(hclk_edge_log, end_early, 2);
        clear_late  = edge_after(hclk_edge_log, end_late, 3);

        // Out of the log's reach the stated bound of five hclk periods decides
        if (end_early < 0.0 || clear_early < 0.0) begin
          return (time_ns >= core_rise[i] + 5.0 * HCLK_PERIOD_NS) ? 0 : -1;
        end
        if (time_ns >= clear_late) begin
          return 0;
        end
        if (time_ns >= clear_early) begin
          return -1;
        end
      end

      if (set_early < 0.0) begin
        return -1;
      end
      if (time_ns >= set_late) begin
        return 1;
      end
      if (time_ns >= set_early) begin
        return -1;
      end

      // Before this reset was seen, the value the previous one left
      if (i == 0) begin
        return -1;
      end
    end
    return -1;
  endfunction

  // Fill ready after rst_n: low up to clk edge 3 and high at edge 5, since
  // both buffers are free after the reset (edges 1 and 3 in test_mode)
  int ready_edges;
  bit ready_test_mode;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      ready_edges = 0;
    end else if (ready_edges < 8 && core_rise.size() > 0) begin
      int shift;
      ready_edges++;
      if (ready_edges == 1) begin
        ready_test_mode = (test_mode === 1'b1);
      end
      shift = ready_test_mode ? 2 : 0;
      if (ready_edges <= 3 - shift && (fill_exp_ready !== 1'b0 || fill_stim_ready !== 1'b0)) begin
        fail($sformatf("fill ready %b/%b before clk edge %0d after rst_n rose", fill_exp_ready, fill_stim_ready,
                       ready_edges));
      end
      if (ready_edges == 5 - shift && (fill_exp_ready !== 1'b1 || fill_stim_ready !== 1'b1)) begin
        fail($sformatf("fill ready %b/%b before clk edge %0d after rst_n rose, with both buffers free",
                       fill_exp_ready, fill_stim_ready, ready_edges));
      end
    end
  end

  // Control outputs are never unknown once reset has acted
  always @(posedge clk) begin
    if (outputs_live && rst_n === 1'b1) begin
      if ($isunknown({tx_valid, fill_exp_ready, fill_stim_ready})) begin
        fail("unknown value on tx_valid or fill ready");
      end
      if (tx_valid !== 4'b0000 && $isunknown(tx_data)) begin
        fail("unknown value on tx_data during a burst");
      end
    end
  end

  always @(posedge hclk) begin
    if (outputs_live && hresetn === 1'b1 && $isunknown({hreadyout, hresp, irq})) begin
      fail("unknown value on hreadyout, hresp or irq");
    end
  end

  // ===========================================================================
  // Fill streams (0 expected, 1 stimulus)
  // ===========================================================================

  fill_line    fill_queue  [2][$];
  fill_line    fill_active [2];
  fill_line    fill_done   [2][$];
  int          fill_index  [2];
  int          fill_gap    [2];
  int          fill_accepted [2];
  logic [63:0] fill_data_drive  [2];
  logic        fill_valid_drive [2];
  logic        fill_last_drive  [2];

  initial begin
    for (int s = 0; s < 2; s++) begin
      fill_valid_drive[s] <= 1'b0;
      fill_last_drive[s]  <= 1'b0;
      fill_data_drive[s]  <= 64'h0;
    end
    cap_data  <= 64'h0;
    cap_valid <= 4'h0;
  end

  assign fill_exp_data   = fill_data_drive[0];
  assign fill_exp_valid  = fill_valid_drive[0];
  assign fill_exp_last   = fill_last_drive[0];
  assign fill_stim_data  = fill_data_drive[1];
  assign fill_stim_valid = fill_valid_drive[1];
  assign fill_stim_last  = fill_last_drive[1];

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      logic ready;
      ready = (s == 0) ? fill_exp_ready : fill_stim_ready;

      // After rst_n the line in progress starts again at its first word, and
      // lines already taken are gone with the buffers' contents. Word 0 is
      // offered through the reset, so that it is there in the first cycle
      // after it.
      if (rst_n !== 1'b1) begin
        fill_index[s] = 0;
        for (int i = 0; i < fill_done[s].size(); i++) begin
          fill_done[s][i].state = LINE_LOST;
        end
        fill_done[s].delete();
        if (fill_active[s] == null && fill_queue[s].size() > 0) begin
          fill_active[s] = fill_queue[s].pop_front();
        end
        if (fill_active[s] != null) begin
          fill_valid_drive[s] <= 1'b1;
          fill_data_drive[s]  <= fill_active[s].word[0];
          fill_last_drive[s]  <= (fill_active[s].word.size() == 1);
        end else begin
          fill_valid_drive[s] <= 1'b0;
          fill_last_drive[s]  <= 1'b0;
        end
        continue;
      end

      if (fill_valid_drive[s] === 1'b1 && ready === 1'b1 && fill_active[s] != null) begin
        if (fill_index[s] == 0) begin
          fill_active[s].first_cycle = clk_cycle;
        end
        if (fill_index[s] == fill_active[s].word.size() - 1) begin
          fill_active[s].state      = LINE_ACCEPTED;
          fill_active[s].last_cycle = clk_cycle;
          fill_done[s].push_back(fill_active[s]);
          fill_accepted[s]++;
          fill_active[s] = null;
          fill_index[s]  = 0;
        end else begin
          fill_index[s]++;
        end
      end

      if (fill_active[s] == null && fill_queue[s].size() > 0) begin
        fill_active[s] = fill_queue[s].pop_front();
        fill_index[s]  = 0;
      end

      if (fill_active[s] != null && !(fill_gap[s] > 0 && $urandom_range(99) < fill_gap[s])) begin
        fill_valid_drive[s] <= 1'b1;
        fill_data_drive[s]  <= fill_active[s].word[fill_index[s]];
        fill_last_drive[s]  <= (fill_index[s] == fill_active[s].word.size() - 1);
      end else begin
        fill_valid_drive[s] <= 1'b0;
        fill_last_drive[s]  <= 1'b0;
        fill_data_drive[s]  <= 64'h0;
      end
    end
  end

  function automatic fill_line fill_push(int stream, word_q_t words, string name);
    fill_line line;
    line       = new();
    line.word  = words;
    line.state = LINE_QUEUED;
    line.name  = name;
    fill_queue[stream].push_back(line);
    return line;
  endfunction

  function automatic fill_line exp_push(word_q_t words, string name = "expected");
    return fill_push(0, words, name);
  endfunction

  function automatic fill_line stim_push(word_q_t words, string name = "stimulus");
    return fill_push(1, words, name);
  endfunction

  // ===========================================================================
  // Capture driver and receive scoreboard
  // ===========================================================================

  cap_q_t   cap_queue;
  rx_record cap_records[$];
  longint   cap_payload_first[$];
  longint   cap_payload_last[$];

  int no_lag [4];

  always @(posedge clk) begin
    if (cap_queue.size() > 0) begin
      cap_word_t entry;
      entry = cap_queue.pop_front();
      cap_data  <= entry.data;
      cap_valid <= entry.valid;
      if (entry.burst_start) begin
        rx_record record;
        record = (cap_records.size() > 0) ? cap_records.pop_front() : null;
        if (record != null && rst_n === 1'b1 && outputs_live) begin
          rx_score(record);
        end
      end
      if (entry.payload_first) begin
        cap_payload_first.push_back(clk_cycle);
      end
      if (entry.payload_last) begin
        cap_payload_last.push_back(clk_cycle);
      end
    end else begin
      cap_data  <= 64'h0;
      cap_valid <= 4'h0;
    end
  end

  // A dropped burst was a long packet when the lane that delivered first gave
  // two or more words. A D-PHY lane drops its trail word and a C-PHY trio
  // stops at it. The lanes' words are found by the model's sync search, so a
  // lane that never locks gives none.
  function automatic bit dropped_long(cap_q_t cycles, bit cphy);
    int first;
    int words;
    first = -1;
    words = 0;
    for (int k = 0; k < (cphy ? 3 : 4); k++) begin
      int start;
      int count;
      start = -1;
      foreach (cycles[j]) begin
        if (start < 0 && cycles[j].valid[k]) begin
          start = j;
        end
      end
      count = 0;
      if (cphy) begin
        bit [20:0] aligned [$];
        cphy_align(cycles, k, aligned);
        while (count < aligned.size() && aligned[count] != CPHY_TRAIL) begin
          count++;
        end
      end else begin
        bit [15:0] aligned [$];
        dphy_align(cycles, k, aligned);
        count = (aligned.size() > 0) ? aligned.size() - 1 : 0;
      end
      if (count > 0 && (first < 0 || start < first)) begin
        first = start;
        words = count;
      end
    end
    return words >= 2;
  endfunction

  function automatic void rx_send(lane_burst burst, int delay[4], int gap = 8, bit overrun = 1'b0,
                                  bit allow_missing = 1'b0);
    cap_q_t   cycles;
    rx_record record;
    record               = new();
    record.burst         = burst;
    record.overrun       = overrun;
    record.allow_missing = allow_missing;
    serialize_burst(burst, delay, cycles);
    record.uses_line = overrun && dropped_long(cycles, burst.cphy);
    cycles[0].burst_start = 1'b1;
    cap_records.push_back(record);
    foreach (cycles[i]) begin
      cap_queue.push_back(cycles[i]);
    end
    repeat (gap) begin
      cap_queue.push_back('0);
    end
  endfunction

  // A burst on every used lane but one, which stays low
  function automatic void rx_send_without(lane_burst burst, int lane, int gap);
    cap_q_t   cycles;
    rx_record record;
    record         = new();
    record.burst   = burst;
    record.overrun = 1'b1;
    serialize_burst(burst, no_lag, cycles);
    cycles[0].burst_start = 1'b1;
    cap_records.push_back(record);
    foreach (cycles[i]) begin
      cycles[i].valid[lane] = 1'b0;
      if (burst.cphy) begin
        cycles[i].data[21*lane +: 21] = '0;
      end else begin
        cycles[i].data[16*lane +: 16] = '0;
      end
      cap_queue.push_back(cycles[i]);
    end
    record.uses_line = dropped_long(cycles, burst.cphy);
    repeat (gap) begin
      cap_queue.push_back('0);
    end
  endfunction

  // A burst in which one lane never locks, its sync byte cleared (D-PHY) or
  // its sync word sent as a second preamble word (C-PHY). Returns 0 and sends
  // nothing when the lane would still find a sync byte further on, so that the
  // caller can draw a new payload.
  function automatic bit rx_send_unlocked(lane_burst burst, int lane, int gap = 8);
    cap_q_t   cycles;
    rx_record record;
    serialize_burst(burst, no_lag, cycles);
    if (burst.cphy) begin
      bit [20:0] aligned [$];
      cycles[1].data[21*lane +: 21] = CPHY_PREAMBLE;
      cphy_align(cycles, lane, aligned);
      if (aligned.size() > 0) begin
        return 1'b0;
      end
    end else begin
      bit [15:0] aligned [$];
      cycles[0].data[16*lane +: 8] = 8'h00;
      dphy_align(cycles, lane, aligned);
      if (aligned.size() > 0) begin
        return 1'b0;
      end
    end
    record           = new();
    record.burst     = burst;
    record.overrun   = 1'b1;
    record.uses_line = dropped_long(cycles, burst.cphy);
    cycles[0].burst_start = 1'b1;
    cap_records.push_back(record);
    foreach (cycles[i]) begin
      cap_queue.push_back(cycles[i]);
    end
    repeat (gap) begin
      cap_queue.push_back('0);
    end
    return 1'b1;
  endfunction

  // A burst whose lane stops after keep words while the other lanes go on.
  // Lags must be whole cycles. The receiver sees the first keep words.
  function automatic void rx_send_cut(lane_burst burst, int delay[4], int lane, int keep, int gap = 8);
    cap_q_t    cycles;
    rx_record  record;
    lane_burst seen;
    int        stop;
    serialize_burst(burst, delay, cycles);
    stop = delay[lane] / (burst.cphy ? 7 : 16) + keep;
    for (int j = stop; j < cycles.size(); j++) begin
      cycles[j].valid[lane] = 1'b0;
      if (burst.cphy) begin
        cycles[j].data[21*lane +: 21] = '0;
      end else begin
        cycles[j].data[16*lane +: 16] = '0;
      end
    end
    seen = new(burst.cphy);
    for (int m = 0; m < keep; m++) begin
      seen.word.push_back(burst.word[m]);
    end
    cycles[0].burst_start = 1'b1;
    record       = new();
    record.burst = seen;
    cap_records.push_back(record);
    foreach (cycles[i]) begin
      cap_queue.push_back(cycles[i]);
    end
    repeat (gap) begin
      cap_queue.push_back('0);
    end
  endfunction

  // Two bursts with the same lane lags, the second starting on each lane
  // space cycles after the first ends there, so that the early lanes begin
  // the second burst before the late lane has finished the first
  function automatic void rx_send_pair(lane_burst first, lane_burst second, int delay[4], int space, int gap = 8);
    cap_q_t   cycles;
    cap_q_t   later;
    rx_record record;
    int       offset;
    serialize_burst(first, delay, cycles);
    serialize_burst(second, delay, later);
    offset = first.word.size() + 1 + space;
    while (cycles.size() < offset + later.size()) begin
      cycles.push_back('0);
    end
    foreach (later[i]) begin
      cycles[offset + i].data  = cycles[offset + i].data | later[i].data;
      cycles[offset + i].valid = cycles[offset + i].valid | later[i].valid;
    end
    cycles[0].burst_start      = 1'b1;
    cycles[offset].burst_start = 1'b1;
    foreach (cycles[i]) begin
      cycles[i].payload_first = 1'b0;
      cycles[i].payload_last  = 1'b0;
      cap_queue.push_back(cycles[i]);
    end
    record       = new();
    record.burst = first;
    cap_records.push_back(record);
    record       = new();
    record.burst = second;
    cap_records.push_back(record);
    repeat (gap) begin
      cap_queue.push_back('0);
    end
  endfunction

  // Bursts back to back with the same lags, each lane starting the next burst
  // 8 cycles (9 at bit offset 0) after it ended the last one there. Lags
  // further apart than that leave no cycle in which all used lanes are low.
  // Bursts that are not scored carry no record.
  function automatic void rx_send_stream(lane_burst bursts [$], int delay[4], bit scored);
    cap_q_t   cycles;
    rx_record record;
    int       start;
    start = 0;
    foreach (bursts[b]) begin
      cap_q_t part;
      serialize_burst(bursts[b], delay, part);
      while (cycles.size() < start + part.size()) begin
        cycles.push_back('0);
      end
      foreach (part[i]) begin
        cycles[start + i].data  = cycles[start + i].data | part[i].data;
        cycles[start + i].valid = cycles[start + i].valid | part[i].valid;
      end
      if (scored) begin
        cycles[start].burst_start = 1'b1;
        record       = new();
        record.burst = bursts[b];
        cap_records.push_back(record);
      end
      start += bursts[b].word.size() + 9;
    end
    foreach (cycles[i]) begin
      cap_queue.push_back(cycles[i]);
    end
    repeat (8) begin
      cap_queue.push_back('0);
    end
  endfunction

  function automatic void rx_packet(csi2_packet packet, int gap = 8);
    rx_send(make_burst(packet, core_cfg.cphy), no_lag, gap);
  endfunction

  function automatic void rx_short(bit [5:0] dt, bit [15:0] value, int gap = 8);
    rx_packet(short_packet(core_cfg.vc, dt, value), gap);
  endfunction


  // Expected counters as ranges, for outcomes that the specification leaves open
  function automatic void expect_count(int index, int low, int high = -1);
    expect_lo[index] += low;
    expect_hi[index] += (high < 0) ? low : high;

    // Counters stop at 0xFFFF
    expect_lo[index] = (expect_lo[index] > 65535) ? 65535 : expect_lo[index];
    expect_hi[index] = (expect_hi[index] > 65535) ? 65535 : expect_hi[index];
    if (index >= C_RX_MISMATCH && index <= C_RX_CODE && index != C_RX_ECC) begin
      if (low > 0) begin
        irq_lo[IRQ_RX_ERROR] = 1'b1;
      end
      if ((high < 0 ? low : high) > 0) begin
        irq_hi[IRQ_RX_ERROR] = 1'b1;
      end
    end
  endfunction

  function automatic void expect_counters_cleared();
    for (int i = 0; i < COUNTERS; i++) begin
      expect_lo[i] = 0;
      expect_hi[i] = 0;
    end

    // Stalls depend on fill timing; runs that know the count set it
    expect_hi[C_TX_STALLS] = 65535;
    expect_fail_valid = 1'b0;
  endfunction

  function automatic void core_reset_seen();
    expect_counters_cleared();
    rx_line_index        = 0;
    rx_line_index_known  = 1'b0;
    rx_unchecked_pending = 0;
    core_cfg             = reset_cfg;
    tx_reset_seen();
  endfunction

  function automatic fill_line rx_take_line(output bit missing);
    while (rx_unchecked_pending > 0 && fill_done[0].size() > 0) begin
      void'(fill_done[0].pop_front());
      rx_unchecked_pending--;
    end
    missing = (fill_done[0].size() == 0);
    return missing ? null : fill_done[0].pop_front();
  endfunction

  // A long packet that is not checked still uses up a line, released
  // unchecked, or is counted missing and owes one
  function automatic void rx_skip_line(rx_record record, string what);
    fill_line line;
    bit       missing;
    line = rx_take_line(missing);
    if (missing) begin
      if (!record.allow_missing) begin
        fail($sformatf("%s started before its expected line was taken by the fill", what));
      end
      expect_count(C_RX_MISSING, 1);
      rx_unchecked_pending++;
    end
    rx_line_index++;
    rx_line_index_known = 1'b0;
  endfunction

  // Expected effect of one burst, from the burst as driven
  function automatic void rx_score(rx_record record);
    rx_result  result;
    fill_line  line;
    bit        missing;
    bit        truncated;
    int        mismatches;
    int        first_word;
    bit [63:0] first_rx;
    bit [63:0] first_exp;

    if (!core_cfg.rx_en) begin
      return;
    end
    if (record.overrun) begin
      expect_count(C_RX_OVERRUNS, 1);

      if (record.uses_line) begin
        rx_skip_line(record, "a dropped long packet");
      end
      return;
    end

    result = rx_decode(record.burst);
    if (result.header_status == HEADER_BAD) begin
      expect_count(C_RX_CODE, result.code_errors, result.code_errors + result.code_errors_after);
      expect_count(C_RX_HEADER, 1);
      if (result.merged_words >= 2) begin
        rx_skip_line(record, "a long packet with a bad header");
      end
      return;
    end
    expect_count(C_RX_CODE, result.code_errors);
    if (result.header_status == HEADER_CORRECTED) begin
      expect_count(C_RX_ECC, 1);
    end

    if (!result.is_long) begin
      if (result.di[5:0] == DT_FRAME_START) begin
        rx_line_index       = 0;
        rx_line_index_known = 1'b1;
      end else if (result.di[5:0] == DT_FRAME_END) begin
        expect_count(C_RX_FRAMES, 1);
        irq_lo[IRQ_RX_FRAME] = 1'b1;
        irq_hi[IRQ_RX_FRAME] = 1'b1;
      end
      return;
    end

    line = rx_take_line(missing);
    if (missing) begin
      if (!record.allow_missing) begin
        fail($sformatf("a packet of %0d bytes started before its expected line was taken by the fill", result.wc));
      end
      expect_count(C_RX_MISSING, 1);
      rx_unchecked_pending++;
      rx_line_index++;
      return;
    end

    truncated  = !result.footer_present;
    mismatches = line_compare(line.word, result.data, result.wc, core_cfg.rx_wc, first_word, first_rx, first_exp);
    if (truncated) begin
      expect_count(C_RX_MISMATCH, mismatches, mismatches + (result.wc + 7) / 8);
      expect_count(C_RX_LINES, 0, 1);
      expect_count(C_RX_LENGTH, 1);
    end else begin
      expect_count(C_RX_MISMATCH, mismatches);
      expect_count(C_RX_LINES, 1);
      if (crc16(result.data) != result.footer) begin
        expect_count(C_RX_CRC, 1);
      end
      if (result.wc != core_cfg.rx_wc) begin
        expect_count(C_RX_LENGTH, 1);
      end
    end
    if (mismatches > 0 && !expect_fail_valid) begin
      expect_fail_valid      = 1'b1;
      expect_fail_line_known = rx_line_index_known;
      expect_fail_line       = rx_line_index;
      expect_fail_word       = first_word;
      expect_fail_rx         = first_rx;
      expect_fail_exp        = first_exp;
    end
    rx_line_index++;
  endfunction

  // ===========================================================================
  // Transmit monitor and checker
  // ===========================================================================

  tx_observed tx_current;
  tx_frame    tx_frames[$];
  int         tx_frame_number;
  longint     tx_last_end;
  int         tx_last_gap;
  longint     tx_payload_first[$];
  longint     tx_payload_last[$];

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || !outputs_live) begin
      tx_current = null;
    end else if (tx_valid !== 4'b0000) begin
      if (tx_current == null) begin
        tx_current             = new();
        tx_current.mask        = tx_valid;
        tx_current.start_cycle = clk_cycle;
      end else if (tx_valid !== tx_current.mask) begin
        fail($sformatf("tx_valid %b within a burst that started as %b", tx_valid, tx_current.mask));
      end
      tx_current.word.push_back(tx_data);
    end else if (tx_current != null) begin
      tx_current.end_cycle = clk_cycle - 1;
      tx_check_burst(tx_current);
      tx_current = null;
    end
  end

  function automatic void tx_reset_seen();
    tx_frames.delete();
    tx_frame_number = 0;
    tx_last_end     = -1;
    tx_current      = null;
  endfunction

  function automatic string burst_difference(lane_burst expected, tx_observed seen);
    if (seen.mask != expected.valid_mask()) begin
      return $sformatf("tx_valid %b, expected %b", seen.mask, expected.valid_mask());
    end
    for (int i = 0; i < expected.word.size() && i < seen.word.size(); i++) begin
      if (seen.word[i] !== expected.word[i]) begin
        return $sformatf("word %0d of %0d is %016h, expected %016h", i, expected.word.size(), seen.word[i], expected.word[i]);
      end
    end
    if (seen.word.size() != expected.word.size()) begin
      return $sformatf("%0d words, expected %0d", seen.word.size(), expected.word.size());
    end
    return "";
  endfunction

  // The expected burst for a frame position under one configuration
  function automatic lane_burst tx_expected_burst(config_t cfg, int index, int number, bit short_vc_zero,
                                                  output bit is_line, output bit no_line);
    csi2_packet packet;
    is_line = 1'b0;
    no_line = 1'b0;
    if (index == 0) begin
      packet = short_packet(short_vc_zero ? 2'd0 : cfg.vc, DT_FRAME_START, number[15:0]);
    end else if (index <= cfg.lines) begin
      is_line = 1'b1;
      if (fill_done[1].size() == 0) begin
        no_line = 1'b1;
        return null;
      end
      packet = long_packet(cfg.vc, cfg.dt, words_to_bytes(fill_done[1][0].word, cfg.tx_wc));
    end else begin
      packet = short_packet(short_vc_zero ? 2'd0 : cfg.vc, DT_FRAME_END, number[15:0]);
    end
    return make_burst(packet, cfg.cphy);
  endfunction

  function automatic void tx_check_burst(tx_observed seen);
    tx_frame   frame;
    config_t   candidate [$];
    string     difference;
    bit        matched;
    config_t   used;
    lane_burst expected;
    bit        is_line;
    bit        no_line;

    if (tx_frames.size() == 0) begin
      fail($sformatf("burst of %0d words on tx_valid %b with no frame started", seen.word.size(), seen.mask));
      return;
    end
    frame = tx_frames[0];
    if (frame.stop_cycle >= 0 && seen.start_cycle > frame.stop_cycle) begin
      fail($sformatf("burst %0d of frame %0d started at cycle %0d, after TX_EN was cleared at cycle %0d",
                     frame.burst_index, frame.number, seen.start_cycle, frame.stop_cycle));
    end

    // Configurations this burst may use
    if (frame.either) begin
      candidate = '{frame.cfg, frame.other};
    end else if (frame.switched) begin
      candidate = '{frame.other};
    end else if (frame.switch_start >= 0 && seen.start_cycle >= frame.switch_start) begin
      if (frame.switch_end >= 0 && seen.start_cycle > frame.switch_end) begin
        candidate = '{frame.other};
      end else begin
        candidate = '{frame.cfg, frame.other};
      end
    end else begin
      candidate = '{frame.cfg};
    end

    matched    = 1'b0;
    difference = "";
    foreach (candidate[c]) begin
      for (int vc_zero = 0; vc_zero < 2 && !matched; vc_zero++) begin
        string this_difference;
        expected = tx_expected_burst(candidate[c], frame.burst_index, frame.number, vc_zero[0], is_line, no_line);
        if (no_line) begin
          this_difference = "a long packet was sent with no complete stimulus line";
        end else begin
          this_difference = burst_difference(expected, seen);
        end
        if (this_difference == "") begin
          matched = 1'b1;
          used    = candidate[c];
        end else if (difference == "") begin
          difference = this_difference;
        end
        if (frame.burst_index != 0 && frame.burst_index <= candidate[c].lines) begin
          break;
        end
      end
      if (matched) begin
        break;
      end
    end

    if (!matched) begin
      fail($sformatf("frame %0d burst %0d at cycle %0d: %s", frame.number, frame.burst_index, seen.start_cycle,
                     difference));
      used     = candidate[0];
      expected = tx_expected_burst(used, frame.burst_index, frame.number, 1'b0, is_line, no_line);
    end

    // Blanking after the previous burst
    if (tx_last_end >= 0 && seen.start_cycle - tx_last_end - 1 < tx_last_gap) begin
      fail($sformatf("gap of %0d cycles before burst %0d of frame %0d, at least %0d expected",
                     seen.start_cycle - tx_last_end - 1, frame.burst_index, frame.number, tx_last_gap));
    end
    tx_last_end = seen.end_cycle;
    tx_last_gap = (used.hblank < 8) ? 8 : used.hblank;

    if (frame.either && matched) begin
      frame.cfg    = used;
      frame.either = 1'b0;
    end
    if (frame.switch_start >= 0 && matched && used == frame.other && frame.other != frame.cfg) begin
      frame.switched = 1'b1;
    end

    if (is_line) begin
      if (fill_done[1].size() > 0) begin
        void'(fill_done[1].pop_front());
      end
      expect_count(C_TX_LINES, 1);
      if (expected != null) begin
        tx_payload_first.push_back(seen.start_cycle + expected.payload_first);
        tx_payload_last.push_back(seen.start_cycle + expected.payload_last);
      end
    end
    frame.burst_index++;
    if (frame.burst_index > used.lines + 1) begin
      expect_count(C_TX_FRAMES, 1);
      irq_lo[IRQ_TX_FRAME] = 1'b1;
      irq_hi[IRQ_TX_FRAME] = 1'b1;
      void'(tx_frames.pop_front());
    end
  endfunction

  // Registers a frame that TX_START is about to start
  function automatic tx_frame tx_expect(config_t cfg);
    tx_frame frame;
    frame              = new();
    frame.cfg          = cfg;
    frame.other        = cfg;
    frame.either       = 1'b0;
    frame.switch_start = -1;
    frame.switch_end   = -1;
    frame.switched     = 1'b0;
    frame.stop_cycle   = -1;
    tx_frame_number++;
    frame.number       = tx_frame_number;
    frame.burst_index  = 0;
    tx_frames.push_back(frame);
    return frame;
  endfunction

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  int ahb_waits;

  function automatic bit is_register(bit [11:0] address);
    case (address & 12'hFFC)
      REG_ID, REG_CTRL, REG_TX_PACKET, REG_TX_FRAME, REG_TX_BLANK, REG_RX_PACKET, REG_IRQ_ENABLE,
      REG_IRQ_STATUS, REG_CMD, REG_STATUS                                                        : return 1'b1;
      default : return (address & 12'hFFC) >= 12'h040 && (address & 12'hFFC) <= 12'h070 &&
                       (address & 12'hFFC) != 12'h05C;
    endcase
  endfunction

  function automatic void ahb_idle();
    ahb_next.sel   = 1'b0;
    ahb_next.trans = 2'b00;
    ahb_next.write = 1'b0;
    -> drive_inputs;
  endfunction

  // ===========================================================================
  // Configuration and status
  // ===========================================================================

  function automatic config_t make_config(bit cphy, bit [5:0] dt, int wc, int lines, int hblank = 8,
                                          bit [1:0] vc = 2'd0);
    config_t cfg;
    cfg.cphy   = cphy;
    cfg.rx_en  = 1'b1;
    cfg.tx_en  = 1'b1;
    cfg.vc     = vc;
    cfg.dt     = dt;
    cfg.tx_wc  = wc[15:0];
    cfg.lines  = lines[15:0];
    cfg.hblank = hblank[15:0];
    cfg.rx_wc  = wc[15:0];
    return cfg;
  endfunction

  function automatic bit [31:0] ctrl_of(config_t cfg);
    return {26'h0, cfg.vc, 1'b0, cfg.tx_en, cfg.rx_en, cfg.cphy};
  endfunction

  function automatic void compare_status(status_view view, string what);
    for (int i = 0; i < COUNTERS; i++) begin
      if (view.counter[i] < expect_lo[i] || view.counter[i] > expect_hi[i]) begin
        if (expect_lo[i] == expect_hi[i]) begin
          fail($sformatf("%s: %s is %0d, expected %0d", what, COUNTER_NAME[i], view.counter[i], expect_lo[i]));
        end else begin
          fail($sformatf("%s: %s is %0d, expected %0d to %0d", what, COUNTER_NAME[i], view.counter[i],
                         expect_lo[i], expect_hi[i]));
        end
      end
    end
    if (!expect_fail_valid) begin
      if (view.fail_position != 0 || view.fail_rx != 0 || view.fail_exp != 0) begin
        fail($sformatf("%s: FAIL registers %08h %016h %016h with no mismatch", what, view.fail_position,
                       view.fail_rx, view.fail_exp));
      end
    end else begin
      if (view.fail_position[31] !== 1'b1 || view.fail_position[25:16] != expect_fail_word[9:0] ||
          (expect_fail_line_known && view.fail_position[15:0] != expect_fail_line[15:0])) begin
        fail($sformatf("%s: FAIL_POSITION %08h, expected valid, word %0d, line %0d (line %0s)", what,
                       view.fail_position, expect_fail_word, expect_fail_line, expect_fail_line_known ? "known" : "any"));
      end
      if (view.fail_rx !== expect_fail_rx || view.fail_exp !== expect_fail_exp) begin
        fail($sformatf("%s: FAIL words received %016h expected %016h, should be %016h and %016h", what,
                       view.fail_rx, view.fail_exp, expect_fail_rx, expect_fail_exp));
      end
    end
  endfunction

  // ===========================================================================
  // Test data
  // ===========================================================================

  function automatic word_q_t random_words(int count);
    word_q_t words;
    repeat (count) begin
      words.push_back({$urandom(), $urandom()});
    end
    return words;
  endfunction

  function automatic byte_q_t random_bytes(int count);
    byte_q_t bytes;
    repeat (count) begin
      bytes.push_back($urandom_range(255));
    end
    return bytes;
  endfunction

  // 24-bit BMP, bottom-up rows of BGR pixels padded to four bytes (Reading
  // BMP bitmap image files with TEXTIO, sections on the file format and on
  // reading the pixel data). Returns the rows top first.
  function automatic image_case read_bmp(string path);
    image_case image;
    byte_q_t   rows [$];
    int        handle;
    int        width;
    int        height;
    int        padding;
    int        header [54];

    image      = new();
    image.name = path;
    image.dt   = DT_RGB888;
    handle     = $fopen(path, "rb");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return image;
    end
    for (int i = 0; i < 54; i++) begin
      header[i] = $fgetc(handle);
    end
    width  = header[18] | (header[19] << 8) | (header[20] << 16) | (header[21] << 24);
    height = header[22] | (header[23] << 8) | (header[24] << 16) | (header[25] << 24);
    if (header[0] != "B" || header[1] != "M" || header[10] != 54 || header[14] != 40 || header[26] != 1 ||
        header[28] != 24 || width <= 0 || height <= 0 || height > 32) begin
      fail($sformatf("%s is not a 24-bit BMP of up to 32 rows", path));
      $fclose(handle);
      return image;
    end
    padding = (4 - (width * 3) % 4) % 4;
    for (int row = 0; row < height; row++) begin
      byte_q_t bytes;
      for (int i = 0; i < width * 3; i++) begin
        bytes.push_back($fgetc(handle));
      end
      for (int i = 0; i < padding; i++) begin
        void'($fgetc(handle));
      end
      rows.push_front(bytes);
    end
    if ($fgetc(handle) != -1) begin
      fail($sformatf("%s is longer than its header says", path));
    end
    $fclose(handle);
    image.line = rows;
    return image;
  endfunction

  // Headerless RAW16, big-endian in the file (Reading a 100 x 100 16-bit
  // ENVI image binary file in VHDL, section on byte order). On the link each
  // pixel goes low byte first.
  function automatic image_case read_raw16(string path, int width, int height);
    image_case image;
    int        handle;
    image      = new();
    image.name = path;
    image.dt   = DT_RAW16;
    handle     = $fopen(path, "rb");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return image;
    end
    for (int row = 0; row < height; row++) begin
      byte_q_t bytes;
      for (int i = 0; i < width; i++) begin
        int high;
        int low;
        high = $fgetc(handle);
        low  = $fgetc(handle);
        if (low < 0) begin
          fail($sformatf("%s ends early", path));
          $fclose(handle);
          return image;
        end
        bytes.push_back(low[7:0]);
        bytes.push_back(high[7:0]);
      end
      image.line.push_back(bytes);
    end
    if ($fgetc(handle) != -1) begin
      fail($sformatf("%s is longer than %0d x %0d pixels", path, width, height));
    end
    $fclose(handle);
    return image;
  endfunction


  // ===========================================================================
  // Run helpers
  // ===========================================================================

  function automatic config_t reset_config();
    config_t cfg;
    cfg        = '0;
    cfg.dt     = 6'h24;
    cfg.tx_wc  = 16'h1680;
    cfg.lines  = 16'd1;
    cfg.hblank = 16'd8;
    cfg.rx_wc  = 16'h1680;
    return cfg;
  endfunction

  function automatic int line_figure(longint first, longint last, int overhead);
    longint span;
    span = last - first + 1 - 31 * overhead;
    return (span + 31) / 32;
  endfunction

  function automatic void load_cases(ref image_case cases [$]);
    cases.push_back(read_bmp("tests/cases/rgb_0001x03.bmp"));
    cases.push_back(read_bmp("tests/cases/rgb_0033x07.bmp"));
    cases.push_back(read_raw16("tests/cases/raw16_0005x03.raw", 5, 3));
    cases.push_back(read_bmp("tests/cases/rgb_0682x05.bmp"));
    cases.push_back(read_raw16("tests/cases/raw16_0640x04.raw", 640, 4));
    cases.push_back(read_bmp("tests/cases/rgb_1366x04.bmp"));
    cases.push_back(read_bmp("tests/cases/rgb_2730x02.bmp"));
    cases.push_back(read_raw16("tests/cases/raw16_4096x02.raw", 4096, 2));
  endfunction

  // The status registers that the expected counters predict
  function automatic status_view predicted_status();
    status_view view;
    view     = new();
    view.raw = '{{expect_lo[C_RX_FRAMES][15:0], expect_lo[C_RX_LINES][15:0]},
                 {expect_lo[C_RX_MISSING][15:0], expect_lo[C_RX_MISMATCH][15:0]},
                 {expect_lo[C_RX_HEADER][15:0], expect_lo[C_RX_ECC][15:0]},
                 {expect_lo[C_RX_LENGTH][15:0], expect_lo[C_RX_CRC][15:0]},
                 {expect_lo[C_RX_CODE][15:0], expect_lo[C_RX_OVERRUNS][15:0]},
                 {expect_lo[C_TX_FRAMES][15:0], expect_lo[C_TX_LINES][15:0]},
                 {14'h0, expect_lo[C_STIM_OVERFLOW][0], expect_lo[C_EXP_OVERFLOW][0], expect_lo[C_TX_STALLS][15:0]},
                 expect_fail_valid ? {1'b1, 5'h0, expect_fail_word[9:0], expect_fail_line[15:0]} : 32'h0,
                 expect_fail_valid ? expect_fail_rx[31:0] : 32'h0,
                 expect_fail_valid ? expect_fail_rx[63:32] : 32'h0,
                 expect_fail_valid ? expect_fail_exp[31:0] : 32'h0,
                 expect_fail_valid ? expect_fail_exp[63:32] : 32'h0};
    return view;
  endfunction

  function automatic bit same_status(status_view a, status_view b);
    if (a.raw.size() != b.raw.size()) begin
      return 1'b0;
    end
    foreach (a.raw[i]) begin
      if (a.raw[i] != b.raw[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit zero_status(status_view a);
    foreach (a.raw[i]) begin
      if (a.raw[i] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A transfer that rst_n met: ERROR once the slave can see the reset, OKAY
  // only if the transfer ended within a synchronizer's reach of it
  function automatic void judge_core_response(string what, int response, realtime asserted, realtime ended);
    if (response == RESP_OKAY && ended - asserted > 4 * HCLK_PERIOD_NS) begin
      fail($sformatf("%s: OKAY %0.1f ns after rst_n fell", what, ended - asserted));
    end
    if (response == RESP_ERROR && asserted > ended) begin
      fail($sformatf("%s: ERROR although rst_n fell after the transfer", what));
    end
    if (response == RESP_ABANDONED) begin
      fail($sformatf("%s: transfer never completed", what));
    end
  endfunction

  // ===========================================================================
  // Steps and runs
  // ===========================================================================

  // Methods of a class are compiled one by one, where tasks of the module
  // would all be inlined into the process that calls them.
  class bench_runs;

    // =========================================================================
    // Steps
    // =========================================================================

    task clk_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task hclk_cycles(int count);
      repeat (count) @(posedge hclk);
    endtask

    // rst_n is held for exactly the minimum length. hresetn is released just
    // after an hclk edge, as the fabric releases it, once the minimum has passed.
    task pulse_reset(int kind, real length_ns = RESET_MIN_NS);
      realtime start;
      start = $realtime;
      note($sformatf("%s asserted for %0.3f ns", reset_name(kind), length_ns));
      set_resets(kind == RESET_BUS ? rst_n_next : 1'b0, kind == RESET_CORE ? hresetn_next : 1'b0);
      if (kind != RESET_BUS) begin
        #(length_ns);
        set_resets(1'b1, hresetn_next);
      end
      if (kind != RESET_CORE) begin
        do begin
          @(posedge hclk);
        end while ($realtime + 1.0 - start < length_ns - 0.001);
        #1.0;
        set_resets(rst_n_next, 1'b1);
      end
    endtask

    // Right after rst_n rises: STATUS.CORE_RESET reads 0 from the sixth hclk
    // edge on and stays 0. The read data is taken in the address phase, so a
    // read that completes at edge 7 or later must show it.
    task status_after_core_reset(string what);
      bit [31:0] value;
      bit        cleared;
      int        edge_count;
      cleared = 1'b0;
      for (int i = 0; i < 8; i++) begin
        reg_read(REG_STATUS, value);
        #0.5;
        edge_count = core_release_edges;
        note($sformatf("%s: CORE_RESET %0d at hclk edge %0d", what, value[0], edge_count));
        if (value[0] && (cleared || edge_count >= 7)) begin
          fail($sformatf("%s: STATUS.CORE_RESET is 1 in a read that ended %0d hclk edges after rst_n", what,
                         edge_count));
        end
        cleared = cleared | !value[0];
      end
    endtask

    // A command taken at the sixth hclk edge after rst_n rises gets OKAY
    task command_after_core_reset(string what, bit [3:0] bits);
      int response;
      do begin
        @(posedge hclk);
        #0.5;
      end while (core_release_edges < 5);
      command(bits, response);
      if (response != RESP_OKAY) begin
        fail($sformatf("%s: command %04b taken at hclk edge 6 after rst_n got %s", what, bits,
                       response_name(response)));
      end
    endtask

    task wait_line(fill_line line, int margin = 12);
      int waited;
      waited = 0;
      while (line.state == LINE_QUEUED && waited < 40000) begin
        @(posedge clk);
        waited++;
      end
      if (line.state != LINE_ACCEPTED) begin
        fail($sformatf("fill of %s (%0d words) was not taken", line.name, line.word.size()));
      end
      clk_cycles(margin);
    endtask

    task wait_fills_idle();
      int waited;
      waited = 0;
      while ((fill_queue[0].size() > 0 || fill_active[0] != null || fill_queue[1].size() > 0 || fill_active[1] != null)
             && waited < 40000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 40000) begin
        fail("fill streams did not drain");
      end
    endtask

    task wait_rx_idle(int settle = 80);
      int waited;
      waited = 0;
      while (cap_queue.size() > 0 && waited < 200000) begin
        @(posedge clk);
        waited++;
      end
      clk_cycles(settle);
    endtask

    task wait_tx_done(int limit = 200000);
      int waited;
      waited = 0;
      while (tx_frames.size() > 0 && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (tx_frames.size() > 0) begin
        fail($sformatf("frame %0d not sent completely (%0d bursts seen of it)", tx_frames[0].number,
                       tx_frames[0].burst_index));
        tx_frames.delete();
      end
      clk_cycles(16);
    endtask

    // One transfer. Byte and halfword data must sit on their lanes already.
    task ahb_transfer(input bit write, input bit [11:0] address, input bit [2:0] size,
                                input bit [31:0] data, output bit [31:0] rdata, output int response);
      bit      error_first;
      int      waits;
      realtime address_edge;

      response = RESP_OKAY;
      rdata    = '0;
      ahb_address(1'b1, 2'b10, address, write, size);

      // Address phase
      do begin
        @(posedge hclk);
        if (hresetn !== 1'b1) begin
          ahb_idle();
          response = RESP_ABANDONED;
          return;
        end
      end while (hready !== 1'b1);
      address_edge = $realtime;

      // Data phase
      ahb_idle();
      if (write) begin
        ahb_data(data);
      end
      error_first = 1'b0;
      waits       = 0;
      forever begin
        @(posedge hclk);
        if (hresetn !== 1'b1) begin
          response = RESP_ABANDONED;
          break;
        end
        if (hreadyout === 1'b0 && hresp === 1'b1) begin
          if (error_first) begin
            fail($sformatf("ERROR response to 0x%03h longer than two cycles", address));
          end
          error_first = 1'b1;
        end else if (hreadyout === 1'b1) begin
          if (hresp === 1'b1 && !error_first) begin
            fail($sformatf("one-cycle ERROR response to 0x%03h", address));
          end
          if (hresp !== 1'b1 && error_first) begin
            fail($sformatf("ERROR response to 0x%03h ended with OKAY", address));
          end
          response = (hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
          rdata    = hrdata;
          break;
        end else if (hreadyout !== 1'b0 || hresp !== 1'b0) begin
          fail($sformatf("hreadyout %b hresp %b in the data phase of 0x%03h", hreadyout, hresp, address));
        end
        waits++;
        if (waits > 4000) begin
          fail($sformatf("transfer to 0x%03h never completed", address));
          response = RESP_ABANDONED;
          break;
        end
      end
      ahb_waits = waits;

      if (response != RESP_ABANDONED) begin
        check_core_reset(write, address, size, data, rdata, response, address_edge, $realtime);
      end

      // Wait states: none for the registers, at least one for a CMD write
      if (response != RESP_ABANDONED) begin
        if (write && address[11:2] == REG_CMD[11:2] && waits == 0) begin
          fail($sformatf("CMD write of %08h completed with no wait state", data));
        end
        if (address[11:2] != REG_CMD[11:2] && is_register(address) && waits != 0) begin
          fail($sformatf("%s of 0x%03h took %0d wait states", write ? "write" : "read", address, waits));
        end
      end
    endtask

    // A STATUS read returns CORE_RESET as it stands in the address phase. A
    // command gets ERROR while CORE_RESET is 1 in its data phase, or once it
    // turns 1 there, and is taken while it is 0.
    function void check_core_reset(bit write, bit [11:0] address, bit [2:0] size, bit [31:0] data,
                                   bit [31:0] rdata, int response, realtime address_edge,
                                   realtime completion_edge);
      bit lane_zero;
      lane_zero = (size == 3'b010) || (size == 3'b001 && !address[1]) || (size == 3'b000 && address[1:0] == 2'b00);
      if (!write && address[11:2] == REG_STATUS[11:2]) begin
        int expected;
        expected = core_reset_expected(hclk_edge_before(address_edge));
        if (expected >= 0 && rdata[0] !== expected[0]) begin
          fail($sformatf("STATUS.CORE_RESET read as %0d in an address phase ending at %0.3f ns, where it is %0d",
                         rdata[0], address_edge, expected));
        end
      end
      if (write && address[11:2] == REG_CMD[11:2] && lane_zero && data[3:0] != 4'h0) begin
        if (response == RESP_OKAY && core_reset_expected(address_edge) == 1) begin
          fail($sformatf("CMD write of %01h at %0.3f ns got OKAY with CORE_RESET 1 in its data phase", data[3:0],
                         address_edge));
        end
        if (response == RESP_ERROR) begin
          bit reset_seen;
          reset_seen = 1'b0;
          foreach (hclk_edge_log[i]) begin
            if (hclk_edge_log[i] >= address_edge - 0.001 && hclk_edge_log[i] < completion_edge - 0.001 &&
                core_reset_expected(hclk_edge_log[i]) != 0) begin
              reset_seen = 1'b1;
            end
          end
          if (!reset_seen) begin
            fail($sformatf("CMD write of %01h at %0.3f ns got ERROR with CORE_RESET 0 in all of its data phase",
                           data[3:0], address_edge));
          end
        end
      end
    endfunction

    task reg_write(bit [11:0] address, bit [31:0] value, int expected = RESP_OKAY);
      bit [31:0] unused;
      int        response;
      ahb_transfer(1'b1, address, 3'b010, value, unused, response);
      if (response != expected) begin
        fail($sformatf("write of %08h to 0x%03h got %s, expected %s", value, address,
                       response_name(response), response_name(expected)));
      end
      if (address == REG_IRQ_ENABLE && response == RESP_OKAY) begin
        irq_enable_shadow = value[2:0];
      end
    endtask

    task reg_read(bit [11:0] address, output bit [31:0] value);
      int response;
      ahb_transfer(1'b0, address, 3'b010, 32'h0, value, response);
      if (response != RESP_OKAY) begin
        fail($sformatf("read of 0x%03h got %s", address, response_name(response)));
      end
    endtask

    task reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFFFFFF);
      bit [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("0x%03h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
      end
    endtask

    // A write and a read of the same address back to back, the read's address
    // phase in the write's data phase, both without wait states
    task reg_write_then_read(input bit [11:0] address, input bit [31:0] data, output bit [31:0] value);
      ahb_address(1'b1, 2'b10, address, 1'b1);
      do begin
        @(posedge hclk);
      end while (hready !== 1'b1);
      ahb_address(1'b1, 2'b10, address, 1'b0);
      ahb_data(data);
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("write of 0x%03h: hreadyout %b hresp %b in its data phase", address, hreadyout, hresp));
      end
      ahb_idle();
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("read of 0x%03h: hreadyout %b hresp %b in its data phase", address, hreadyout, hresp));
      end
      value = hrdata;
    endtask

    // Back-to-back reads, each address phase in the previous data phase
    task reg_read_block(input bit [11:0] address [$], output bit [31:0] value [$]);
      value.delete();
      ahb_address(1'b1, 2'b10, address[0], 1'b0);
      do begin
        @(posedge hclk);
      end while (hready !== 1'b1 && hresetn === 1'b1);
      for (int i = 1; i <= address.size(); i++) begin
        if (i < address.size()) begin
          ahb_address(1'b1, 2'b10, address[i], 1'b0);
        end else begin
          ahb_idle();
        end
        do begin
          @(posedge hclk);
        end while (hreadyout !== 1'b1 && hresetn === 1'b1);
        if (hresp !== 1'b0) begin
          fail($sformatf("read of 0x%03h got hresp %b", address[i-1], hresp));
        end
        value.push_back(hrdata);
      end
    endtask

    task command(bit [3:0] bits, output int response);
      bit [31:0] unused;
      ahb_transfer(1'b1, REG_CMD, 3'b010, {28'h0, bits}, unused, response);
    endtask

    // A CMD write that starts no command: OKAY after exactly one wait state
    task command_none(bit [11:0] address, bit [2:0] size, bit [31:0] data);
      bit [31:0] unused;
      int        response;
      ahb_transfer(1'b1, address, size, data, unused, response);
      if (response != RESP_OKAY || ahb_waits != 1) begin
        fail($sformatf("CMD write of %08h at 0x%03h, size %0d, got %s after %0d wait states", data, address, size,
                       response_name(response), ahb_waits));
      end
    endtask

    task command_ok(bit [3:0] bits);
      int response;
      command(bits, response);
      if (response != RESP_OKAY) begin
        fail($sformatf("command %04b got %s", bits, response_name(response)));
      end
    endtask

    task write_config(config_t cfg);
      reg_write(REG_CTRL, ctrl_of(cfg));
      reg_write(REG_TX_PACKET, {cfg.tx_wc, 10'h0, cfg.dt});
      reg_write(REG_TX_FRAME, {16'h0, cfg.lines});
      reg_write(REG_TX_BLANK, {16'h0, cfg.hblank});
      reg_write(REG_RX_PACKET, {cfg.rx_wc, 16'h0});
    endtask

    task apply_config(config_t cfg);
      write_config(cfg);
      command_ok(CMD_APPLY);
      core_cfg = cfg;
    endtask

    task read_status(output status_view view);
      bit [11:0] address [$];
      bit [31:0] value [$];
      view    = new();
      address = '{12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058,
                  12'h060, 12'h064, 12'h068, 12'h06C, 12'h070};
      reg_read_block(address, value);
      view.raw                       = value;
      view.counter[C_RX_LINES]       = value[0][15:0];
      view.counter[C_RX_FRAMES]      = value[0][31:16];
      view.counter[C_RX_MISMATCH]    = value[1][15:0];
      view.counter[C_RX_MISSING]     = value[1][31:16];
      view.counter[C_RX_ECC]         = value[2][15:0];
      view.counter[C_RX_HEADER]      = value[2][31:16];
      view.counter[C_RX_CRC]         = value[3][15:0];
      view.counter[C_RX_LENGTH]      = value[3][31:16];
      view.counter[C_RX_OVERRUNS]    = value[4][15:0];
      view.counter[C_RX_CODE]        = value[4][31:16];
      view.counter[C_TX_LINES]       = value[5][15:0];
      view.counter[C_TX_FRAMES]      = value[5][31:16];
      view.counter[C_TX_STALLS]      = value[6][15:0];
      view.counter[C_EXP_OVERFLOW]   = value[6][16];
      view.counter[C_STIM_OVERFLOW]  = value[6][17];
      view.fail_position             = value[7];
      view.fail_rx                   = {value[9], value[8]};
      view.fail_exp                  = {value[11], value[10]};
    endtask

    task snapshot(bit clear, output status_view view);
      command_ok(clear ? (CMD_SNAPSHOT | CMD_CLEAR) : CMD_SNAPSHOT);
      read_status(view);
    endtask

    task check_irq(string what);
      bit [31:0] value;
      reg_read(REG_IRQ_STATUS, value);
      for (int b = 0; b < 3; b++) begin
        if (value[b] < irq_lo[b] || value[b] > irq_hi[b]) begin
          fail($sformatf("%s: IRQ_STATUS %03b, bit %0d expected %0d", what, value[2:0], b, irq_lo[b]));
        end
      end
      if (irq !== |(value[2:0] & irq_enable_shadow)) begin
        fail($sformatf("%s: irq %b with IRQ_STATUS %03b and IRQ_ENABLE %03b", what, irq, value[2:0], irq_enable_shadow));
      end
      reg_write(REG_IRQ_STATUS, 32'h7);
      irq_lo = '0;
      irq_hi = '0;
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7);
    endtask

    task wait_quiet();
      wait_fills_idle();
      wait_rx_idle(80);
      wait_tx_done();
    endtask

    // Snapshot and compare every counter, flag and FAIL register
    task check_point(string what, bit clear = 1'b1, output status_view view);
      wait_quiet();
      snapshot(clear, view);
      compare_status(view, what);
      hclk_cycles(8);
      check_irq(what);
      note($sformatf("checked %s", what));
      if (clear) begin
        expect_counters_cleared();
      end
    endtask

    task check(string what);
      status_view view;
      check_point(what, 1'b1, view);
    endtask

    // Starts a frame with TX_START and registers what it must send
    task tx_start(config_t cfg);
      tx_frame frame;
      int      response;
      frame = tx_expect(cfg);
      command(CMD_TX_START, response);
      if (response != RESP_OKAY) begin
        fail($sformatf("TX_START got %s", response_name(response)));
      end
    endtask

    // Sends one receive frame from lines already queued on the expected fill,
    // each packet after its line has been taken
    task rx_frame(byte_q_t lines [$], fill_line fills [$], int delays [$], bit [5:0] dt, int number = 1);
      rx_short(DT_FRAME_START, number[15:0]);
      foreach (lines[i]) begin
        int delay [4];
        if (fills.size() > i) begin
          wait_line(fills[i]);
        end
        for (int k = 0; k < 4; k++) begin
          delay[k] = delays.size() > 0 ? delays[(4 * i + k) % delays.size()] : 0;
        end
        rx_send(make_burst(long_packet(core_cfg.vc, dt, lines[i]), core_cfg.cphy), delay);
      end
      rx_short(DT_FRAME_END, number[15:0]);
    endtask

    // Both resets together at the start of every run
    task start_up();
      ahb_next        = '0;
      ahb_next.size   = 3'b010;
      clk_counting    = 1'b0;
      errors          = 0;
      outputs_live    = 1'b0;
      finished        = 1'b0;
      irq_enable_shadow = '0;
      irq_lo          = '0;
      irq_hi          = '0;
      for (int s = 0; s < 2; s++) begin
        fill_active[s]      = null;
        fill_index[s]       = 0;
        fill_gap[s]         = 0;
        fill_accepted[s]    = 0;
        fill_queue[s].delete();
        fill_done[s].delete();
      end
      cap_queue.delete();
      cap_records.delete();
      no_lag    = '{0, 0, 0, 0};
      reset_cfg = reset_config();
      core_reset_seen();
      tx_last_gap = 8;
      core_reset_edges = 0;
      bus_reset_edges  = 0;

      @(posedge clk);
      clk_counting = 1'b1;
      #(RESET_MIN_NS);
      @(posedge hclk);
      #1.0;
      set_resets(1'b1, 1'b1);
      hclk_cycles(6);
      outputs_live = 1'b1;
    endtask

    // =========================================================================
    // Run: workload
    // =========================================================================

    task test_workload();
      image_case  image;
      fill_line   fills [$];
      status_view view;

      image = read_bmp("tests/cases/rgb_1920x32.bmp");
      if (image.line.size() != 32 || image.line[0].size() != 5760) begin
        fail("workload image is not 32 lines of 1,920 pixels");
        return;
      end

      for (int cphy = 0; cphy < 2; cphy++) begin
        config_t cfg;
        int      overhead;
        string   name;
        bit      clean;
        int      tx_figure;
        int      rx_figure;
        int      taken;

        name     = cphy ? "cphy" : "dphy";
        overhead = cphy ? 13 : 11;
        phase    = {name, " workload"};
        cfg      = make_config(cphy[0], DT_RGB888, 5760, 32, 8);
        apply_config(cfg);
        check({name, " before workload"});

        // Both buffers of each stream full before the frame starts
        fills.delete();
        taken = fill_accepted[1];
        foreach (image.line[i]) begin
          void'(stim_push(bytes_to_words(image.line[i]), $sformatf("stimulus line %0d", i)));
          fills.push_back(exp_push(bytes_to_words(image.line[i]), $sformatf("expected line %0d", i)));
        end
        wait_line(fills[1], 4);
        while (fill_accepted[1] < taken + 2) begin
          @(posedge clk);
        end

        tx_payload_first.delete();
        tx_payload_last.delete();
        cap_payload_first.delete();
        cap_payload_last.delete();
        tx_start(cfg);

        // Back-to-back lines at HBLANK = 8, the fill running alongside
        rx_short(DT_FRAME_START, 16'd1);
        foreach (image.line[i]) begin
          rx_send(make_burst(long_packet(cfg.vc, DT_RGB888, image.line[i]), cfg.cphy), no_lag, 8);
        end
        rx_short(DT_FRAME_END, 16'd1);

        wait_tx_done();
        check_point({name, " workload"}, 1'b1, view);

        clean = view.counter[C_RX_LINES] == 32 && view.counter[C_RX_MISMATCH] == 0 && view.counter[C_RX_CRC] == 0 &&
                view.counter[C_RX_OVERRUNS] == 0 && view.counter[C_RX_MISSING] == 0 &&
                view.counter[C_RX_LENGTH] == 0 && view.counter[C_RX_HEADER] == 0;

        if (tx_payload_first.size() != 32 || tx_payload_last.size() != 32) begin
          fail($sformatf("%0d transmit lines timed, 32 expected", tx_payload_first.size()));
        end else begin
          tx_figure = line_figure(tx_payload_first[0], tx_payload_last[31], overhead);
          $display("FIGURE tx_%s_line_cycles %0d", name, tx_figure);
          if (tx_figure > (cphy ? 960 : 720)) begin
            fail($sformatf("tx_%s_line_cycles %0d over its bound", name, tx_figure));
          end
        end

        if (!clean) begin
          fail($sformatf("receive workload not clean, so rx_%s_line_cycles is not printed", name));
        end else if (cap_payload_first.size() != 32 || cap_payload_last.size() != 32) begin
          fail("receive payload marks lost");
        end else begin
          rx_figure = line_figure(cap_payload_first[0], cap_payload_last[31], overhead);
          $display("FIGURE rx_%s_line_cycles %0d", name, rx_figure);
          if (rx_figure > (cphy ? 960 : 720)) begin
            fail($sformatf("rx_%s_line_cycles %0d over its bound", name, rx_figure));
          end
        end
        if (view.counter[C_TX_STALLS] != 0) begin
          fail($sformatf("%0d transmit stalls in the %s workload", view.counter[C_TX_STALLS], name));
        end
      end
    endtask

    // =========================================================================
    // Runs: D-PHY and C-PHY frames from the cases
    // =========================================================================

    task test_frames(bit cphy);
      image_case cases [$];
      int        delays [$];
      int        hblank [8] = '{0, 8, 21, 3, 8, 9, 8, 12};
      int        lengths [10] = '{1, 4, 5, 7, 11, 15, 17, 23, 29, 47};

      // Lane lags in bits (D-PHY) or symbols (C-PHY), four per line
      if (!cphy) begin
        delays = '{0, 0, 0, 0,   7, 7, 7, 7,   8, 8, 8, 8,   15, 15, 15, 15,
                   0, 8, 16, 24,  24, 16, 8, 0,  15, 0, 7, 8,  3, 19, 35, 50};
      end else begin
        delays = '{0, 1, 2, 0,   1, 2, 3, 0,   2, 3, 4, 0,   3, 4, 5, 0,
                   4, 5, 6, 0,   5, 6, 0, 0,   6, 0, 1, 0,   0, 10, 20, 0};
      end

      load_cases(cases);
      foreach (cases[c]) begin
        config_t   cfg;
        fill_line  fills [$];
        string     what;
        status_view view;

        what  = $sformatf("%s %s", cphy ? "C-PHY" : "D-PHY", cases[c].name);
        phase = what;
        cfg   = make_config(cphy, cases[c].dt, cases[c].line[0].size(), cases[c].line.size(), hblank[c], c[1:0]);
        apply_config(cfg);

        fills.delete();
        foreach (cases[c].line[i]) begin
          void'(stim_push(bytes_to_words(cases[c].line[i]), $sformatf("%s stimulus %0d", cases[c].name, i)));
          fills.push_back(exp_push(bytes_to_words(cases[c].line[i]), $sformatf("%s expected %0d", cases[c].name, i)));
        end
        tx_start(cfg);

        // Frame with line start and end packets, which the checker ignores
        rx_short(DT_FRAME_START, 16'd7);
        foreach (cases[c].line[i]) begin
          int delay [4];
          wait_line(fills[i]);
          for (int k = 0; k < 4; k++) begin
            delay[k] = delays[(4 * (i + c)) % delays.size() + k];
          end
          if (c == 2) begin
            rx_short(DT_LINE_START, 16'(i));
          end
          rx_send(make_burst(long_packet(cfg.vc, cfg.dt, cases[c].line[i]), cphy), delay);
          if (c == 2) begin
            rx_short(DT_LINE_END, 16'(i));
          end
        end
        rx_short(DT_FRAME_END, 16'd7);

        wait_tx_done();
        check_point(what, 1'b1, view);
      end

      // Payload lengths that put the footer at every byte of a word, split
      // across two words included, with lane lags from the list above
      foreach (lengths[w]) begin
        config_t  cfg;
        byte_q_t  payload;
        fill_line line;
        int       delay [4];
        phase   = $sformatf("%s WC %0d", cphy ? "C-PHY" : "D-PHY", lengths[w]);
        cfg     = make_config(cphy, 6'h2A, lengths[w], 1, 8, w[1:0]);
        payload = random_bytes(lengths[w]);
        apply_config(cfg);
        void'(stim_push(bytes_to_words(payload)));
        line = exp_push(bytes_to_words(payload));
        tx_start(cfg);
        rx_short(DT_FRAME_START, 16'd8);
        wait_line(line);
        for (int k = 0; k < 4; k++) begin
          delay[k] = delays[(4 * w) % delays.size() + k];
        end
        rx_send(make_burst(long_packet(cfg.vc, cfg.dt, payload), cphy), delay);
        rx_short(DT_FRAME_END, 16'd8);
        wait_quiet();
      end
      check($sformatf("%s frames of every WC residue", cphy ? "C-PHY" : "D-PHY"));
    endtask

    // =========================================================================
    // Run: header, payload and code errors, missing and wrong-length lines
    // =========================================================================

    task test_errors();
      byte_q_t    payload;
      csi2_packet packet;
      lane_burst  burst;
      fill_line   line;
      config_t    cfg;
      bit [23:0]  fixed;

      // D-PHY header ECC
      phase = "D-PHY header ECC";
      cfg   = make_config(1'b0, 6'h2A, 16, 1);
      apply_config(cfg);
      rx_short(DT_FRAME_START, 16'd1);
      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        payload = random_bytes(16);
        line    = exp_push(bytes_to_words(payload));
        wait_line(line, 4);
        packet  = long_packet(2'd2, 6'h2A, payload);
        if (bit_index < 24) begin
          packet.header_flip = 24'd1 << bit_index;
        end else if (bit_index < 30) begin
          packet.ecc_flip = 8'd1 << (bit_index - 24);
        end else begin
          packet.ecc_flip = 8'hC0;
        end
        rx_packet(packet);
      end
      check("single header errors");

      // Double errors: the long ones still use up their lines
      begin
        int pairs [8] = '{0, 1,   8, 20,   3, 23,   12, 13};
        for (int p = 0; p < 4; p++) begin
          payload = random_bytes(16);
          line    = exp_push(bytes_to_words(payload));
          wait_line(line, 4);
          packet = long_packet(2'd0, 6'h2A, payload);
          packet.header_flip = (24'd1 << pairs[2*p]) | (24'd1 << pairs[2*p + 1]);
          if (ecc_check({packet.wc, packet.di} ^ packet.header_flip, {2'b00, ecc_parity({packet.wc, packet.di})}, fixed)
              != HEADER_BAD) begin
            fail($sformatf("bench: bits %0d and %0d are not a detected double error", pairs[2*p], pairs[2*p + 1]));
          end
          rx_packet(packet);
        end
        payload = random_bytes(16);
        line    = exp_push(bytes_to_words(payload));
        wait_line(line, 4);
        rx_packet(long_packet(2'd0, 6'h2A, payload));
        packet = short_packet(2'd0, DT_FRAME_END, 16'd1);
        packet.header_flip = 24'h000101;
        rx_packet(packet);
        packet = short_packet(2'd0, DT_FRAME_END, 16'd1);
        packet.ecc_flip = 8'h05;
        rx_packet(packet);
      end
      check("double header errors");
      test_short_bad_headers(1'b0);

      // Payload CRC
      phase = "D-PHY payload CRC";
      rx_short(DT_FRAME_START, 16'd2);
      payload = random_bytes(16);
      line    = exp_push(bytes_to_words(payload));
      wait_line(line, 4);
      packet = long_packet(2'd0, 6'h2A, payload);
      packet.footer = packet.footer ^ 16'h8000;
      rx_packet(packet);
      rx_short(DT_FRAME_END, 16'd2);
      check("D-PHY payload CRC error");

      test_line_errors(1'b0);

      // C-PHY header CRC
      phase = "C-PHY header CRC";
      cfg   = make_config(1'b1, 6'h2B, 30, 1);
      apply_config(cfg);
      rx_short(DT_FRAME_START, 16'd3);
      for (int e = 0; e < 5; e++) begin
        payload = random_bytes(30);
        line    = exp_push(bytes_to_words(payload));
        wait_line(line, 4);
        packet = long_packet(2'd1, 6'h2B, payload);
        case (e)
          0 : packet.crc_flip    = 16'h0001;
          1 : packet.crc_flip    = 16'h8000;
          2 : packet.header_flip = 24'h000010;
          3 : packet.header_flip = 24'h100000;
          default : packet.crc_flip = 16'h0000;
        endcase
        rx_packet(packet);
      end

      packet = short_packet(2'd1, DT_FRAME_END, 16'd3);
      packet.crc_flip = 16'h0100;
      rx_packet(packet);
      check("C-PHY header CRC errors");
      test_short_bad_headers(1'b1);

      // Code errors: symbol above 4, three flips, the pair (5,6), two trios at once
      phase = "C-PHY code errors";
      rx_short(DT_FRAME_START, 16'd4);
      for (int e = 0; e < 5; e++) begin
        payload = random_bytes(30);
        line    = exp_push(bytes_to_words(payload));
        wait_line(line, 4);
        burst = make_burst(long_packet(2'd1, 6'h2B, payload), 1'b1);
        case (e)
          0 : burst.word[4][8:6]   = 3'd5;
          1 : burst.word[5][41:21] = {3'd0, 3'd0, 3'd4, 3'd4, 3'd4, 3'd0, 3'd1};
          2 : burst.word[3][62:42] = {3'd4, 3'd4, 3'd0, 3'd2, 3'd0, 3'd1, 3'd0};
          3 : begin
            burst.word[6][20:18] = 3'd7;
            burst.word[6][59:57] = 3'd6;
          end
          default : burst.word[2][5:3] = 3'd5;
        endcase
        rx_send(burst, no_lag);
      end
      rx_short(DT_FRAME_END, 16'd4);
      check("C-PHY code errors");

      // Symbols 5, 6 and 7 at each position of each trio, one a word
      phase = "C-PHY invalid symbols";
      payload = random_bytes(400);
      line    = exp_push(bytes_to_words(payload));
      wait_line(line, 4);
      burst = make_burst(long_packet(2'd1, 6'h2B, payload), 1'b1);
      for (int e = 0; e < 63; e++) begin
        burst.word[3 + e][21*((e / 7) % 3) + 3*(e % 7) +: 3] = 3'(5 + e / 21);
      end
      rx_send(burst, no_lag);
      check("C-PHY symbols 5, 6 and 7 everywhere");

      // Payload CRC on C-PHY
      phase = "C-PHY payload CRC";
      payload = random_bytes(30);
      line    = exp_push(bytes_to_words(payload));
      wait_line(line, 4);
      packet = long_packet(2'd1, 6'h2B, payload);
      packet.footer = packet.footer ^ 16'h0001;
      rx_packet(packet);
      check("C-PHY payload CRC error");

      test_line_errors(1'b1);

      // RX_CODE_ERRORS stops at 0xFFFF: sixteen packets with a code error in
      // every trio word after the header, 4,098 each
      phase = "counter saturation";
      cfg   = make_config(1'b1, 6'h2B, 8190, 1);
      cfg.rx_wc = 8;
      apply_config(cfg);
      for (int p = 0; p < 16; p++) begin
        line = exp_push(random_words(1));
        wait_line(line, 4);
        burst = make_burst(long_packet(2'd0, 6'h2B, random_bytes(8190)), 1'b1);
        for (int m = 3; m < burst.word.size() - 1; m++) begin
          for (int t = 0; t < 3; t++) begin
            burst.word[m][21*t +: 3] = 3'd7;
          end
        end
        rx_send(burst, no_lag);
      end
      check("RX_CODE_ERRORS at 0xFFFF");
    endtask

    // Long packets of two merged words (1 to 6 bytes on D-PHY, 1 to 4 on
    // C-PHY) with an uncorrectable header, at lane offset 0 and at mixed
    // offsets. Each uses up a line of its own, filled with other bytes, so a
    // packet that was taken as short would leave the good line behind it to
    // meet the wrong buffer.
    task test_short_bad_headers(bit cphy);
      int         pairs [12] = '{0, 1,   8, 20,   3, 23,   12, 13,   5, 17,   2, 22};
      int         lags [2][4];
      string      name;
      config_t    cfg;
      byte_q_t    payload;
      fill_line   lines [2];
      csi2_packet packet;
      bit [23:0]  fixed;
      int         errors_before;

      name          = cphy ? "C-PHY" : "D-PHY";
      errors_before = errors;
      lags = cphy ? '{'{0, 0, 0, 0}, '{2, 5, 6, 0}} : '{'{0, 0, 0, 0}, '{9, 3, 15, 12}};
      cfg  = make_config(cphy, 6'h2A, 24, 1);
      apply_config(cfg);
      for (int offsets = 0; offsets < 2; offsets++) begin
        phase = $sformatf("%s bad headers of two words, lags %0d %0d %0d %0d", name, lags[offsets][0],
                          lags[offsets][1], lags[offsets][2], lags[offsets][3]);
        // A packet that took no line leaves one in a buffer, and the next
        // fill would wait for it to the end of the run
        for (int wc = 1; wc <= (cphy ? 4 : 6) && errors == errors_before; wc++) begin
          payload  = random_bytes(24);
          lines[0] = exp_push(random_words(3), $sformatf("line of the bad %0d-byte packet", wc));
          lines[1] = exp_push(bytes_to_words(payload), $sformatf("line after the bad %0d-byte packet", wc));
          wait_line(lines[1], 4);
          packet = long_packet(2'd0, 6'h2A, random_bytes(wc));
          if (cphy) begin
            packet.crc_flip = 16'h0001 << (wc + 3 * offsets);
          end else begin
            packet.header_flip = (24'd1 << pairs[2*(wc - 1)]) | (24'd1 << pairs[2*(wc - 1) + 1]);
            if (ecc_check({packet.wc, packet.di} ^ packet.header_flip, {2'b00, ecc_parity({packet.wc, packet.di})},
                          fixed) != HEADER_BAD) begin
              fail($sformatf("bench: header flip %06h is not a detected double error", packet.header_flip));
            end
          end
          rx_short(DT_FRAME_START, 16'(wc));
          rx_send(make_burst(packet, cphy), lags[offsets]);
          rx_send(make_burst(long_packet(2'd0, 6'h2A, payload), cphy), lags[offsets]);
          check($sformatf("%s, WC %0d", phase, wc));
        end
      end
    endtask

    // Late expected line, truncated and long lines
    task test_line_errors(bit cphy);
      config_t    cfg;
      byte_q_t    payload [6];
      fill_line   line;
      csi2_packet packet;
      lane_burst  burst;
      string      name;

      name  = cphy ? "C-PHY" : "D-PHY";
      phase = {name, " late line"};
      cfg   = make_config(cphy, 6'h2C, 64, 1);
      apply_config(cfg);
      foreach (payload[i]) begin
        payload[i] = random_bytes(64);
      end

      // Line 1 comes after its packet: counted missing, released unchecked, and
      // lines 2 and 3 still meet their own packets
      rx_short(DT_FRAME_START, 16'd5);
      line = exp_push(bytes_to_words(payload[0]));
      wait_line(line, 4);
      rx_packet(long_packet(2'd0, 6'h2C, payload[0]));
      wait_rx_idle(40);
      rx_send(make_burst(long_packet(2'd0, 6'h2C, payload[1]), cphy), no_lag, 8, 1'b0, 1'b1);
      wait_rx_idle(40);
      line = exp_push(bytes_to_words(payload[1]));
      wait_line(line, 4);
      line = exp_push(bytes_to_words(payload[2]));
      wait_line(line, 4);
      rx_packet(long_packet(2'd0, 6'h2C, payload[2]));
      line = exp_push(bytes_to_words(payload[3]));
      wait_line(line, 4);
      payload[4] = payload[3];
      payload[4][20] = payload[4][20] ^ 8'h01;
      rx_packet(long_packet(2'd0, 6'h2C, payload[4]));
      rx_short(DT_FRAME_END, 16'd5);
      check({name, " late expected line"});

      // Two packets without lines, a frame start between them: two lines are
      // owed, the next two buffers go unchecked, the third meets its packet
      phase = {name, " two lines owed"};
      rx_send(make_burst(long_packet(2'd0, 6'h2C, payload[1]), cphy), no_lag, 8, 1'b0, 1'b1);
      rx_short(DT_FRAME_START, 16'd6);
      rx_send(make_burst(long_packet(2'd0, 6'h2C, payload[2]), cphy), no_lag, 8, 1'b0, 1'b1);
      wait_rx_idle(40);
      for (int i = 1; i <= 3; i++) begin
        line = exp_push(bytes_to_words(payload[i]));
        wait_line(line, 4);
      end
      rx_packet(long_packet(2'd0, 6'h2C, payload[3]));
      rx_short(DT_FRAME_END, 16'd6);
      check({name, " two lines owed"});

      // Truncated: the burst ends before its footer
      phase = {name, " truncated line"};
      line  = exp_push(bytes_to_words(payload[5]));
      wait_line(line, 4);
      burst = make_burst(long_packet(2'd0, 6'h2C, payload[5]), cphy);
      while (burst.word.size() > (cphy ? 7 : 5)) begin
        void'(burst.word.pop_back());
      end
      rx_send(burst, no_lag);
      wait_rx_idle(40);
      line = exp_push(bytes_to_words(payload[0]));
      wait_line(line, 4);
      rx_packet(long_packet(2'd0, 6'h2C, payload[0]));
      check({name, " truncated line"});

      // A burst that ends after its header word, with nothing behind it. At
      // offset 0 a lane delivers each word a cycle late, so the burst carries
      // one more word: the trail on C-PHY, payload word 0 on D-PHY.
      line  = exp_push(bytes_to_words(payload[5]));
      wait_line(line, 4);
      burst = make_burst(long_packet(2'd0, 6'h2C, payload[5]), cphy);
      while (burst.word.size() > (cphy ? 3 : 2)) begin
        void'(burst.word.pop_back());
      end
      if (cphy) begin
        burst.word.push_back({1'b0, CPHY_TRAIL, CPHY_TRAIL, CPHY_TRAIL});
      end
      rx_send(burst, no_lag);
      check({name, " header word alone"});

      // WC above and below RX_WC; the compare stops at the shorter
      phase = {name, " long line"};
      payload[1] = random_bytes(72);
      line = exp_push(bytes_to_words(payload[1]));
      wait_line(line, 4);
      payload[2] = payload[1];
      payload[2][68] = payload[2][68] ^ 8'hFF;
      rx_packet(long_packet(2'd0, 6'h2C, payload[2]));
      line = exp_push(bytes_to_words(payload[1]));
      wait_line(line, 4);
      payload[3] = payload[1][0:39];
      rx_packet(long_packet(2'd0, 6'h2C, payload[3]));
      check({name, " long and short lines"});
    endtask

    // =========================================================================
    // Run: single-byte errors in both expected buffers
    // =========================================================================

    task test_byte_errors();
      config_t    cfg;
      word_q_t    base;
      word_q_t    expected;
      byte_q_t    payload;
      fill_line   line;
      int         positions [4] = '{0, 511, 512, 1023};
      int         count;

      base    = random_words(1024);
      payload = words_to_bytes(base, 8192);

      // D-PHY: every position in buffer 0 and buffer 1
      phase = "D-PHY byte errors";
      cfg   = make_config(1'b0, 6'h2E, 8192, 1);
      apply_config(cfg);
      check("before byte errors");
      rx_short(DT_FRAME_START, 16'd1);
      count = 0;
      foreach (positions[p]) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
          int byte_index;
          byte_index = (positions[p] + buffer + 3) % 8;
          expected   = base;
          expected[positions[p]][8*byte_index +: 8] = expected[positions[p]][8*byte_index +: 8] ^ 8'h5A;
          line = exp_push(expected, $sformatf("word %0d of buffer %0d", positions[p], buffer));
          wait_line(line, 4);
          rx_packet(long_packet(2'd0, 6'h2E, payload));
          check($sformatf("D-PHY byte error at word %0d, buffer %0d", positions[p], buffer));
          count++;
        end
      end

      // An error on the received side, with a matching footer
      phase = "D-PHY received byte error";
      line  = exp_push(base);
      wait_line(line, 4);
      begin
        byte_q_t changed;
        changed = payload;
        changed[8 * 512 + 6] = changed[8 * 512 + 6] ^ 8'h81;
        rx_packet(long_packet(2'd0, 6'h2E, changed));
      end
      rx_short(DT_FRAME_END, 16'd1);
      check("D-PHY received byte error");

      // Partial last word: received bytes beyond WC read as 0
      phase = "D-PHY partial last word";
      cfg   = make_config(1'b0, 6'h2E, 8190, 1);
      apply_config(cfg);
      rx_short(DT_FRAME_START, 16'd2);
      expected = base;
      expected[1023][15:8] = expected[1023][15:8] ^ 8'h3C;
      line = exp_push(expected);
      wait_line(line, 4);
      rx_packet(long_packet(2'd0, 6'h2E, payload[0:8189]));
      rx_short(DT_FRAME_END, 16'd2);
      check("D-PHY error in a partial last word");

      // Words after the 1,024th are not compared: a packet of 8,200 bytes
      // against a full line, with its last eight bytes unlike anything filled
      phase = "D-PHY packet over 1,024 words";
      cfg   = make_config(1'b0, 6'h2E, 8200, 1);
      apply_config(cfg);
      line = exp_push(base);
      wait_line(line, 4);
      begin
        byte_q_t longer;
        longer = {payload, random_bytes(8)};
        rx_packet(long_packet(2'd0, 6'h2E, longer));
      end
      check("D-PHY packet of 8,200 bytes");

      // C-PHY: each position once, alternating buffers
      phase = "C-PHY byte errors";
      cfg   = make_config(1'b1, 6'h2E, 8192, 1);
      apply_config(cfg);
      rx_short(DT_FRAME_START, 16'd3);
      foreach (positions[p]) begin
        expected = base;
        expected[positions[p]][8*(p + 2) +: 8] = expected[positions[p]][8*(p + 2) +: 8] ^ 8'hA5;
        line = exp_push(expected);
        wait_line(line, 4);
        rx_packet(long_packet(2'd0, 6'h2E, payload));
        check($sformatf("C-PHY byte error at word %0d", positions[p]));
      end
      rx_short(DT_FRAME_END, 16'd3);
      check("C-PHY byte errors end");
    endtask

    // =========================================================================
    // Run: lane skew at the deskew depth and one beyond
    // =========================================================================

    task test_skew();
      config_t   cfg;
      byte_q_t   payload;
      fill_line  line;

      note($sformatf("DESKEW_DEPTH is %0d", DESKEW), 1'b1);

      for (int cphy = 0; cphy < 2; cphy++) begin
        int unit;
        int last;
        unit  = cphy ? 7 : 16;
        last  = cphy ? 2 : 3;
        phase = cphy ? "C-PHY skew" : "D-PHY skew";
        cfg   = make_config(cphy[0], 6'h2B, 256, 1);
        apply_config(cfg);
        rx_short(DT_FRAME_START, 16'd1);

        // Lags in bits or symbols: the last lane late, the first lane late,
        // then mixed offsets; at the depth, then one cycle beyond
        for (int trial = 0; trial < 8; trial++) begin
          int lag [4];
          int late;
          int offset;
          bit overrun;
          overrun = trial >= 4;
          offset  = (trial % 2 == 0) ? 0 : unit - 1;
          late    = unit * (DESKEW + (overrun ? 1 : 0));
          lag     = '{offset, offset, offset, offset};
          case (trial % 4)
            0, 1 : begin
              lag[1]    = offset + unit * (DESKEW / 2);
              lag[last] = offset + late;
            end
            2 : begin
              lag[0] = offset + late;
              lag[2] = offset + 2 * unit;
            end
            default : begin
              lag       = '{0, 7 % unit, 8 % unit, 0};
              lag[last] = unit - 1 + late;
            end
          endcase
          payload = random_bytes(256);
          line    = exp_push(bytes_to_words(payload));
          wait_line(line, 4);
          rx_send(make_burst(long_packet(2'd0, 6'h2B, payload), cphy[0]), lag, 12, overrun);
          if (overrun) begin
            // The dropped burst used up its line, so the next packet needs one
            // of its own
            wait_rx_idle(40);
            payload = random_bytes(256);
            line    = exp_push(bytes_to_words(payload));
            wait_line(line, 4);
            rx_packet(long_packet(2'd0, 6'h2B, payload));
          end
          check($sformatf("%s lags %0d %0d %0d %0d", phase, lag[0], lag[1], lag[2], lag[3]));
        end

        // A lane without a word makes the burst an overrun, found at the
        // latest when the FIFOs clear after 4 x DESKEW_DEPTH quiet cycles
        payload = random_bytes(256);
        line    = exp_push(bytes_to_words(payload));
        wait_line(line, 4);
        rx_send_without(make_burst(long_packet(2'd0, 6'h2B, payload), cphy[0]), 1, 4 * DESKEW + 16);
        payload = random_bytes(256);
        line    = exp_push(bytes_to_words(payload));
        wait_line(line, 4);
        rx_packet(long_packet(2'd0, 6'h2B, payload));
        rx_send_without(make_burst(short_packet(2'd0, DT_FRAME_END, 16'd1), cphy[0]), last, 4 * DESKEW + 16);
        rx_send_without(make_burst(short_packet(2'd0, DT_FRAME_END, 16'd1), cphy[0]), 0, 4 * DESKEW + 16);
        check({phase, " lane without a word"});

        // Short bursts with the last lane DESKEW_DEPTH cycles late, after the
        // other lanes have ended, and a second burst on the early lanes
        // before the late lane has finished the first
        begin
          int lag [4];
          lag       = '{0, 0, 0, 0};
          lag[last] = unit * DESKEW;
          rx_send(make_burst(short_packet(2'd0, DT_FRAME_END, 16'd1), cphy[0]), lag, 8);
          payload = random_bytes(32);
          line    = exp_push(bytes_to_words(payload));
          wait_line(line, 4);
          rx_send_pair(make_burst(long_packet(2'd0, 6'h2B, payload), cphy[0]),
                       make_burst(short_packet(2'd0, DT_FRAME_END, 16'd1), cphy[0]), lag, 1);
          lag[0]    = unit * DESKEW;
          lag[last] = 0;
          payload = random_bytes(40);
          line    = exp_push(bytes_to_words(payload));
          wait_line(line, 4);
          rx_send_pair(make_burst(long_packet(2'd0, 6'h2B, payload), cphy[0]),
                       make_burst(short_packet(2'd0, DT_FRAME_END, 16'd1), cphy[0]), lag, 3);
          check({phase, " late lane a burst behind"});

          // The late lane ends early: the burst is truncated, and the words
          // that the other lanes still hold or deliver are flushed
          lag       = '{0, 0, 0, 0};
          lag[last] = unit * 6;
          payload   = random_bytes(256);
          line      = exp_push(bytes_to_words(payload));
          wait_line(line, 4);
          rx_send_cut(make_burst(long_packet(2'd0, 6'h2B, payload), cphy[0]), lag, last, 20);
          payload = random_bytes(256);
          line    = exp_push(bytes_to_words(payload));
          wait_line(line, 4);
          rx_packet(long_packet(2'd0, 6'h2B, payload));
          check({phase, " late lane cut short"});
        end

        rx_short(DT_FRAME_END, 16'd1);
        check({phase, " frame end"});

        // Back-to-back lines at HBLANK = 8 with three bursts dropped: a long
        // one whose last lane never locks, a long one with the last lane a
        // cycle beyond the depth, and a short one the same. The long ones use
        // up their lines unchecked, and every other line meets its own.
        begin
          fill_line fills [$];
          byte_q_t  lines [$];
          int       lag [4];
          int       tries;
          bit       sent;
          phase = cphy ? "C-PHY drops in back-to-back lines" : "D-PHY drops in back-to-back lines";
          for (int i = 0; i < 8; i++) begin
            lines.push_back(random_bytes(256));
            fills.push_back(exp_push(bytes_to_words(lines[i]), $sformatf("expected line %0d", i)));
          end
          wait_line(fills[1], 4);
          lag       = '{0, 0, 0, 0};
          lag[last] = unit * (DESKEW + 1);

          rx_short(DT_FRAME_START, 16'd2);
          rx_packet(long_packet(2'd0, 6'h2B, lines[0]));
          tries = 0;
          do begin
            payload = random_bytes(256);
            sent    = rx_send_unlocked(make_burst(long_packet(2'd0, 6'h2B, payload), cphy[0]), last);
            tries++;
          end while (!sent && tries < 200);
          if (!sent) begin
            fail("no payload found that keeps the last lane from locking");
          end
          rx_packet(long_packet(2'd0, 6'h2B, lines[2]));
          rx_packet(long_packet(2'd0, 6'h2B, lines[3]));
          rx_send(make_burst(long_packet(2'd0, 6'h2B, random_bytes(256)), cphy[0]), lag, 8, 1'b1);
          rx_packet(long_packet(2'd0, 6'h2B, lines[5]));
          rx_send(make_burst(short_packet(2'd0, DT_FRAME_END, 16'd2), cphy[0]), lag, 8, 1'b1);
          rx_packet(long_packet(2'd0, 6'h2B, lines[6]));
          rx_packet(long_packet(2'd0, 6'h2B, lines[7]));
          rx_short(DT_FRAME_END, 16'd2);
          check(phase);
        end
      end
    endtask

    // =========================================================================
    // Run: line lengths with the consumer waiting
    // =========================================================================

    task test_line_lengths();
      int         lengths [6] = '{1, 2, 511, 512, 513, 1024};
      int         offsets [5] = '{-6, -3, 0, 3, 12};
      config_t    cfg;
      word_q_t    words;
      fill_line   line;
      status_view view;

      // Ready does not wait for valid
      phase = "fill ready";
      clk_cycles(8);
      if (fill_exp_ready !== 1'b1 || fill_stim_ready !== 1'b1) begin
        fail("fill ready low with both buffers free");
      end

      // Receive: the packet arrives around the last fill word of its line
      for (int cphy = 0; cphy < 2; cphy++) begin
        foreach (lengths[l]) begin
          cfg = make_config(cphy[0], 6'h12, 8 * lengths[l], 1);
          apply_config(cfg);
          foreach (offsets[o]) begin
            longint target;
            byte_q_t payload;
            bit      checked_ok;
            bit      missed_ok;
            if (cphy && o != 2 && o != 4) begin
              continue;
            end
            phase   = $sformatf("%s receive %0d words, offset %0d", cphy ? "C-PHY" : "D-PHY", lengths[l], offsets[o]);
            words   = random_words(lengths[l]);
            payload = words_to_bytes(words, 8 * lengths[l]);
            line    = exp_push(words);
            while (line.first_cycle == 0 && line.state == LINE_QUEUED) begin
              @(posedge clk);
            end
            target = line.first_cycle + lengths[l] - 1 + offsets[o];
            while (clk_cycle < target) begin
              @(posedge clk);
            end
            rx_send(make_burst(long_packet(2'd0, 6'h12, payload), cphy[0]), no_lag, 8, 1'b0, 1'b1);
            wait_rx_idle(60);

            // Either outcome is allowed early on; a wrong word never is
            expect_counters_cleared();
            snapshot(1'b1, view);
            checked_ok = view.counter[C_RX_LINES] == 1 && view.counter[C_RX_MISSING] == 0;
            missed_ok  = view.counter[C_RX_LINES] == 0 && view.counter[C_RX_MISSING] == 1;
            if (!(checked_ok || missed_ok) || (offsets[o] >= 12 && !checked_ok)) begin
              fail($sformatf("%s: RX_LINES %0d, RX_MISSING_LINES %0d", phase, view.counter[C_RX_LINES],
                             view.counter[C_RX_MISSING]));
            end
            if (view.counter[C_RX_MISMATCH] != 0 || view.counter[C_RX_CRC] != 0 || view.counter[C_RX_LENGTH] != 0 ||
                view.counter[C_RX_HEADER] != 0 || view.counter[C_RX_OVERRUNS] != 0) begin
              fail($sformatf("%s: mismatch %0d, CRC %0d, length %0d, header %0d, overrun %0d", phase,
                             view.counter[C_RX_MISMATCH], view.counter[C_RX_CRC], view.counter[C_RX_LENGTH],
                             view.counter[C_RX_HEADER], view.counter[C_RX_OVERRUNS]));
            end
            expect_counters_cleared();
            irq_hi = 3'b111;
            irq_lo = 3'b000;
            check_irq(phase);
          end
        end
      end

      // Transmit: the builder waits at its first line for the fill
      foreach (lengths[l]) begin
        bit cphy;
        cphy  = l[0];
        phase = $sformatf("%s transmit %0d words", cphy ? "C-PHY" : "D-PHY", lengths[l]);
        cfg   = make_config(cphy, 6'h12, 8 * lengths[l], 2, 8, 2'd1);
        apply_config(cfg);
        tx_start(cfg);
        clk_cycles(40 + 10 * l);
        void'(stim_push(random_words(lengths[l])));
        void'(stim_push(random_words(lengths[l])));
        wait_tx_done();
        expect_lo[C_TX_STALLS] = 1;
        expect_hi[C_TX_STALLS] = 2;
        check(phase);
      end

      // Overlong lines keep their first 1,024 words and set the sticky flags
      phase = "overlong fill";
      cfg   = make_config(1'b0, 6'h12, 8192, 1);
      apply_config(cfg);
      words = random_words(1030);
      line  = exp_push(words);
      void'(stim_push(words));
      wait_line(line, 8);
      words = words[0:1023];
      rx_packet(long_packet(2'd0, 6'h12, words_to_bytes(words, 8192)));
      clk_cycles(40);
      tx_start(cfg);
      wait_tx_done();
      expect_count(C_EXP_OVERFLOW, 1);
      expect_count(C_STIM_OVERFLOW, 1);
      check("overlong lines");
      check("overflow flags cleared");

      // Ready falls with both buffers full and no consumer; the older line is
      // taken first
      phase = "both buffers full";
      begin
        fill_line waiting [3];
        int       taken;
        taken = fill_done[0].size();
        for (int i = 0; i < 3; i++) begin
          waiting[i] = exp_push(random_words(4), $sformatf("queued line %0d", i));
        end
        clk_cycles(40);
        if (fill_exp_ready !== 1'b0 || fill_done[0].size() != taken + 2 || waiting[2].state != LINE_QUEUED) begin
          fail($sformatf("expected fill took %0d of 3 lines into two buffers, ready %b", fill_done[0].size() - taken,
                         fill_exp_ready));
        end
        cfg = make_config(1'b0, 6'h12, 32, 1);
        apply_config(cfg);
        rx_short(DT_FRAME_START, 16'd9);
        for (int i = 0; i < 3; i++) begin
          wait_line(waiting[i], 4);
          rx_packet(long_packet(2'd0, 6'h12, words_to_bytes(waiting[i].word, 32)));
          wait_rx_idle(20);
        end
        rx_short(DT_FRAME_END, 16'd9);
      end
      check("oldest buffer first");
    endtask

    // =========================================================================
    // Run: registers, bus behaviour, interrupt and requests that meet
    // =========================================================================

    task test_registers();
      bit [31:0]  value;
      bit [31:0]  unused;
      int         response;
      config_t    cfg;
      config_t    other;
      byte_q_t    payload;
      fill_line   line;
      status_view view;

      // Reset values
      phase = "reset values";
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_CTRL, 32'h0, 32'h37);
      reg_expect(REG_TX_PACKET, 32'h16800024, 32'hFFFF003F);
      reg_expect(REG_TX_FRAME, 32'h1, 32'hFFFF);
      reg_expect(REG_TX_BLANK, 32'h8, 32'hFFFF);
      reg_expect(REG_RX_PACKET, 32'h16800000, 32'hFFFF0000);
      reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h7);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7);
      reg_expect(REG_STATUS, 32'h0, 32'h1);
      for (bit [11:0] address = 12'h040; address <= 12'h070; address += 4) begin
        if (address != 12'h05C) begin
          reg_expect(address, 32'h0);
        end
      end

      // Full writes, then byte and halfword writes that touch only their lanes
      phase = "byte writes";
      reg_write(REG_TX_PACKET, 32'hA5A5_0015);
      reg_expect(REG_TX_PACKET, 32'hA5A5_0015, 32'hFFFF003F);
      ahb_transfer(1'b1, REG_TX_PACKET + 2, 3'b000, 32'h5ACC_3C77, unused, response);
      reg_expect(REG_TX_PACKET, 32'hA5CC_0015, 32'hFFFF003F);
      ahb_transfer(1'b1, REG_TX_PACKET + 3, 3'b000, 32'h1200_FFFF, unused, response);
      reg_expect(REG_TX_PACKET, 32'h12CC_0015, 32'hFFFF003F);
      ahb_transfer(1'b1, REG_TX_PACKET, 3'b000, 32'hFFFF_FF2A, unused, response);
      reg_expect(REG_TX_PACKET, 32'h12CC_002A, 32'hFFFF003F);
      ahb_transfer(1'b1, REG_TX_FRAME + 2, 3'b001, 32'hBEEF_1234, unused, response);
      reg_expect(REG_TX_FRAME, 32'h0000_0001, 32'hFFFF);
      ahb_transfer(1'b1, REG_TX_FRAME, 3'b001, 32'hFFFF_0203, unused, response);
      reg_expect(REG_TX_FRAME, 32'h0000_0203, 32'hFFFF);
      ahb_transfer(1'b1, REG_RX_PACKET + 2, 3'b001, 32'h0456_FFFF, unused, response);
      reg_expect(REG_RX_PACKET, 32'h0456_0000, 32'hFFFF0000);
      ahb_transfer(1'b1, REG_CTRL, 3'b000, 32'hFFFF_FF35, unused, response);
      reg_expect(REG_CTRL, 32'h35, 32'h37);
      ahb_transfer(1'b1, REG_CTRL + 1, 3'b000, 32'hFFFF_00FF, unused, response);
      reg_expect(REG_CTRL, 32'h35, 32'h37);
      reg_write(REG_TX_BLANK, 32'h0000_1234);
      ahb_transfer(1'b1, REG_TX_BLANK + 1, 3'b000, 32'h0000_5600, unused, response);
      reg_expect(REG_TX_BLANK, 32'h5634, 32'hFFFF);

      // Unused addresses read 0 and ignore writes; read-only registers too
      phase = "unused addresses";
      begin
        bit [11:0] unused_address [10] = '{12'h004, 12'h008, 12'h00C, 12'h024, 12'h038,
                                           12'h03C, 12'h05C, 12'h074, 12'h400, 12'hFFC};
        foreach (unused_address[i]) begin
          reg_write(unused_address[i], 32'hFFFF_FFFF);
          reg_expect(unused_address[i], 32'h0);
        end
      end
      reg_write(REG_ID, 32'h0);
      reg_expect(REG_ID, ID_VALUE);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_STATUS, 32'h0, 32'h1);
      reg_write(12'h040, 32'hFFFF_FFFF);
      reg_write(REG_FAIL_POSITION, 32'hFFFF_FFFF);
      reg_expect(12'h040, 32'h0);
      reg_expect(REG_FAIL_POSITION, 32'h0);
      reg_expect(REG_TX_BLANK, 32'h5634, 32'hFFFF);

      // Transfers that are not taken
      phase = "transfers not taken";
      reg_write(REG_TX_BLANK, 32'h0000_0011);
      ahb_address(1'b1, 2'b01, REG_TX_BLANK, 1'b1);
      @(posedge hclk);
      ahb_idle();
      ahb_data(32'h0000_0022);
      @(posedge hclk);
      ahb_address(1'b0, 2'b10, REG_TX_BLANK, 1'b1);
      @(posedge hclk);
      ahb_idle();
      ahb_data(32'h0000_0033);
      @(posedge hclk);
      ahb_hold(1'b1);
      ahb_address(1'b1, 2'b10, REG_TX_BLANK, 1'b1);
      @(posedge hclk);
      ahb_idle();
      ahb_hold(1'b0);
      ahb_data(32'h0000_0044);
      @(posedge hclk);
      reg_expect(REG_TX_BLANK, 32'h11, 32'hFFFF);

      // A read right behind a write returns the new value, field bits only
      phase = "read behind a write";
      begin
        bit [11:0] address [6] = '{REG_CTRL, REG_TX_PACKET, REG_TX_FRAME, REG_TX_BLANK, REG_RX_PACKET,
                                   REG_IRQ_ENABLE};
        bit [31:0] fields [6]  = '{32'h0000_0037, 32'hFFFF_003F, 32'h0000_FFFF, 32'h0000_FFFF, 32'hFFFF_0000,
                                   32'h0000_0007};
        foreach (address[i]) begin
          for (int v = 0; v < 3; v++) begin
            bit [31:0] written;
            written = (v == 0) ? 32'h0 : (v == 1) ? fields[i] : ($urandom() & fields[i]);
            reg_write_then_read(address[i], written, value);
            if (value !== written) begin
              fail($sformatf("0x%03h read right behind a write of %08h returns %08h", address[i], written, value));
            end
          end
        end
      end

      // CMD writes without command bits complete with OKAY after their wait
      // state and leave the core alone
      phase = "zero command";
      command_none(REG_CMD, 3'b010, 32'h0);

      // Interrupt: each event, enable mask, W1C
      phase = "interrupt";
      cfg = make_config(1'b0, 6'h2A, 40, 1, 8, 2'd2);
      apply_config(cfg);
      reg_write(REG_IRQ_ENABLE, 32'h7);
      payload = random_bytes(40);
      void'(stim_push(bytes_to_words(payload)));
      tx_start(cfg);
      wait_tx_done();
      hclk_cycles(12);
      reg_expect(REG_IRQ_STATUS, 32'h1, 32'h7);
      if (irq !== 1'b1) begin
        fail("irq low with TX_FRAME_DONE set and enabled");
      end
      reg_write(REG_IRQ_ENABLE, 32'h6);
      hclk_cycles(2);
      if (irq !== 1'b0) begin
        fail("irq high with TX_FRAME_DONE set but disabled");
      end
      reg_write(REG_IRQ_STATUS, 32'h6);
      reg_expect(REG_IRQ_STATUS, 32'h1, 32'h7);
      reg_write(REG_IRQ_STATUS, 32'h1);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7);
      rx_short(DT_FRAME_START, 16'd1);
      rx_short(DT_FRAME_END, 16'd1);
      wait_rx_idle(40);
      hclk_cycles(12);
      reg_expect(REG_IRQ_STATUS, 32'h2, 32'h7);
      if (irq !== 1'b1) begin
        fail("irq low with RX_FRAME_DONE set and enabled");
      end
      reg_write(REG_IRQ_STATUS, 32'h2);
      line = exp_push(bytes_to_words(payload));
      wait_line(line, 4);
      payload[3] = payload[3] ^ 8'h10;
      rx_packet(long_packet(2'd0, 6'h2A, payload));
      wait_rx_idle(40);
      hclk_cycles(12);
      reg_expect(REG_IRQ_STATUS, 32'h4, 32'h7);
      if (irq !== 1'b1) begin
        fail("irq low with RX_ERROR set and enabled");
      end
      reg_write(REG_IRQ_ENABLE, 32'h0);
      hclk_cycles(2);
      if (irq !== 1'b0) begin
        fail("irq high with every event disabled");
      end
      reg_write(REG_IRQ_ENABLE, 32'h7);

      // Only a write of byte lane 0 with one of bits [3:0] set starts a
      // command, so none of these clears the counters that the check expects
      phase = "CMD writes that start nothing";
      command_none(REG_CMD, 3'b010, 32'hFFFF_FFF0);
      command_none(REG_CMD + 1, 3'b000, 32'h0000_FF0F);
      command_none(REG_CMD + 2, 3'b001, 32'h0F0F_0F0F);
      irq_lo = 3'b100;
      irq_hi = 3'b100;
      check("interrupt events");

      // Only a command with SNAPSHOT loads the status registers
      phase = "status held without SNAPSHOT";
      begin
        status_view held;
        status_view later;
        payload = random_bytes(40);
        line = exp_push(bytes_to_words(payload));
        wait_line(line, 4);
        payload[9] = payload[9] ^ 8'h01;
        rx_short(DT_FRAME_START, 16'd2);
        rx_packet(long_packet(2'd0, 6'h2A, payload));
        rx_short(DT_FRAME_END, 16'd2);
        check_point("counts to hold", 1'b1, held);
        rx_short(DT_FRAME_END, 16'd3);
        wait_rx_idle(40);
        command_ok(CMD_APPLY);
        command_ok(CMD_CLEAR);
        command_ok(CMD_APPLY | CMD_CLEAR);
        expect_counters_cleared();
        read_status(later);
        if (!same_status(held, later)) begin
          fail("status registers changed by commands without SNAPSHOT");
        end
        irq_lo = 3'b010;
        irq_hi = 3'b010;
        check_irq(phase);
      end

      // W1C meeting a new event on the same bit
      phase = "W1C and event";
      test_w1c_meets_event();

      // CMD while the core is in reset: ERROR, other registers still work
      phase = "command in core reset";
      fork
        begin
          set_resets(1'b0, hresetn_next);
          #(RESET_MIN_NS * 4);
          set_resets(1'b1, hresetn_next);
        end
        begin
          hclk_cycles(6);
          reg_expect(REG_STATUS, 32'h1, 32'h1);
          command(CMD_SNAPSHOT, response);
          if (response != RESP_ERROR) begin
            fail($sformatf("SNAPSHOT in core reset got %s", response_name(response)));
          end
          command(CMD_APPLY, response);
          if (response != RESP_ERROR) begin
            fail($sformatf("APPLY in core reset got %s", response_name(response)));
          end
          command_none(REG_CMD, 3'b010, 32'h0);
          command_none(REG_CMD + 1, 3'b000, 32'h0000_0F0F);
          reg_write(REG_TX_FRAME, 32'h0000_0002);
          reg_expect(REG_TX_FRAME, 32'h2, 32'hFFFF);
        end
      join
      hclk_cycles(6);
      reg_expect(REG_STATUS, 32'h0, 32'h1);
      check("after core reset");

      // APPLY during a burst: the burst finishes with the old configuration
      phase = "apply during a burst";
      test_apply_in_burst();

      // TX_START while a frame is sent, and with TX_EN clear
      phase = "start while sending";
      cfg = make_config(1'b1, 6'h24, 96, 2, 8, 2'd1);
      apply_config(cfg);
      for (int i = 0; i < 2; i++) begin
        void'(stim_push(random_words(12)));
      end
      tx_start(cfg);
      clk_cycles(20);
      command_ok(CMD_TX_START);
      wait_tx_done();
      cfg.tx_en = 1'b0;
      apply_config(cfg);
      void'(stim_push(random_words(12)));
      command_ok(CMD_TX_START);
      clk_cycles(300);
      cfg.tx_en = 1'b1;
      apply_config(cfg);
      void'(stim_push(random_words(12)));
      tx_start(cfg);
      wait_tx_done();
      check("start while sending");

      // TX_EN cleared while a line waits for its stimulus
      test_tx_disable_in_frame();

      // CLEAR and SNAPSHOT meeting counter increments
      phase = "clear meets increments";
      test_clear_meets_increments();
    endtask

    // A frame whose second line waits for its stimulus, with TX_EN cleared by
    // an APPLY during the wait. The lanes take the configuration at the start
    // of each burst, so nothing may be sent once the APPLY has completed. The
    // rest of the frame is not stated, so rst_n clears it afterwards.
    task test_tx_disable_in_frame();
      config_t  cfg;
      tx_frame  frame;
      fill_line late [2];
      for (int cphy = 0; cphy < 2; cphy++) begin
        phase = $sformatf("TX_EN cleared in a %s frame", cphy ? "C-PHY" : "D-PHY");
        cfg   = make_config(cphy[0], 6'h24, 96, 3, 8, 2'd2);
        apply_config(cfg);
        check({phase, ", before"});
        void'(stim_push(random_words(12)));
        frame = tx_expect(cfg);
        command_ok(CMD_TX_START);
        while (frame.burst_index < 2) begin
          @(posedge clk);
        end
        clk_cycles(40);

        cfg.tx_en = 1'b0;
        reg_write(REG_CTRL, ctrl_of(cfg));
        command_ok(CMD_APPLY);
        frame.stop_cycle = clk_cycle;
        late[0] = stim_push(random_words(12));
        late[1] = stim_push(random_words(12));
        wait_line(late[1], 400);

        tx_frames.delete();
        pulse_reset(RESET_CORE);
        command_after_core_reset(phase, CMD_APPLY);
        core_cfg = cfg;
        irq_hi = 3'b111;
        check(phase);
      end
    endtask

    task test_w1c_meets_event();
      config_t cfg;
      int      seen_set;
      int      seen_clear;
      cfg = make_config(1'b0, 6'h2A, 16, 1);
      apply_config(cfg);
      reg_write(REG_IRQ_ENABLE, 32'h7);
      reg_write(REG_IRQ_STATUS, 32'h7);
      seen_set   = 0;
      seen_clear = 0;
      for (int k = 0; k < 40; k++) begin
        bit [31:0] value;
        bit        irq_before;
        while (cap_queue.size() > 0) begin
          @(posedge clk);
        end
        rx_short(DT_FRAME_END, 16'(k));
        hclk_cycles(k / 2);
        #((k % 2) * 7.1);
        irq_before = 1'b0;
        fork
          reg_write(REG_IRQ_STATUS, 32'h2);
          begin
            repeat (3) begin
              @(posedge hclk);
              irq_before = irq_before | (irq === 1'b1);
            end
          end
        join
        hclk_cycles(20);
        reg_read(REG_IRQ_STATUS, value);
        if (value[1]) begin
          seen_set++;
        end else begin
          seen_clear++;
          if (!irq_before) begin
            fail($sformatf("RX_FRAME_DONE cleared by a W1C %0d cycles after the event, with irq never high", k));
          end
        end
        reg_write(REG_IRQ_STATUS, 32'h7);
      end
      if (seen_set == 0 || seen_clear == 0) begin
        fail($sformatf("the W1C scan did not cross the event (%0d set, %0d cleared)", seen_set, seen_clear));
      end
      irq_lo = '0;
      irq_hi = 3'b010;
      check("W1C scan");
    endtask

    task test_apply_in_burst();
      config_t    cfg;
      config_t    other;
      tx_frame    frame;
      byte_q_t    payload;
      fill_line   line;
      int         response;

      // Transmit: TX_DT, TX_VC and TX_WC change in the middle of the second line
      cfg   = make_config(1'b0, 6'h24, 1024, 4, 8, 2'd0);
      other = cfg;
      other.dt    = 6'h2E;
      other.vc    = 2'd3;
      other.tx_wc = 512;
      apply_config(cfg);
      for (int i = 0; i < 4; i++) begin
        void'(stim_push(random_words(128)));
      end
      frame = tx_expect(cfg);
      frame.other = other;
      command_ok(CMD_TX_START);
      while (tx_payload_first.size() == 0 || frame.burst_index < 2) begin
        @(posedge clk);
      end
      clk_cycles(30);
      write_config(other);
      frame.switch_start = clk_cycle;
      command_ok(CMD_APPLY);
      frame.switch_end = clk_cycle;
      core_cfg = other;
      wait_tx_done();
      if (!frame.switched) begin
        fail("the new transmit configuration was never used");
      end
      check("transmit apply during a burst");

      // Receive: RX_WC changes in the middle of a packet that matches the old one
      cfg   = make_config(1'b1, 6'h24, 2048, 1);
      other = cfg;
      other.rx_wc = 1000;
      apply_config(cfg);
      rx_short(DT_FRAME_START, 16'd1);
      payload = random_bytes(2048);
      line = exp_push(bytes_to_words(payload));
      wait_line(line, 4);
      rx_packet(long_packet(2'd0, 6'h24, payload));
      clk_cycles(60);
      write_config(other);
      command_ok(CMD_APPLY);
      core_cfg = other;
      wait_rx_idle(40);
      payload = random_bytes(1000);
      line = exp_push(bytes_to_words(payload));
      wait_line(line, 4);
      rx_packet(long_packet(2'd0, 6'h24, payload));
      rx_short(DT_FRAME_END, 16'd1);
      check("receive apply during a burst");
    endtask

    task test_clear_meets_increments();
      config_t    cfg;
      status_view view;
      int         total;
      int         sent;
      int         clears;

      cfg = make_config(1'b0, 6'h2A, 16, 1);
      apply_config(cfg);
      check("before clear scan");
      total  = 0;
      sent   = 0;
      clears = 0;
      for (int i = 0; i < 24; i++) begin
        rx_short(DT_FRAME_END, 16'(i), 3 + i % 5);
        sent++;
      end
      while (cap_queue.size() > 0) begin
        snapshot(1'b1, view);
        clears++;
        total += view.counter[C_RX_FRAMES];
        hclk_cycles(clears % 3);
      end
      wait_rx_idle(40);
      snapshot(1'b1, view);
      total += view.counter[C_RX_FRAMES];
      if (total > sent || total < sent - clears) begin
        fail($sformatf("%0d frame ends counted across %0d clears, %0d sent", total, clears, sent));
      end
      expect_counters_cleared();
      irq_lo = '0;
      irq_hi = 3'b010;
      check("after clear scan");
    endtask

    // =========================================================================
    // Run: resets alone and together in mid-traffic
    // =========================================================================

    // Traffic in both directions with both fills mid-line
    task start_traffic(config_t cfg, int lines, ref fill_line fills [$]);
      byte_q_t payload;
      apply_config(cfg);
      fills.delete();
      for (int i = 0; i < lines; i++) begin
        payload = random_bytes(cfg.tx_wc);
        for (int b = 0; b < payload.size(); b += 5) begin
          payload[b] = SYNC_BYTE;
        end
        void'(stim_push(bytes_to_words(payload), $sformatf("traffic stimulus %0d", i)));
        fills.push_back(exp_push(bytes_to_words(payload), $sformatf("traffic expected %0d", i)));
      end
      tx_start(cfg);
      rx_short(DT_FRAME_START, 16'd1);
    endtask

    task test_resets();
      config_t    cfg;
      fill_line   fills [$];
      byte_q_t    payload;
      bit [31:0]  value;
      int         response;
      int         timed;

      for (int kind = 0; kind < 3; kind++) begin
        string name;
        name  = reset_name(kind);
        phase = {name, " in mid-traffic"};
        cfg   = make_config(kind == RESET_BUS, 6'h2B, 512, 6, 8, 2'd1);
        start_traffic(cfg, 6, fills);
        wait_line(fills[0], 4);

        // A packet is under way at the reset. Under rst_n its payload is full of
        // sync bytes, and its remainder after the reset must be ignored.
        if (kind == RESET_BUS) begin
          payload = words_to_bytes(fills[0].word, 512);
        end else begin
          payload = random_bytes(512);
          for (int b = 0; b < 512; b += 3) begin
            payload[b] = SYNC_BYTE;
          end
        end
        rx_send(make_burst(long_packet(2'd1, 6'h2B, payload), cfg.cphy), no_lag, 8);
        timed = tx_payload_first.size();
        while (tx_payload_first.size() == timed && tx_frames.size() > 0) begin
          @(posedge clk);
        end
        clk_cycles(25);
        fill_gap[0] = 30;
        fill_gap[1] = 30;

        fork
          pulse_reset(kind);
        join_none
        #0.1;
        if (kind != RESET_BUS) begin
          for (int s = 0; s < 2; s++) begin
            fill_queue[s].delete();
            fill_active[s] = null;
          end
          fork
            begin
              while (cap_queue.size() > 0 && cap_queue[0].valid != 0) begin
                @(posedge clk);
              end
              cap_queue.delete();
              cap_records.delete();
            end
          join_none
        end
        wait (rst_n === 1'b1 && hresetn === 1'b1);
        #0.5;

        // Access in the first cycle after the reset ends
        reg_read(kind == RESET_CORE ? REG_CTRL : REG_ID, value);
        if (kind == RESET_CORE && value[5:0] != ctrl_of(cfg)) begin
          fail($sformatf("CTRL %08h after rst_n, %08h written", value, ctrl_of(cfg)));
        end
        if (kind != RESET_CORE && value != ID_VALUE) begin
          fail($sformatf("ID %08h in the first cycle after %s", value, name));
        end
        command(CMD_SNAPSHOT, response);
        if (kind == RESET_BUS) begin
          if (response != RESP_OKAY) begin
            fail($sformatf("SNAPSHOT in the first cycles after hresetn got %s", response_name(response)));
          end
          reg_expect(REG_CTRL, 32'h0, 32'h37);
          reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h7);
        end else begin
          hclk_cycles(4);
          reg_expect(REG_STATUS, 32'h0, 32'h1);
          command(CMD_SNAPSHOT, response);
          if (response != RESP_OKAY) begin
            fail($sformatf("SNAPSHOT after %s and four hclk cycles got %s", name, response_name(response)));
          end
        end
        fill_gap[0] = 0;
        fill_gap[1] = 0;

        if (kind == RESET_BUS) begin
          // The core ran on: the frame completes and every line checks
          for (int i = 1; i < 6; i++) begin
            wait_line(fills[i], 4);
            rx_send(make_burst(long_packet(2'd1, 6'h2B, words_to_bytes(fills[i].word, 512)), cfg.cphy), no_lag, 8);
          end
          rx_short(DT_FRAME_END, 16'd1);
          wait_tx_done();
          irq_lo = '0;
          irq_hi = 3'b111;
          check("traffic across hresetn");

          // The applied configuration survived: TX_START alone uses it
          for (int i = 0; i < 6; i++) begin
            void'(stim_push(random_words(64)));
          end
          tx_start(cfg);
          wait_tx_done();
          irq_hi = 3'b111;
          check("configuration kept across hresetn");
        end else begin
          // Counters cleared, the capture remainder ignored, TX_EN back to 0
          wait_rx_idle(60);
          command_ok(CMD_TX_START);
          clk_cycles(300);
          irq_hi = 3'b111;
          check({"after ", name});

          // Fresh traffic after the reset, frame numbers from 1 again
          cfg = make_config(1'b0, 6'h2B, 256, 3, 8, 2'd1);
          start_traffic(cfg, 3, fills);
          for (int i = 0; i < 3; i++) begin
            wait_line(fills[i], 4);
            rx_send(make_burst(long_packet(2'd1, 6'h2B, words_to_bytes(fills[i].word, 256)), cfg.cphy), no_lag, 8);
          end
          rx_short(DT_FRAME_END, 16'd1);
          wait_tx_done();
          irq_hi = 3'b111;
          check({"traffic after ", name});
        end
      end

      // rst_n in the middle of a long fill: the line starts again at word 0
      phase = "rst_n during a fill";
      cfg = make_config(1'b0, 6'h2E, 8192, 1);
      apply_config(cfg);
      fills.delete();
      fills.push_back(exp_push(random_words(1024), "long expected line"));
      void'(stim_push(fills[0].word, "long stimulus line"));
      clk_cycles(300);
      pulse_reset(RESET_CORE);
      status_after_core_reset(phase);
      apply_config(cfg);
      wait_line(fills[0], 4);
      rx_short(DT_FRAME_START, 16'd1);
      rx_packet(long_packet(2'd0, 6'h2E, words_to_bytes(fills[0].word, 8192)));
      rx_short(DT_FRAME_END, 16'd1);
      tx_start(cfg);
      wait_tx_done();
      irq_hi = 3'b111;
      check("fill restarted after rst_n");

      // Bursts that start while rst_n is low are ignored
      phase = "capture during rst_n";
      fork
        pulse_reset(RESET_CORE, RESET_MIN_NS * 3);
        begin
          #1.0;
          payload = random_bytes(64);
          rx_send(make_burst(long_packet(2'd0, 6'h2E, payload), 1'b0), no_lag, 4);
          rx_short(DT_FRAME_END, 16'd1);
        end
      join

      // The configuration registers still hold cfg, since hresetn stayed high
      command_after_core_reset(phase, CMD_APPLY);
      core_cfg = cfg;
      irq_hi = 3'b111;
      check("capture ignored in rst_n");

      // In test_mode the core leaves reset with rst_n, two clk edges earlier
      phase = "rst_n in test_mode";
      begin
        int edges [2];
        for (int mode = 0; mode < 2; mode++) begin
          set_test_mode(mode[0]);
          hclk_cycles(2);
          pulse_reset(RESET_CORE);
          edges[mode] = 0;
          do begin
            @(posedge clk);
            #0.1;
            edges[mode]++;
          end while (fill_exp_ready !== 1'b1 && edges[mode] < 100);
          note($sformatf("fill_exp_ready high %0d clk edges after rst_n with test_mode %0d", edges[mode], mode));
        end

        // test_mode selects the core reset, so it is cleared only once the
        // synchronizer has filled, or the core would see a second reset
        clk_cycles(4);
        set_test_mode(1'b0);
        if (edges[0] >= 100 || edges[0] - edges[1] != 2) begin
          fail($sformatf("fill_exp_ready rose %0d clk edges after rst_n, and %0d in test_mode", edges[0], edges[1]));
        end
      end
      hclk_cycles(8);
      apply_config(cfg);
      check("after rst_n in test_mode");

      // rst_n released while skewed lanes are mid-line. The first and last
      // lanes are never low together until the stream ends, so no burst of it
      // may be taken after the reset, and the lines sent after it must meet
      // their own expected lines.
      phase = "rst_n in skewed lines";
      begin
        lane_burst stream [$];
        lane_burst checked [$];
        int        lag [4];
        int        late;
        int        count;
        int        period;
        int        target;

        cfg = make_config(1'b0, 6'h2B, 256, 3);
        apply_config(cfg);
        check("before rst_n in skewed lines");

        late = DESKEW - 3;
        lag  = '{0, 16 * 5 + 7, 16 * 9 + 3, 16 * late + 11};
        for (int i = 0; i < 10; i++) begin
          stream.push_back(make_burst(long_packet(2'd0, 6'h2B, random_bytes(256)), 1'b0));
        end
        count  = stream[0].word.size();
        period = count + 9;

        // The core leaves reset about 17 stream cycles after rst_n falls. Aim
        // that at the middle of the last lane's gap after the second line,
        // while the first lane is busy with the third.
        target = 2 * period + late + count + 5;
        wait_rx_idle(8);
        #1.0;
        rx_send_stream(stream, lag, 1'b0);
        clk_cycles(target - 17);
        fork
          pulse_reset(RESET_CORE);
        join_none
        #1.0;
        wait (rst_n === 1'b1);
        clk_cycles(2);
        if (cap_valid[0] !== 1'b1 || cap_valid[3] !== 1'b0) begin
          fail($sformatf("cap_valid %b as the core leaves reset, where the first lane should be busy and the last low",
                         cap_valid));
        end
        command_after_core_reset(phase, CMD_APPLY);
        core_cfg = cfg;
        fills.delete();
        for (int i = 0; i < 3; i++) begin
          fills.push_back(exp_push(random_words(32), $sformatf("expected line %0d", i)));
        end
        if (cap_queue.size() < 2 * period) begin
          fail($sformatf("the skewed stream had %0d cycles left after APPLY, %0d needed", cap_queue.size(),
                         2 * period));
        end
        while (cap_queue.size() > 0) begin
          @(posedge clk);
        end

        // Two lines with the same skew and no common low cycle between them,
        // then a third once its fill is taken
        wait_line(fills[1], 4);
        rx_short(DT_FRAME_START, 16'd1);
        for (int i = 0; i < 2; i++) begin
          checked.push_back(make_burst(long_packet(2'd0, 6'h2B, words_to_bytes(fills[i].word, 256)), 1'b0));
        end
        rx_send_stream(checked, lag, 1'b1);
        wait_line(fills[2], 0);
        rx_send(make_burst(long_packet(2'd0, 6'h2B, words_to_bytes(fills[2].word, 256)), 1'b0), lag);
        rx_short(DT_FRAME_END, 16'd1);
        irq_hi = 3'b111;
        check("lines after rst_n in skewed lines");
      end
    endtask

    // =========================================================================
    // Run: resets in each cycle of an apply, a snapshot and an event
    // =========================================================================

    // Receive traffic whose counts differ in several registers from those of
    // the previous snapshot, so that a status capture is told apart whole
    task counts_setup(int variant);
      byte_q_t    payload;
      fill_line   line;
      csi2_packet packet;
      rx_short(DT_FRAME_START, 16'd1);
      for (int i = 0; i < (variant == 0 ? 2 : 1); i++) begin
        payload = random_bytes(64);
        line    = exp_push(bytes_to_words(payload));
        wait_line(line, 4);
        if (i == 0) begin
          payload[8 * (variant == 0 ? 3 : 5) + 1] = payload[8 * (variant == 0 ? 3 : 5) + 1] ^ 8'h40;
        end
        packet = long_packet(2'd0, 6'h2B, payload);
        if (variant == 1) begin
          packet.footer = packet.footer ^ 16'h0100;
        end
        rx_packet(packet);
      end
      rx_short(DT_FRAME_END, 16'd1);
      if (variant == 1) begin
        rx_short(DT_FRAME_END, 16'd1);
      end
      wait_rx_idle(60);
    endtask

    task scan_trial(int kind, int transfer, int step, config_t old_cfg, config_t new_cfg);
      string      what;
      int         response;
      realtime    asserted;
      realtime    ended;
      status_view earlier;
      status_view predicted;
      status_view after;
      status_view counts;
      bit [31:0]  value;
      real        offset;
      realtime    burst_end;
      realtime    released;

      what   = $sformatf("%s in cycle %0d of %s", reset_name(kind), step, transfer_name(transfer));
      phase  = what;
      offset = 1.3 + 3.7 * (step % 4);

      // Known state before the transfer
      apply_config(old_cfg);
      if (transfer == 0) begin
        write_config(new_cfg);
      end else if (transfer == 1) begin
        counts_setup(0);
        snapshot(1'b1, earlier);
        expect_counters_cleared();
        counts_setup(1);
        predicted = predicted_status();
      end else begin
        reg_write(REG_IRQ_ENABLE, 32'h7);
        reg_write(REG_IRQ_STATUS, 32'h7);
      end

      // The transfer, with the resets starting in one of its cycles
      response = RESP_OKAY;
      ended    = 0;
      if (transfer < 2) begin
        fork
          begin
            command(transfer == 0 ? CMD_APPLY : (kind == RESET_CORE ? CMD_SNAPSHOT : (CMD_SNAPSHOT | CMD_CLEAR)), response);
            ended = $realtime;
          end
          begin
            hclk_cycles(step);
            #(offset);
            asserted = $realtime;
            pulse_reset(kind);
          end
        join
      end else begin
        rx_short(DT_FRAME_START, 16'd1);
        rx_short(DT_FRAME_END, 16'd1);
        while (cap_queue.size() > 0) begin
          @(posedge clk);
        end
        burst_end = $realtime;
        hclk_cycles(step);
        #(offset);
        asserted = $realtime;
        pulse_reset(kind);
      end
      released = $realtime;

      // Access right after the reset
      reg_expect(REG_ID, ID_VALUE);
      if (transfer < 2) begin
        note($sformatf("%s: %s", what, response_name(response)));
      end
      if (kind != RESET_CORE && response == RESP_ERROR) begin
        fail($sformatf("%s: ERROR response", what));
      end
      if (kind == RESET_CORE) begin
        judge_core_response(what, response, asserted, ended);
      end

      if (transfer == 0) begin
        // The core's configuration afterwards: the reset one, or whole old or
        // whole new after hresetn alone
        if (kind == RESET_CORE) begin
          reg_expect(REG_CTRL, ctrl_of(new_cfg), 32'h37);
        end
        hclk_cycles(6);
        if (kind == RESET_BUS) begin
          tx_frame frame;
          int      waited;
          void'(stim_push(random_words(8)));
          frame        = tx_expect(old_cfg);
          frame.other  = new_cfg;
          frame.either = 1'b1;
          command_ok(CMD_TX_START);
          waited = 0;
          while (frame.either && tx_frames.size() > 0 && waited < 4000) begin
            @(posedge clk);
            waited++;
          end
          for (int i = 1; i < frame.cfg.lines; i++) begin
            void'(stim_push(random_words(8)));
          end
          wait_tx_done();
          core_cfg = frame.cfg;
          begin
            byte_q_t  payload;
            fill_line line;
            payload = random_bytes(new_cfg.rx_wc);
            line    = exp_push(bytes_to_words(payload));
            wait_line(line, 4);
            rx_short(DT_FRAME_START, 16'd1);
            rx_packet(long_packet(2'd0, 6'h2B, payload));
            rx_short(DT_FRAME_END, 16'd1);
          end
        end else begin
          command_ok(CMD_TX_START);
          clk_cycles(120);
        end
        irq_hi = 3'b111;
        check(what);
      end else if (transfer == 1) begin
        read_status(after);
        if (kind == RESET_CORE) begin
          if (!same_status(after, earlier) && !same_status(after, predicted)) begin
            fail($sformatf("%s: status registers neither the old snapshot nor the whole new one (lines %0d, frames %0d, CRC %0d, FAIL_POSITION %08h)",
                           what, after.counter[C_RX_LINES], after.counter[C_RX_FRAMES], after.counter[C_RX_CRC],
                           after.fail_position));
          end
          if (response == RESP_OKAY && !same_status(after, predicted)) begin
            fail($sformatf("%s: OKAY but the status registers do not hold the new snapshot", what));
          end
        end else begin
          if (!zero_status(after)) begin
            fail($sformatf("%s: status registers not at their reset values", what));
          end
          hclk_cycles(6);
          snapshot(1'b1, counts);
          if (kind == RESET_BUS && !zero_status(counts) && !same_status(counts, predicted)) begin
            fail($sformatf("%s: SNAPSHOT with CLEAR acted in part (lines %0d, frames %0d, CRC %0d)", what,
                           counts.counter[C_RX_LINES], counts.counter[C_RX_FRAMES], counts.counter[C_RX_CRC]));
          end
          if (kind == RESET_BOTH && !zero_status(counts)) begin
            fail($sformatf("%s: counters survived rst_n", what));
          end
        end
        expect_counters_cleared();
        irq_lo = '0;
        irq_hi = 3'b111;
        check_irq(what);
      end else begin
        // No event is made up by a reset. After hresetn only an event in the
        // last eight hclk periods before the rise may set its bit, and the
        // frame end's event came before irq_latency had passed.
        hclk_cycles(24);
        reg_read(REG_IRQ_STATUS, value);
        if (kind != RESET_CORE && (value[0] || value[2] ||
                                   (value[1] && burst_end + irq_latency < released - 8.0 * HCLK_PERIOD_NS))) begin
          fail($sformatf("%s: IRQ_STATUS %03b after hresetn, the frame end %0.1f ns before the release", what,
                         value[2:0], released - burst_end));
        end
        if (kind != RESET_CORE && irq !== 1'b0) begin
          fail($sformatf("%s: irq high after hresetn", what));
        end
        if (kind == RESET_CORE && (value[0] || value[2])) begin
          fail($sformatf("%s: IRQ_STATUS %03b", what, value[2:0]));
        end
        if (kind == RESET_CORE && irq !== value[1]) begin
          fail($sformatf("%s: irq %b with IRQ_STATUS %03b", what, irq, value[2:0]));
        end
        reg_write(REG_IRQ_STATUS, 32'h7);
        hclk_cycles(30);
        reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7);
        irq_lo = '0;
        irq_hi = '0;
        check(what);
      end
    endtask

    // Time from the end of a frame end burst to irq, a bound on the time of
    // its event
    task measure_irq_latency();
      realtime burst_end;
      int      waited;
      reg_write(REG_IRQ_ENABLE, 32'h2);
      reg_write(REG_IRQ_STATUS, 32'h7);
      rx_short(DT_FRAME_END, 16'd1);
      while (cap_queue.size() > 0) begin
        @(posedge clk);
      end
      burst_end = $realtime;
      waited    = 0;
      while (irq !== 1'b1 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      irq_latency = $realtime - burst_end;
      if (waited >= 400) begin
        fail("no irq after a frame end");
      end
      note($sformatf("irq %0.1f ns after the end of a frame end burst", irq_latency), 1'b1);
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_write(REG_IRQ_ENABLE, 32'h0);
      irq_lo = '0;
      irq_hi = '0;
      check("irq latency");
    endtask

    task test_reset_scan();
      config_t old_cfg;
      config_t new_cfg;
      int      apply_cycles;
      int      snapshot_cycles;
      int      response;

      old_cfg = make_config(1'b0, 6'h2B, 64, 1, 8, 2'd1);
      new_cfg = make_config(1'b1, 6'h2E, 48, 2, 12, 2'd3);
      new_cfg.rx_wc = 40;

      // Length of an undisturbed apply and snapshot
      phase = "transfer lengths";
      apply_config(old_cfg);
      write_config(new_cfg);
      command(CMD_APPLY, response);
      apply_cycles = ahb_waits + 2;
      command(CMD_SNAPSHOT, response);
      snapshot_cycles = ahb_waits + 2;
      note($sformatf("APPLY takes %0d and SNAPSHOT %0d hclk cycles", apply_cycles, snapshot_cycles), 1'b1);
      core_cfg = new_cfg;
      check("transfer lengths");
      measure_irq_latency();

      for (int kind = 0; kind < 3; kind++) begin
        for (int step = 0; step <= apply_cycles + 2; step++) begin
          scan_trial(kind, 0, step, old_cfg, new_cfg);
        end
        for (int step = 0; step <= snapshot_cycles + 2; step++) begin
          scan_trial(kind, 1, step, old_cfg, new_cfg);
        end
        for (int step = 0; step <= 12; step++) begin
          scan_trial(kind, 2, step, old_cfg, new_cfg);
        end
      end
    endtask

    // =========================================================================
    // Run: the first transfers after each reset
    // =========================================================================

    // Ends the capture after keep more cycles, with the records of the
    // bursts that are cut away
    function void cut_capture(int keep);
      while (cap_queue.size() > keep) begin
        cap_word_t entry;
        entry = cap_queue.pop_back();
        if (entry.burst_start) begin
          void'(cap_records.pop_back());
        end
      end
    endfunction

    // Starts a burst so that its first word is on the lanes in the clk cycle
    // in which rst_n rises
    task launch_at_release(realtime rise, lane_burst burst, int gap);
      do begin
        @(posedge clk);
      end while ($realtime + 2.0 * clk_period_ns < rise);
      #1.0;
      rx_send(burst, no_lag, gap);
    endtask

    // STATUS reads from the first cycle until CORE_RESET is 0, each judged
    // against the stated edges, then an APPLY that must be taken
    task core_reset_reads(string what, config_t cfg);
      bit [31:0] value;
      int        reads;
      reads = 0;
      do begin
        reg_read(REG_STATUS, value);
        reads++;
      end while (value[0] && reads < 12);
      if (value[0]) begin
        fail($sformatf("%s: STATUS.CORE_RESET still 1 after %0d reads", what, reads));
      end
      apply_config(cfg);
    endtask

    // One reset at its minimum length in mid-traffic: a frame being sent, a
    // packet being received and both fills in mid-line. In the first cycle
    // after it ends come an AHB transfer, a fill word and a capture burst.
    task release_trial(int kind, int trial);
      config_t    cfg;
      config_t    after;
      fill_line   fills [$];
      fill_line   fresh [2];
      status_view predicted;
      status_view view;
      string      what;
      int         response;
      int         timed;
      realtime    start;

      what  = $sformatf("%s release, trial %0d", reset_name(kind), trial);
      phase = what;
      cfg   = make_config(trial[0], 6'h2B, 256, 4, 8, 2'd1);
      after = make_config(trial[0], 6'h2B, 64, 1, 8, 2'd1);

      // Counts that a snapshot after hresetn must show whole
      apply_config(cfg);
      reg_write(REG_IRQ_ENABLE, 32'h7);
      check({what, ", before"});
      counts_setup(0);
      predicted = predicted_status();

      // Traffic under way, the receive packet ending inside the reset
      start_traffic(cfg, 4, fills);
      wait_line(fills[0], 4);
      rx_send(make_burst(long_packet(2'd1, 6'h2B, words_to_bytes(fills[0].word, 256)), cfg.cphy), no_lag, 8);
      timed = tx_payload_first.size();
      while (tx_payload_first.size() == timed && tx_frames.size() > 0) begin
        @(posedge clk);
      end
      clk_cycles(12);
      fill_gap[0] = 30;
      fill_gap[1] = 30;
      #(0.1 + 2.3 * trial);

      // The reset, and for rst_n fresh lines offered through it
      start = $realtime;
      fork
        pulse_reset(kind);
      join_none
      #0.1;
      if (kind != RESET_BUS) begin
        for (int s = 0; s < 2; s++) begin
          fill_queue[s].delete();
          fill_active[s] = null;
          fill_gap[s]    = 0;
        end
        cut_capture(8);
        fresh[0] = exp_push(random_words(8), "expected line offered through rst_n");
        fresh[1] = stim_push(random_words(8), "stimulus line offered through rst_n");
        launch_at_release(start + RESET_MIN_NS, make_burst(long_packet(2'd1, 6'h2B, random_bytes(512)), cfg.cphy), 8);
      end
      wait (rst_n === 1'b1 && hresetn === 1'b1);
      #0.5;
      fill_gap[0] = 0;
      fill_gap[1] = 0;

      if (kind == RESET_BUS) begin
        // A frame end in the first clk cycle, and a SNAPSHOT at hclk edge 1 or
        // right behind a STATUS read there
        fork
          begin
            @(posedge clk);
            #1.0;
            rx_short(DT_FRAME_END, 16'd1);
          end
          begin
            if (trial[0]) begin
              reg_expect(REG_STATUS, 32'h0, 32'h1);
            end
            command(CMD_SNAPSHOT, response);
          end
        join
        if (response != RESP_OKAY) begin
          fail($sformatf("%s: SNAPSHOT at hclk edge 1 got %s", what, response_name(response)));
        end else begin
          read_status(view);
          if (view.raw[1] != predicted.raw[1] || view.raw[3] != predicted.raw[3] || view.raw[7] != predicted.raw[7] ||
              view.raw[0][31:16] < predicted.raw[0][31:16] || view.raw[0][31:16] > predicted.raw[0][31:16] + 1 ||
              view.raw[0][15:0] < predicted.raw[0][15:0] || view.raw[0][15:0] > predicted.raw[0][15:0] + 1) begin
            fail($sformatf("%s: SNAPSHOT at hclk edge 1 shows RX_COUNT0 %08h RX_COUNT1 %08h FAIL_POSITION %08h, expected %08h %08h %08h",
                           what, view.raw[0], view.raw[1], view.raw[7], predicted.raw[0], predicted.raw[1],
                           predicted.raw[7]));
          end
        end

        // The core ran on: the frame completes and every line checks
        for (int i = 1; i < 4; i++) begin
          wait_line(fills[i], 4);
          rx_send(make_burst(long_packet(2'd1, 6'h2B, words_to_bytes(fills[i].word, 256)), cfg.cphy), no_lag, 8);
        end
        rx_short(DT_FRAME_END, 16'd1);
        wait_tx_done();
        irq_hi = 3'b111;
        check(what);
      end else begin
        // The first transfer is a command, then STATUS until CORE_RESET is 0
        command(CMD_SNAPSHOT, response);
        core_reset_reads(what, after);

        // The burst that rose with the reset is ignored to its end, the lines
        // offered through it were taken from word 0, and nothing is sent
        // before TX_START
        wait_rx_idle(20);
        wait_line(fresh[0], 4);
        rx_short(DT_FRAME_START, 16'd1);
        rx_packet(long_packet(2'd1, 6'h2B, words_to_bytes(fresh[0].word, 64)));
        rx_short(DT_FRAME_END, 16'd1);
        wait_line(fresh[1], 4);
        tx_start(after);
        wait_tx_done();
        irq_hi = 3'b111;
        check(what);
      end
    endtask

    // Frame end bursts placed around the rise of hresetn at its minimum
    // length. An event after the rise sets its bit, one in the last eight
    // hclk periods before it may, and an earlier one does not.
    task release_event_scan();
      config_t   cfg;
      bit [31:0] value;
      int        required;
      int        barred;
      required = 0;
      barred   = 0;
      cfg      = make_config(1'b0, 6'h2B, 64, 1);
      for (int step = 0; step < 72; step += 2) begin
        realtime burst_start;
        realtime burst_end;
        realtime released;
        phase = $sformatf("frame end at clk cycle %0d from hresetn falling", step - 32);
        apply_config(cfg);
        reg_write(REG_IRQ_STATUS, 32'h7);
        check({phase, ", before"});

        fork
          begin
            clk_cycles(32);
            pulse_reset(RESET_BUS);
            released = $realtime;
          end
          begin
            clk_cycles(step);
            #1.0;
            rx_short(DT_FRAME_END, 16'(step));
            @(posedge clk);
            burst_start = $realtime;
            while (cap_queue.size() > 0) begin
              @(posedge clk);
            end
            burst_end = $realtime;
          end
        join
        wait_rx_idle(40);
        hclk_cycles(12);
        reg_read(REG_IRQ_STATUS, value);
        if (value[0] || value[2]) begin
          fail($sformatf("%s: IRQ_STATUS %03b", phase, value[2:0]));
        end
        if (burst_start >= released) begin
          required++;
          if (!value[1]) begin
            fail($sformatf("%s: a frame end that started %0.1f ns after hresetn rose did not set RX_FRAME_DONE",
                           phase, burst_start - released));
          end
        end
        if (burst_end + irq_latency < released - 8.0 * HCLK_PERIOD_NS) begin
          barred++;
          if (value[1]) begin
            fail($sformatf("%s: a frame end that ended %0.1f ns before hresetn rose set RX_FRAME_DONE", phase,
                           released - burst_end));
          end
        end
        reg_write(REG_IRQ_STATUS, 32'h7);
        irq_lo = '0;
        irq_hi = '0;
        reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7);
        check(phase);
      end
      note($sformatf("hresetn scan: %0d frame ends had to set their bit, %0d had to leave it", required, barred), 1'b1);
      if (required == 0 || barred == 0) begin
        fail($sformatf("the hresetn scan missed a side of the window (%0d required, %0d barred)", required, barred));
      end
    endtask

    task test_reset_release();
      for (int trial = 0; trial < 4; trial++) begin
        for (int kind = 0; kind < 3; kind++) begin
          release_trial(kind, trial);
        end
      end
      measure_irq_latency();
      release_event_scan();
    endtask

    // =========================================================================
    // Run: random start state
    // =========================================================================

    task test_random_start();
      config_t    cfg;
      image_case  image;
      fill_line   fills [$];
      byte_q_t    lines [$];
      int         delays [$];

      phase = "reset values from a random start";
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_CTRL, 32'h0, 32'h37);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7);
      if (irq !== 1'b0 || tx_valid !== 4'b0000 || fill_exp_ready !== 1'b1 || fill_stim_ready !== 1'b1) begin
        fail($sformatf("after reset irq %b, tx_valid %b, fill ready %b/%b", irq, tx_valid, fill_exp_ready, fill_stim_ready));
      end
      check("counters after a random start");

      image = read_bmp("tests/cases/rgb_0033x07.bmp");
      for (int round = 0; round < 3; round++) begin
        for (int cphy = 0; cphy < 2; cphy++) begin
          phase = $sformatf("%s traffic, round %0d", cphy ? "C-PHY" : "D-PHY", round);
          cfg   = make_config(cphy[0], DT_RGB888, 99, 7, 8, 2'(round));
          apply_config(cfg);
          fills.delete();
          foreach (image.line[i]) begin
            void'(stim_push(bytes_to_words(image.line[i])));
            fills.push_back(exp_push(bytes_to_words(image.line[i])));
          end
          tx_start(cfg);
          rx_frame(image.line, fills, delays, DT_RGB888);
          wait_tx_done();
          check(phase);
        end
        if (round < 2) begin
          pulse_reset(round == 0 ? RESET_CORE : RESET_BUS);
          hclk_cycles(8);
        end
      end
    endtask

  endclass

  // ===========================================================================
  // Run selection
  // ===========================================================================

  initial begin
    bench_runs runs;
    int        failures;
    real       limit_us;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose = $test$plusargs("verbose");
    phase = "start";

    runs     = new();
    failures = self_test();
    runs.start_up();
    if (failures != 0) begin
      fail($sformatf("reference model self-test: %0d failures", failures));
    end

    case (test_name)
      "workload"     : limit_us = 2000.0;
      "reset_scan"   : limit_us = 3000.0;
      default        : limit_us = 1500.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.0f us", limit_us));
        finish_run();
      end
    join_none

    // A wrong model fails the run before any check of the design
    if (failures == 0) case (test_name)
      "workload"     : runs.test_workload();
      "dphy_frame"   : runs.test_frames(1'b0);
      "cphy_frame"   : runs.test_frames(1'b1);
      "errors"       : runs.test_errors();
      "byte_errors"  : runs.test_byte_errors();
      "skew"         : runs.test_skew();
      "line_lengths" : runs.test_line_lengths();
      "registers"    : runs.test_registers();
      "resets"       : runs.test_resets();
      "reset_scan"   : runs.test_reset_scan();
      "random_start" : runs.test_random_start();
      "reset_release": runs.test_reset_release();
      default        : fail($sformatf("no run named %s", test_name));
    endcase

    phase = "end";
    finish_run();
  end

endmodule
