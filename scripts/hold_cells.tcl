# -----------------------------------------------------------------------------
# hold_cells.tcl    hold cells of a layout, those on SRAM inputs apart
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl

set block [load_layout]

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
  error "no hold cell in $::env(DEF)"
}
puts [format "hold cells: %d, %d of them on SRAM inputs" $all $sram]
dict for {master count} $masters {
  puts [format "  %-24s %6d" $master $count]
}
