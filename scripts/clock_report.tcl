# -----------------------------------------------------------------------------
# clock_report.tcl    clock trees by region at one corner and mode
# -----------------------------------------------------------------------------

source scripts/timing_corner.tcl

set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

if {[catch {load_corner} block]} {
  utl::error FLW 1211 "clock report: $block"
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : [file rootname [file tail $::env(SPEF)]]}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : [file rootname [file tail [lindex $::env(SDC_FILES) 0]]]}]
if {[catch {layout_regions $block} regions]} {
  utl::error FLW 1212 "clock report: $regions"
}

# =============================================================================
# Slew limits on clock paths
# =============================================================================

# Limits set by set_max_transition -clock_path, as the constraints were read,
# keyed by clock and transition
close [file tempfile written]
write_sdc $written
set channel [open $written]
set constraints [read $channel]
close $channel
file delete $written

set limits [dict create]
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    continue
  }
  if {![regexp {\s([0-9.]+(?:[eE][-+]?[0-9]+)?)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> value names]} {
    utl::error FLW 1213 "clock report: cannot read the clock slew limit in: $line"
  }
  set edges [expr {[string match *-rise* $line] ? "rise" : [string match *-fall* $line] ? "fall" : "rise fall"}]
  foreach name $names {
    foreach edge $edges {
      if {![dict exists $limits $name $edge] || $value < [dict get $limits $name $edge]} {
        dict set limits $name $edge $value
      }
    }
  }
}

# The locked limits may hold a clock slew limit in ps for every clock
if {[info exists ::env(LIMITS_FILE)] && $::env(LIMITS_FILE) ne ""} {
  if {[catch {open $::env(LIMITS_FILE)} channel]} {
    utl::error FLW 1214 "clock report: $channel"
  }
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*clock_slew_ps\s*=\s*([0-9.]+)} $line -> value]} {
      foreach clock [all_clocks] {
        foreach edge {rise fall} {
          set name [get_name $clock]
          set value_ns [expr {$value / 1000.0}]
          if {![dict exists $limits $name $edge] || $value_ns < [dict get $limits $name $edge]} {
            dict set limits $name $edge $value_ns
          }
        }
      }
    }
  }
  close $channel
}

# One edge limit on every pin of every clock network, ports included, taken
# with the limits above where both apply
set edge_limit ""
if {[info exists ::env(CLOCK_EDGE_LIMIT)] && [string trim $::env(CLOCK_EDGE_LIMIT)] ne ""} {
  set edge_limit [string trim $::env(CLOCK_EDGE_LIMIT)]
  if {![string is double -strict $edge_limit] || $edge_limit <= 0} {
    utl::error FLW 1216 "clock report: CLOCK_EDGE_LIMIT is no time in ns: $edge_limit"
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
      if {![dict exists $limits $name $edge] || $edge_limit < [dict get $limits $name $edge]} {
        dict set limits $name $edge $edge_limit
      }
    }
  }
}

# =============================================================================
# Trees
# =============================================================================

proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    sg13g2_buf_*    { return buffer }
    sg13g2_inv_*    { return buffer }
    sg13g2_dlygate* { return buffer }
    sg13g2_*lgcp*   { return gate }
    sg13g2_mux*     { return mux }
  }
  return other
}

# Kind of a pin on a clock network, for the edge check's count
proc pin_kind {iterm name sinks} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[dict exists $sinks $name]} {
    return register
  }
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  switch -- [kind_of $inst] {
    buffer {
      return [expr {[$iterm isOutputSignal] ? "buffer_out" : "buffer_in"}]
    }
    gate {
      if {$pin in {CLK GCLK}} {
        return "gate_$pin"
      }
    }
  }
  return other
}

proc inside {x y box} {
  lassign $box lx ly ux uy
  expr {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy}
}

set summary {}
set skew_rows {}
set region_rows {}
set over {}
set pin_kinds {port buffer_in buffer_out gate_CLK gate_GCLK sram register other}
set kind_counts [dict create]
set pin_edges {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]

  # Register clock pins, and the SRAM clock pins apart
  set sinks [dict create]
  set macro_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins $pin
    } else {
      dict set sinks [get_full_name $pin] $inst
    }
  }

  # Walk from the clock port through every cell whose output is on the clock network
  set cells [dict create buffer 0 gate 0 mux 0 other 0]
  set depths {}
  set pins {}
  set nets {}
  foreach kind $pin_kinds {
    dict set kind_counts [list $clock_name $kind] 0
  }
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fault "clock $clock_name has no port net"
      continue
    }
    lappend nets [list [$bterm getNet] 0]
    if {$edge_limit ne ""} {
      lappend pins [sta::find_pin [$bterm getName]]
      dict incr kind_counts [list $clock_name port]
    }
  }
  set visited [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [$iterm getName]]
      lappend pins $pin
      dict incr kind_counts [list $clock_name [pin_kind $iterm [get_full_name $pin] $sinks]]
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $sinks [get_full_name $pin]]} {
        lappend depths $depth
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set next {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [sta::is_clock [sta::find_pin [$output getName]]]} {
          lappend next [list [$output getNet] [expr {$depth + 1}]]
        }
      }
      if {[llength $next] > 0} {
        dict incr cells [kind_of $inst]
        lappend nets {*}$next
      }
    }
  }
  if {[llength $depths] != [dict size $sinks]} {
    fault "clock $clock_name reaches [llength $depths] of its [dict size $sinks] register clock pins through its tree"
  }

  # Sink arrivals, whole and by region
  set arrivals {}
  set by_region [dict create]
  set earliest ""
  set latest ""
  dict for {name inst} $sinks {
    set arrival [clock_arrival [sta::find_pin $name]]
    if {$arrival eq ""} {
      fault "$name has no arrival of clock $clock_name"
      continue
    }
    lappend arrivals $arrival
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
    set box [$inst getBBox]
    set place elsewhere
    dict for {region frame} $regions {
      if {[inside [$box xCenter] [$box yCenter] $frame]} {
        set place $region
        break
      }
    }
    dict lappend by_region $place $arrival
  }
  if {[llength $arrivals] == 0} {
    fault "clock $clock_name has no timed register"
    continue
  }

  # SRAM clock arrivals, which lead the bank output registers by design
  set macro_arrivals {}
  foreach pin $macro_pins {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      fault "[get_full_name $pin] has no arrival of clock $clock_name"
      continue
    }
    lappend macro_arrivals $arrival
  }

  # Largest slew on the clock network, and pins over a limit
  set largest 0.0
  set largest_pin ""
  set largest_sink 0.0
  foreach pin $pins {
    set edge_slew ""
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew]} {
        continue
      }
      if {$edge_slew eq "" || $slew > $edge_slew} {
        set edge_slew $slew
      }
      if {$slew > $largest} {
        set largest $slew
        set largest_pin [get_full_name $pin]
      }
      if {$slew > $largest_sink && [dict exists $sinks [get_full_name $pin]]} {
        set largest_sink $slew
      }
      if {[dict exists $limits $clock_name $edge] && $slew > [dict get $limits $clock_name $edge]} {
        lappend over [list $clock_name [get_full_name $pin] $edge $slew [dict get $limits $clock_name $edge]]
      }
    }
    if {$edge_limit ne ""} {
      if {$edge_slew eq ""} {
        fault "[get_full_name $pin] on clock $clock_name has no slew"
      } else {
        lappend pin_edges [list $clock_name [get_full_name $pin] $edge_slew]
      }
    }
  }

  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set both [concat $arrivals $macro_arrivals]
  set macro_low -
  set macro_high -
  if {[llength $macro_arrivals] > 0} {
    set macro_low [format %.3f [tcl::mathfunc::min {*}$macro_arrivals]]
    set macro_high [format %.3f [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  lappend skew_rows [list $clock_name [llength $arrivals] [expr {$high - $low}] [llength $macro_arrivals] \
                       $macro_low $macro_high [expr {[tcl::mathfunc::max {*}$both] - [tcl::mathfunc::min {*}$both]}] \
                       [lindex $earliest 1] [lindex $latest 1]]
  set levels [expr {[llength $depths] ? "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]" : "-"}]
  lappend summary [list $clock_name [llength $arrivals] $low $high $mean [expr {$high - $low}] \
                     [dict get $cells buffer] [dict get $cells gate] [expr {[dict get $cells mux] + [dict get $cells other]}] \
                     $levels $largest_sink $largest $largest_pin]
  foreach region [concat [dict keys $regions] elsewhere] {
    if {[dict exists $by_region $region]} {
      set values [dict get $by_region $region]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend region_rows [list $clock_name $region [llength $values] $low $high [expr {$high - $low}]]
    }
  }
}

# =============================================================================
# Report
# =============================================================================

puts ""
puts "Clock trees at $corner in $mode mode, register clock pins, rising-edge arrival in ns midway between early and late"
puts [format "%-6s %6s %7s %7s %7s %7s %8s %6s %6s %7s %7s %7s" \
        Clock Sinks Min Max Mean Skew Buffers Gates Other Levels "Slew r" "Slew n"]
foreach row $summary {
  lassign $row name count low high mean skew buffers gates others levels sink_slew slew
  puts [format "%-6s %6d %7.3f %7.3f %7.3f %7.3f %8d %6d %6d %7s %7.3f %7.3f" \
          $name $count $low $high $mean $skew $buffers $gates $others $levels $sink_slew $slew]
}
puts "Other counts muxes and any other cell of the tree, and Levels the cells from the port to a register."
puts "Slew r is the largest at a register clock pin, Slew n the largest at any pin of the clock network."
foreach row $summary {
  puts [format "largest slew on %s: %.3f ns at %s" [lindex $row 0] [lindex $row 11] [lindex $row 12]]
}

puts ""
puts "Clock skew in ns among register clock pins alone, and with the SRAM clock pins included"
puts [format "%-6s %9s %7s %6s %9s %9s %11s" Clock Registers Skew SRAMs "SRAM min" "SRAM max" "With SRAMs"]
foreach row $skew_rows {
  lassign $row name count skew macros macro_low macro_high skew_all
  puts [format "%-6s %9d %7.3f %6d %9s %9s %11.3f" $name $count $skew $macros $macro_low $macro_high $skew_all]
}
foreach row $skew_rows {
  lassign $row name count skew macros macro_low macro_high skew_all earliest latest
  puts [format "clock skew of %s at %s in %s mode: %.3f ns among registers, %.3f ns with the SRAM clock pins" \
          $name $corner $mode $skew $skew_all]
  puts "  earliest register $earliest, latest $latest"
}

puts ""
puts [format "%-6s %-14s %6s %7s %7s %7s" Clock Region Sinks Min Max Skew]
foreach row $region_rows {
  lassign $row name region count low high skew
  puts [format "%-6s %-14s %6d %7.3f %7.3f %7.3f" $name $region $count $low $high $skew]
}

puts ""
if {[dict size $limits] == 0} {
  puts "clock slew limit: none in the constraints or the limits"
} else {
  dict for {name edges} $limits {
    dict for {edge value} $edges {
      puts [format "clock slew limit on %s, %s: %.3f ns" $name $edge $value]
    }
  }
}
foreach row [lrange [lsort -real -decreasing -index 3 $over] 0 9] {
  lassign $row name pin edge slew limit
  fault [format "%s %s slew %.3f ns at %s, over the limit of %.3f ns" $name $edge $slew $pin $limit]
}
if {[llength $over] > 10} {
  fault "[expr {[llength $over] - 10}] more clock pin slews over their limit"
}

# =============================================================================
# Edge at every pin
# =============================================================================

if {$edge_limit ne ""} {
  set headings {port Ports buffer_in "Buffer A" buffer_out "Buffer X" gate_CLK "Gate CLK" gate_GCLK "Gate GCLK"
                sram "SRAM CLK" register "Reg CLK" other Other}
  puts ""
  puts "Clock network pins by kind"
  puts [format "%-6s %s" Clock [join [lmap {kind heading} $headings {format %9s $heading}] " "]]
  set totals [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [format "%-6s %s" $name [join [lmap kind $pin_kinds {format %9d [dict get $kind_counts [list $name $kind]]}] " "]]
    foreach kind $pin_kinds {
      dict incr totals $kind [dict get $kind_counts [list $name $kind]]
    }
  }
  puts [format "%-6s %s" all [join [lmap kind $pin_kinds {format %9d [dict get $totals $kind]}] " "]]

  # A walk that misses a kind of pin would leave its edges unread
  foreach kind [lrange $pin_kinds 0 end-1] {
    if {[dict get $totals $kind] == 0} {
      fault "the clock networks reach no pin of kind $kind"
    }
  }
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
  }
  if {[dict get $totals sram] != $macros} {
    fault "the clock networks reach [dict get $totals sram] SRAM clock pins of the $macros SRAMs"
  }

  set pin_edges [lsort -real -decreasing -index 2 $pin_edges]
  set beyond 0
  foreach entry $pin_edges {
    if {[lindex $entry 2] > $edge_limit} {
      incr beyond
    }
  }
  puts ""
  puts [format "Slowest edges, larger of rise and fall, against %.3f ns" $edge_limit]
  foreach entry [lrange $pin_edges 0 9] {
    lassign $entry name pin slew
    puts [format "  %-5s %7.3f  %s" $name $slew $pin]
  }
  if {[llength $pin_edges] > 0} {
    lassign [lindex $pin_edges 0] name pin slew
    puts [format "clock edge at %s in %s mode: worst %.3f ns at %s on %s, %d of %d pins over %.3f ns" \
            $corner $mode $slew $pin $name $beyond [llength $pin_edges] $edge_limit]
  } else {
    fault "no clock network pin has a slew"
  }
}

# =============================================================================
# Verdict
# =============================================================================

if {[llength $faults] > 0} {
  utl::error FLW 1215 "clock report: [llength $faults] faults at $corner in $mode mode"
}
puts "clock report at $corner in $mode mode: passed"
