# -----------------------------------------------------------------------------
# gate_enable_slack.tcl    configuration gate enable timed as sign-off timed it
# -----------------------------------------------------------------------------

set start_name {u_cdc_bridge.held_command[0]$_DFF_P_}
set end_name   {u_cdc_bridge.u_config_gate.u_cell/GATE}

# =============================================================================
# Sign-off layout, corner and constraints
# =============================================================================

foreach name {RELEASE CORNER ODB LIB_FILES SPEF SDC RESULT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 1651 "gate enable slack: $name is not set"
  }
}
set facts  [expr {[info exists ::env(TIMING_FACTS)] ? [string trim $::env(TIMING_FACTS)] : ""}]
set period [expr {[info exists ::env(PERIOD)] ? [string trim $::env(PERIOD)] : ""}]
foreach file [concat $::env(ODB) $::env(LIB_FILES) $::env(SPEF) $::env(SDC) $facts] {
  if {![file isfile $file] || ![file readable $file]} {
    utl::error FLW 1652 "gate enable slack: cannot read $file"
  }
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Sign-off writes its effective constraints with capacitance in fF
set_cmd_units -capacitance fF

# Only the clk period changes where PERIOD is set. The copy is written beside
# the result.
set sdc $::env(SDC)
if {$period ne ""} {
  if {![string is double -strict $period]} {
    utl::error FLW 1653 "gate enable slack: PERIOD is no time in ns: $period"
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regsub {(create_clock -name clk -period )[0-9.]+} $text "\\1$period" text] != 1} {
    utl::error FLW 1654 "gate enable slack: no create_clock of clk in $sdc"
  }
  set sdc [file dirname $::env(RESULT)]/$::env(RELEASE)_clk_$period.sdc
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
}
read_sdc $sdc

# =============================================================================
# Path from held_command[0] to the gate enable
# =============================================================================

set start [get_cells -quiet $start_name]
set end   [get_pins -quiet $end_name]
if {[llength $start] != 1 || [llength $end] != 1} {
  utl::error FLW 1655 "gate enable slack: $start_name or $end_name is not in the layout"
}

set slack [dict create]
foreach {check delay} {setup max hold min} {
  set path_end [lindex [sta::find_timing_paths -from $start -to $end -path_delay $delay] 0]
  if {$path_end eq ""} {
    utl::error FLW 1656 "gate enable slack: no $check path from $start_name to $end_name"
  }
  if {[$path_end is_path_delay]} {
    set timed($check) exception
  } elseif {[$path_end is_check]} {
    set timed($check) synchronous
  } else {
    set timed($check) other
  }
  dict set slack $check [format %.6f [expr {[$path_end slack] * 1e9}]]
}

# Where sign-off's own table holds this path, the figure must be the same
# to half a picosecond
set source(setup) timed
set source(hold)  timed
if {$facts ne "" && $period eq ""} {
  set file [open $facts]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] kind delay check - value endpoint startpoint
    if {$kind ne "slack" || $endpoint ne $end_name || $startpoint ne "$start_name/Q" || $check ni {setup hold}} {
      continue
    }
    if {abs($value - [dict get $slack $check]) > 0.0005} {
      utl::error FLW 1657 "gate enable slack: $check slack [dict get $slack $check] ns, sign-off gave $value ns"
    }
    set source($check) sign-off
  }
  close $file
}

set row [list $::env(RELEASE) [expr {$period eq "" ? "sign-off" : $period}] $::env(CORNER) \
           [dict get $slack setup] $timed(setup) $source(setup) [dict get $slack hold] $timed(hold) $source(hold)]
puts "gate enable: [join $row { }]"
set file [open $::env(RESULT) a]
puts $file [join $row \t]
close $file
