# -----------------------------------------------------------------------------
# eco_place.tcl    new cells placed beside the pins they join
# -----------------------------------------------------------------------------

source flow/eco_common.tcl
read_record $::env(ECO_RECORD)

# =============================================================================
# Targets
# =============================================================================

# Each net counts once, at the middle of its other placed pins. A cell that
# joins only other new cells waits until one of them has a target, so chains
# of new gates are placed from their ends inwards. A new clock gate waits for
# the new registers that it clocks and stands at their mean, since their
# clock pins join it only in the connection step.
set pending [dict create]
foreach cell $patch_cells {
  dict set pending [find_inst [dict get $cell name]] 1
}

set gated [dict create]
foreach cell $patch_cells {
  if {[dict get $cell role] eq "register"} {
    set gate [find_inst [file dirname [dict get $cell clock_from]]]
    if {$gate ne "NULL" && [dict exists $pending $gate]} {
      dict lappend gated $gate [find_inst [dict get $cell name]]
    }
  }
}

# A register of the patch ignores the nets that join it to a register of the
# other clock, since a crossing is not timed, so that it stands with the
# logic of its own domain rather than halfway across the die.
set domains [dict create]
foreach cell $patch_cells {
  if {[dict get $cell role] eq "register"} {
    dict set domains [find_inst [dict get $cell name]] [dict get $cell domain]
  }
}

proc register_domain {inst} {
  global domains
  if {![dict exists $domains $inst]} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict set domains $inst ""
    } else {
      dict set domains $inst [clock_root [$clock getNet]]
    }
  }
  dict get $domains $inst
}

proc mean {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Middle of each net's other placed pins
proc net_points {inst targets} {
  set points {}
  set domain [register_domain $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pins {}
    set crossing 0
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      set other_domain [register_domain $other_inst]
      if {$domain ne "" && $other_domain ne "" && $other_domain ne $domain} {
        set crossing 1
      }
      if {[dict exists $targets $other_inst]} {
        lappend pins [dict get $targets $other_inst]
      } elseif {[$other_inst isPlaced]} {
        lappend pins [center $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$box xCenter] [$box yCenter]]
    }
    if {[llength $pins] > 0 && !$crossing} {
      set xs [lsort -integer [lmap pin $pins {lindex $pin 0}]]
      set ys [lsort -integer [lmap pin $pins {lindex $pin 1}]]
      lappend points [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] \
                        [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
    }
  }
  return $points
}

set targets [dict create]
while {[dict size $pending] > 0} {
  set progress 0
  foreach inst [dict keys $pending] {
    if {[dict exists $gated $inst]} {
      set points {}
      foreach register [dict get $gated $inst] {
        if {[dict exists $targets $register]} {
          lappend points [dict get $targets $register]
        }
      }
      if {[llength $points] < [llength [dict get $gated $inst]]} {
        continue
      }
    } else {
      set points [net_points $inst $targets]
    }
    if {[llength $points] > 0} {
      dict set targets $inst [mean $points]
      dict unset pending $inst
      set progress 1
    }
  }
  if {!$progress} {
    utl::error FLW 1131 "no placed pin leads to [[lindex [dict keys $pending] 0] getName]"
  }
}

# Rounds of smoothing, now that every new cell has a target: each moves to
# the mean of its nets again, so that a chain of new gates runs straight
# between its ends rather than along the order in which it was reached.
for {set round 0} {$round < 20} {incr round} {
  foreach inst [dict keys $targets] {
    if {[dict exists $gated $inst]} {
      set points [lmap register [dict get $gated $inst] {dict get $targets $register}]
    } else {
      set points [net_points $inst $targets]
    }
    dict set targets $inst [mean $points]
  }
}

# =============================================================================
# Legal places
# =============================================================================

set core [$block getCoreArea]
dict for {inst target} $targets {
  lassign $target x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

place_new_cells [dict keys $targets]

foreach inst [dict keys $targets] {
  set shift [distance [center $inst] [dict get $targets $inst]]
  utl::info FLW 1132 [format "%s (%s) at %.1f %.1f um, %.1f um from its target" [$inst getName] \
    [[$inst getMaster] getName] {*}[lmap value [center $inst] {expr {$value / double($dbu)}}] \
    [expr {$shift / double($dbu)}]]
}
write_db $::env(ECO_OUTPUT)
