# -----------------------------------------------------------------------------
# csi2_pec_140_crossings.sdc    clk and hclk crossings of release 1.4
# -----------------------------------------------------------------------------

# Each receiving pin below is named from a crossing of cdc_bridge. Every
# crossing gets one core period (core_period, set by the mode's file) without
# clock latency and no hold check, since the receiving side waits for a
# synchronized toggle or level before it uses the value. A path between clk
# and hclk that ends anywhere else is timed as a synchronous path, and
# make crossing-coverage fails on it.

proc crossing_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $pattern]
    if {[llength $found] == 0} {
      error "crossing pin $pattern matches nothing"
    }
    lappend pins {*}$found
  }
  return $pins
}

proc crossing {launch bound pins} {
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to $pins
  set_false_path -hold -from [get_clocks $launch] -to $pins
}

# =============================================================================
# hclk to clk
# =============================================================================

# Request toggle and fabric reset level, first stage of each synchronizer
crossing hclk $core_period [crossing_pins {
  u_cdc_bridge.u_request_sync.stage1*/D
  u_cdc_bridge.u_hclk_running_sync.stage1*/D
}]

# Configuration and command bits, held from the request until the acknowledge
# (held_bus_stable) and loaded only when the synchronized request is seen
crossing hclk $core_period [crossing_pins {
  u_cdc_bridge.cfg_*/D
  u_cdc_bridge.action_snapshot*/D
  u_cdc_bridge.core_tx_start*/D
  u_cdc_bridge.core_clear*/D
}]

# Enable of the configuration clock gate: held_command[0] is qualified by the
# synchronized request_seen in the same way as the bits above
crossing hclk $core_period [crossing_pins {
  u_cdc_bridge.u_config_gate.u_cell/GATE
}]

# =============================================================================
# clk to hclk
# =============================================================================

# Acknowledge and event toggles and the core reset level, first stage of each
# synchronizer
crossing clk $core_period [crossing_pins {
  u_cdc_bridge.u_acknowledge_sync.stage1*/D
  u_cdc_bridge.u_event_sync.stage1*/D
  u_cdc_bridge.u_core_running_sync.stage1*/D
}]

# Status snapshot, held from its capture until the next command and copied
# when the synchronized acknowledge is seen
crossing clk $core_period [crossing_pins {
  u_cdc_bridge.status_hclk*/D
}]
