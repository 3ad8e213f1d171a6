# -----------------------------------------------------------------------------
# clock_net_detail.tcl    driver, wiring, loads and edges of clock nets
# -----------------------------------------------------------------------------

source scripts/timing_corner.tcl

if {[catch {load_corner} block]} {
  utl::error FLW 1261 "clock nets: $block"
}
set corner $::env(CORNER)
set mode $::env(MODE)
set dbu [$block getDbUnitsPerMicron]

# =============================================================================
# Clock network nets
# =============================================================================

proc edge_at {pin} {
  set edge ""
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {[string is double -strict $slew] && ($edge eq "" || $slew > $edge)} {
      set edge $slew
    }
  }
  return $edge
}

# Every net driven from a clock port or a pin on a clock network, with the
# slowest edge at its loads
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [sta::find_pin [$iterm getName]]
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [sta::find_pin [$bterm getName]]
      }
    }
  }
  if {$driver eq "" || $driver eq "NULL" || ![sta::is_clock $driver]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set edge [edge_at [sta::find_pin [$iterm getName]]]
      if {$edge ne "" && $edge > $worst} {
        set worst $edge
      }
    }
  }
  dict set clock_nets [$net getName] $worst
}
if {[dict size $clock_nets] == 0} {
  utl::error FLW 1262 "clock nets: no net is driven on a clock network"
}

# The named nets, or the slowest ones by the edge at their loads
set count [expr {[info exists ::env(NET_COUNT)] && $::env(NET_COUNT) ne "" ? $::env(NET_COUNT) : 5}]
set names [expr {[info exists ::env(NETS)] ? [string trim $::env(NETS)] : ""}]
if {$names eq ""} {
  set ranked [lsort -real -decreasing -stride 2 -index 1 $clock_nets]
  set names [lmap {name edge} [lrange $ranked 0 [expr {2 * $count - 1}]] { set name }]
}
foreach name $names {
  if {![dict exists $clock_nets $name]} {
    utl::error FLW 1263 "clock nets: $name is no net of a clock network"
  }
}

# =============================================================================
# Extracted capacitance
# =============================================================================

# Total capacitance of each chosen net as the extraction wrote it, scaled by
# the file's capacitance unit. The file gives no pin capacitance.
set wanted [dict create]
foreach name $names {
  dict set wanted [string map {\\ {}} $name] 1
}
set spef_unit ""
set spef_ids [dict create]
set spef_totals [dict create]
set channel [open $::env(SPEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)} $line -> value unit]} {
    set scale [dict get {PF 1.0 FF 0.001} [string toupper $unit]]
    set spef_unit [expr {$value * $scale}]
  } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> id name]} {
    set name [string map {\\ {}} $name]
    if {[dict exists $wanted $name]} {
      dict set spef_ids $id $name
    }
  } elseif {[regexp {^\*D_NET\s+(\S+)\s+([0-9.eE+-]+)} $line -> id total]} {
    set name [expr {[dict exists $spef_ids $id] ? [dict get $spef_ids $id] : [string map {\\ {}} $id]}]
    if {[dict exists $wanted $name]} {
      dict set spef_totals $name $total
    }
  }
}
close $channel
if {$spef_unit eq ""} {
  utl::error FLW 1264 "clock nets: $::env(SPEF) gives no capacitance unit"
}

# =============================================================================
# Wiring
# =============================================================================

# Routed length by layer, from the wire's path points, and its via count
proc wire_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                $::odb::dbWireDecoder_VWIRE]
  set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
  set vias [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
  set previous ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in $starts} {
      set previous ""
    } elseif {$op in $points} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr lengths [[$decoder getLayer] getName] $step
      }
      set previous $point
    } elseif {$op in $vias} {
      dict incr lengths vias
    }
  }
  return $lengths
}

proc place_of {object} {
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set box [[$object getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc bterm_place {bterm} {
  set box [$bterm getBBox]
  list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]
}

# =============================================================================
# Loads
# =============================================================================

# What a clock buffer or gate drives, as counts by kind
proc fanout_of {inst} {
  set counts [dict create]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set kind [kind_of $iterm]
      if {$kind eq "sram"} {
        set kind [[$iterm getInst] getName]
      }
      dict incr counts $kind
    }
  }
  join [lmap {kind number} $counts { string cat "$number $kind" }] ", "
}

proc kind_of {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  set pin [sta::find_pin [$iterm getName]]
  if {[get_property $pin is_register_clock]} {
    return register
  }
  switch -glob -- [$master getName] {
    sg13g2_*lgcp* { return gate }
    sg13g2_buf_*  -
    sg13g2_inv_*  {
      return [expr {[string match sram_clock_buffer_* [$inst getName]] ? "sram feed" : "buffer"}]
    }
  }
  return other
}

# =============================================================================
# Report
# =============================================================================

puts ""
puts "Clock nets at $corner in $mode mode, edges as the larger of rise and fall"
set rank 0
foreach name $names {
  incr rank
  set net [$block findNet $name]
  set driver_term ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_term $iterm
    }
  }
  if {$driver_term ne ""} {
    set driver_name [$driver_term getName]
    set driver_cell [[[$driver_term getInst] getMaster] getName]
    lassign [place_of $driver_term] driver_x driver_y
  } else {
    set bterm [lindex [$net getBTerms] 0]
    set driver_name [$bterm getName]
    set driver_cell port
    lassign [bterm_place $bterm] driver_x driver_y
  }
  set driver_pin [sta::find_pin $driver_name]
  set clocks [lsort -unique [lmap clock [get_property $driver_pin clocks] { get_name $clock }]]

  puts ""
  puts [format "%d. %s (%s), driven by %s (%s) at (%.1f, %.1f) um" $rank $name [join $clocks ,] $driver_name \
          $driver_cell $driver_x $driver_y]

  set lengths [wire_lengths $net]
  set vias [expr {[dict exists $lengths vias] ? [dict get $lengths vias] : 0}]
  dict unset lengths vias
  set total 0
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    set total [expr {$total + [dict get $lengths $layer]}]
    lappend layers [format "%s %.1f" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
  }
  puts [format "   routed %.1f um (%s), %d vias" [expr {$total / double($dbu)}] [join $layers ", "] $vias]

  set load_cap 0.0
  set rows {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    set port [get_property $pin liberty_port]
    set cap [expr {$port eq "" ? 0.0 : [get_property $port capacitance]}]
    set load_cap [expr {$load_cap + $cap}]
    lassign [place_of $iterm] x y
    set kind [kind_of $iterm]
    set inst [$iterm getInst]
    set drives [expr {$kind in {buffer gate {sram feed}} ? [fanout_of $inst] : ""}]
    lappend rows [list [string map {\\ {}} [$iterm getName]] [[$inst getMaster] getName] $kind $x $y \
                    [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $cap [edge_at $pin] $drives]
  }

  set bare_name [string map {\\ {}} $name]
  set spef_total [expr {[dict exists $spef_totals $bare_name] ? [dict get $spef_totals $bare_name] : ""}]
  if {$spef_total eq ""} {
    utl::error FLW 1265 "clock nets: $name has no D_NET in $::env(SPEF)"
  }
  with_output_to_variable summary {report_net -digits 4 $name}
  set driver_load ""
  regexp {Total capacitance:\s+[0-9.]+-([0-9.]+)} $summary -> driver_load
  puts [format "   extracted wire %.4f pF (D_NET %s in units of %.3g pF), load pins %.4f pF from Liberty, %s pF at the driver" \
          [expr {$spef_total * $spef_unit}] $spef_total $spef_unit $load_cap $driver_load]
  puts [format "   driver edge %.3f ns, %d loads" [edge_at $driver_pin] [llength $rows]]
  set width [tcl::mathfunc::max 4 {*}[lmap row $rows { string length [lindex $row 0] }]]
  set cell_width [tcl::mathfunc::max 4 {*}[lmap row $rows { string length [lindex $row 1] }]]
  puts [format "   %-*s %-*s %-9s %8s %8s %8s %7s %6s  %s" $width Load $cell_width Cell Kind X Y Distance "Pin pF" \
          Edge Drives]
  foreach row [lsort -real -decreasing -index 7 $rows] {
    lassign $row load cell kind x y distance cap edge drives
    puts [format "   %-*s %-*s %-9s %8.1f %8.1f %8.1f %7.4f %6.3f  %s" $width $load $cell_width $cell $kind $x $y \
            $distance $cap $edge $drives]
  }
}
puts ""
puts "Distance is from the driver pin, along x and y."
puts "clock nets at $corner in $mode mode: [llength $names] reported"
