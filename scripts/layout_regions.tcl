# -----------------------------------------------------------------------------
# layout_regions.tcl    floorplan regions and their utilization
# -----------------------------------------------------------------------------

# Utilization is the standard-cell area over the core area that macros and
# their halos (the placement blockages around them) leave free, for the whole
# core and for each region: the south band under the SRAM columns, the centre
# region between the columns, and each bank channel between the two facing
# banks of a buffer. Regions are found from the placed SRAMs, not from numbers.

# Reads the kit's views and a DEF (env DEF), from the run-time platform copy
proc load_layout {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef [glob $platform/lef/RM_IHPSG13_*.lef] {
    read_lef $lef
  }
  read_def $::env(DEF)
  return [ord::get_db_block]
}

proc box_of {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc clip {box frame} {
  lassign $box lx ly ux uy
  lassign $frame flx fly fux fuy
  set lx [expr {max($lx, $flx)}]
  set ly [expr {max($ly, $fly)}]
  set ux [expr {min($ux, $fux)}]
  set uy [expr {min($uy, $fuy)}]
  if {$lx >= $ux || $ly >= $uy} {
    return {}
  }
  list $lx $ly $ux $uy
}

# Area covered by a set of boxes that may overlap
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box lx ly ux uy
      if {$lx <= $left && $ux >= $right} {
        lappend spans [list $ly $uy]
      }
    }
    set covered 0
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$reach eq "" || $low > $reach} {
        incr covered [expr {$high - $low}]
        set reach $high
      } elseif {$high > $reach} {
        incr covered [expr {$high - $reach}]
        set reach $high
      }
    }
    set area [expr {$area + wide($right - $left) * $covered}]
  }
  return $area
}

# Macro outlines and hard placement blockages; partial ones only cap density
proc keepouts {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [box_of [$inst getBBox]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend boxes [box_of [$blockage getBBox]]
    }
  }
  return $boxes
}

# Region name to box, in database units
proc layout_regions {block} {
  set core [box_of [$block getCoreArea]]
  lassign $core core_lx core_ly core_ux core_uy
  set middle [expr {([lindex $core 0] + [lindex $core 2]) / 2}]

  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  if {[llength $srams] == 0} {
    error "the layout holds no SRAM, so it has no regions"
  }

  # Keep-outs of the two columns
  set west_ux $core_lx
  set east_lx $core_ux
  set band_uy $core_uy
  foreach box [keepouts $block] {
    lassign $box lx ly ux uy
    if {($lx + $ux) / 2 < $middle} {
      set west_ux [expr {max($west_ux, $ux)}]
    } else {
      set east_lx [expr {min($east_lx, $lx)}]
    }
    set band_uy [expr {min($band_uy, $ly)}]
  }
  if {$west_ux >= $east_lx || $band_uy <= $core_ly} {
    error "the SRAMs leave no centre region or south band"
  }
  set regions [dict create \
    "south band" [list $core_lx $core_ly $core_ux $band_uy] \
    "centre"     [list $west_ux $band_uy $east_lx $core_uy]]

  # Bank channel: between a bank in R0 (pins down) and the MX bank (pins up) right under it
  foreach upper $srams {
    if {[$upper getOrient] ne "R0"} {
      continue
    }
    set upper_box [box_of [$upper getBBox]]
    set facing ""
    foreach lower $srams {
      set lower_box [box_of [$lower getBBox]]
      if {[$lower getOrient] ne "MX" || [lindex $lower_box 3] > [lindex $upper_box 1]
          || [lindex $lower_box 0] != [lindex $upper_box 0]} {
        continue
      }
      if {$facing eq "" || [lindex $lower_box 3] > [lindex [box_of [$facing getBBox]] 3]} {
        set facing $lower
      }
    }
    if {$facing eq ""} {
      continue
    }
    set name [$upper getName]
    regexp {u_(exp|stim)[01]} $name name
    dict set regions "channel [string range $name 2 end]" \
      [list [lindex $upper_box 0] [lindex [box_of [$facing getBBox]] 3] [lindex $upper_box 2] [lindex $upper_box 1]]
  }
  if {[llength [dict keys $regions "channel *"]] == 0} {
    error "no two banks face each other across a channel"
  }
  return $regions
}

# Region name to {cell area, free area} in square microns, with "whole" for the core
proc region_utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set regions [dict merge [dict create whole [box_of [$block getCoreArea]]] [layout_regions $block]]
  set blocked [keepouts $block]

  set cells [dict create]
  dict for {name box} $regions {
    dict set cells $name 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    set box [box_of [$inst getBBox]]
    dict for {name frame} $regions {
      set part [clip $box $frame]
      if {$part ne ""} {
        lassign $part lx ly ux uy
        dict set cells $name [expr {[dict get $cells $name] + wide($ux - $lx) * ($uy - $ly)}]
      }
    }
  }

  set result [dict create]
  dict for {name frame} $regions {
    lassign $frame lx ly ux uy
    set inside {}
    foreach box $blocked {
      set part [clip $box $frame]
      if {$part ne ""} {
        lappend inside $part
      }
    }
    set free [expr {wide($ux - $lx) * ($uy - $ly) - [union_area $inside]}]
    dict set result $name [list [expr {[dict get $cells $name] / double($dbu) / $dbu}] [expr {$free / double($dbu) / $dbu}]]
  }
  return $result
}

# =============================================================================
# Limits
# =============================================================================

# Floorplan limits of one outline, from the file in env LAYOUT_LIMITS or else
# release 1.0's. The file runs in a safe interpreter, and every limit must be
# set there, since a default would pass a layout against the wrong outline.
proc read_layout_limits {} {
  set path flow/layout_limits.tcl
  if {[info exists ::env(LAYOUT_LIMITS)]} {
    set path $::env(LAYOUT_LIMITS)
  }
  if {$path eq "" || ![file isfile $path] || ![file readable $path]} {
    error "cannot read the limits file '$path'"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel

  set reader [interp create -safe]
  if {[catch {$reader eval $text} message]} {
    interp delete $reader
    error "$path: $message"
  }
  set limits [dict create file $path]
  foreach name {start_utilization start_tolerance region_limits band_least channel_span} {
    if {![$reader eval [list info exists $name]]} {
      interp delete $reader
      error "$path sets no $name"
    }
    dict set limits $name [$reader eval [list set $name]]
  }
  interp delete $reader

  foreach name {start_utilization start_tolerance band_least} {
    if {![string is double -strict [dict get $limits $name]] || [dict get $limits $name] < 0} {
      error "$path: $name is not a number of zero or more"
    }
  }
  set regions [dict get $limits region_limits]
  if {[catch {dict size $regions}]} {
    error "$path: region_limits is not a list of names and limits"
  }
  dict for {name value} $regions {
    if {![string is double -strict $value] || $value <= 0} {
      error "$path: the limit of $name is not a positive number"
    }
  }
  foreach name {"south band" centre} {
    if {![dict exists $regions $name]} {
      error "$path sets no limit for the $name"
    }
  }
  if {[llength [dict keys $regions "channel*"]] == 0} {
    error "$path sets no limit for the channels"
  }
  lassign [dict get $limits channel_span] least most
  if {[llength [dict get $limits channel_span]] != 2 || ![string is double -strict $least]
      || ![string is double -strict $most] || $least > $most} {
    error "$path: channel_span is not a least and a most width"
  }
  return $limits
}

# A region's own limit, else the one that covers every channel
proc region_limit {limits name} {
  set regions [dict get $limits region_limits]
  if {[dict exists $regions $name]} {
    return [dict get $regions $name]
  }
  if {[string match "channel *" $name] && [dict exists $regions channel]} {
    return [dict get $regions channel]
  }
  error "[dict get $limits file] sets no limit for $name"
}
