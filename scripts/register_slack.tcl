# -----------------------------------------------------------------------------
# register_slack.tcl    worst setup slack into and out of each register
# -----------------------------------------------------------------------------

source scripts/timing_corner.tcl
source scripts/spare_cells.tcl

if {[catch {load_corner} block]} {
  utl::error FLW 1841 "register slack: $block"
}

# =============================================================================
# Pin slack
# =============================================================================

# Worst max slack at a pin in ns, or "" where no constrained path meets it.
# At a data input that is the setup or recovery check of the pin itself; at
# an output it is the worst path that starts at the register.
proc pin_slack {iterm} {
  set pin [sta::find_pin [string map {\\ {}} [$iterm getName]]]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

proc worst {list} {
  set best ""
  foreach entry $list {
    if {$best eq "" || [lindex $entry 0] < [lindex $best 0]} {
      set best $entry
    }
  }
  return $best
}

# =============================================================================
# Registers
# =============================================================================

set rows {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [llength [spare_fields [$inst getName]]] > 0} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set clock [register_clock $inst]
  if {$clock ni $::env(REGISTER_CLOCKS)} {
    lappend unclocked "$name ($clock)"
    continue
  }
  set into {}
  set out {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set term [[$iterm getMTerm] getName]
    if {$term eq "CLK"} {
      continue
    }
    set slack [pin_slack $iterm]
    if {$slack eq ""} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend into [list $slack $term]
    } elseif {[$iterm isOutputSignal]} {
      lappend out [list $slack $term]
    }
  }
  lassign [worst $into] into_slack into_pin
  lassign [worst $out] out_slack out_pin
  lappend rows [list $name $clock $into_slack $into_pin $out_slack $out_pin]
}
if {[llength $unclocked] > 0} {
  utl::error FLW 1842 "register slack: [llength $unclocked] registers on no clock of $::env(REGISTER_CLOCKS),\
    such as [lindex $unclocked 0]"
}
if {[llength $rows] == 0} {
  utl::error FLW 1843 "register slack: the layout holds no registers"
}

# =============================================================================
# Table
# =============================================================================

set channel [open $::env(RESULT) w]
puts $channel [join {register clock into_ns into_pin out_ns out_pin} \t]
foreach row [lsort -index 0 $rows] {
  lassign $row name clock into_slack into_pin out_slack out_pin
  puts $channel [join [list $name $clock \
                         [expr {$into_slack eq "" ? "-" : [format %.4f $into_slack]}] [expr {$into_pin eq "" ? "-" : $into_pin}] \
                         [expr {$out_slack eq "" ? "-" : [format %.4f $out_slack]}] [expr {$out_pin eq "" ? "-" : $out_pin}]] \t]
}
close $channel
utl::info FLW 1844 "register slack: [llength $rows] registers written to $::env(RESULT)"
