# -----------------------------------------------------------------------------
# g140_clock_common.tcl    port register groups of release 1.4
# -----------------------------------------------------------------------------

# The mean that a clock's port registers are brought to: their own, or,
# with G140_PORT_MEAN set to registers, that of every register on the
# clock, which is the mean that sign-off's port skew is taken from
proc port_mean {registers clock} {
  if {[info exists ::env(G140_PORT_MEAN)] && $::env(G140_PORT_MEAN) eq "registers"} {
    set arrivals [lmap clock_pin [dict get [clock_registers] $clock] {late_arrival $clock_pin}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set arrivals {}
  foreach register $registers {
    set clock_pin [$register findITerm CLK]
    if {[clock_of $clock_pin] eq $clock} {
      lappend arrivals [late_arrival $clock_pin]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Clock pins of every register by clock, found once, since the changes to
# the tree add or remove no register
proc clock_registers {} {
  if {![info exists ::clock_registers]} {
    set ::clock_registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        continue
      }
      set clock [clock_of $clock_pin]
      if {$clock ne ""} {
        dict lappend ::clock_registers $clock $clock_pin
      }
    }
  }
  return $::clock_registers
}

# The group buffers and their subtrees' leaves lead to the registers
proc group_registers {group} {
  set found {}
  set queue [list [[$group findITerm X] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [input_pins $net] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Each port register that no group holds and that stands later than the aim
# after its clock's mean moves up its own subtree, never above a gate, to the
# net with room whose own arrival, at the input of the buffer that it feeds,
# comes nearest the mean. That arrival stands in for the register's after
# the move, so no new estimate is needed.
proc raise_ports {registers grouped} {
  set raised 0
  foreach register $registers {
    set clock_pin [$register findITerm CLK]
    if {[dict exists $grouped [$clock_pin getName]]} {
      continue
    }
    set clock [clock_of $clock_pin]
    set mean [port_mean $registers $clock]
    set start [expr {[late_arrival $clock_pin] - $mean}]
    if {$start <= $::env(LPB_PORT_SKEW_AIM)} {
      continue
    }
    set net [$clock_pin getNet]
    set best [list $start $net]
    while 1 {
      set driver [driver_of $net]
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      set net [$input getNet]
      set offset [expr {[late_arrival $input] - $mean}]
      if {[llength [input_pins $net]] < $::load_limit && abs($offset) < abs([lindex $best 0])} {
        set best [list $offset $net]
      }
      if {$offset < -$::env(LPB_PORT_SKEW_AIM)} {
        break
      }
    }
    lassign $best offset upper
    if {$upper eq [$clock_pin getNet]} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $upper
    incr raised
    utl::info FLW 1575 [format "%s, %+.0f ps off the mean, moves up to %s, about %+.0f ps" [$register getName] \
      [expr {1000 * $start}] [$upper getName] [expr {1000 * $offset}]]
  }
  return $raised
}

# Port registers that no group holds and that stand earlier than the aim
# before their clock's mean get a buffer beside them, fed from their leaf,
# one for each leaf. Each of the given cells is tried, and the one that
# brings the registers' mean nearest their clock's mean stays. The new
# stub nets are timed without wire, since they are a few um long; the
# leaf net keeps its extracted wire.
proc delay_ports {registers grouped masters} {
  set early [dict create]
  foreach register $registers {
    set clock_pin [$register findITerm CLK]
    if {[dict exists $grouped [$clock_pin getName]]} {
      continue
    }
    set offset [expr {[late_arrival $clock_pin] - [port_mean $registers [clock_of $clock_pin]]}]
    if {$offset < -$::env(LPB_PORT_SKEW_AIM)} {
      dict lappend early [$clock_pin getNet] [list $clock_pin $offset]
    }
  }
  set added 0
  dict for {net entries} $early {
    set pins [lmap entry $entries {lindex $entry 0}]
    set clock [clock_of [lindex $pins 0]]
    set x 0
    set y 0
    foreach pin $pins {
      lassign [center [$pin getInst]] px py
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set best ""
    foreach master $masters {
      set buffer [new_buffer [next_name port_clock_delay] $master $x $y $net $pins]
      set mean [port_mean $registers $clock]
      set after [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins] - $mean}]
      if {$best eq "" || abs($after) < abs([lindex $best 0])} {
        set best [list $after $master]
      }
      set stub [[$buffer findITerm X] getNet]
      foreach pin $pins {
        $pin disconnect
        $pin connect $net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $stub
    }
    lassign $best after master
    set before [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    if {abs($after) >= abs($before)} {
      continue
    }
    set buffer [new_buffer [next_name port_clock_delay] $master $x $y $net $pins]
    incr added
    utl::info FLW 1577 [format "%d port registers on %s, %+.0f ps off the mean, behind %s (%s), about %+.0f ps" \
      [llength $pins] [$net getName] [expr {1000 * $before}] [$buffer getName] $master [expr {1000 * $after}]]
  }
  return $added
}

# Clock pins of the registers below the port group buffers
proc grouped_pins {} {
  set grouped [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match port_group_* [$inst getName]] && ![string match port_group_delay* [$inst getName]]} {
      foreach iterm [group_registers $inst] {
        dict set grouped [$iterm getName] 1
      }
    }
  }
  return $grouped
}

# =============================================================================
# Repeaters clear of the macros
# =============================================================================

# A repeater at the midpoint of a net that crosses an SRAM would stand on
# the macro, and legalization puts it back beside its driver, so the long
# net stays: the vertical run over the macro has no Metal4 and goes round it
# through the centre column. Such a repeater stands instead at the macro's
# edge toward the core's centre, at the same height, on the way round. The
# 20 um gaps between stacked macros have no rows and count as the macro.
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set gap [expr {15 * $dbu}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] - $gap || $y > [$box yMax] + $gap} {
      continue
    }
    if {[$box xMax] < $middle || ([$box xMin] < $middle && $x < $middle)} {
      set x [expr {[$box xMax] + $gap}]
    } else {
      set x [expr {[$box xMin] - $gap}]
    }
  }
  list $x $y
}

proc repeater_for {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver_inst [[driver_of $net] getInst]
  set loads [lsort -real -decreasing -index 0 [lmap iterm [real_loads $net] {
    list [span $driver_inst [$iterm getInst]] $iterm}]]
  set far_load [lindex $loads 0 1]
  set group {}
  foreach entry $loads {
    set iterm [lindex $entry 1]
    if {[span [$far_load getInst] [$iterm getInst]] <= 250 * $dbu} {
      lappend group $iterm
    }
  }
  set x 0
  set y 0
  foreach iterm $group {
    lassign [center [$iterm getInst]] gx gy
    incr x $gx
    incr y $gy
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set radius 0
  foreach iterm $group {
    lassign [center [$iterm getInst]] gx gy
    set radius [expr {max($radius, abs($gx - $x) + abs($gy - $y))}]
  }
  lassign [center $driver_inst] dx dy
  if {abs($dx - $x) + abs($dy - $y) > 2 * $radius} {
    set x [expr {($dx + $x) / 2}]
    set y [expr {($dy + $y) / 2}]
  }
  lassign [clear_of_macros $x $y] x y
  new_buffer [next_name clock_repeater] sg13g2_buf_8 $x $y $net $group
}
