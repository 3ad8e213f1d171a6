# -----------------------------------------------------------------------------
# lp_spare_place.tcl    spare clusters placed before the clock tree
# -----------------------------------------------------------------------------

source scripts/spare_cells.tcl
source scripts/layout_regions.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Masters
# =============================================================================

# The cluster holds the kinds and drives of the 1.2 base: scan flops of the
# kind that the registers use most, a spare of the tree's leaf buffer, gates
# of drive 2 and buffers of drive 4, and drive 1 where the kit has no drive 2.
set flop_use [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict incr flop_use [[$inst getMaster] getName]
  }
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_use] 0]

set cluster_cells [list \
  dff    2 $flop_master \
  clkbuf 1 sg13g2_buf_4 \
  inv    2 sg13g2_inv_2 \
  buf    2 sg13g2_buf_4 \
  nand2  2 sg13g2_nand2_2 \
  nor2   2 sg13g2_nor2_2 \
  and2   1 sg13g2_and2_2 \
  or2    1 sg13g2_or2_2 \
  xor2   1 sg13g2_xor2_1 \
  mux2   1 sg13g2_mux2_2 \
  a21oi  1 sg13g2_a21oi_2 \
  o21ai  1 sg13g2_o21ai_1]

set masters [dict create]
foreach {kind count name} $cluster_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1321 "the kit has no $name for spare $kind cells"
  }
  dict set masters $kind $master
}
set ::lp_cluster_cells $cluster_cells
set ::lp_masters       $masters

# =============================================================================
# Reach
# =============================================================================

set reach_of [dict create]
set channel [open $::env(LP_SPARE_REACH)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 3} {
    dict set reach_of [lindex $line 0] [lindex $line 1] [lindex $line 2]
  }
}
close $channel
foreach {kind count name} $cluster_cells {
  foreach clock {clk hclk} {
    if {![dict exists $reach_of $kind $clock]} {
      utl::error FLW 1322 "no $clock reach for $kind in $::env(LP_SPARE_REACH)"
    }
  }
}
set spread      $::env(LP_SPARE_SPREAD)
set short_kinds $::env(LP_SPARE_SHORT_KINDS)
set site_reach  [expr {[dict get $reach_of $::env(LP_SPARE_CLUSTER_KIND) clk] - $spread}]

# =============================================================================
# Cluster sites
# =============================================================================

# Clusters are shared out over the row regions as in the 1.2 base, until
# every register lies within the clk reach of the cluster kind, less the
# spread of a cluster, of a site. Distance is Manhattan, which in coordinates
# turned by 45 degrees (u = x + y, v = x - y) is the larger of the two
# differences.
set regions [layout_regions $block]
set ::lp_regions $regions

proc box_distance {point box} {
  lassign $point x y
  lassign $box lx ly ux uy
  expr {max($lx - $x, 0, $x - $ux) + max($ly - $y, 0, $y - $uy)}
}

proc nearest_region {point} {
  set nearest ""
  dict for {name box} $::lp_regions {
    set span [box_distance $point $box]
    if {$nearest eq "" || $span < $best} {
      set nearest $name
      set best $span
    }
  }
  return $nearest
}

set points [dict create]
dict for {name box} $regions {
  dict set points $name {}
}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set box [$inst getBBox]
  lassign [center_um $inst] x y
  dict lappend points [nearest_region [list [$box xCenter] [$box yCenter]]] [list [expr {$x + $y}] [expr {$x - $y}]]
}

proc spread_of {point centres} {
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
      set span [lindex [spread_of $point $centres] 1]
      if {$farthest eq "" || $span > [lindex $farthest 1]} {
        set farthest [list $point $span]
      }
    }
    lappend centres [lindex $farthest 0]
  }
  for {set round 0} {$round < 15} {incr round} {
    set groups [dict create]
    foreach point $points {
      dict lappend groups [lindex [spread_of $point $centres] 0] $point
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
    set radius [expr {max($radius, [lindex [spread_of $point $centres] 1])}]
  }
  list $centres $radius
}

set shares [dict create]
set counts [dict create]
dict for {name box} $regions {
  if {[llength [dict get $points $name]] == 0} {
    utl::error FLW 1323 "no register lies in the $name"
  }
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
    utl::error FLW 1324 "the registers of the $worst cannot all lie within $site_reach um of a cluster"
  }
  dict incr counts $worst
  dict set shares $worst [centres_for [dict get $points $worst] [dict get $counts $worst]]
}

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
  utl::info FLW 1325 [format "%-14s %2d clusters, farthest register %.1f um from a site" $name \
    [dict get $counts $name] [lindex $share 1]]
}

# =============================================================================
# Spare cells
# =============================================================================

# New cells are legalized into free sites with every other cell held.
proc legalize {cells} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [lsearch -exact $cells $inst] < 0} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

proc spare_name {cluster kind index} {
  format "spare_%02d_%s_%d" $cluster $kind $index
}

proc make_cluster {number x y} {
  set block [ord::get_db_block]
  set cells {}
  foreach {kind count name} $::lp_cluster_cells {
    set master [dict get $::lp_masters $kind]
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
legalize $created

# A further cluster goes to the register that lies farthest beyond the reach
# of a spare of some kind, one at a time, as in the 1.2 base. The drive-1
# kinds are left out on clk, since their clk reach is shorter than the
# clusters' spacing.
set registers [design_registers $block]
for {set round 1} {$round <= 40} {incr round} {
  set places [spare_places $block 0]
  set worst ""
  foreach register $registers {
    lassign $register name clock x y
    if {$clock ni {clk hclk}} {
      utl::error FLW 1326 "$name is clocked from $clock"
    }
    dict for {kind list} $places {
      if {$kind in $short_kinds && $clock eq "clk"} {
        continue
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
  lappend clusters [list [nearest_region $point] {*}$point]
  utl::info FLW 1327 [format "Cluster %02d added in the %s at %s, %.1f um from the nearest %s spare" $number \
    [nearest_region $point] $name $span $kind]
  set cells [make_cluster $number {*}$point]
  legalize $cells
  lappend created {*}$cells
}
if {$excess > 0} {
  utl::error FLW 1328 [format "%s is still %.1f um from the nearest %s spare, against %s um" $name $span $kind $limit]
}

# =============================================================================
# Spare flop clocks
# =============================================================================

# Sign-off's clock check wants every register clocked, so each spare flop
# joins a clock net before the tree is built, and the tree gives it a leaf.
# It joins a gate that the workload keeps closed where one of that gate's
# registers lies within the flop's clk reach, so that its clock pin draws no
# power in the workload, and otherwise the clock of its nearest register.
# The list names the gates as the netlist does, without the escapes that
# the database keeps in front of brackets.
set gate_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    dict set gate_of [string map {\\ {}} [$inst getName]] $inst
  }
}
set closed {}
set channel [open $::env(LP_CLOSED_GATES)]
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match #* $name]} {
    continue
  }
  if {![dict exists $gate_of $name]} {
    utl::error FLW 1329 "closed gate $name is not in the design"
  }
  lappend closed [[[dict get $gate_of $name] findITerm GCLK] getNet]
}
close $channel

proc nearest_load {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center_um [$iterm getInst]] px py
      set span [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $span < $best} {
        set best $span
      }
    }
  }
  return $best
}

set dff_reach [dict get $reach_of dff clk]
set behind_closed 0
set beside_register 0
foreach inst $created {
  if {![is_register $inst]} {
    continue
  }
  lassign [center_um $inst] x y
  set chosen ""
  foreach net $closed {
    set span [nearest_load $net $x $y]
    if {$span ne "" && $span <= $dff_reach && ($chosen eq "" || $span < [lindex $chosen 1])} {
      set chosen [list $net $span]
    }
  }
  if {$chosen ne ""} {
    incr behind_closed
  } else {
    set nearest ""
    foreach register $registers {
      lassign $register name clock rx ry
      set span [expr {abs($x - $rx) + abs($y - $ry)}]
      if {$nearest eq "" || $span < [lindex $nearest 1]} {
        set nearest [list $name $span]
      }
    }
    set chosen [list [[[$block findInst [lindex $nearest 0]] findITerm CLK] getNet] [lindex $nearest 1]]
    incr beside_register
  }
  [$inst findITerm CLK] connect [lindex $chosen 0]
}
utl::info FLW 1330 "Spare flops: $behind_closed behind gates closed in the workload, $beside_register on the\
  clock of their nearest register"

# =============================================================================
# Tie cells
# =============================================================================

# Every other spare input, RESET_B included, is tied low as in the 1.2 base:
# a cluster's pins in order of place, in groups of at most the fanout limit,
# each with a tie cell of its own at the middle of its group.
set fanout_limit 8
lassign $::env(TIE_LOW_CELL) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
set by_cluster [dict create]
foreach inst $created {
  dict lappend by_cluster [lindex [spare_fields [$inst getName]] 0] $inst
}
set ties {}
dict for {cluster cells} $by_cluster {
  set pins {}
  foreach inst $cells {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend pins [list [$box xCenter] [$box yCenter] $iterm]
      }
    }
  }
  set pins   [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
  set groups [expr {([llength $pins] + $fanout_limit - 1) / $fanout_limit}]
  set size   [expr {([llength $pins] + $groups - 1) / $groups}]
  for {set index 0} {$index < $groups} {incr index} {
    set group [lrange $pins [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set name [spare_name $cluster tie $index]
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $tie_pin] connect $net
    foreach pin $group {
      [lindex $pin 2] connect $net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
    $tie setLocation [expr {$x - [$tie_master getWidth] / 2}] [expr {$y - [$tie_master getHeight] / 2}]
    $tie setPlacementStatus PLACED
    lappend ties $tie
  }
}
legalize $ties
global_connect

# No later repair may resize or remove a spare gate or tie. The flops stay
# free, since the tree builder stops at a register that is untouchable.
foreach inst [concat $created $ties] {
  if {![is_register $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach inst [concat $created $ties] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1331 "[$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

set channel [open $::env(LP_SPARE_CLUSTERS) w]
puts $channel "cluster\tregion\tx_um\ty_um"
for {set number 0} {$number < [llength $clusters]} {incr number} {
  lassign [lindex $clusters $number] region x y
  puts $channel [format "%02d\t%s\t%.2f\t%.2f" $number $region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $channel
utl::info FLW 1332 "Placed [llength $created] spare cells and [llength $ties] tie cells in [llength $clusters] clusters"
