# -----------------------------------------------------------------------------
# spare_fill.tcl    fill and spare map of the 1.2 base
# -----------------------------------------------------------------------------

source flow/spare_common.tcl
read_record $::env(ECO_RECORD)

# Own names, so that no new fill takes the name of a 1.1 fill cell that gave way
filler_placement -prefix SPARE_FILLER_ $::env(FILL_CELLS)
global_connect

set faults [check_placement -verbose]
if {$faults > 0} {
  utl::error FLW 1231 "$faults placement faults after fill"
}
check_base_placement

# =============================================================================
# Spare map
# =============================================================================

set regions [dict create]
set channel [open $::env(SPARE_CLUSTERS_FILE)]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  lassign [split $line \t] cluster region
  dict set regions [scan $cluster %d] $region
}
close $channel

set channel [open $::env(SPARE_MAP) w]
puts $channel "cluster\tregion\tinstance\tmaster\tx_um\ty_um"
set rows {}
foreach inst [spare_cells] {
  lassign [spare_fields [$inst getName]] cluster kind index
  lassign [center $inst] x y
  lappend rows [list $cluster [dict get $regions $cluster] [$inst getName] [[$inst getMaster] getName] \
                  [format %.2f [um $x]] [format %.2f [um $y]]]
}
foreach row [lsort -dictionary -index 2 $rows] {
  lset row 0 [format %02d [lindex $row 0]]
  puts $channel [join $row \t]
}
close $channel

write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp $::env(ECO_SDC_OUTPUT)
