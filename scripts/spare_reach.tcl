# -----------------------------------------------------------------------------
# spare_reach.tcl    registers against the reach of unused spares
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl
source scripts/spare_cells.tcl

if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
  set block [ord::get_db_block]
} else {
  set block [load_layout]
}

set channel [open $::env(REACH_FILE)]
set reach [string trim [read $channel]]
close $channel
if {![string is double -strict $reach] || $reach <= 0} {
  error "no reach in $::env(REACH_FILE)"
}

set kinds $::env(SPARE_KINDS)
set spares [spare_places $block]
set registers [design_registers $block]
if {[llength $registers] == 0} {
  error "the layout holds no registers"
}

# =============================================================================
# Distances
# =============================================================================

set worst_kind [dict create]
set worst_clock [dict create]
set beyond [dict create]
foreach kind $kinds {
  if {![dict exists $spares $kind]} {
    puts "FAULT: no unused spare of kind $kind"
    dict set beyond $kind [llength $registers]
    continue
  }
  set places [dict get $spares $kind]
  foreach register $registers {
    lassign $register name clock x y
    lassign [nearest_place $x $y $places] span cluster
    if {![dict exists $worst_kind $kind] || $span > [lindex [dict get $worst_kind $kind] 0]} {
      dict set worst_kind $kind [list $span $name $cluster]
    }
    if {![dict exists $worst_clock $clock] || $span > [lindex [dict get $worst_clock $clock] 0]} {
      dict set worst_clock $clock [list $span $name $kind]
    }
    if {$span > $reach} {
      dict incr beyond $kind
    }
  }
}

# =============================================================================
# Report
# =============================================================================

puts [format "reach %.0f um, %d registers, %d unused spares" $reach [llength $registers] \
  [llength [concat {*}[dict values $spares]]]]
puts [format "%-8s %6s %9s  %-8s %s" kind spares "worst um" cluster register]
foreach kind $kinds {
  if {[dict exists $worst_kind $kind]} {
    lassign [dict get $worst_kind $kind] span name cluster
    puts [format "%-8s %6d %9.1f  %02d       %s" $kind [llength [dict get $spares $kind]] $span $cluster $name]
  }
}
puts [format "%-8s %9s  %-8s %s" clock "worst um" kind register]
dict for {clock worst} $worst_clock {
  lassign $worst span name kind
  puts [format "%-8s %9.1f  %-8s %s" $clock $span $kind $name]
}

if {[dict size $beyond] > 0} {
  dict for {kind count} $beyond {
    puts "FAULT: $count registers lie beyond $reach um of an unused $kind spare"
  }
  utl::error FLW 998 "registers lie beyond the reach of a spare kind"
}
puts "spare reach check passed"
