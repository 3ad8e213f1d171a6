# -----------------------------------------------------------------------------
# register_ports.tcl    ports whose paths start or end at registers
# -----------------------------------------------------------------------------

source scripts/timing_corner.tcl

if {[catch {load_corner} block]} {
  utl::error FLW 1271 "register ports: $block"
}

set channel [open $::env(REGISTERS)]
set registers [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $registers] == 0 || [lindex $registers 0] eq ""} {
  utl::error FLW 1272 "register ports: $::env(REGISTERS) names no register"
}

# Cells from the clock port to a register's clock pin
proc clock_path {block register} {
  set term [[$block findInst $register] findITerm CLK]
  set cells {}
  while {$term ne ""} {
    set next ""
    foreach iterm [[$term getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        lappend cells [$inst getName]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next $input
          }
        }
      }
    }
    set term $next
  }
  lreverse $cells
}

# Input ports in the fan-in of each data pin, and output ports in the fan-out
# of each output, through the arcs the timer uses in this mode
set result [open $::env(RESULT) w]
foreach register $registers {
  set cell [get_cells -quiet $register]
  if {$cell eq ""} {
    close $result
    utl::error FLW 1273 "register ports: no register $register in $::env(DEF)"
  }
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    set pin_name [get_name [get_property $pin liberty_port]]
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} {
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start is_port]} {
          lappend inputs "[get_full_name $start]>$pin_name"
        }
      }
    } elseif {[get_property $pin direction] eq "output"} {
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {[get_property $end is_port]} {
          lappend outputs [get_full_name $end]
        }
      }
    }
  }
  puts $result [join [list $register [join [lsort -unique $inputs] " "] [join [lsort -unique $outputs] " "]] "\t"]
  puts [format "%-48s in: %s  out: %s" $register [join [lsort -unique $inputs] " "] [join [lsort -unique $outputs] " "]]
  set arrival [clock_arrival [sta::find_pin $register/CLK]]
  puts [format "  clock arrival %.3f ns through %s" $arrival [join [clock_path $block $register] " "]]
}
close $result
puts "register ports: [llength $registers] registers at $::env(CORNER) in $::env(MODE) mode"
