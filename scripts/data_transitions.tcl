# -----------------------------------------------------------------------------
# data_transitions.tcl    slowest pin transitions of a final layout
# -----------------------------------------------------------------------------

source scripts/timing_corner.tcl

if {[catch {load_corner} block]} {
  utl::error FLW 1581 "data transitions: $block"
}
if {![info exists ::env(TRANSITION_BOUND)] || ![string is double -strict $::env(TRANSITION_BOUND)]} {
  utl::error FLW 1582 "data transitions: TRANSITION_BOUND is no time in ns"
}
set bound $::env(TRANSITION_BOUND)

# Every input pin of a cell or macro, clock networks included, larger of
# rise and fall
set edges {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      continue
    }
    lappend edges [list [expr {max($rise, $fall)}] [$iterm getName]]
  }
}
if {[llength $edges] == 0} {
  utl::error FLW 1583 "data transitions: no input pin was timed"
}
set edges [lsort -real -decreasing -index 0 $edges]
set over [llength [lmap edge $edges {expr {[lindex $edge 0] > $bound ? 1 : [continue]}}]]

puts ""
puts [format "Input pin transitions at %s: %d pins, %d over %.3f ns, the slowest %.3f ns at %s" \
        $::env(CORNER) [llength $edges] $over $bound [lindex $edges 0 0] [lindex $edges 0 1]]
foreach edge [lrange $edges 0 9] {
  puts [format "  %.3f ns  %s" {*}$edge]
}
