# -----------------------------------------------------------------------------
# correlation_side.tcl    clock edges and setup slack of one side
# -----------------------------------------------------------------------------

source scripts/timing_corner.tcl

set_thread_count $::env(NUM_CORES)

proc stop {text} {
  puts "correlation: $text"
  exit 1
}

# =============================================================================
# Flow side: global routes of the layout flow
# =============================================================================

# The routed-global database with the flow's own layer figures. The estimate
# rebuilds each net's route from the guides saved in the database, so every
# net with a load must have guides. On a rerun of release 1.3's global route
# stage, the rebuilt estimate came within 80 ps of the stage's own on its 100
# worst endpoints, and within 0.27 ns on all of them.
proc load_flow {} {
  foreach name {ODB LIB_FILES SDC_FILES LAYER_RC CAP_SCALE} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      stop "$name is not set"
    }
  }
  foreach file [concat $::env(ODB) $::env(LIB_FILES) $::env(SDC_FILES) $::env(LAYER_RC)] {
    if {![file isfile $file] || ![file readable $file]} {
      stop "cannot read $file"
    }
  }
  set scale $::env(CAP_SCALE)
  if {![string is double -strict $scale] || $scale <= 0} {
    stop "capacitance scale '$scale' is no positive number"
  }

  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(ODB)
  set block [ord::get_db_block]

  set routed 0
  set bare {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] > 0} {
      incr routed
    } else {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare] > 0} {
    stop "[llength $bare] nets have no global route guides in $::env(ODB), such as [lrange $bare 0 4]"
  }
  puts "global route guides on all $routed nets"

  source $::env(LAYER_RC)
  set_cap_scale $scale

  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  set bare [bare_clock_nets]
  if {$bare > 0} {
    stop "$bare clock nets have no estimated parasitics"
  }
  return $block
}

# Capacitance of the named layers times the scale, from the figures that the
# layer file gives them, as release 1.3's global route hook sets it
proc set_cap_scale {scale} {
  if {$scale == 1} {
    return
  }
  set channel [open $::env(LAYER_RC)]
  set text [read $channel]
  close $channel
  foreach layer $::env(CAP_LAYERS) {
    set found 0
    foreach line [split $text "\n"] {
      if {![regexp "^\\s*set_layer_rc\\s.*-layer\\s+$layer\\s" "$line "]} {
        continue
      }
      if {![regexp {\s-resistance\s+(\S+)} $line -> resistance]
          || ![regexp {\s-capacitance\s+(\S+)} $line -> capacitance]} {
        stop "cannot read the figures of $layer in: $line"
      }
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      incr found
    }
    if {$found != 1} {
      stop "$found lines of $::env(LAYER_RC) set $layer, not one"
    }
  }
  puts "capacitance of $::env(CAP_LAYERS) scaled by $scale"
}

# =============================================================================
# Load
# =============================================================================

set side $::env(SIDE)
if {$side eq "flow"} {
  set block [load_flow]
} elseif {$side eq "signoff"} {
  if {[catch {load_corner} block]} {
    stop $block
  }
} else {
  stop "unknown side '$side'"
}

# =============================================================================
# Clock network pins
# =============================================================================

# Every pin from each clock port through buffers, inverters, clock gates and
# muxes down to the register and SRAM clock pins
set clock_pins [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      stop "clock [get_name $clock] has no port net"
    }
    dict set clock_pins $port port
    set nets [list [$bterm getNet]]
    set visited [dict create]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {[dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        dict set clock_pins [$iterm getName] "[$master getName]/[[$iterm getMTerm] getName]"
        if {![$iterm isInputSignal] || [$master isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          set pin [sta::find_pin [$output getName]]
          if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} {
            dict set clock_pins [$output getName] "[$master getName]/[[$output getMTerm] getName]"
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

# =============================================================================
# Figures
# =============================================================================

set channel [open $::env(RESULT).new w]
puts $channel "side\t$side"

# Slowest transition at each clock pin, rising or falling
set slow 0
dict for {name kind} $clock_pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    stop "no timing pin for $name"
  }
  set slew ""
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {[string is double -strict $value] && ($slew eq "" || $value > $slew)} {
      set slew $value
      set slowest $edge
    }
  }
  if {$slew eq ""} {
    stop "no transition at clock pin $name"
  }
  puts $channel [format "clock\t%s\t%s\t%.6f\t%s" $name $kind $slew $slowest]
  incr slow
}

# Worst late-check slack at each endpoint over all path groups
set worst [dict create]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  set name [get_full_name [$end pin]]
  set slack [expr {[$end slack] * 1e9}]
  if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $slack [$end check_role]]
  }
}
if {[dict size $worst] == 0} {
  stop "no timed endpoint"
}
dict for {name figures} $worst {
  lassign $figures slack role
  puts $channel [format "endpoint\t%s\t%s\t%.6f" $name $role $slack]
}
close $channel
file rename -force $::env(RESULT).new $::env(RESULT)
puts "$side side: $slow clock pins and [dict size $worst] endpoints written to $::env(RESULT)"
