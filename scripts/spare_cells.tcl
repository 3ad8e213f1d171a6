# -----------------------------------------------------------------------------
# spare_cells.tcl    spare cells, registers and their distances
# -----------------------------------------------------------------------------

# Spare cells are named spare_NN_KIND_I, their tie cells spare_NN_tie_I and
# the tie nets spare_NN_tie_I_net, with NN of two or three digits. A spare is unused while every input but a
# flop's clock is on a spare tie net.
proc spare_fields {name} {
  if {![regexp {^spare_([0-9]{2,3})_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]} {
    return {}
  }
  list [scan $cluster %d] $kind $index
}

proc is_spare_tie_net {net} {
  expr {$net ne "NULL" && [regexp {^spare_[0-9]{2,3}_tie_[0-9]+_net$} [$net getName]]}
}

proc is_unused_spare {inst} {
  if {[llength [spare_fields [$inst getName]]] == 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {![is_spare_tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}
}

# Clock port of a register, back through buffers, inverters and clock gates
proc register_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return none
}

proc center_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}

# Kind to the places of its unused spares, or of all its spares, each
# {x y cluster}
proc spare_places {block {unused_only 1}} {
  set spares [dict create]
  foreach inst [$block getInsts] {
    set fields [spare_fields [$inst getName]]
    if {[llength $fields] == 0 || [lindex $fields 1] eq "tie" || ($unused_only && ![is_unused_spare $inst])} {
      continue
    }
    dict lappend spares [lindex $fields 1] [list {*}[center_um $inst] [lindex $fields 0]]
  }
  return $spares
}

# Registers of the design, spares aside, each {name clock x y}
proc design_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [llength [spare_fields [$inst getName]]] > 0} {
      continue
    }
    lappend registers [list [$inst getName] [register_clock $inst] {*}[center_um $inst]]
  }
  return $registers
}

# Manhattan distance from a point to the nearest of the places, with that
# place's cluster
proc nearest_place {x y places} {
  set best ""
  set cluster ""
  foreach place $places {
    lassign $place px py pc
    set span [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $span < $best} {
      set best $span
      set cluster $pc
    }
  }
  list $best $cluster
}
