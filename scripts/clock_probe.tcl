# -----------------------------------------------------------------------------
# clock_probe.tcl    clock network of a flow stage on estimated wires
# -----------------------------------------------------------------------------

foreach name {ODB LIB_FILES SDC_FILES LAYER_RC ESTIMATE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 1401 "clock probe: $name is not set"
  }
}
foreach file [concat $::env(ODB) $::env(LIB_FILES) $::env(SDC_FILES) $::env(LAYER_RC)] {
  if {![file isfile $file]} {
    utl::error FLW 1402 "clock probe: cannot read $file"
  }
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(LAYER_RC)
if {$::env(ESTIMATE) eq "extracted"} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -$::env(ESTIMATE)
}

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set dbu [$block getDbUnitsPerMicron]

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc edge_of {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc arrival_of {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc span {a b} {
  set box_a [[$a getInst] getBBox]
  set box_b [[$b getInst] getBBox]
  expr {(abs([$box_a xCenter] - [$box_b xCenter]) + abs([$box_a yCenter] - [$box_b yCenter])) \
          / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# =============================================================================
# Clock networks
# =============================================================================

# Nets from each clock port through buffers and clock gates, with depth
set nets {}
set seen [dict create]
foreach port {clk hclk} {
  set queue [list [list [[$block findBTerm $port] getNet] 0 $port]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth clock
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets [list $net $depth $clock]
    foreach iterm [input_pins $net] {
      set cell [$iterm getInst]
      set master [$cell getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [$master findMTerm GCLK] ne "NULL"} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + 1}] $clock]
          }
        }
      }
    }
  }
}

set rows {}
set pins {}
foreach entry $nets {
  lassign $entry net depth clock
  set driver [driver_of $net]
  set loads [input_pins $net]
  set worst 0.0
  set worst_pin ""
  set far 0.0
  foreach iterm $loads {
    set edge [edge_of $iterm]
    lappend pins [list [$iterm getName] $edge $clock]
    if {$edge > $worst} {
      set worst $edge
      set worst_pin [$iterm getName]
    }
    if {$driver ne ""} {
      set far [expr {max($far, [span $driver $iterm])}]
    }
  }
  set buffers 0
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [$master findMTerm GCLK] ne "NULL" || [$master isBlock]} {
      incr buffers
    }
  }
  set kind [expr {$driver eq "" ? "port" : [[[$driver getInst] getMaster] getName]}]
  lappend rows [list [$net getName] $clock $depth $kind [llength $loads] $buffers $far $worst $worst_pin]
}

puts ""
puts "Clock nets on $::env(ESTIMATE) estimates, $mode mode: the 25 slowest edges"
puts [format "%-34s %-5s %5s %-16s %5s %5s %8s %7s  %s" Net Clock Depth Driver Loads Tree "Far um" Edge Pin]
foreach row [lrange [lsort -real -decreasing -index 7 $rows] 0 24] {
  lassign $row name clock depth kind loads buffers far worst pin
  puts [format "%-34s %-5s %5d %-16s %5d %5d %8.0f %7.3f  %s" $name $clock $depth $kind $loads $buffers $far $worst $pin]
}
foreach clock {clk hclk} {
  set over 0
  foreach pin $pins {
    if {[lindex $pin 2] eq $clock && [lindex $pin 1] > 0.2} {
      incr over
    }
  }
  puts "$clock: [llength [lsearch -all -index 2 $pins $clock]] clock network load pins, $over over 0.20 ns"
}

# =============================================================================
# Port registers
# =============================================================================

# Registers on a port path, scan ports only in shift mode, as the port skew
# figure counts them
set scan_ports [get_ports {scan_in[*] scan_out[*]}]
set registers [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk hclk} || ($mode eq "func" && [lsearch $scan_ports $port] >= 0)} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set found [get_fanout -from $port -endpoints_only]
  } else {
    set found [get_fanin -to $port -startpoints_only]
  }
  foreach pin $found {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      continue
    }
    dict set registers [$inst getName] $name
  }
}
set deviation [dict create clk 0.0 hclk 0.0]
foreach clock {clk hclk} {
  set arrivals {}
  dict for {name port} $registers {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set pin [sta::find_pin [$clock_pin getName]]
    if {[get_full_name [lindex [get_property [get_pins [$clock_pin getName]] clocks] 0]] ne $clock} {
      continue
    }
    lappend arrivals [list $name $port [arrival_of $clock_pin]]
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set values [lmap row $arrivals {lindex $row 2}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set sorted [lsort -real -index 2 $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  dict set deviation $clock [expr {max($mean - [lindex $low 2], [lindex $high 2] - $mean)}]
  puts ""
  puts [format "%s port registers: %d, mean %.3f, earliest %+.3f (%s, %s), latest %+.3f (%s, %s)" $clock \
    [llength $arrivals] $mean [expr {[lindex $low 2] - $mean}] [lindex $low 0] [lindex $low 1] \
    [expr {[lindex $high 2] - $mean}] [lindex $high 0] [lindex $high 1]]
  set groups [dict create]
  foreach row $arrivals {
    regsub {\[[0-9]+\]$} [lindex $row 1] {} group
    dict lappend groups $group [expr {[lindex $row 2] - $mean}]
  }
  dict for {group values} $groups {
    puts [format "  %-18s %4d  %+.3f to %+.3f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]]
  }
}

# =============================================================================
# SRAM clocks
# =============================================================================

set least_lead ""
puts ""
puts "SRAM clock lead over the earliest bank output register, midway arrivals"
foreach sram [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set inst [$block findInst $sram]
  set clock_pin [$inst findITerm A_CLK]
  set earliest ""
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [input_pins [$iterm getNet]] {
      set register [$load getInst]
      if {[$register findITerm CLK] ne "NULL"} {
        set arrival [arrival_of [$register findITerm CLK]]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
    }
  }
  set lead [expr {$earliest - [arrival_of $clock_pin]}]
  if {$least_lead eq "" || $lead < $least_lead} {
    set least_lead $lead
  }
  puts [format "  %-40s lead %+.3f ns, edge %.3f ns" $sram $lead [edge_of $clock_pin]]
}

# =============================================================================
# Summary
# =============================================================================

set clock_buffers 0
foreach entry $nets {
  set driver [driver_of [lindex $entry 0]]
  if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    incr clock_buffers
  }
}
set worst [lindex [lsort -real -decreasing -index 1 $pins] 0]
set over [llength [lmap pin $pins {expr {[lindex $pin 1] > 0.2 ? 1 : [continue]}}]]
puts ""
puts [format "summary: edge %.3f ns (%s), %d pins over 0.20 ns, port deviation clk %.3f hclk %.3f ns,\
  least SRAM lead %+.3f ns, clock buffers %d, setup %+.3f ns, hold %+.3f ns" [lindex $worst 1] [lindex $worst 0] \
  $over [dict get $deviation clk] [dict get $deviation hclk] $least_lead $clock_buffers \
  [worst_slack -max] [worst_slack -min]]
