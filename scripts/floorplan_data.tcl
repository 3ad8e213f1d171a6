# -----------------------------------------------------------------------------
# floorplan_data.tcl    cell area by unit and region, routing use by region
# -----------------------------------------------------------------------------

# Reads a placed or routed DEF (env DEF). Registers carry their unit's name,
# while synthesis leaves the logic between them unnamed, so each unnamed
# cell takes the unit of the nearest named cell across its nets, an
# estimate. The routing use comes from this tool's own global route with
# the flow's layers, whose map is written to env CONGESTION as CSV.

source scripts/layout_regions.tcl

set block [load_layout]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Units
# =============================================================================

proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_[A-Za-z0-9_]+?)(\d*)[./]} $name -> unit index]} {
    return $unit
  }
  return ""
}

set unit [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set name [unit_of_name [$inst getName]]
  if {$name ne ""} {
    dict set unit [$inst getName] $name
    lappend frontier $inst
  }
}

# Breadth first over signal nets, ties and clocks left out
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set label [dict get $unit [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set key [$neighbour getName]
        if {[dict exists $unit $key] || [[$neighbour getMaster] isBlock]} {
          continue
        }
        dict set unit $key $label
        lappend next $neighbour
      }
    }
  }
  set frontier $next
}

# =============================================================================
# Regions
# =============================================================================

# The mouth of a channel is the strip of the centre region beside its
# opening, as deep as the channel is high
set regions [layout_regions $block]
set centre [dict get $regions centre]
foreach name [dict keys $regions "channel *"] {
  lassign [dict get $regions $name] lx ly ux uy
  set depth [expr {$uy - $ly}]
  if {$lx <= [lindex $centre 0]} {
    set mouth [list [lindex $centre 0] $ly [expr {min([lindex $centre 0] + $depth, [lindex $centre 2])}] $uy]
  } else {
    set mouth [list [expr {max([lindex $centre 2] - $depth, [lindex $centre 0])}] $ly [lindex $centre 2] $uy]
  }
  dict set regions "mouth [lindex $name 1]" $mouth
}

set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set key [$inst getName]
  set label [expr {[dict exists $unit $key] ? [dict get $unit $key] : "(top)"}]
  set box [box_of [$inst getBBox]]
  dict for {region frame} $regions {
    set part [clip $box $frame]
    if {$part ne ""} {
      lassign $part lx ly ux uy
      dict incr area [list $region $label] [expr {wide($ux - $lx) * ($uy - $ly)}]
    }
  }
}

set blocked [keepouts $block]
puts [format "%-14s %-22s %12s %8s" Region Unit "Area (um2)" Share]
dict for {region frame} $regions {
  lassign $frame lx ly ux uy
  set inside {}
  foreach box $blocked {
    set part [clip $box $frame]
    if {$part ne ""} {
      lappend inside $part
    }
  }
  set free [expr {(wide($ux - $lx) * ($uy - $ly) - [union_area $inside]) / double($dbu) / $dbu}]
  set rows {}
  set total 0.0
  dict for {key value} $area {
    lassign $key name label
    if {$name eq $region} {
      set um2 [expr {$value / double($dbu) / $dbu}]
      lappend rows [list $label $um2]
      set total [expr {$total + $um2}]
    }
  }
  puts [format "%-14s %-22s %12.0f %7.1f%%  (%.1f x %.1f um, free %.0f um2)" $region all $total \
          [expr {100.0 * $total / $free}] [expr {($ux - $lx) / double($dbu)}] [expr {($uy - $ly) / double($dbu)}] $free]
  foreach row [lsort -real -decreasing -index 1 $rows] {
    lassign $row label um2
    if {$um2 >= 500} {
      puts [format "%-14s %-22s %12.0f %7.1f%%" "" $label $um2 [expr {100.0 * $um2 / $free}]]
    }
  }
}

# =============================================================================
# Routing use
# =============================================================================

if {![info exists ::env(CONGESTION)] || $::env(CONGESTION) eq ""} {
  exit
}

source flow/global_route.tcl
global_route -allow_congestion -congestion_iterations 30
gui::dump_heatmap Routing $::env(CONGESTION)

# Mean and peak use of the gcells whose centre lies in each region
set channel [open $::env(CONGESTION)]
gets $channel
set sums [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {($x0 + $x1) / 2.0 * $dbu}]
  set y [expr {($y0 + $y1) / 2.0 * $dbu}]
  dict for {region frame} $regions {
    lassign $frame lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      lassign [expr {[dict exists $sums $region] ? [dict get $sums $region] : {0 0.0 0.0 0}}] count sum peak over
      dict set sums $region [list [incr count] [expr {$sum + $value}] [expr {max($peak, $value)}] \
                               [expr {$over + ($value > 100.0)}]]
    }
  }
}
close $channel

puts [format "%-14s %8s %8s %8s %10s" Region Gcells "Mean %" "Peak %" "Over 100%"]
dict for {region figures} $sums {
  lassign $figures count sum peak over
  puts [format "%-14s %8d %8.1f %8.1f %10d" $region $count [expr {$sum / $count}] $peak $over]
}
