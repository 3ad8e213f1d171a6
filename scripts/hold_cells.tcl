# -----------------------------------------------------------------------------
# hold_cells.tcl    hold cells and worst hold slack, SRAM inputs apart
# -----------------------------------------------------------------------------

source scripts/timing_corner.tcl

if {[catch {load_corner} block]} {
  utl::error FLW 1881 "hold cells: $block"
}
foreach name {CORNER MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1882 "hold cells: $name is not set"
  }
}

# =============================================================================
# Hold cells
# =============================================================================

# A hold cell feeds an SRAM input where its output reaches a macro pin
# through buffers and other hold cells alone
proc reaches_sram {inst} {
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    if {[dict exists $seen [$cell getName]]} {
      continue
    }
    dict set seen [$cell getName] 1
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[[$next getMaster] isBlock]} {
          return 1
        }
        if {[string match hold* [$next getName]] || [string match sg13g2_buf_* [[$next getMaster] getName]] ||
            [string match sg13g2_dlygate* [[$next getMaster] getName]]} {
          lappend queue $next
        }
      }
    }
  }
  return 0
}

set all 0
set sram 0
set masters [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr all
  dict incr masters [[$inst getMaster] getName]
  if {[reaches_sram $inst]} {
    incr sram
  }
}
if {$all == 0} {
  utl::error FLW 1883 "hold cells: no hold cell in $::env(DEF)"
}
puts [format "hold cells: %d, %d of them on SRAM inputs" $all $sram]
dict for {master count} $masters {
  puts [format "  %-24s %6d" $master $count]
}
puts ""

# =============================================================================
# Hold slack
# =============================================================================

# Every SRAM input may stand ahead of the first other endpoint, so the
# search reaches well past their count
set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 2000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  utl::error FLW 1884 "hold cells: no hold check at $::env(CORNER) in $::env(MODE) mode"
}
set worst [get_property [lindex $paths 0] slack]
set other ""
set other_pin ""
foreach path $paths {
  set endpoint [get_property $path endpoint]
  if {![[[sta::sta_to_db_inst [$endpoint instance]] getMaster] isBlock]} {
    set other [get_property $path slack]
    set other_pin [get_full_name $endpoint]
    break
  }
}
if {$other eq ""} {
  utl::error FLW 1886 "hold cells: no hold check outside the SRAMs among the first [llength $paths] endpoints"
}

# SRAM data, address and control inputs; the clock pins have no hold check
set sram_pins 0
set sram_worst ""
set sram_worst_pin ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [string map {\\ {}} [$iterm getName]]]
    if {$pin eq "" || $pin eq "NULL" || [sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    incr sram_pins
    if {$sram_worst eq "" || $slack < $sram_worst} {
      set sram_worst $slack
      set sram_worst_pin [get_full_name $pin]
    }
  }
}
if {$sram_pins == 0} {
  utl::error FLW 1885 "hold cells: no SRAM input has a hold check at $::env(CORNER) in $::env(MODE) mode"
}

puts [format "hold slack %-5s %-16s %7.3f %7.3f %5d %-48s %7.3f  %s" $::env(MODE) $::env(CORNER) \
        $worst $sram_worst $sram_pins $sram_worst_pin $other $other_pin]
