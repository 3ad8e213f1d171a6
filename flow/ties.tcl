# -----------------------------------------------------------------------------
# ties.tcl    tie cells shared by up to eight nearby loads
# -----------------------------------------------------------------------------

# Synthesis gives each constant one tie cell for the whole block. Every SG13G2
# flop has RESET_B and each SRAM has 207 tied pins, so the loads are regrouped
# into groups of at most TIE_FANOUT, each with a tie cell of its own. Right
# after synthesis the groups follow instance names, which keeps a group inside
# one module; once the cells are placed, the same script regroups the loads by
# place, in bins of the core taken in serpentine order, and puts each tie cell
# at the middle of its loads. The placed tie cells are then left untouchable,
# since the repair step would otherwise give each load a tie cell of its own.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set fanout $::env(TIE_FANOUT)
set bin [expr {round(40 * $dbu)}]

proc term_location {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
  } else {
    set box [[$term getInst] getBBox]
  }
  list [$box xCenter] [$box yCenter]
}

foreach {kind setting} {high TIE_HIGH_CELL low TIE_LOW_CELL} {
  lassign $::env($setting) cell_name pin_name
  set master [$db findMaster $cell_name]

  # Loads of every tie cell of this kind; the old cells and nets go
  set loads {}
  set placed 1
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master} {
      continue
    }
    set net [[$tie findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $tie} {
          lappend loads $iterm
          set placed [expr {$placed && [[$iterm getInst] isPlaced]}]
        }
      }
      # A net takes its ports with it when destroyed, so they are let go first
      foreach bterm [$net getBTerms] {
        lappend loads $bterm
        $bterm disconnect
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $tie
  }

  # Order of the loads: by bin in serpentine order and position, or by name
  set columns [expr {[$core dx] / $bin + 1}]
  set keyed {}
  foreach term $loads {
    if {$placed} {
      lassign [term_location $term] x y
      set row [expr {($y - [$core yMin]) / $bin}]
      set column [expr {($x - [$core xMin]) / $bin}]
      set column [expr {$row % 2 ? $columns - 1 - $column : $column}]
      set key [expr {wide($row * $columns + $column) * 100000000 + $x}]
    } elseif {[string match *dbBTerm* $term]} {
      set key [$term getName]
    } else {
      set key "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    lappend keyed [list $key $term]
  }
  set keyed [lsort [expr {$placed ? "-integer" : "-dictionary"}] -index 0 $keyed]

  # One tie cell for each group, at the middle of its loads once placed
  set count 0
  for {set first 0} {$first < [llength $keyed]} {incr first $fanout} {
    incr count
    set tie [odb::dbInst_create $block $master "tie_${kind}_$count"]
    set net [odb::dbNet_create $block "tie_${kind}_net_$count"]
    [$tie findITerm $pin_name] connect $net
    set sum_x 0
    set sum_y 0
    set group [lrange $keyed $first [expr {$first + $fanout - 1}]]
    foreach entry $group {
      set term [lindex $entry 1]
      $term connect $net
      lassign [term_location $term] x y
      incr sum_x $x
      incr sum_y $y
    }
    if {$placed} {
      set x [expr {min(max($sum_x / [llength $group], [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($sum_y / [llength $group], [$core yMin]), [$core yMax] - [$master getHeight])}]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
    }
  }
  utl::info FLW 971 "Tie $kind: [llength $loads] loads on $count tie cells, by [expr {$placed ? "place" : "name"}]"
}

# Tie cells made after the floorplan miss the grid's connection rules, which
# the flow applies again only at the end, so their supply pins are joined here.
if {$placed} {
  global_connect
}
