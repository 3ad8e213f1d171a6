# -----------------------------------------------------------------------------
# metal_count.tcl    patch by kind against the spares within reach
# -----------------------------------------------------------------------------

source flow/metal_common.tcl

write_record $::env(ECO_RECORD)
read_reach $::env(SPARE_REACH_FILE)
spare_inventory

set points [logic_points]
if {[llength $points] == 0} {
  utl::error FLW 1311 "the patch joins no placed cell of the layout"
}
spare_spans $points
set clocks [patch_clocks]

# =============================================================================
# Needs by kind and clock
# =============================================================================

# Each patch cell needs a spare of its kind within the reach of its clock.
# Each new register may also take a leaf buffer for its clock and a buffer
# each for its reset and scan enable, where no net with room lies near it.
set needs [dict create]
set connect_needs [dict create]
dict for {index clock} $clocks {
  set cell [lindex $patch_cells $index]
  dict incr needs [list [patch_kind $cell] $clock]
  if {[dict get $cell role] eq "register"} {
    dict incr connect_needs [list clkbuf $clock]
    dict incr connect_needs [list buf $clock] 2
  }
}
set keys [lsort -unique [concat [dict keys $needs] [dict keys $connect_needs]]]

# The spares within a shorter reach also lie within a longer one, so the
# cells of a kind fit if, for each of its reaches, the cells held to that
# reach or a shorter one are no more than the spares within it
set lines [list [format "%-8s %-6s %6s %6s %8s %7s %6s %6s" kind clock reach unused patch connect within short]]
set short {}
foreach key $keys {
  lassign $key kind clock
  if {![dict exists $::spare_masters $kind]} {
    lappend short "$kind: needed, none in the layout"
    continue
  }
  set reach [reach_um $kind $clock]
  set held 0
  foreach other $keys {
    lassign $other other_kind other_clock
    if {$other_kind eq $kind && [reach_um $kind $other_clock] <= $reach} {
      foreach table [list $needs $connect_needs] {
        if {[dict exists $table $other]} {
          incr held [dict get $table $other]
        }
      }
    }
  }
  set within [llength [spares_within $kind $clock]]
  set missing [expr {max(0, $held - $within)}]
  set unused [expr {[dict exists $::spares_unused $kind] ? [llength [dict get $::spares_unused $kind]] : 0}]
  set patch [expr {[dict exists $needs $key] ? [dict get $needs $key] : 0}]
  set connect [expr {[dict exists $connect_needs $key] ? [dict get $connect_needs $key] : 0}]
  lappend lines [format "%-8s %-6s %6.0f %6d %8d %7d %6d %6d" $kind $clock $reach $unused $patch $connect $within $missing]
  if {$missing > 0} {
    lappend short "$kind on $clock: $held needed, $within within $reach um"
  }
}

# =============================================================================
# Room on the nets that the patch joins
# =============================================================================

# Every layout logic net and new net must end with at most fanout_limit
# loads. A choice of equal nets is shared out to the one with most room.
# The reset, clock and scan-enable trees are left to the connection step,
# which splits a full one with a counted buffer.
set planned [dict create]
proc plan_load {name} {
  global planned
  dict incr planned $name
}

set full {}
set overloaded [dict create]
set choices {}
foreach cell $patch_cells {
  set output [output_pin $cell]
  dict for {pin ref} [dict get $cell pins] {
    if {$pin eq $output} {
      continue
    }
    switch -- [lindex $ref 0] {
      new {
        plan_load [lindex $ref 1]
      }
      base {
        set nets [lmap net [reference_nets $ref] {
          if {[dict exists $::control_nets [$net getName]]} continue
          set net
        }]
        if {[llength $nets] > 0} {
          lappend choices $nets
        }
      }
    }
  }
  if {[dict get $cell role] eq "register"} {
    plan_load [lindex [dict get $cell pins Q] 1]
  }
}
foreach change $patch_reconnects {
  set ref [dict get $change to]
  if {[lindex $ref 0] eq "new"} {
    plan_load [lindex $ref 1]
  } else {
    lappend choices [reference_nets $ref]
  }
}

foreach nets [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $choices] {
  set best ""
  set best_room ""
  foreach net $nets {
    set extra [expr {[dict exists $planned [$net getName]] ? [dict get $planned [$net getName]] : 0}]
    set room [expr {$fanout_limit - [load_count $net] - $extra}]
    if {$best_room eq "" || $room > $best_room} {
      set best $net
      set best_room $room
    }
  }
  if {$best_room <= 0} {
    dict set overloaded [$best getName] 1
  }
  plan_load [$best getName]
}
foreach name [dict keys $overloaded] {
  lappend full "$name would end with [expr {[load_count [find_net $name]] + [dict get $planned $name]}] loads"
}

set worst 0
set worst_net ""
dict for {name extra} $planned {
  set net [find_net $name]
  set loads [expr {($net eq "NULL" ? 0 : [load_count $net]) + $extra}]
  if {$loads > $worst} {
    set worst $loads
    set worst_net $name
  }
  if {$loads > $fanout_limit && $net eq "NULL"} {
    lappend full "new net $name would end with $loads loads"
  }
}

# =============================================================================
# Count
# =============================================================================

set channel [open $::env(METAL_COUNT) w]
puts $channel "Patch cells by kind and clock against the unused spares within the reach of\
  that kind and clock of the [llength $points] cells on the logic nets that the patch joins\n"
puts $channel [join $lines \n]
puts $channel [format "\nNets joined: %d, the fullest (%s) ending with %d loads" [dict size $planned] $worst_net $worst]
if {[llength $short] > 0} {
  puts $channel "\nSHORT: [join $short {; }]"
} elseif {[llength $full] > 0} {
  puts $channel "\nFULL: [join $full {; }]"
} else {
  puts $channel "\nenough spares of every kind, and room on every net"
}
close $channel
puts [join $lines \n]

if {[llength $short] > 0} {
  utl::error FLW 1312 "too few spares within reach, nothing connected: [join $short {; }]"
}
if {[llength $full] > 0} {
  utl::error FLW 1320 "nets without room for the patch, nothing connected: [join $full {; }]"
}
utl::info FLW 1313 "Spares within reach for all [llength $::patch_cells] cells of the patch, and room on\
  [dict size $planned] nets"
