# -----------------------------------------------------------------------------
# spare_reach_register.tcl    registers against their own spare reach
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl
source scripts/spare_cells.tcl
source scripts/register_reach.tcl

set block [load_layout]
set kinds        $::env(SPARE_KINDS)
set short_kinds  $::env(SPARE_SHORT_KINDS)
set cluster_kind $::env(SPARE_CLUSTER_KIND)

# =============================================================================
# Registers and their reach
# =============================================================================

# The table must come from the sign-off timing of this layout, so every
# register of the layout is in it under its own name, and no other.
set reach_table [read_bin_reach $::env(REACH_FILE)]
set budgets     [read_register_budgets $::env(REGISTER_SLACK)]
foreach kind $kinds {
  if {![dict exists $reach_table $kind]} {
    error "no reach for kind $kind in $::env(REACH_FILE)"
  }
}

set registers {}
set left_out  [dict create]
set missing   {}
set seen      [dict create]
foreach register [design_registers $block] {
  lassign $register name clock x y
  set plain [string map {\\ {}} $name]
  if {![dict exists $budgets $plain]} {
    lappend missing $plain
    continue
  }
  dict set seen $plain 1
  lassign [dict get $budgets $plain] table_clock budget reason
  if {$table_clock ne $clock} {
    error "$plain is clocked from $clock in the layout and from $table_clock in $::env(REGISTER_SLACK)"
  }
  if {$reason ne "-"} {
    dict lappend left_out [register_unit $plain] $reason
    continue
  }
  set reach [dict create]
  foreach kind $kinds {
    dict set reach $kind [reach_at $reach_table $kind $budget]
  }
  lappend registers [list $plain $clock $x $y $budget $reach]
}
if {[llength $missing] > 0} {
  error "[llength $missing] registers of the layout are not in $::env(REGISTER_SLACK), such as [lindex $missing 0]"
}
set stale [lmap name [dict keys $budgets] {expr {[dict exists $seen $name] ? [continue] : $name}}]
if {[llength $stale] > 0} {
  error "[llength $stale] registers of $::env(REGISTER_SLACK) are not in the layout, such as [lindex $stale 0]"
}
if {[llength $registers] == 0} {
  error "the layout holds no register with a budget"
}

# =============================================================================
# Distances
# =============================================================================

# A register that no unused spare of a kind reaches either lies beyond its
# reach of every such spare, or has no reach of that kind at all, because
# its own slack leaves less than the delay of the shortest step. XOR2 and
# OAI21 exist only at drive 1, so on clk those registers are counted and not
# failed, as in release 1.3: a change there is made with the kind barred.
set spares [spare_places $block]
set rows {}
set unreached [dict create]
set barred 0
foreach kind $kinds {
  if {![dict exists $spares $kind]} {
    error "no unused spare of kind $kind"
  }
  set places [dict get $spares $kind]
  foreach clock {clk hclk} {
    set count 0
    set beyond 0
    set none 0
    set least ""
    set worst ""
    foreach register $registers {
      lassign $register name register_clock x y budget reach
      if {$register_clock ne $clock} {
        continue
      }
      incr count
      set limit [dict get $reach $kind]
      set short [expr {$kind in $short_kinds && $clock eq "clk"}]
      if {$limit == 0} {
        incr none
        if {!$short} {
          dict lappend unreached $name [list $kind "no reach"]
        }
        continue
      }
      if {$least eq "" || $limit < $least} {
        set least $limit
      }
      lassign [nearest_place $x $y $places] span cluster
      if {$worst eq "" || $span - $limit > [lindex $worst 0]} {
        set worst [list [expr {$span - $limit}] $cluster $name]
      }
      if {$span > $limit} {
        incr beyond
        if {$short} {
          incr barred
        } else {
          dict lappend unreached $name [list $kind [format "%.1f/%s um" $span $limit]]
        }
      }
    }
    lappend rows [list $kind [llength $places] $clock $count $least $none $beyond $worst]
  }
}

# =============================================================================
# Report
# =============================================================================

puts [format "%d registers with a budget, %d left out, %d unused spares" [llength $registers] \
  [llength [concat {*}[dict values $left_out]]] [llength [concat {*}[dict values $spares]]]]

# Reach of the cluster kind in bands of um, upper bound included
proc reach_band {reach} {
  if {$reach == 0} {
    return none
  }
  set low 0
  foreach high {20 50 100 200 400 800} {
    if {$reach <= $high} {
      return "[expr {$low + 5}]-$high"
    }
    set low $high
  }
  return "over 800"
}

set bands [dict create]
foreach band {none 5-20 25-50 55-100 105-200 205-400 405-800 "over 800"} {
  dict set bands $band {clk 0 hclk 0}
}
foreach register $registers {
  lassign $register name clock x y budget reach
  set band [reach_band [dict get $reach $cluster_kind]]
  dict set bands $band $clock [expr {[dict get $bands $band $clock] + 1}]
}
puts "\nRegisters by their own $cluster_kind reach"
puts [format "  %-10s %6s %6s" "reach um" clk hclk]
dict for {band counts} $bands {
  puts [format "  %-10s %6d %6d" $band [dict get $counts clk] [dict get $counts hclk]]
}

puts "\nLeft out, by unit"
foreach unit [lsort [dict keys $left_out]] {
  set reasons [dict get $left_out $unit]
  foreach reason [lsort -unique $reasons] {
    puts [format "  %-40s %-12s %4d" $unit $reason [llength [lsearch -all -exact $reasons $reason]]]
  }
}

puts "\nEach kind against the registers' own reach"
puts [format "  %-7s %6s  %-5s %9s %8s %8s %7s %9s  %-7s %s" kind spares clock registers "least um" "no reach" beyond \
  "worst um" cluster register]
foreach row $rows {
  lassign $row kind count clock registers_count least none beyond worst
  lassign $worst excess cluster name
  set note [expr {$kind in $short_kinds && $clock eq "clk" ? "  (drive 1, counted)" : ""}]
  puts [format "  %-7s %6d  %-5s %9d %8s %8d %7d %9s  %-7s %s%s" $kind $count $clock $registers_count \
    [expr {$least eq "" ? "-" : $least}] $none $beyond [expr {$worst eq "" ? "-" : [format %+.1f $excess]}] \
    [expr {$worst eq "" ? "-" : [format %02d $cluster]}] [expr {$worst eq "" ? "-" : $name}] $note]
}
if {$barred > 0} {
  puts "  $barred clk register and kind pairs lie beyond a drive-1 kind's reach, where a change bars that kind"
}

if {[dict size $unreached] > 0} {
  set by_unit [dict create]
  dict for {name misses} $unreached {
    dict lappend by_unit [register_unit $name] $name
  }
  puts "\nRegisters that no unused spare reaches, by unit (kind, distance/reach)"
  foreach unit [lsort [dict keys $by_unit]] {
    set names [lsort [dict get $by_unit $unit]]
    puts [format "  %s (%d)" $unit [llength $names]]
    foreach name $names {
      set budget [lindex [dict get $budgets $name] 1]
      set misses [dict get $unreached $name]
      if {[llength [lsearch -all -index 1 -exact $misses "no reach"]] == [llength $misses]} {
        set text "no reach of [llength $misses] kinds"
      } else {
        set text [join [lmap miss $misses {join $miss " "}] {, }]
      }
      puts [format "    %-44s budget %7s ns  %s" [string range $name [string length $unit.] end] $budget $text]
    }
  }
  set none 0
  set beyond 0
  dict for {name misses} $unreached {
    if {[lsearch -index 1 -exact $misses "no reach"] >= 0} {
      incr none
    }
    if {[lsearch -index 1 -not -exact $misses "no reach"] >= 0} {
      incr beyond
    }
  }
  puts ""
  if {$none > 0} {
    puts "FAULT: $none registers have no reach of some kind at their own slack"
  }
  if {$beyond > 0} {
    puts "FAULT: $beyond registers lie beyond their own reach of every unused spare of some kind"
  }
  utl::error FLW 1871 "[dict size $unreached] registers that no unused spare reaches"
}
puts "spare reach check passed"
