# -----------------------------------------------------------------------------
# sram_clock.tcl    SRAM clock arrival against its bank output registers
# -----------------------------------------------------------------------------

source scripts/timing_corner.tcl

set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

if {[catch {load_corner} block]} {
  utl::error FLW 1201 "sram clock: $block"
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : [file rootname [file tail $::env(SPEF)]]}]

# Least lead in ns that every SRAM clock must keep over its output registers
set least_lead 0.0
if {[info exists ::env(SRAM_MIN_LEAD)] && [string trim $::env(SRAM_MIN_LEAD)] ne ""} {
  set least_lead [string trim $::env(SRAM_MIN_LEAD)]
  if {![string is double -strict $least_lead] || $least_lead < 0} {
    utl::error FLW 1203 "sram clock: SRAM_MIN_LEAD is no time in ns: $least_lead"
  }
}

# =============================================================================
# Banks and their output registers
# =============================================================================

# Each bank output register is the flop whose D pin an A_DOUT net drives
set banks [dict create]
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set name [$sram getName]
  regexp {u_(exp|stim)[01]_bank[01]} $name name
  set registers {}
  set bits 0
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $pin]} {
      continue
    }
    incr bits
    set net [$iterm getNet]
    set found {}
    foreach load [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
        lappend found [$inst findITerm CLK]
      }
    }
    if {[llength $found] != 1} {
      fault "$name/$pin drives [llength $found] register D pins, not 1"
    }
    lappend registers {*}$found
  }
  if {$bits != 64} {
    fault "$name has $bits A_DOUT pins, not 64"
  }
  dict set banks $name [list [$sram findITerm A_CLK] $registers]
}
if {[dict size $banks] != 8} {
  fault "[dict size $banks] SRAMs found, not 8"
}

# =============================================================================
# Clock arrivals under derate
# =============================================================================

# The derate that sign-off applies is set here again, so that the lead does
# not rest on the constraint files. The SRAM clock is taken late and its
# registers early, with no credit for the clock path that they share.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# Rising-edge arrival at a clock pin, early (min) or late (max), or "" where
# the pin is on no clock network
proc edge_arrival {pin side} {
  if {![sta::is_clock $pin]} {
    return ""
  }
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

puts ""
puts "SRAM clock at $corner, rising-edge arrival in ns with 5 % derate"
puts [format "%-16s %9s %9s %9s %9s %8s %8s" Bank "SRAM min" "SRAM max" "Reg min" "Reg max" Lead Midway]

set worst ""
set late {}
set short {}
foreach name [lsort [dict keys $banks]] {
  lassign [dict get $banks $name] clock_iterm registers
  set clock_pin [sta::find_pin [$clock_iterm getName]]
  set sram_early [edge_arrival $clock_pin min]
  set sram_late [edge_arrival $clock_pin max]
  if {$sram_early eq "" || $sram_late eq ""} {
    fault "[$clock_iterm getName] has no clock arrival"
    continue
  }

  set early {}
  set latest {}
  set midways {}
  foreach iterm $registers {
    set pin [sta::find_pin [$iterm getName]]
    set arrival_early [edge_arrival $pin min]
    set arrival_late [edge_arrival $pin max]
    if {$arrival_early eq "" || $arrival_late eq ""} {
      fault "[$iterm getName] has no clock arrival"
    } else {
      lappend early $arrival_early
      lappend latest $arrival_late
      lappend midways [expr {($arrival_early + $arrival_late) / 2.0}]
    }
  }
  if {[llength $early] == 0} {
    fault "$name has no timed bank output register"
    continue
  }

  set register_early [tcl::mathfunc::min {*}$early]
  set register_late [tcl::mathfunc::max {*}$latest]
  set lead [expr {$register_early - $sram_late}]
  set midway [expr {[tcl::mathfunc::min {*}$midways] - ($sram_early + $sram_late) / 2.0}]
  puts [format "%-16s %9.3f %9.3f %9.3f %9.3f %+8.3f %+8.3f" $name $sram_early $sram_late $register_early \
    $register_late $lead $midway]
  if {$worst eq "" || $lead < [lindex $worst 1]} {
    set worst [list $name $lead]
  }
  if {$lead < 0} {
    lappend late [list $name $lead]
  } elseif {$lead < $least_lead} {
    lappend short [list $name $lead]
  }
}
if {$worst ne ""} {
  puts [format "least lead %+.3f ns at %s (SRAM late against registers early)" [lindex $worst 1] [lindex $worst 0]]
}
if {$least_lead > 0} {
  puts [format "lead required: %.3f ns" $least_lead]
}
foreach bank $late {
  fault [format "%s is clocked %.0f ps after the early arrival at its output registers" [lindex $bank 0] \
    [expr {-1000 * [lindex $bank 1]}]]
}
foreach bank $short {
  fault [format "%s leads its output registers by %.0f ps, less than %.0f ps" [lindex $bank 0] \
    [expr {1000 * [lindex $bank 1]}] [expr {1000 * $least_lead}]]
}

# =============================================================================
# Verdict
# =============================================================================

if {[llength $faults] > 0} {
  utl::error FLW 1202 "sram clock: [llength $faults] faults at $corner"
}
puts "sram clock at $corner: passed"
