# -----------------------------------------------------------------------------
# eco_fill.tcl    fill of the ECO layout, ahead of the final report
# -----------------------------------------------------------------------------

source flow/eco_common.tcl
read_record $::env(ECO_RECORD)

# Own names, so that no new fill takes the name of a 1.0 fill cell that gave way
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect

set faults [check_placement -verbose]
if {$faults > 0} {
  utl::error FLW 1181 "$faults placement faults after fill"
}
check_base_placement

write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp $::env(ECO_SDC_OUTPUT)
