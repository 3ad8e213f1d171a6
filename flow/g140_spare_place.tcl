# -----------------------------------------------------------------------------
# g140_spare_place.tcl    spare clusters placed by each register's reach
# -----------------------------------------------------------------------------

source scripts/spare_cells.tcl
source scripts/layout_regions.tcl
source scripts/register_reach.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Masters
# =============================================================================

# The cluster of release 1.3: scan flops of the kind that the registers use
# most, a spare of the tree's leaf buffer, gates of drive 2 and buffers of
# drive 4, and drive 1 where the kit has no drive 2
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
    utl::error FLW 1851 "the kit has no $name for spare $kind cells"
  }
  dict set masters $kind $master
}
set ::g140_cluster_cells $cluster_cells
set ::g140_masters       $masters

# =============================================================================
# Reach of each register
# =============================================================================

set reach_table [read_bin_reach $::env(G140_SPARE_REACH)]
set budgets     [read_register_budgets $::env(G140_SPARE_SLACK)]
set index       [budget_index $budgets]
foreach {kind count name} $cluster_cells {
  if {![dict exists $reach_table $kind]} {
    utl::error FLW 1852 "no reach for $kind in $::env(G140_SPARE_REACH)"
  }
}
set spread       $::env(G140_SPARE_SPREAD)
set short_kinds  $::env(G140_SPARE_SHORT_KINDS)
set cluster_kind $::env(G140_SPARE_CLUSTER_KIND)

# Budgets above their clock's cap are taken at the cap, where caps are set
# (clock and ns in pairs)
set caps [dict create]
if {[info exists ::env(G140_SPARE_BUDGET_CAPS)]} {
  set caps $::env(G140_SPARE_BUDGET_CAPS)
  dict for {clock cap} $caps {
    utl::info FLW 1853 "Spare budgets of $clock capped at $cap ns"
  }
}

# A register that the table lacks, as after a change of its unit, takes the
# smallest budget of its unit and clock in the table
set unit_floor [dict create]
dict for {name entry} $budgets {
  lassign $entry clock budget reason
  set key [list [register_unit $name] $clock]
  if {$reason eq "-" && $budget ne "-" && (![dict exists $unit_floor $key] || $budget < [dict get $unit_floor $key])} {
    dict set unit_floor $key $budget
  }
}

# Registers of the design, spares aside, each {name clock x y reach}, with
# reach a dict of kind to um. Left-out registers are counted alone.
set registers {}
set left_out  [dict create]
set borrowed  {}
foreach register [design_registers $block] {
  lassign $register name clock x y
  if {$clock ni {clk hclk}} {
    utl::error FLW 1854 "$name is clocked from $clock"
  }
  set plain [string map {\\ {}} $name]
  set entry [find_budget $index $plain]
  if {$entry eq ""} {
    set key [list [register_unit $plain] $clock]
    if {![dict exists $unit_floor $key]} {
      utl::error FLW 1855 "$plain is not in $::env(G140_SPARE_SLACK), nor is any $clock register of its unit"
    }
    set entry [list $clock [dict get $unit_floor $key] -]
    lappend borrowed $plain
  }
  lassign $entry table_clock budget reason
  if {$reason ne "-"} {
    dict incr left_out $reason
    continue
  }
  if {[dict exists $caps $clock] && ($budget eq "-" || $budget > [dict get $caps $clock])} {
    set budget [dict get $caps $clock]
  }
  set reach [dict create]
  foreach {kind count master} $cluster_cells {
    dict set reach $kind [reach_at $reach_table $kind $budget]
  }
  lappend registers [list $name $clock $x $y $reach]
}
if {[llength $borrowed] > 0} {
  utl::info FLW 1856 "[llength $borrowed] registers take their unit's smallest budget, such as [lindex $borrowed 0]"
}
dict for {reason count} $left_out {
  utl::info FLW 1857 "$count registers left out as $reason"
}

# =============================================================================
# Cluster sites
# =============================================================================

# Clusters are shared out over the row regions as in release 1.3, until every
# register lies within its own reach of the cluster kind, less the spread of
# a cluster, of a site. Distance is Manhattan, which in coordinates turned by
# 45 degrees (u = x + y, v = x - y) is the larger of the two differences, and
# a register's distance counts as a share of its own reach.
set regions [layout_regions $block]
set ::g140_regions $regions

proc box_distance {point box} {
  lassign $point x y
  lassign $box lx ly ux uy
  expr {max($lx - $x, 0, $x - $ux) + max($ly - $y, 0, $y - $uy)}
}

proc nearest_region {point} {
  set nearest ""
  dict for {name box} $::g140_regions {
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
set unplaced {}
foreach register $registers {
  lassign $register name clock x y reach
  set site_reach [expr {[dict get $reach $cluster_kind] - $spread}]
  if {$site_reach <= 0} {
    lappend unplaced $name
    continue
  }
  set point [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  dict lappend points [nearest_region $point] [list [expr {$x + $y}] [expr {$x - $y}] $site_reach]
}
utl::info FLW 1858 "[llength $unplaced] registers have a $cluster_kind reach of $spread um or less, so no site can\
  serve them"

# Nearest centre of a point and its distance as a share of the point's reach
proc share_of {point centres} {
  lassign $point u v reach
  set best ""
  set index 0
  set nearest 0
  foreach centre $centres {
    lassign $centre cu cv
    set share [expr {max(abs($u - $cu), abs($v - $cv)) / $reach}]
    if {$best eq "" || $share < $best} {
      set best $share
      set nearest $index
    }
    incr index
  }
  list $nearest $best
}

# Place on one axis whose largest distance to the values, each as a share of
# its own reach, is least: the middle of the span that every value's reach,
# scaled, still covers, found by bisection of the scale
proc axis_centre {values reaches} {
  set low 0.0
  set high [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) \
                  / [tcl::mathfunc::min {*}$reaches] + 1.0}]
  for {set step 0} {$step < 40} {incr step} {
    set scale [expr {($low + $high) / 2}]
    set left -1e12
    set right 1e12
    foreach value $values reach $reaches {
      set left [expr {max($left, $value - $scale * $reach)}]
      set right [expr {min($right, $value + $scale * $reach)}]
    }
    if {$left <= $right} {
      set high $scale
    } else {
      set low $scale
    }
  }
  set left -1e12
  set right 1e12
  foreach value $values reach $reaches {
    set left [expr {max($left, $value - $high * $reach)}]
    set right [expr {min($right, $value + $high * $reach)}]
  }
  expr {($left + $right) / 2}
}

# Farthest-point start, then rounds of grouping and re-centring
proc centres_for {points count} {
  set centres [list [lrange [lindex $points 0] 0 1]]
  while {[llength $centres] < $count} {
    set farthest ""
    foreach point $points {
      set share [lindex [share_of $point $centres] 1]
      if {$farthest eq "" || $share > [lindex $farthest 1]} {
        set farthest [list $point $share]
      }
    }
    lappend centres [lrange [lindex $farthest 0] 0 1]
  }
  for {set round 0} {$round < 15} {incr round} {
    set groups [dict create]
    foreach point $points {
      dict lappend groups [lindex [share_of $point $centres] 0] $point
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      if {![dict exists $groups $index]} {
        lappend moved [lindex $centres $index]
        continue
      }
      set group [dict get $groups $index]
      set reaches [lmap point $group {lindex $point 2}]
      lappend moved [list [axis_centre [lmap point $group {lindex $point 0}] $reaches] \
                          [axis_centre [lmap point $group {lindex $point 1}] $reaches]]
    }
    set centres $moved
  }
  set worst 0
  foreach point $points {
    set worst [expr {max($worst, [lindex [share_of $point $centres] 1])}]
  }
  list $centres $worst
}

set shares [dict create]
set counts [dict create]
dict for {name box} $regions {
  if {[llength [dict get $points $name]] == 0} {
    utl::error FLW 1859 "no register with a reach lies in the $name"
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
  if {[lindex [dict get $shares $worst] 1] <= 1.0} {
    break
  }
  if {[dict get $counts $worst] >= [llength [dict get $points $worst]]} {
    utl::error FLW 1860 "the registers of the $worst cannot all lie within their reach of a cluster"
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
  utl::info FLW 1861 [format "%-14s %2d clusters, farthest register at %.2f of its reach from a site" $name \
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

# Spare names carry the cluster in two digits, three from cluster 100 on
proc spare_name {cluster kind index} {
  if {$cluster > 999} {
    utl::error FLW 1862 "more than 1,000 spare clusters"
  }
  format "spare_%02d_%s_%d" $cluster $kind $index
}

proc make_cluster {number x y} {
  set block [ord::get_db_block]
  set cells {}
  foreach {kind count name} $::g140_cluster_cells {
    set master [dict get $::g140_masters $kind]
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
set site_clusters [llength $clusters]

# A further cluster goes to the register that lies farthest beyond its own
# reach of a spare of some kind, one at a time. Drive-1 kinds are left out on
# clk, as in release 1.3, and so is a kind whose reach at the register is
# within the spread, since no cluster can be sure to serve it. Legalization
# can put a cluster farther than the spread where the rows are full, so a
# register gets one further cluster for each kind, and one that it leaves
# beyond reach is reported and not tried again.
set tried [dict create]
while 1 {
  set places [spare_places $block 0]
  set worst ""
  foreach register $registers {
    lassign $register name clock x y reach
    dict for {kind list} $places {
      set limit [dict get $reach $kind]
      if {($kind in $short_kinds && $clock eq "clk") || $limit <= $spread || [dict exists $tried $name $kind]} {
        continue
      }
      set span [lindex [nearest_place $x $y $list] 0]
      if {$worst eq "" || $span - $limit > [lindex $worst 0]} {
        set worst [list [expr {$span - $limit}] $name $kind $x $y $span $limit]
      }
    }
  }
  lassign $worst excess name kind x y span limit
  if {$excess <= 0} {
    break
  }
  dict set tried $name $kind 1
  set number [llength $clusters]
  set point [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  lappend clusters [list [nearest_region $point] {*}$point]
  utl::info FLW 1863 [format "Cluster %02d added in the %s at %s, %.1f um from the nearest %s spare against %s um" \
    $number [nearest_region $point] $name $span $kind $limit]
  set cells [make_cluster $number {*}$point]
  legalize $cells
  lappend created {*}$cells
}

set places [spare_places $block 0]
foreach register $registers {
  lassign $register name clock x y reach
  if {![dict exists $tried $name]} {
    continue
  }
  foreach kind [dict keys [dict get $tried $name]] {
    set span [lindex [nearest_place $x $y [dict get $places $kind]] 0]
    if {$span > [dict get $reach $kind]} {
      utl::warn FLW 1864 [format "%s is %.1f um from the nearest %s spare, beyond its reach of %s um" \
        $name $span $kind [dict get $reach $kind]]
    }
  }
}

# =============================================================================
# Spare flop clocks
# =============================================================================

# Sign-off's clock check wants every register clocked, so each spare flop
# joins a clock net before the tree is built, and the tree gives it a leaf.
# It joins a gate that the workload keeps closed where one of that gate's
# registers lies within the dff reach of the flop's nearest register, so that
# its clock pin draws no power in the workload, and otherwise the clock of
# that register. The list names the gates as the netlist does, without the
# escapes that the database keeps in front of brackets.
set gate_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    dict set gate_of [string map {\\ {}} [$inst getName]] $inst
  }
}
set closed {}
set channel [open $::env(G140_CLOSED_GATES)]
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match #* $name]} {
    continue
  }
  if {![dict exists $gate_of $name]} {
    utl::error FLW 1865 "closed gate $name is not in the design"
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

set behind_closed 0
set beside_register 0
foreach inst $created {
  if {![is_register $inst]} {
    continue
  }
  lassign [center_um $inst] x y
  set nearest ""
  foreach register $registers {
    lassign $register name clock rx ry reach
    set span [expr {abs($x - $rx) + abs($y - $ry)}]
    if {$nearest eq "" || $span < [lindex $nearest 1]} {
      set nearest [list $name $span [dict get $reach dff]]
    }
  }
  lassign $nearest name span flop_reach
  set chosen ""
  foreach net $closed {
    set load_span [nearest_load $net $x $y]
    if {$load_span ne "" && $load_span <= $flop_reach && ($chosen eq "" || $load_span < [lindex $chosen 1])} {
      set chosen [list $net $load_span]
    }
  }
  if {$chosen ne ""} {
    incr behind_closed
  } else {
    set chosen [list [[[$block findInst $name] findITerm CLK] getNet] $span]
    incr beside_register
  }
  [$inst findITerm CLK] connect [lindex $chosen 0]
}
utl::info FLW 1866 "Spare flops: $behind_closed behind gates closed in the workload, $beside_register on the\
  clock of their nearest register"

# =============================================================================
# Tie cells
# =============================================================================

# Every other spare input, RESET_B included, is tied low as in release 1.3:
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
      utl::error FLW 1867 "[$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

set channel [open $::env(G140_SPARE_CLUSTERS) w]
puts $channel "cluster\tregion\tx_um\ty_um"
for {set number 0} {$number < [llength $clusters]} {incr number} {
  lassign [lindex $clusters $number] region x y
  puts $channel [format "%02d\t%s\t%.2f\t%.2f" $number $region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $channel
utl::info FLW 1868 "Placed [llength $created] spare cells and [llength $ties] tie cells in [llength $clusters]\
  clusters, [expr {[llength $clusters] - $site_clusters}] of them added for kinds other than $cluster_kind"
