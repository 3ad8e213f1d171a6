# -----------------------------------------------------------------------------
# metal_common.tcl    spare cells and patch places for the metal-only ECO
# -----------------------------------------------------------------------------

# The metal-only change loads the design as the 1.1 ECO does. It removes no
# cell, so nothing is excepted from the placement check.
source flow/eco_common.tcl
set ::patch_removes {}

# =============================================================================
# Spare cells
# =============================================================================

# Spares are named spare_NN_KIND_I, their tie cells spare_NN_tie_I and the
# tie cells' nets spare_NN_tie_I_net
proc spare_fields {name} {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]} {
    return {}
  }
  list [scan $cluster %d] $kind $index
}

proc is_spare_tie_net {net} {
  expr {$net ne "NULL" && [regexp {^spare_[0-9]+_tie_[0-9]+_net$} [$net getName]]}
}

# A spare is unused while every input but its clock sits on a spare tie net
# and no output drives a load. A spare flop's clock may sit on a clock leaf.
proc is_unused_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[load_count $net] > 0} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ![is_spare_tie_net $net]} {
      return 0
    }
  }
  return 1
}

# Spare cells by kind, with the master of each kind as the clusters hold it.
# The leaf buffer spare may share its master with the plain buffer, and a
# patch cell of that master is then a plain buffer.
proc spare_inventory {} {
  set ::spare_kinds [dict create]
  set ::spare_masters [dict create]
  set ::spares_unused [dict create]
  set ::spares_used [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set fields [spare_fields [$inst getName]]
    if {[llength $fields] == 0 || [lindex $fields 1] eq "tie"} {
      continue
    }
    set kind [lindex $fields 1]
    set master [[$inst getMaster] getName]
    if {![dict exists $::spare_kinds $master] || [dict get $::spare_kinds $master] eq "clkbuf"} {
      dict set ::spare_kinds $master $kind
    }
    dict set ::spare_masters $kind $master
    if {[is_unused_spare $inst]} {
      dict lappend ::spares_unused $kind $inst
    } else {
      dict lappend ::spares_used $kind $inst
    }
  }
  if {[dict size $::spare_kinds] == 0} {
    utl::error FLW 1302 "the layout holds no spare cells"
  }
}

# Kind of a patch cell: a register maps onto a spare flop whatever its master
proc patch_kind {cell} {
  if {[dict get $cell role] eq "register"} {
    return dff
  }
  if {[dict get $cell role] ne "logic"} {
    utl::error FLW 1303 "[dict get $cell name] is a [dict get $cell role], which no spare can stand for"
  }
  set master [dict get $cell master]
  if {![dict exists $::spare_kinds $master]} {
    utl::error FLW 1304 "[dict get $cell name] is a $master, of which the layout holds no spare"
  }
  dict get $::spare_kinds $master
}

# =============================================================================
# Reach
# =============================================================================

# The spare stage gives the reach of each kind for each clock, one line
# "KIND CLOCK REACH_UM" each
proc read_reach {file} {
  if {![file readable $file]} {
    utl::error FLW 1314 "the reach table $file is missing"
  }
  set ::reach_table [dict create]
  set channel [open $file]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]] || [lindex $line 2] <= 0} {
      utl::error FLW 1315 "line $number of $file is not KIND CLOCK REACH_UM: $line"
    }
    lassign $line kind clock um
    dict set ::reach_table $kind $clock $um
  }
  close $channel
  if {[dict size $::reach_table] == 0} {
    utl::error FLW 1316 "the reach table $file holds no line"
  }
}

proc reach_um {kind clock} {
  if {![dict exists $::reach_table $kind $clock]} {
    utl::error FLW 1317 "the reach table gives no reach for $kind on $clock"
  }
  dict get $::reach_table $kind $clock
}

# Clock of a kind with the shortest reach, for a cell that serves no register
proc shortest_clock {kind} {
  if {![dict exists $::reach_table $kind]} {
    utl::error FLW 1318 "the reach table gives no reach for $kind"
  }
  set best ""
  dict for {clock um} [dict get $::reach_table $kind] {
    if {$best eq "" || $um < [reach_um $kind $best]} {
      set best $clock
    }
  }
  return $best
}

# =============================================================================
# Pin roles
# =============================================================================

# Role of a cell pin from the Liberty: clock, reset (a pin with recovery
# checks), scan_enable, or empty for data
set pin_roles [dict create]
proc pin_role {iterm} {
  global pin_roles
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[dict exists $pin_roles $master $pin]} {
    return [dict get $pin_roles $master $pin]
  }
  set role ""
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell ne ""} {
    set port [$cell find_liberty_port $pin]
    if {$port ne "NULL"} {
      set lib_pin [get_lib_pins -quiet */$master/$pin]
      if {[get_property [lindex $lib_pin 0] is_clock]} {
        set role clock
      }
      foreach arcs [$cell timing_arc_sets] {
        if {[[$arcs to] name] eq $pin && [$arcs role] in {recovery removal}} {
          set role reset
        }
      }
      set test [$cell test_cell]
      if {$test ne "NULL"} {
        set test_port [$test find_liberty_port $pin]
        if {$test_port ne "NULL" && [$test_port scan_signal_type] eq "enable"} {
          set role scan_enable
        }
      }
    }
  }
  dict set pin_roles $master $pin $role
  return $role
}

# A clock, reset or scan-enable net: one whose buffer tree reaches such a pin
proc control_role {net} {
  foreach tree_net [buffer_tree $net] {
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal]} {
        set role [pin_role $iterm]
        if {$role ne ""} {
          return $role
        }
      }
    }
  }
  return ""
}

# =============================================================================
# Places that the patch joins
# =============================================================================

# Nets of a reference, the first of a choice being the one synthesis used
proc reference_nets {ref} {
  lassign $ref kind value
  if {$kind ne "base"} {
    return {}
  }
  set nets {}
  foreach name $value {
    set net [find_net $name]
    if {$net eq "NULL"} {
      utl::error FLW 1305 "net $name of the patch is not in the layout"
    }
    lappend nets $net
  }
  return $nets
}

# Centres of the placed cells on the layout's logic nets that the patch
# reads, and of the cells whose pins it moves. Clock, reset and scan-enable
# nets span the die and are left out.
proc logic_points {} {
  set points {}
  set ::control_nets [dict create]
  foreach cell $::patch_cells {
    dict for {pin ref} [dict get $cell pins] {
      foreach net [reference_nets $ref] {
        set role [control_role $net]
        if {$role ne ""} {
          dict set ::control_nets [$net getName] $role
          continue
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$inst isPlaced] && [llength [spare_fields [$inst getName]]] == 0} {
            lappend points [center $inst]
          }
        }
      }
    }
  }
  foreach change $::patch_reconnects {
    set inst [find_inst [dict get $change inst]]
    if {$inst eq "NULL"} {
      utl::error FLW 1306 "cell [dict get $change inst] of the patch is not in the layout"
    }
    lappend points [center $inst]
  }
  lsort -unique $points
}

proc nearest_point {points point} {
  set nearest ""
  foreach other $points {
    set span [distance $point $other]
    if {$nearest eq "" || $span < $nearest} {
      set nearest $span
    }
  }
  return $nearest
}

# Distance of every unused spare from the nearest of the points
proc spare_spans {points} {
  set ::spare_span [dict create]
  dict for {kind cells} $::spares_unused {
    foreach inst $cells {
      set span [nearest_point $points [center $inst]]
      if {$span ne ""} {
        dict set ::spare_span $inst $span
      }
    }
  }
}

# Unused spares of a kind within its reach for a clock
proc spares_within {kind clock} {
  set limit [expr {[reach_um $kind $clock] * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set found {}
  if {[dict exists $::spares_unused $kind]} {
    foreach inst [dict get $::spares_unused $kind] {
      if {[dict exists $::spare_span $inst] && [dict get $::spare_span $inst] <= $limit} {
        lappend found $inst
      }
    }
  }
  return $found
}

# =============================================================================
# Clocks that the patch serves
# =============================================================================

# Clock names by the port each is defined on
proc port_clocks {} {
  set clocks [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clocks [get_full_name $source] [get_name $clock]
    }
  }
  return $clocks
}

proc register_clock {iterm} {
  global clock_of_port
  set port [clock_root [$iterm getNet]]
  if {$port eq "" || ![dict exists $clock_of_port $port]} {
    utl::error FLW 1319 "the clock of [[$iterm getInst] getName] leads to no clock port"
  }
  dict get $clock_of_port $port
}

# Clocks of the registers that a layout cell feeds, through logic
proc layout_clocks {inst} {
  set clocks {}
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current] || [dict size $seen] > 2000} {
      continue
    }
    dict set seen $current 1
    set clock_pin ""
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [pin_role $iterm] eq "clock" && [$iterm getNet] ne "NULL"} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin ne ""} {
      lappend clocks [register_clock $clock_pin]
      continue
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend queue [$load getInst]
          }
        }
      }
    }
  }
  lsort -unique $clocks
}

proc output_pin {cell} {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  dict for {pin ref} [dict get $cell pins] {
    set mterm [$master findMTerm $pin]
    if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
      return $pin
    }
  }
  return ""
}

# Clock of each patch cell, by index: a register's own, and for a gate the
# clock with the shortest reach for its kind among the registers that it
# feeds, or the kind's shortest reach if it feeds none
proc patch_clocks {} {
  set ::clock_of_port [port_clocks]
  set readers [dict create]
  for {set index 0} {$index < [llength $::patch_cells]} {incr index} {
    set cell [lindex $::patch_cells $index]
    set output [output_pin $cell]
    dict for {pin ref} [dict get $cell pins] {
      if {$pin ne $output && [lindex $ref 0] eq "new"} {
        dict lappend readers [lindex $ref 1] [list cell $index]
      }
    }
  }
  foreach change $::patch_reconnects {
    set ref [dict get $change to]
    if {[lindex $ref 0] eq "new"} {
      dict lappend readers [lindex $ref 1] [list inst [dict get $change inst]]
    }
  }

  set result [dict create]
  for {set index 0} {$index < [llength $::patch_cells]} {incr index} {
    set cell [lindex $::patch_cells $index]
    set kind [patch_kind $cell]
    if {[dict get $cell role] eq "register"} {
      dict set result $index [dict get $cell domain]
      continue
    }
    set clocks {}
    set seen [dict create]
    set queue [list $index]
    while {[llength $queue] > 0} {
      set queue [lassign $queue current]
      if {[dict exists $seen $current]} {
        continue
      }
      dict set seen $current 1
      set this [lindex $::patch_cells $current]
      set net [lindex [dict get $this pins [output_pin $this]] 1]
      if {![dict exists $readers $net]} {
        continue
      }
      foreach reader [dict get $readers $net] {
        lassign $reader type value
        if {$type eq "inst"} {
          lappend clocks {*}[layout_clocks [find_inst $value]]
        } elseif {[dict get [lindex $::patch_cells $value] role] eq "register"} {
          lappend clocks [dict get [lindex $::patch_cells $value] domain]
        } else {
          lappend queue $value
        }
      }
    }
    set chosen ""
    foreach clock [lsort -unique $clocks] {
      if {$chosen eq "" || [reach_um $kind $clock] < [reach_um $kind $chosen]} {
        set chosen $clock
      }
    }
    if {$chosen eq ""} {
      set chosen [shortest_clock $kind]
    }
    dict set result $index $chosen
  }
  return $result
}


proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Registers of the layout that share a new register's name but its index
proc siblings {name} {
  set stem [lindex [split $name {[}] 0]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "$stem\[" $plain] == 0 && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# =============================================================================
# Nets with room
# =============================================================================

# Joins a pin to a net, and stops first if the net would end over the
# fanout limit
proc join_pin {iterm net} {
  global fanout_limit
  set loads [load_count $net]
  if {[$iterm getNet] eq $net} {
    incr loads -1
  }
  if {[$iterm isInputSignal] && $loads >= $fanout_limit} {
    utl::error FLW 1301 "[$net getName] has $loads loads already, so\
      [[$iterm getInst] getName]/[[$iterm getMTerm] getName] would take it over $fanout_limit"
  }
  reconnect $iterm $net
}

# A net for a pin at a point: the nearest of the given nets with room below
# the fanout limit. Where none has room, or the nearest is farther than
# span_limit, the nearest unused spare buffer of the given kind that the
# count holds within reach for the clock is joined to the nearest net with
# room from its own place, of feeds if given, and its output is the new net.
# Returns the net and a line saying what was done.
proc net_with_room {nets point span_limit buffer_kind clock name {feeds {}}} {
  global fanout_limit
  lassign [nearest_with_room $nets $point $fanout_limit] net span
  if {$net ne "" && $span <= $span_limit} {
    return [list $net [format "%s, %.1f um away" [$net getName] [um $span]]]
  }

  set buffer ""
  set best ""
  foreach inst [spares_within $buffer_kind $clock] {
    set span [distance [center $inst] $point]
    if {$best eq "" || $span < $best} {
      set buffer $inst
      set best $span
    }
  }
  if {$buffer eq ""} {
    utl::error FLW 1307 "no net near $name has room, and no unused spare $buffer_kind within reach is left to split one"
  }
  if {[llength $feeds] == 0} {
    set feeds $nets
  }
  lassign [nearest_with_room $feeds [center $buffer] $fanout_limit] parent parent_span
  if {$parent eq ""} {
    utl::error FLW 1308 "no net for $name or for a spare $buffer_kind has room"
  }
  take_spare $buffer
  set master [$buffer getMaster]
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$buffer findITerm [$mterm getName]]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$buffer findITerm [$mterm getName]]
    }
  }
  set leaf [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_net"]
  join_pin $input $parent
  reconnect $output $leaf
  list $leaf [format "new net %s of spare %s, whose input joins %s %.1f um away" [$leaf getName] \
                [$buffer getName] [$parent getName] [um $parent_span]]
}

# A spare taken for the change leaves the unused list
proc take_spare {inst} {
  set kind [lindex [spare_fields [$inst getName]] 1]
  set cells [dict get $::spares_unused $kind]
  set index [lsearch -exact $cells $inst]
  if {$index < 0} {
    utl::error FLW 1309 "spare [$inst getName] is taken twice"
  }
  dict set ::spares_unused $kind [lreplace $cells $index $index]
  dict lappend ::spares_used $kind $inst
}

# Nets of a buffer tree from its root net down, through buffers only
proc buffer_tree {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || $current in $nets} {
      continue
    }
    lappend nets $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && [llength [spare_fields [$inst getName]]] == 0} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# Root of the buffer tree that a net belongs to
proc buffer_root {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
