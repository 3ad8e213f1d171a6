# -----------------------------------------------------------------------------
# bank_registers.tcl    bank output registers at the SRAM data pins
# -----------------------------------------------------------------------------

# The read data leaves the SRAM 6.42 to 6.67 ns after its clock at the slow
# corner, so each bit of a bank's output register is placed in the channel row
# right under (R0) or over (MX) its A_DOUT pin. Bits alternate between the two
# rows nearest the pins, since one register is wider than the pin pitch. The
# registers are firm, so that placement does not move them. They stay free to
# be resized, as the clock tree builder stops at untouchable flops.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo_pin [expr {round($::env(MACRO_HALO_PIN) * $dbu)}]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Row segments, after the rows were cut around the SRAMs
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row]
}

set placed 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {u_(exp|stim)[01]_bank[01]} [$sram getName] bank]} {
    utl::error FLW 941 "SRAM [$sram getName] is not a bank of a line buffer"
  }
  set box [$sram getBBox]
  set pins_down [expr {[$sram getOrient] eq "R0"}]

  # Register bit at each A_DOUT pin, by connection and name
  set targets {}
  foreach iterm [$sram getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set register ""
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [string match "*${bank}*dout_q*" [$inst getName]]} {
        set register $inst
      }
    }
    if {$register eq ""} {
      utl::error FLW 942 "no ${bank} dout_q register reads [$sram getName]/A_DOUT\[$bit\]"
    }
    lappend targets [list $bit [[$iterm getBBox] xCenter] $register]
  }
  if {[llength $targets] != 64} {
    utl::error FLW 943 "[$sram getName] has [llength $targets] output registers, expected 64"
  }

  # The two rows nearest the pin edge, across the SRAM's width
  set candidates {}
  foreach segment $segments {
    lassign $segment row_ly row_uy row_lx row_ux row
    if {$row_lx > [$box xMin] || $row_ux < [$box xMax]} {
      continue
    }
    if {$pins_down && $row_uy <= [$box yMin] - $halo_pin} {
      lappend candidates [list [expr {[$box yMin] - $row_uy}] $row]
    } elseif {!$pins_down && $row_ly >= [$box yMax] + $halo_pin} {
      lappend candidates [list [expr {$row_ly - [$box yMax]}] $row]
    }
  }
  set rows [lmap candidate [lrange [lsort -integer -index 0 $candidates] 0 1] {lindex $candidate 1}]
  if {[llength $rows] < 2} {
    utl::error FLW 944 "no two channel rows next to the pins of [$sram getName]"
  }

  # Even bits in the nearer row, odd bits in the other, left to right
  foreach parity {0 1} row $rows {
    set site_width [[$row getSite] getWidth]
    set row_lx [[$row getBBox] xMin]
    set next_free [[$row getBBox] xMin]
    foreach target [lsort -integer -index 1 $targets] {
      lassign $target bit pin_x register
      if {$bit % 2 != $parity} {
        continue
      }
      set width [[$register getMaster] getWidth]
      set x [expr {$row_lx + round(($pin_x - $width / 2.0 - $row_lx) / double($site_width)) * $site_width}]
      set x [expr {max($x, $next_free)}]
      if {$x + $width > [[$row getBBox] xMax]} {
        utl::error FLW 945 "[$register getName] does not fit in its channel row"
      }
      $register setOrient [$row getOrient]
      $register setLocation $x [[$row getBBox] yMin]
      $register setPlacementStatus FIRM
      set next_free [expr {$x + $width}]
      incr placed
    }
  }
}

utl::info FLW 946 "Placed $placed bank output registers at their SRAM pins"
