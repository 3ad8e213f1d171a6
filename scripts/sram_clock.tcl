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
# Clock arrivals
# =============================================================================

puts ""
puts "SRAM clock at $corner, rising-edge arrival in ns, midway between early and late"
puts [format "%-16s %8s %8s %8s %8s" Bank SRAM "Reg min" "Reg max" Margin]

set worst ""
set late {}
foreach name [lsort [dict keys $banks]] {
  lassign [dict get $banks $name] clock_iterm registers
  set sram_arrival [clock_arrival [sta::find_pin [$clock_iterm getName]]]
  if {$sram_arrival eq ""} {
    fault "[$clock_iterm getName] has no clock arrival"
    continue
  }

  set arrivals {}
  foreach iterm $registers {
    set arrival [clock_arrival [sta::find_pin [$iterm getName]]]
    if {$arrival eq ""} {
      fault "[$iterm getName] has no clock arrival"
    } else {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    fault "$name has no timed bank output register"
    continue
  }

  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set margin [expr {$earliest - $sram_arrival}]
  puts [format "%-16s %8.3f %8.3f %8.3f %+8.3f" $name $sram_arrival $earliest $latest $margin]
  if {$worst eq "" || $margin < [lindex $worst 1]} {
    set worst [list $name $margin]
  }
  if {$margin < 0} {
    lappend late [list $name $margin]
  }
}
if {$worst ne ""} {
  puts [format "least margin %+.3f ns at %s" [lindex $worst 1] [lindex $worst 0]]
}
foreach bank $late {
  fault [format "%s is clocked %.0f ps after its earliest output register" [lindex $bank 0] [expr {-1000 * [lindex $bank 1]}]]
}

# =============================================================================
# Verdict
# =============================================================================

if {[llength $faults] > 0} {
  utl::error FLW 1202 "sram clock: [llength $faults] faults at $corner"
}
puts "sram clock at $corner: passed"
