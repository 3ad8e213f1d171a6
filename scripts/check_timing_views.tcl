# -----------------------------------------------------------------------------
# check_timing_views.tcl    Liberty views of one mode checked by corner
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set mode    $::env(MODE)
set corners $::env(CORNERS)
set views   $::env(LIBERTY_FILES)
set work    $::env(CHECK_DIR)
set faults  0

proc fault {kind text} {
  incr ::faults
  puts "FAULT $kind: $text"
}

proc finish {} {
  if {$::faults > 0} {
    puts "timing view check ($::mode): $::faults faults"
    exit 1
  }
  puts "timing view check ($::mode): passed"
  exit 0
}

if {[llength $corners] != [llength $views]} {
  fault liberty "[llength $corners] corners for [llength $views] Liberty files"
  finish
}

# =============================================================================
# Corner of each view
# =============================================================================

# The model takes its nominal voltage and temperature from the first library
# of its session, so they tell which corner it was written at.
foreach corner $corners view $views {
  if {![regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts decimals minus degrees]} {
    fault corner "corner name $corner gives no voltage and temperature"
    continue
  }
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([-\d.]+)} $text -> voltage]
      || ![regexp {nom_temperature\s*:\s*([-\d.]+)} $text -> temperature]} {
    fault corner "$view states no nominal voltage or temperature"
    continue
  }
  set expected_voltage "$volts.$decimals"
  set expected_temperature [expr {($minus eq "m" ? -1 : 1) * $degrees}]
  if {abs($voltage - $expected_voltage) > 1e-6 || abs($temperature - $expected_temperature) > 1e-6} {
    fault corner "$view is at $voltage V and $temperature C, not at $corner"
  }
  if {[regexp -all {\n\s*cell\s*\(} $text] != 1} {
    fault corner "$view does not hold exactly one cell"
  }
  puts [format "%-16s %s: %s V, %s C" $corner [file tail $view] $voltage $temperature]
}

# =============================================================================
# Ports of the final DEF
# =============================================================================

set channel [open $::env(DEF)]
set text [read $channel]
close $channel
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  fault liberty "$::env(DEF) has no PINS section"
  finish
}
unset text

set ports [dict create]
foreach statement [regexp -all -inline {\n\s*- [^;]*;} $section] {
  regexp {^\s*- (\S+)} $statement -> name
  regexp {\+ DIRECTION (\w+)} $statement -> direction
  set use SIGNAL
  regexp {\+ USE (\w+)} $statement -> use
  if {$use ni {POWER GROUND}} {
    dict set ports $name [string tolower $direction]
  }
}
puts "signal ports in the DEF: [dict size $ports]"

# =============================================================================
# Read back
# =============================================================================

define_corners {*}$corners
foreach corner $corners view $views {
  if {[catch {read_liberty -corner $corner $view} message]} {
    fault liberty "$view does not read: $message"
    continue
  }
  set library [file rootname [file tail $view]]
  set cell [get_lib_cells -quiet $library/$design]
  if {[llength $cell] != 1} {
    fault liberty "$view has no cell $design in library $library"
    continue
  }

  # Bits only, since buses are listed both whole and by bit
  set pins [dict create]
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    if {![$pin is_bus]} {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
  }
  set wrong 0
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      fault direction "$corner: port $name is missing"
      incr wrong
    } elseif {[dict get $pins $name] ne $direction} {
      fault direction "$corner: $name is [dict get $pins $name], the DEF has $direction"
      incr wrong
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      fault direction "$corner: pin $name is no port of the DEF"
      incr wrong
    }
  }
  puts [format "%-16s %4d pins, %d differ from the DEF, area %.0f um2" $corner [dict size $pins] $wrong \
    [get_property $cell area]]
}
if {$faults > 0} {
  finish
}

# =============================================================================
# Arc sets
# =============================================================================

# Each arc set as its pins, role and edges. The model writes early and late
# times in groups of their own, so a set may stand twice, and the sets are
# compared as counts.
foreach corner $corners view $views {
  set library [file rootname [file tail $view]]
  set cell [get_lib_cells $library/$design]
  set arcs($corner) [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set ends {}
    foreach pin [list [$arc_set from] [$arc_set to]] {
      lappend ends [expr {$pin eq "NULL" ? "-" : [get_name $pin]}]
    }
    set edges [lsort [lmap arc [$arc_set timing_arcs] { string cat [$arc from_edge_name] [$arc to_edge_name] }]]
    dict incr arcs($corner) [list {*}$ends [$arc_set role] $edges]
  }
}

set first [lindex $corners 0]
foreach corner $corners {
  set roles [dict create]
  dict for {key count} $arcs($corner) {
    dict incr roles [lindex $key 2] $count
  }
  puts [format "%-16s %4d arc sets: %s" $corner [tcl::mathop::+ 0 {*}[dict values $arcs($corner)]] \
    [join [lmap {role count} [lsort -stride 2 $roles] { string cat $role " " $count }] ", "]]
  if {$corner eq $first} {
    continue
  }
  set differ 0
  foreach key [lsort -unique [concat [dict keys $arcs($first)] [dict keys $arcs($corner)]]] {
    set here  [expr {[dict exists $arcs($corner) $key] ? [dict get $arcs($corner) $key] : 0}]
    set there [expr {[dict exists $arcs($first) $key] ? [dict get $arcs($first) $key] : 0}]
    if {$here != $there} {
      if {[incr differ] <= 5} {
        fault arcs "$corner has $here and $first $there of the arc set $key"
      }
    }
  }
  if {$differ > 5} {
    fault arcs "$corner and $first differ in [expr {$differ - 5}] more arc sets"
  }
}
if {$faults > 0} {
  finish
}

# =============================================================================
# Clock-to-output by corner
# =============================================================================

# The block stands alone in a top of the same ports, with propagated clocks,
# so that each arc counts the block's own tree. Outputs carry 10 fF.
set buses [dict create]
set bus_direction [dict create]
set scalars {}
dict for {name direction} $ports {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set bus_direction $base $direction
  } else {
    lappend scalars $name
  }
}

file mkdir $work
set netlist [file join $work ${design}_views_top.v]
set channel [open $netlist w]
set names [concat $scalars [dict keys $buses]]
puts $channel "module views_top ([join $names {, }]);"
foreach name $scalars {
  puts $channel "  [dict get $ports $name] $name;"
}
dict for {base bits} $buses {
  puts $channel "  [dict get $bus_direction $base] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
}
puts $channel "  $design u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design views_top

set clocks {}
foreach port [get_ports -quiet {clk hclk}] {
  create_clock -name [get_name $port] -period 10 $port
  lappend clocks [get_name $port]
}
set_propagated_clock [all_clocks]
set outputs [all_outputs]
set_load 0.010 $outputs
set add {}
foreach clock $clocks {
  set_output_delay 0 -clock $clock {*}$add $outputs
  set add -add_delay
}

# Latest and earliest arrival at each output, launched at 0
set compared 0
foreach side {max min} {
  foreach corner $corners {
    set extreme($side,$corner) ""
  }
}
foreach port $outputs {
  set name [get_name $port]
  set times {}
  foreach side {max min} {
    foreach corner $corners {
      set arrivals {}
      foreach end [find_timing_paths -corner $corner -path_delay $side -to $port] {
        lappend arrivals [get_property [lindex [get_property $end points] end] arrival]
      }
      if {[llength $arrivals] == 0} {
        continue
      }
      set arrival [tcl::mathfunc::$side {*}$arrivals]
      dict set times $side $corner $arrival
      set previous $extreme($side,$corner)
      if {$previous eq "" || ($side eq "max" ? $arrival > $previous : $arrival < $previous)} {
        set extreme($side,$corner) $arrival
      }
    }
  }
  if {![dict exists $times max]} {
    fault clock-to-output "$name has no clocked arc at any corner, though every output is registered"
    continue
  }
  incr compared

  # Each corner must be faster than the one listed before it
  foreach side {max min} {
    set before ""
    foreach corner $corners {
      if {![dict exists $times $side $corner]} {
        fault clock-to-output "$name has no $side arc at $corner"
        continue
      }
      set arrival [dict get $times $side $corner]
      if {$before ne "" && $arrival >= [dict get $times $side $before]} {
        fault clock-to-output [format "%s %s: %.3f ns at %s, not below %.3f ns at %s" $name $side \
          $arrival $corner [dict get $times $side $before] $before]
      }
      set before $corner
    }
  }
}

puts "clocked outputs compared: $compared of [llength $outputs]"
puts [format "%-24s %s" "clock-to-output (ns)" [join [lmap corner $corners { format %16s $corner }] ""]]
foreach side {max min} label {latest earliest} {
  set row [format %-24s $label]
  foreach corner $corners {
    if {$extreme($side,$corner) eq ""} {
      append row [format %16s -]
    } else {
      append row [format %16.3f $extreme($side,$corner)]
    }
  }
  puts $row
}
finish
