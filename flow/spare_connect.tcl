# -----------------------------------------------------------------------------
# spare_connect.tcl    spare flop clocks and tie cells for spare inputs
# -----------------------------------------------------------------------------

source flow/spare_common.tcl
read_record $::env(ECO_RECORD)

set clusters [dict create]
foreach inst [spare_cells] {
  dict lappend clusters [lindex [spare_fields [$inst getName]] 0] $inst
}

# =============================================================================
# Clock pins
# =============================================================================

# Each spare flop joins the nearest clock leaf with room below the fanout
# limit. A tied clock pin is an unclocked register, which the timer's setup
# check reports and sign-off does not pass. D, SCD and SCE stay tied, so the
# flop joins no scan chain and captures nothing.
set leaves [dict keys [clock_leaves]]
set joined [dict create]
foreach inst [spare_cells] {
  if {![is_register $inst]} {
    continue
  }
  lassign [nearest_with_room $leaves [center $inst] $fanout_limit] leaf span
  if {$leaf eq ""} {
    utl::error FLW 1211 "no clock leaf has room for [$inst getName]"
  }
  reconnect [$inst findITerm CLK] $leaf
  dict incr joined $leaf
  utl::info FLW 1212 [format "%s clocked from %s (%s), %.1f um away, now %d loads" [$inst getName] \
    [$leaf getName] [clock_root $leaf] [um $span] [load_count $leaf]]
}

# =============================================================================
# Tie cells
# =============================================================================

# Every other spare input, RESET_B included, is tied low. A flop held in reset
# keeps Q at 0 from power-up, so the spares are never unknown in simulation
# and their live clock changes nothing. Each cluster's pins are taken in order
# of place and shared out in groups of at most the fanout limit, each with a
# tie cell of its own at the middle of its group. A tie net takes its cell's
# name with _net added, since a Verilog netlist cannot give a cell and a net
# one name.
lassign $::env(TIE_LOW_CELL) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
set ties {}
dict for {cluster cells} $clusters {
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend pins [list {*}[center $inst] $iterm]
      }
    }
  }
  set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
  set groups [expr {([llength $pins] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $pins] + $groups - 1) / $groups}]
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

place_spares $ties

# No later repair may resize or remove a spare or its tie
foreach inst [spare_cells] {
  $inst setDoNotTouch 1
}

# Every spare input is now driven, and no tie net is over the limit
foreach inst [spare_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1213 "[$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
foreach tie $ties {
  set net [[$tie findITerm $tie_pin] getNet]
  if {[load_count $net] > $fanout_limit} {
    utl::error FLW 1214 "[$net getName] has [load_count $net] loads"
  }
}

utl::info FLW 1215 "[llength $ties] tie cells for [dict size $clusters] clusters; spare flops joined\
  [dict size $joined] clock leaves"
write_db $::env(ECO_OUTPUT)
