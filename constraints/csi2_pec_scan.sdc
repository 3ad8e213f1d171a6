# -----------------------------------------------------------------------------
# csi2_pec_scan.sdc    scan chain ports, read after either mode
# -----------------------------------------------------------------------------

# Each chain holds the flops of one clock, and the chains are split between
# clk and hclk by flop count when they are stitched after placement. So each
# scan_in and scan_out pair is timed against the clock of the flops that its
# chain reaches, with a quarter of that clock's period outside the block,
# which is the tester's 10 ns in shift. Ports of an unstitched chain reach no
# flop and get no delay, and none are timed where the mode constraints hold
# scan_en low (::scan_ports_timed is 0). The flow reads this file alone once
# the chains are stitched, and then times them.

source /opt/signoff/sdc.tcl

set chain_clocks [dict create]
foreach clock {clk hclk} {
  foreach pin [all_registers -clock $clock -data_pins] {
    dict set chain_clocks [get_full_name $pin] $clock
  }
}

# Clock of the first flop that a scan input reaches through buffers. A port's
# net carries the port's name.
proc scan_chain_clock {port chain_clocks} {
  set nets [get_nets -quiet [get_full_name $port]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set drivers {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[dict exists $chain_clocks [get_full_name $pin]]} {
          return [dict get $chain_clocks [get_full_name $pin]]
        }
        lappend drivers {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      }
    }
    if {[llength $drivers] == 0} {
      break
    }
    set nets [get_nets -quiet -of_objects $drivers]
  }
  return ""
}

set timed [expr {![info exists ::scan_ports_timed] || $::scan_ports_timed}]

for {set index 0} {$index < 8 && $timed} {incr index} {
  set scan_in  [get_ports "scan_in\[$index\]"]
  set scan_out [get_ports "scan_out\[$index\]"]
  set clock [scan_chain_clock $scan_in $chain_clocks]
  if {$clock eq ""} {
    continue
  }
  set outside [at_mean_arrival $clock]
  set budget [expr {[get_property [get_clocks $clock] period] / 4.0}]

  set_input_delay  {*}$outside -max $budget $scan_in
  set_input_delay  {*}$outside -min 0.0     $scan_in
  set_output_delay {*}$outside -max $budget $scan_out
  set_output_delay {*}$outside -min 0.0     $scan_out
}
