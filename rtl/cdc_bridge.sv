// -----------------------------------------------------------------------------
// cdc_bridge.sv    command, status and event crossings
// -----------------------------------------------------------------------------

module cdc_bridge (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          scan_en,

  // Fabric side
  input  logic          cmd_req,
  input  logic [3:0]    cmd_bits,
  input  logic [75:0]   cfg_bus,
  output logic          cmd_done,
  output logic          cmd_error,
  output logic          status_load,
  output logic [383:0]  status_hclk,
  output logic          core_in_reset,
  output logic          tx_frame_irq,
  output logic          rx_frame_irq,
  output logic          rx_error_irq,

  // Core side
  output logic          cfg_phy_sel,
  output logic          cfg_rx_en,
  output logic          cfg_tx_en,
  output logic [1:0]    cfg_tx_vc,
  output logic [5:0]    cfg_tx_dt,
  output logic [15:0]   cfg_tx_wc,
  output logic [15:0]   cfg_tx_lines,
  output logic [15:0]   cfg_hblank,
  output logic [15:0]   cfg_rx_wc,
  output logic          core_tx_start,
  output logic          core_clear,
  input  logic [383:0]  status_core,
  input  logic          tx_frame_event,
  input  logic          rx_frame_event,
  input  logic          rx_error_event
);

  // Command bits
  localparam int APPLY    = 0;
  localparam int SNAPSHOT = 1;
  localparam int TX_START = 2;
  localparam int CLEAR    = 3;

  // Event toggle hold, in clk cycles
  localparam logic [2:0] EVENT_HOLD_LAST = 3'd5;

  // ===========================================================================
  // Fabric half
  // ===========================================================================

  logic          core_running;
  logic          request_load;
  logic          request_toggle;
  logic          request_outstanding;
  logic          snapshot_pending;
  logic          hclk_released;
  logic          status_clock;
  logic          command_clock;
  logic [3:0]    held_command;
  logic [74:0]   held_config;
  logic          acknowledge_toggle;
  logic          acknowledge_synced;
  logic          acknowledge_stage3;
  logic          acknowledge_stage4;
  logic          acknowledge_seen;
  logic [2:0]    event_toggle;
  logic [2:0]    event_synced;
  logic [2:0]    event_stage3;
  logic [2:0]    event_stage4;
  logic [2:0]    event_seen;
  logic [383:0]  snapshot;
  logic          config_spare_unused;

  // hresetn arrives late in the hclk cycle, so the level that crosses is taken from a register
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hclk_released <= 1'b0;
    end else begin
      hclk_released <= 1'b1;
    end
  end

  // Core reset level. The synchronizer has no reset and keeps sampling under
  // hresetn, so the core's state is known in the first cycle after it.
  sync_2ff u_core_running_sync (
    .clk    (hclk),
    .rst_n  (1'b1),
    .d      (core_rst_n),
    .q      (core_running)
  );

  assign core_in_reset = !core_running;

  // Request
  assign request_load = cmd_req && !core_in_reset;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_toggle      <= 1'b0;
      request_outstanding <= 1'b0;
      snapshot_pending    <= 1'b0;
    end else if (core_in_reset) begin
      request_toggle      <= 1'b0;
      request_outstanding <= 1'b0;
      snapshot_pending    <= 1'b0;
    end else if (request_load) begin
      request_toggle      <= !request_toggle;
      request_outstanding <= 1'b1;
      snapshot_pending    <= cmd_bits[SNAPSHOT];
    end else if (acknowledge_seen) begin
      request_outstanding <= 1'b0;
      snapshot_pending    <= 1'b0;
    end
  end

  // Held command bus
  clock_gate u_command_gate (
    .clk          (hclk),
    .enable       (request_load),
    .test_enable  (scan_en),
    .gclk         (command_clock)
  );

  // No reset, so a core capture under way while hresetn falls still reads whole data
  always_ff @(posedge command_clock) begin
    held_command <= cmd_bits;
    held_config  <= cfg_bus[74:0];
  end

  assign config_spare_unused = cfg_bus[75];

  // Acknowledge detect
  sync_2ff u_acknowledge_sync (
    .clk    (hclk),
    .rst_n  (hresetn),
    .d      (acknowledge_toggle),
    .q      (acknowledge_synced)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      acknowledge_stage3 <= 1'b0;
      acknowledge_stage4 <= 1'b0;
    end else begin
      acknowledge_stage3 <= acknowledge_synced;
      acknowledge_stage4 <= acknowledge_stage3;
    end
  end

  assign acknowledge_seen = (acknowledge_stage3 ^ acknowledge_stage4) && !core_in_reset;

  // Command outcome
  assign cmd_done    = acknowledge_seen && request_outstanding;
  assign cmd_error   = (cmd_req || request_outstanding) && core_in_reset;
  assign status_load = cmd_done && snapshot_pending;

  // Status copy, loaded once the acknowledge shows the held snapshot is stable
  clock_gate u_status_gate (
    .clk          (hclk),
    .enable       (status_load),
    .test_enable  (scan_en),
    .gclk         (status_clock)
  );

  // No reset, the register file shows 0 until the first snapshot
  always_ff @(posedge status_clock) begin
    status_hclk <= snapshot;
  end

  // Event detect. hresetn does not clear the toggles, so these stages have no
  // reset and track them through it. No false edge follows the reset, and no
  // event after it is lost.
  sync_2ff #(
    .WIDTH  (3)
  ) u_event_sync (
    .clk    (hclk),
    .rst_n  (1'b1),
    .d      (event_toggle),
    .q      (event_synced)
  );

  always_ff @(posedge hclk) begin
    event_stage3 <= event_synced;
    event_stage4 <= event_stage3;
  end

  assign event_seen   = (event_stage3 ^ event_stage4) & {3{!core_in_reset}};
  assign tx_frame_irq = event_seen[0];
  assign rx_frame_irq = event_seen[1];
  assign rx_error_irq = event_seen[2];

  // ===========================================================================
  // Core half
  // ===========================================================================

  logic          hclk_running;
  logic          hclk_in_reset;
  logic          request_synced;
  logic          request_stage3;
  logic          request_stage4;
  logic          request_seen;
  logic          apply_load;
  logic          config_enable;
  logic          config_clock;
  logic          action_valid;
  logic          action_snapshot;
  logic          snapshot_clock;
  logic [2:0]    event_pulse;
  logic [2:0]    event_pending;
  logic [2:0]    event_hold [3];

  // Fabric reset level
  sync_2ff u_hclk_running_sync (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .d      (hclk_released),
    .q      (hclk_running)
  );

  assign hclk_in_reset = !hclk_running;

  // Request detect
  sync_2ff u_request_sync (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .d      (request_toggle),
    .q      (request_synced)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_stage3 <= 1'b0;
      request_stage4 <= 1'b0;
    end else begin
      request_stage3 <= request_synced;
      request_stage4 <= request_stage3;
    end
  end

  assign request_seen = (request_stage3 ^ request_stage4) && !hclk_in_reset;

  // Active configuration
  assign apply_load = request_seen && held_command[APPLY];

  // The gate also opens in reset, so a reset held low from power-up without an edge still loads the
  // reset values in a simulator
  assign config_enable = apply_load || !core_rst_n;

  clock_gate u_config_gate (
    .clk          (clk),
    .enable       (config_enable),
    .test_enable  (scan_en),
    .gclk         (config_clock)
  );

  // APPLY loads one edge ahead of the other bits, so a TX_START of the same write sees the new configuration
  always_ff @(posedge config_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_phy_sel  <= 1'b0;
      cfg_rx_en    <= 1'b0;
      cfg_tx_en    <= 1'b0;
      cfg_tx_vc    <= 2'd0;
      cfg_tx_dt    <= 6'h24;
      cfg_tx_wc    <= 16'h1680;
      cfg_tx_lines <= 16'h0001;
      cfg_hblank   <= 16'h0008;
      cfg_rx_wc    <= 16'h1680;
    end else begin
      cfg_phy_sel  <= held_config[0];
      cfg_rx_en    <= held_config[1];
      cfg_tx_en    <= held_config[2];
      cfg_tx_vc    <= held_config[4:3];
      cfg_tx_dt    <= held_config[10:5];
      cfg_tx_wc    <= held_config[26:11];
      cfg_tx_lines <= held_config[42:27];
      cfg_hblank   <= held_config[58:43];
      cfg_rx_wc    <= held_config[74:59];
    end
  end

  // Command action
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      action_valid    <= 1'b0;
      action_snapshot <= 1'b0;
      core_tx_start   <= 1'b0;
      core_clear      <= 1'b0;
    end else begin
      action_valid    <= request_seen;
      action_snapshot <= request_seen && held_command[SNAPSHOT];
      core_tx_start   <= request_seen && held_command[TX_START];
      core_clear      <= request_seen && held_command[CLEAR];
    end
  end

  // Status snapshot
  clock_gate u_snapshot_gate (
    .clk          (clk),
    .enable       (action_snapshot),
    .test_enable  (scan_en),
    .gclk         (snapshot_clock)
  );

  // Loads at the edge where core_clear acts, so it holds the counts from before the clear
  always_ff @(posedge snapshot_clock) begin
    snapshot <= status_core;
  end

  // Acknowledge
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (hclk_in_reset) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= acknowledge_toggle ^ action_valid;
    end
  end

  // Event toggles
  assign event_pulse = {rx_error_event, rx_frame_event, tx_frame_event};

  // Each toggle level is held six clk cycles, three hclk periods, so that hclk samples it cleanly even
  // after a metastable first sample. Events in that time are merged into one further toggle. The toggles
  // run on through hresetn.
  for (genvar index = 0; index < 3; index++) begin : g_event
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        event_toggle[index]  <= 1'b0;
        event_pending[index] <= 1'b0;
        event_hold[index]    <= 3'd0;
      end else if (event_hold[index] != 3'd0) begin
        event_pending[index] <= event_pending[index] || event_pulse[index];
        event_hold[index]    <= event_hold[index] - 3'd1;
      end else if (event_pending[index] || event_pulse[index]) begin
        event_toggle[index]  <= !event_toggle[index];
        event_pending[index] <= 1'b0;
        event_hold[index]    <= EVENT_HOLD_LAST;
      end
    end
  end

  // ===========================================================================
  // Handshake rules
  // ===========================================================================

  held_bus_stable : assert property (
    @(posedge hclk) disable iff (!hresetn)
    request_outstanding |=> $stable({held_command, held_config})
  );

  one_request_at_a_time : assert property (
    @(posedge hclk) disable iff (!hresetn)
    request_outstanding |-> !cmd_req
  );

  acknowledge_only_when_outstanding : assert property (
    @(posedge hclk) disable iff (!hresetn)
    acknowledge_seen |-> request_outstanding
  );

  no_request_during_action : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    action_valid |-> !request_seen
  );

  for (genvar index = 0; index < 3; index++) begin : g_event_rule
    event_level_held : assert property (
      @(posedge clk) disable iff (!core_rst_n)
      $changed(event_toggle[index]) |-> $past(event_toggle[index], 1) == $past(event_toggle[index], 6)
                                     && $past(event_toggle[index], 2) == $past(event_toggle[index], 6)
                                     && $past(event_toggle[index], 3) == $past(event_toggle[index], 6)
                                     && $past(event_toggle[index], 4) == $past(event_toggle[index], 6)
                                     && $past(event_toggle[index], 5) == $past(event_toggle[index], 6)
    );
  end

endmodule
