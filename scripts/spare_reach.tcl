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

set kinds $::env(SPARE_KINDS)
set short_kinds $::env(SPARE_SHORT_KINDS)

# =============================================================================
# Reach by kind and clock
# =============================================================================

set reach [dict create]
set channel [open $::env(REACH_FILE)]
foreach line [split [string trim [read $channel]] \n] {
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]] || [lindex $line 2] <= 0} {
    error "unreadable line in $::env(REACH_FILE): $line"
  }
  lassign $line kind clock distance
  dict set reach $kind $clock $distance
}
close $channel

set spares [spare_places $block]
set registers [design_registers $block]
if {[llength $registers] == 0} {
  error "the layout holds no registers"
}
set clocks [lsort -unique [lmap register $registers {lindex $register 1}]]
foreach kind $kinds {
  foreach clock $clocks {
    if {![dict exists $reach $kind $clock]} {
      error "no reach for kind $kind on clock $clock in $::env(REACH_FILE)"
    }
  }
}

# =============================================================================
# Distances
# =============================================================================

set faults {}
set rows {}
foreach kind $kinds {
  if {![dict exists $spares $kind]} {
    lappend faults "no unused spare of kind $kind"
    continue
  }
  set places [dict get $spares $kind]
  foreach clock $clocks {
    set worst {0 - -}
    set beyond 0
    set limit [dict get $reach $kind $clock]
    foreach register $registers {
      lassign $register name register_clock x y
      if {$register_clock ne $clock} {
        continue
      }
      lassign [nearest_place $x $y $places] span cluster
      if {$span > [lindex $worst 0]} {
        set worst [list $span $cluster $name]
      }
      if {$span > $limit} {
        incr beyond
      }
    }
    lassign $worst span cluster name
    lappend rows [list $kind [llength $places] $clock $limit $span $beyond $cluster $name]

    # XOR2 and OAI21 exist only at drive 1, so their clk reach is shorter than
    # the spacing of the clusters. A change beyond it is made with the kind
    # barred, since the spare count stops on a shortfall and NAND2, NOR2 and
    # INV build both functions, so those registers are counted and not failed.
    if {$beyond > 0 && !($kind in $short_kinds && $clock eq "clk")} {
      lappend faults [format "%d %s registers lie beyond %s um of an unused %s spare" $beyond $clock $limit $kind]
    }
  }
}

# =============================================================================
# Report
# =============================================================================

puts [format "%d registers on clocks %s, %d unused spares" [llength $registers] [join $clocks {, }] \
  [llength [concat {*}[dict values $spares]]]]
puts [format "%-8s %6s  %-5s %8s %9s %7s  %-7s %s" kind spares clock "reach um" "worst um" beyond cluster register]
foreach row $rows {
  lassign $row kind count clock limit span beyond cluster name
  set note ""
  if {$beyond > 0 && $kind in $short_kinds && $clock eq "clk"} {
    set note "  (drive 1, kind barred beyond its reach)"
  }
  puts [format "%-8s %6d  %-5s %8s %9.1f %7d  %-7s %s%s" $kind $count $clock $limit $span $beyond \
    [expr {$cluster eq "-" ? "-" : [format %02d $cluster]}] $name $note]
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAULT: $fault"
  }
  utl::error FLW 998 "registers lie beyond the reach of a spare kind"
}
puts "spare reach check passed"
