# -----------------------------------------------------------------------------
# spare_place.tcl    spare clusters placed in free sites
# -----------------------------------------------------------------------------

source flow/spare_common.tcl
source scripts/layout_regions.tcl

write_record $::env(ECO_RECORD)
read_record $::env(ECO_RECORD)

# =============================================================================
# Masters
# =============================================================================

# The flop and the leaf buffer are those that the 1.1 layout uses most for
# registers and for driving register clock pins.
set flop_use [dict create]
set leaf_use [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict incr flop_use $master
  }
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver ne "NULL"} {
    dict incr leaf_use [[[$driver getInst] getMaster] getName]
  }
}

proc most_used {use} {
  lindex [lsort -stride 2 -index 1 -integer -decreasing $use] 0
}

set flop_master [most_used $flop_use]
set leaf_master [most_used $leaf_use]
utl::info FLW 1201 "Spare flop $flop_master ([dict get $flop_use $flop_master] in use), spare leaf buffer\
  $leaf_master (drives [dict get $leaf_use $leaf_master] register clock pins)"

# Gates of drive 2 and buffers of drive 4, since a metal-only change can
# neither move nor resize them. A kind that the kit lacks at that drive takes
# the next smaller one.
set cluster_cells [list \
  dff    2 $flop_master \
  clkbuf 1 $leaf_master \
  inv    2 {inv 2} \
  buf    2 {buf 4} \
  nand2  2 {nand2 2} \
  nor2   2 {nor2 2} \
  and2   1 {and2 2} \
  or2    1 {or2 2} \
  xor2   1 {xor2 2} \
  mux2   1 {mux2 2} \
  a21oi  1 {a21oi 2} \
  o21ai  1 {o21ai 2}]

set masters [dict create]
foreach {kind count choice} $cluster_cells {
  if {[llength $choice] == 1} {
    dict set masters $kind [$db findMaster $choice]
    continue
  }
  lassign $choice function drive
  set master NULL
  for {set size $drive} {$size >= 1 && $master eq "NULL"} {incr size -1} {
    set master [$db findMaster sg13g2_${function}_$size]
  }
  if {$master eq "NULL"} {
    utl::error FLW 1202 "the kit has no $function cell"
  }
  if {[$master getName] ne "sg13g2_${function}_$drive"} {
    utl::warn FLW 1203 "the kit has no sg13g2_${function}_$drive; spare $kind cells are [$master getName]"
  }
  dict set masters $kind $master
}

# =============================================================================
# Cluster sites
# =============================================================================

# Clusters are shared out over the row regions until every register of
# either clock lies within the reach, less an allowance for the spread of a
# cluster's cells, of a cluster's site. Distance is Manhattan, which in
# coordinates turned by 45 degrees (u = x + y, v = x - y) is the larger of the
# two differences, so the centre that serves a group best is the middle of its
# u and v spans.
set reach_of [dict create]
set channel [open $::env(SPARE_REACH_FILE)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 3} {
    dict set reach_of [lindex $line 0] [lindex $line 1] [lindex $line 2]
  }
}
close $channel
if {![dict exists $reach_of $::env(SPARE_CLUSTER_KIND) clk]} {
  utl::error FLW 1209 "no clk reach for $::env(SPARE_CLUSTER_KIND) in $::env(SPARE_REACH_FILE)"
}
set reach [dict get $reach_of $::env(SPARE_CLUSTER_KIND) clk]
set site_reach [expr {$reach - $::env(SPARE_SPREAD)}]
set regions [layout_regions $block]

proc box_distance {point box} {
  lassign $point x y
  lassign $box lx ly ux uy
  expr {max($lx - $x, 0, $x - $ux) + max($ly - $y, 0, $y - $uy)}
}

set points [dict create]
dict for {name box} $regions {
  dict set points $name {}
}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set place [center $inst]
  set nearest ""
  dict for {name box} $regions {
    set span [box_distance $place $box]
    if {$nearest eq "" || $span < $best} {
      set nearest $name
      set best $span
    }
  }
  lassign [lmap value $place {um $value}] x y
  dict lappend points $nearest [list [expr {$x + $y}] [expr {$x - $y}]]
}

proc spread {point centres} {
  lassign $point u v
  set best ""
  set index 0
  set nearest 0
  foreach centre $centres {
    lassign $centre cu cv
    set span [expr {max(abs($u - $cu), abs($v - $cv))}]
    if {$best eq "" || $span < $best} {
      set best $span
      set nearest $index
    }
    incr index
  }
  list $nearest $best
}

# Farthest-point start, then rounds of grouping and re-centring
proc centres_for {points count} {
  set centres [list [lindex $points 0]]
  while {[llength $centres] < $count} {
    set farthest ""
    foreach point $points {
      set span [lindex [spread $point $centres] 1]
      if {$farthest eq "" || $span > [lindex $farthest 1]} {
        set farthest [list $point $span]
      }
    }
    lappend centres [lindex $farthest 0]
  }
  for {set round 0} {$round < 15} {incr round} {
    set groups [dict create]
    foreach point $points {
      dict lappend groups [lindex [spread $point $centres] 0] $point
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      if {![dict exists $groups $index]} {
        lappend moved [lindex $centres $index]
        continue
      }
      set group [dict get $groups $index]
      set us [lsort -real [lmap point $group {lindex $point 0}]]
      set vs [lsort -real [lmap point $group {lindex $point 1}]]
      lappend moved [list [expr {([lindex $us 0] + [lindex $us end]) / 2}] \
                          [expr {([lindex $vs 0] + [lindex $vs end]) / 2}]]
    }
    set centres $moved
  }
  set radius 0
  foreach point $points {
    set radius [expr {max($radius, [lindex [spread $point $centres] 1])}]
  }
  list $centres $radius
}

# One cluster in every region, then each further one to the region whose
# farthest register is farthest from its clusters
set shares [dict create]
dict for {name box} $regions {
  dict set shares $name [centres_for [dict get $points $name] 1]
  dict set counts $name 1
}
while 1 {
  set worst ""
  dict for {name share} $shares {
    if {$worst eq "" || [lindex $share 1] > [lindex [dict get $shares $worst] 1]} {
      set worst $name
    }
  }
  if {[lindex [dict get $shares $worst] 1] <= $site_reach} {
    break
  }
  if {[dict get $counts $worst] >= [llength [dict get $points $worst]]} {
    utl::error FLW 1204 "the registers of $worst cannot all lie within $site_reach um of a cluster"
  }
  dict incr counts $worst
  dict set shares $worst [centres_for [dict get $points $worst] [dict get $counts $worst]]
}

# =============================================================================
# Spare cells
# =============================================================================

set clusters {}
dict for {name share} $shares {
  lassign [dict get $regions $name] lx ly ux uy
  set sites {}
  foreach centre [lindex $share 0] {
    lassign $centre u v
    set x [expr {min(max(($u + $v) / 2 * $dbu, $lx + 5 * $dbu), $ux - 5 * $dbu)}]
    set y [expr {min(max(($u - $v) / 2 * $dbu, $ly + 5 * $dbu), $uy - 5 * $dbu)}]
    lappend sites [list [expr {round($x)}] [expr {round($y)}]]
  }
  foreach site [lsort -integer -index 0 [lsort -integer -index 1 $sites]] {
    lappend clusters [list $name {*}$site]
  }
  utl::info FLW 1205 [format "%-14s %2d clusters, farthest register %.1f um from a site" $name \
    [dict get $counts $name] [lindex $share 1]]
}

proc make_cluster {number x y} {
  global block cluster_cells masters
  set cells {}
  foreach {kind count choice} $cluster_cells {
    set master [dict get $masters $kind]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master [spare_name $number $kind $index]]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend cells $inst
    }
  }
  return $cells
}

set created {}
for {set number 0} {$number < [llength $clusters]} {incr number} {
  lassign [lindex $clusters $number] region x y
  lappend created {*}[make_cluster $number $x $y]
}
place_spares $created

# A cluster's cells spread round its site into the free sites that a via can
# reach. Where a register is still beyond the reach of a spare of some kind,
# that kind's own reach on the register's clock, a further cluster goes to
# the register that lies farthest beyond, one at a time. The drive-1 kinds
# are left out on clk, as in the reach check, since their clk reach is
# shorter than the spacing of the clusters.
set registers [design_registers $block]
for {set round 1} {$round <= 40} {incr round} {
  set places [spare_places $block 0]
  set worst ""
  foreach register $registers {
    lassign $register name clock x y
    dict for {kind list} $places {
      if {$kind in $::env(SPARE_SHORT_KINDS) && $clock eq "clk"} {
        continue
      }
      if {![dict exists $reach_of $kind $clock]} {
        utl::error FLW 1210 "no $clock reach for $kind in $::env(SPARE_REACH_FILE)"
      }
      set span [lindex [nearest_place $x $y $list] 0]
      set limit [dict get $reach_of $kind $clock]
      if {$worst eq "" || $span - $limit > [lindex $worst 0]} {
        set worst [list [expr {$span - $limit}] $name $kind $x $y $span $limit]
      }
    }
  }
  lassign $worst excess name kind x y span limit
  if {$excess <= 0} {
    break
  }
  set number [llength $clusters]
  set point [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set region ""
  dict for {region_name box} $regions {
    if {$region eq "" || [box_distance $point $box] < [box_distance $point [dict get $regions $region]]} {
      set region $region_name
    }
  }
  lappend clusters [list $region {*}$point]
  utl::info FLW 1207 [format "Cluster %02d added in the %s at %s, %.1f um from the nearest %s spare" $number \
    $region $name $span $kind]
  set cells [make_cluster $number {*}$point]
  place_spares $cells
  lappend created {*}$cells
}
if {$excess > 0} {
  utl::error FLW 1208 [format "%s is still %.1f um from the nearest %s spare, against %s um" $name $span \
    $kind $limit]
}

set channel [open $::env(SPARE_CLUSTERS_FILE) w]
puts $channel "cluster\tregion\tx_um\ty_um"
for {set number 0} {$number < [llength $clusters]} {incr number} {
  lassign [lindex $clusters $number] region x y
  puts $channel [format "%02d\t%s\t%.2f\t%.2f" $number $region [um $x] [um $y]]
}
close $channel

set farthest 0
foreach inst $created {
  lassign [spare_fields [$inst getName]] number
  lassign [lindex $clusters $number] region x y
  set farthest [expr {max($farthest, [distance [center $inst] [list $x $y]])}]
}
utl::info FLW 1206 [format "Placed %d spare cells in %d clusters, each at most %.1f um from its cluster's site" \
  [llength $created] [llength $clusters] [um $farthest]]
write_db $::env(ECO_OUTPUT)
