# -----------------------------------------------------------------------------
# layout_sram_in_band.tcl    lowest SRAM moved down into the south band
# -----------------------------------------------------------------------------
# Moves the lowest SRAM and its halo down until it stands 20 um below the
# least height in the limits file.

source scripts/layout_regions.tcl

set block  [load_layout]
set dbu    [$block getDbUnitsPerMicron]
set limits [read_layout_limits]
set core_ly [[$block getCoreArea] yMin]

set lowest ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]
      && ($lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin])} {
    set lowest $inst
  }
}
if {$lowest eq ""} {
  error "the layout holds no SRAM"
}

set box  [box_of [$lowest getBBox]]
set drop [expr {[lindex $box 1] - $core_ly - round(([dict get $limits band_least] - 20) * $dbu)}]
if {$drop <= 0} {
  error "[$lowest getName] already stands below the least height"
}

# The halo is every blockage round the SRAM, moved with it
foreach blockage [$block getBlockages] {
  set halo [box_of [$blockage getBBox]]
  if {[clip $box $halo] ne $box || $halo eq $box} {
    continue
  }
  lassign $halo lx ly ux uy
  set moved [odb::dbBlockage_create $block $lx [expr {$ly - $drop}] $ux [expr {$uy - $drop}]]
  if {[$blockage isSoft]} {
    $moved setSoft
  }
  $moved setMaxDensity [$blockage getMaxDensity]
  odb::dbBlockage_destroy $blockage
}

set status   [$lowest getPlacementStatus]
set location [$lowest getLocation]
$lowest setPlacementStatus PLACED
$lowest setLocation [lindex $location 0] [expr {[lindex $location 1] - $drop}]
$lowest setPlacementStatus $status

puts [format "planted: %s moved down %.2f um to %.2f um over the core edge" [$lowest getName] \
        [expr {$drop / double($dbu)}] [expr {([[$lowest getBBox] yMin] - $core_ly) / double($dbu)}]]
write_def $::env(DEF_OUT)
