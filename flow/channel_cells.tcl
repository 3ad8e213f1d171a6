# -----------------------------------------------------------------------------
# channel_cells.tcl    write stage in its channel, read merge at the mouth
# -----------------------------------------------------------------------------

# The SRAM columns block Metal1 to Metal4, so a wire between the two channels
# of a column, or between a channel and the south band under the column, must
# leave through a channel mouth or pass the narrow strip at the die edge.
# Global placement sees none of this, and left to it the upper write stage sat
# in the lower channel and the read merge and the registers that serve both
# channels sat deep inside the lower one. So these cells are placed here, firm:
# each buffer's last write stage in the middle rows of its own channel, at the
# pins it drives, and the ping-pong merge of a column's read buses with the
# registers that feed or take both channels in the centre region, at the mouth
# of the lower channel. The rows next to the SRAM pins stay free for the bank
# output registers.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo_pin  [expr {round($::env(MACRO_HALO_PIN) * $dbu)}]
set halo_core [expr {round($::env(MACRO_HALO_CORE) * $dbu)}]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

proc is_register {inst} {
  string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]
}

proc is_logic {inst} {
  set name [[$inst getMaster] getName]
  expr {![[$inst getMaster] isBlock] && ![is_register $inst]
        && ![string match sg13g2_*lgcp* $name] && ![string match sg13g2_tie* $name]}
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Register behind a net, through at most two buffers or inverters
proc driving_register {net} {
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_register $driver]} {
      return $driver
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Places cells left to right from a start, row by row, each row up to a
# width; rows are taken in the order given. Returns the cells that did not fit.
proc pack_cells {cells rows start direction width} {
  set left $cells
  foreach row $rows {
    set site_width [[$row getSite] getWidth]
    set row_lx [[$row getBBox] xMin]
    set used 0
    while {[llength $left] > 0} {
      set inst [lindex $left 0]
      set cell_width [[$inst getMaster] getWidth]
      if {$used + $cell_width > $width} {
        break
      }
      if {$direction > 0} {
        set x [expr {$start + $used}]
      } else {
        set x [expr {$start - $used - $cell_width}]
      }
      set x [expr {$row_lx + ($x - $row_lx) / $site_width * $site_width}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set used [expr {$used + $cell_width + $site_width}]
      set left [lrange $left 1 end]
    }
  }
  return $left
}

# Rows that span a box across, nearest its middle first
proc rows_across {box_lx box_ly box_ux box_uy} {
  set rows {}
  set middle [expr {($box_ly + $box_uy) / 2}]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $box_lx || [$box xMax] < $box_ux || [$box yMin] < $box_ly || [$box yMax] > $box_uy} {
      continue
    }
    lappend rows [list [expr {abs([$box yCenter] - $middle)}] $row]
  }
  lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}
}

# Rows that cover an x range inside a y range, nearest a height first
proc rows_covering {lx ux ly uy middle} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $lx || [$box xMax] < $ux || [$box yMin] < $ly || [$box yMax] > $uy} {
      continue
    }
    lappend rows [list [expr {abs([$box yCenter] - $middle)}] $row]
  }
  lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}
}

# =============================================================================
# Channels
# =============================================================================

set channels [dict create]
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {u_(exp|stim)([01])_bank([01])} [$sram getName] -> kind buffer bank]} {
    utl::error FLW 1021 "SRAM [$sram getName] is not a bank of a line buffer"
  }
  dict set channels $kind$buffer bank$bank $sram
}

# =============================================================================
# Last write stage in its channel
# =============================================================================

set writers [dict create]
dict for {channel banks} $channels {
  dict for {bank sram} $banks {
    foreach iterm [$sram getITerms] {
      if {![regexp {^A_(DIN\[\d+\]|ADDR\[\d+\]|MEN|WEN|REN)$} [[$iterm getMTerm] getName]]} {
        continue
      }
      set register [driving_register [$iterm getNet]]
      if {$register eq ""} {
        continue
      }
      if {[dict exists $writers $register] && [dict get $writers $register channel] ne $channel} {
        utl::error FLW 1022 "[$register getName] drives SRAM pins in two channels"
      }
      dict set writers $register channel $channel
      dict lappend writers $register pins [[$iterm getBBox] xCenter]
    }
  }
}

# Bank mux: a cell that takes the output registers of both banks of a buffer,
# placed between the two registers of its bit, so that one bus per buffer runs
# along the channel to its mouth instead of two
set bank_muxes [dict create]
dict for {channel banks} $channels {
  set sources [dict create]
  dict for {bank sram} $banks {
    foreach iterm [$sram getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set register [$load getInst]
        if {![$load isInputSignal] || ![is_register $register]} {
          continue
        }
        foreach net [output_nets $register] {
          foreach taker [$net getITerms] {
            set inst [$taker getInst]
            if {[$taker isInputSignal] && [is_logic $inst]} {
              dict set sources $inst $bank [[$register getBBox] xCenter]
            }
          }
        }
      }
    }
  }
  dict for {inst banks_seen} $sources {
    if {[dict size $banks_seen] == 2} {
      dict set bank_muxes $inst channel $channel
      dict set bank_muxes $inst pins [dict values $banks_seen]
    }
  }
}

set placed 0
set placed_muxes 0
dict for {channel banks} $channels {
  set upper [[dict get $banks bank0] getBBox]
  set lower [[dict get $banks bank1] getBBox]

  # Channel rows clear of the pin halos, without the two rows at each SRAM
  set rows [rows_across [$upper xMin] [expr {[$lower yMax] + $halo_pin}] \
                        [$upper xMax] [expr {[$upper yMin] - $halo_pin}]]
  set rows [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
  }}} $rows]
  set rows [rows_across [$upper xMin] [[[lindex $rows 2] getBBox] yMin] \
                        [$upper xMax] [[[lindex $rows end-2] getBBox] yMax]]
  if {[llength $rows] == 0} {
    utl::error FLW 1023 "channel $channel has no rows between its output register rows"
  }

  # Each register into the row that puts it nearest the mean of its pins
  set targets {}
  foreach cells [list $writers $bank_muxes] {
    dict for {register facts} $cells {
      if {[dict get $facts channel] eq $channel} {
        set pins [dict get $facts pins]
        lappend targets [list [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}] $register]
      }
    }
  }
  set next_free [dict create]
  foreach row $rows {
    dict set next_free $row [[$row getBBox] xMin]
  }
  foreach target [lsort -integer -index 0 $targets] {
    lassign $target pin_x register
    set width [[$register getMaster] getWidth]
    set best ""
    foreach row $rows {
      set site_width [[$row getSite] getWidth]
      set row_lx [[$row getBBox] xMin]
      set row_ux [expr {min([[$row getBBox] xMax], [$upper xMax])}]
      set x [expr {$row_lx + round(($pin_x - $width / 2.0 - $row_lx) / double($site_width)) * $site_width}]
      set x [expr {min($x, $row_lx + ($row_ux - $width - $row_lx) / $site_width * $site_width)}]
      set x [expr {max($x, [dict get $next_free $row])}]
      if {$x + $width > $row_ux} {
        continue
      }
      set distance [expr {abs($x + $width / 2.0 - $pin_x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $row]
      }
    }
    if {$best eq ""} {
      utl::error FLW 1024 "[$register getName] does not fit in channel $channel"
    }
    lassign $best distance x row
    $register setOrient [$row getOrient]
    $register setLocation $x [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    dict set next_free $row [expr {$x + $width}]
    if {[dict exists $bank_muxes $register]} {
      incr placed_muxes
    } else {
      incr placed
    }
  }
}
utl::info FLW 1025 "Placed $placed write stage registers and $placed_muxes bank mux cells in their bank channels"

# =============================================================================
# Read merge and shared registers at the lower channel mouth
# =============================================================================

foreach kind {exp stim} {
  # Logic behind each channel's bank output registers, up to the next registers
  set reach [dict create]
  set takers [dict create]
  foreach buffer {0 1} {
    set nets {}
    dict for {bank sram} [dict get $channels $kind$buffer] {
      foreach iterm [$sram getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [is_register [$load getInst]]} {
              lappend nets {*}[output_nets [$load getInst]]
            }
          }
        }
      }
    }
    for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal]} {
            continue
          }
          if {[is_register $inst]} {
            dict set takers $inst 1
          } elseif {[is_logic $inst] && ![dict exists $reach $inst $buffer]} {
            dict set reach $inst $buffer 1
            lappend next {*}[output_nets $inst]
          }
        }
      }
      set nets $next
    }
  }
  set merge {}
  dict for {inst buffers} $reach {
    if {[dict size $buffers] == 2} {
      lappend merge $inst
    }
  }

  # Registers that feed the write stage of this column
  set feeders [dict create]
  dict for {register facts} $writers {
    if {![string match $kind* [dict get $facts channel]]} {
      continue
    }
    set nets [list [[$register findITerm D] getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach driver [$net getITerms] {
          set inst [$driver getInst]
          if {![$driver isOutputSignal]} {
            continue
          }
          if {[is_register $inst]} {
            dict set feeders $inst 1
          } elseif {[is_logic $inst]} {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }

  set cells $merge
  foreach inst [concat [dict keys $takers] [dict keys $feeders]] {
    if {[$inst getPlacementStatus] ne "FIRM" && $inst ni $cells} {
      lappend cells $inst
    }
  }

  # Mouth of the lower channel, beside the column's keep-out. The block takes
  # the channel's rows, and rows of the centre region above and below it when
  # more than two fifths of the centre's width would be needed, so that the
  # two columns' blocks leave the middle of the centre to the buses.
  set upper [[dict get $channels ${kind}0 bank0] getBBox]
  set lower [[dict get $channels ${kind}0 bank1] getBBox]
  set core [$block getCoreArea]
  set west [expr {[$upper xMin] <= [$core xMin]}]
  set start [expr {$west ? [$upper xMax] + $halo_core : [$upper xMin] - $halo_core}]
  set centre_lx [$core xMax]
  set centre_ux [$core xMin]
  dict for {channel banks} $channels {
    set box [[dict get $banks bank0] getBBox]
    if {[$box xMin] <= [$core xMin]} {
      set centre_lx [expr {min($centre_lx, [$box xMax] + $halo_core)}]
    } else {
      set centre_ux [expr {max($centre_ux, [$box xMin] - $halo_core)}]
    }
  }
  set area 0
  foreach inst $cells {
    incr area [expr {[[$inst getMaster] getWidth] + [[[lindex [$block getRows] 0] getSite] getWidth]}]
  }
  set channel_rows [llength [rows_across [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin]]]
  set flop_width [[[ord::get_db] findMaster sg13g2_sdfrbpq_2] getWidth]
  set width [expr {min($area / $channel_rows + 2 * $flop_width, 2 * ($centre_ux - $centre_lx) / 5)}]
  set lx [expr {$west ? $start : $start - $width}]
  set rows [rows_covering $lx [expr {$lx + $width}] [$lower yMin] [$upper yMax] \
                          [expr {([$lower yMax] + [$upper yMin]) / 2}]]
  set left [pack_cells $cells $rows $start [expr {$west ? 1 : -1}] $width]
  if {[llength $left] > 0} {
    utl::error FLW 1026 "[llength $left] cells do not fit at the $kind channel mouth"
  }
  utl::info FLW 1027 [format "Placed %d merge cells and %d shared registers at the %s channel mouth, %.0f um wide" \
    [llength $merge] [expr {[llength $cells] - [llength $merge]}] $kind [expr {$width / double($dbu)}]]
}
