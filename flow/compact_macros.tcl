# -----------------------------------------------------------------------------
# compact_macros.tcl    line-buffer SRAMs of the compact outline
# -----------------------------------------------------------------------------

# The arrangement of release 1.4: stimulus banks against the west core edge,
# expected banks against the east edge, the two banks of a buffer facing
# across their channel (bank 0 above in R0, bank 1 below in MX) and buffer 0
# the lower pair. The columns are shorter than in 1.4, so that the south band
# keeps more of its height. The top bank meets the north core edge, since
# the north pins and their wires stay over the centre region, and the back
# sides of the two pairs stand the back gap apart, since nothing connects
# there and no wire can pass between the core edge and the centre.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set halo      $::env(MACRO_HALO)
set halo_pin  $::env(MACRO_HALO_PIN)
set halo_core $::env(MACRO_HALO_CORE)
set top_gap   $::env(MACRO_TOP_GAP)
set back_gap  $::env(MACRO_BACK_GAP)
set channel_rows [expr {round($::env(BANK_CHANNEL) / $row_height)}]

# =============================================================================
# SRAMs by master and name
# =============================================================================

set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {u_(exp|stim)([01])_bank([01])} [$inst getName] -> kind buffer bank]} {
    utl::error FLW 911 "SRAM [$inst getName] is not a bank of a line buffer"
  }
  if {[dict exists $srams $kind$buffer$bank]} {
    utl::error FLW 912 "two SRAMs for $kind buffer $buffer bank $bank"
  }
  dict set srams $kind$buffer$bank $inst
}
if {[dict size $srams] != 8} {
  utl::error FLW 913 "found [dict size $srams] line-buffer SRAMs, expected 8"
}

set master [[lindex [dict values $srams] 0] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# =============================================================================
# Placement
# =============================================================================

proc snap_down {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

set column_x [dict create \
  stim $core_lx \
  exp  [snap_down [expr {$core_ux - $width}] $core_lx $site_width]]

foreach kind {stim exp} {
  set top [expr {$core_uy - $top_gap}]
  foreach buffer {1 0} {
    set upper_y [snap_down [expr {$top - $height}] $core_ly $row_height]
    set lower_y [snap_down [expr {$upper_y - $channel_rows * $row_height - $height}] $core_ly $row_height]
    set x [dict get $column_x $kind]

    place_macro -macro_name [[dict get $srams ${kind}${buffer}0] getName] \
      -location [list $x $upper_y] -orientation R0 -exact
    place_macro -macro_name [[dict get $srams ${kind}${buffer}1] getName] \
      -location [list $x $lower_y] -orientation MX -exact

    set top [expr {$lower_y - $back_gap}]
  }
}

# =============================================================================
# Halos
# =============================================================================

# A placement blockage over each SRAM and its halo: a narrow one on the pin
# side, which leaves the channel rows next to the pins to the bank registers,
# a wide one towards the centre region, and none along the core edge. The
# back halo is clipped to the core.
foreach inst [dict values $srams] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]

  if {[$inst getOrient] eq "R0"} {
    set ly [expr {$ly - $halo_pin}]
    set uy [expr {$uy + $halo}]
  } else {
    set ly [expr {$ly - $halo}]
    set uy [expr {$uy + $halo_pin}]
  }
  if {$lx <= $core_lx} {
    set ux [expr {$ux + $halo_core}]
  } else {
    set lx [expr {$lx - $halo_core}]
  }
  set ly [expr {max($ly, $core_ly)}]
  set uy [expr {min($uy, $core_uy)}]
  create_blockage -region [list $lx $ly $ux $uy]
}

# A partial blockage over each bank channel. The channel's own cells (output
# registers, write stage, bank mux, its ties, hold buffers and clock buffers)
# need about two fifths of its rows, and its wiring to the SRAM pins most of
# its vertical tracks, so other logic is kept out by a density cap.
set channel_density $::env(BANK_CHANNEL_DENSITY)
foreach kind {stim exp} {
  foreach buffer {0 1} {
    set upper [[dict get $srams ${kind}${buffer}0] getBBox]
    set lower [[dict get $srams ${kind}${buffer}1] getBBox]
    create_blockage -region [list [expr {[$upper xMin] / double($dbu)}] [expr {[$lower yMax] / double($dbu) + $halo_pin}] \
                                  [expr {[$upper xMax] / double($dbu)}] [expr {[$upper yMin] / double($dbu) - $halo_pin}]] \
      -max_density $channel_density
  }
}

set lower [[dict get $srams stim01] getBBox]
set upper [[dict get $srams stim00] getBBox]
set channel [expr {([$upper yMin] - [$lower yMax]) / double($dbu)}]
utl::info FLW 914 "Placed 8 SRAMs of [format %.2f $width] x [format %.2f $height] um, bank channel [format %.2f $channel] um"
