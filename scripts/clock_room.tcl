# -----------------------------------------------------------------------------
# clock_room.tcl    free loads on every clock net
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl
source scripts/spare_cells.tcl
source scripts/lp_common.tcl

set block [load_layout]

# =============================================================================
# Loads of every clock net
# =============================================================================

set most_loads $::env(CLOCK_MOST_LOADS)
set nets {}
set summary {}
foreach port $::env(CLOCK_PORTS) {
  if {[catch {clock_tree_nets $block $port} tree]} {
    utl::error FLW 1401 "clock room: $tree"
  }
  set sinks 0
  set passing 0
  foreach net $tree {
    lappend nets [list [load_count $net] $port [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[clock_through_pin [$iterm getInst]] eq ""} {
        incr sinks
      } else {
        incr passing
      }
    }
  }
  if {$sinks == 0} {
    utl::error FLW 1402 "clock room: port $port reaches no clock pin"
  }
  lappend summary [format "%-5s %6d nets %6d buffers and gates %6d sinks" $port [llength $tree] $passing $sinks]
}

# =============================================================================
# Report
# =============================================================================

puts [join $summary \n]

set histogram [dict create]
foreach entry $nets {
  lassign $entry loads port
  dict incr histogram [list $port $loads]
}
set ports $::env(CLOCK_PORTS)
set counts [lsort -integer -unique [lmap entry $nets {lindex $entry 0}]]
puts "\nnets by load count"
puts [format "%6s %s" loads [join [lmap port $ports {format %6s $port}] " "]]
foreach loads $counts {
  set line [format "%6d" $loads]
  foreach port $ports {
    set count [expr {[dict exists $histogram [list $port $loads]] ? [dict get $histogram [list $port $loads]] : 0}]
    append line [format " %6d" $count]
  }
  puts $line
}

set sorted [lsort -integer -decreasing -index 0 [lsort -index 2 $nets]]
puts "\nfullest nets"
foreach entry [lrange $sorted 0 9] {
  lassign $entry loads port name
  puts [format "%6d  %-5s %s" $loads $port $name]
}

set full {}
foreach entry $sorted {
  lassign $entry loads port name
  if {$loads > $most_loads} {
    lappend full $entry
  }
}
if {[llength $full] > 0} {
  foreach entry $full {
    lassign $entry loads port name
    puts "FULL: $name ($port) has $loads loads"
  }
  utl::error FLW 1403 "[llength $full] of [llength $nets] clock nets have more than $most_loads loads"
}
puts "clock room check passed: [llength $nets] clock nets, none with more than $most_loads loads"
