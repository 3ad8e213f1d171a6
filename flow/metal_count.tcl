# -----------------------------------------------------------------------------
# metal_count.tcl    patch by kind against the spares within reach
# -----------------------------------------------------------------------------

source flow/metal_common.tcl

write_record $::env(ECO_RECORD)
spare_inventory

set points [patch_points]
if {[llength $points] == 0} {
  utl::error FLW 1311 "the patch joins no placed cell of the layout"
}
set in_reach [spares_in_reach $points]
set needs [patch_needs]

# =============================================================================
# Count
# =============================================================================

set lines [list [format "%-8s %-18s %6s %6s %6s %6s %6s" kind master needed used unused "reach" short]]
set short {}
dict for {kind master} $::spare_masters {
  set needed [expr {[dict exists $needs $kind] ? [dict get $needs $kind] : 0}]
  set used [expr {[dict exists $::spares_used $kind] ? [llength [dict get $::spares_used $kind]] : 0}]
  set unused [expr {[dict exists $::spares_unused $kind] ? [llength [dict get $::spares_unused $kind]] : 0}]
  set near [llength [dict get $in_reach $kind]]
  set missing [expr {max(0, $needed - $near)}]
  lappend lines [format "%-8s %-18s %6d %6d %6d %6d %6d" $kind $master $needed $used $unused $near $missing]
  if {$missing > 0} {
    lappend short "$kind: $needed needed, $near within $::env(SPARE_REACH_UM) um"
  }
}
dict for {kind count} $needs {
  if {![dict exists $::spare_masters $kind]} {
    lappend short "$kind: $count needed, none in the layout"
  }
}

set channel [open $::env(METAL_COUNT) w]
puts $channel "Patch cells by kind against the unused spares within $::env(SPARE_REACH_UM) um of the\
  [llength $points] cells that the patch joins\n"
puts $channel [join $lines \n]
puts $channel "\n[expr {[llength $short] == 0 ? "enough spares of every kind" : "SHORT: [join $short {; }]"}]"
close $channel
puts [join $lines \n]

if {[llength $short] > 0} {
  utl::error FLW 1312 "too few spares within reach, nothing connected: [join $short {; }]"
}
utl::info FLW 1313 "Spares within reach for all [llength $::patch_cells] cells of the patch"
