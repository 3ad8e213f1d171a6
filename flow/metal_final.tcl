# -----------------------------------------------------------------------------
# metal_final.tcl    routed change under the names of the final report
# -----------------------------------------------------------------------------

source flow/metal_common.tcl
read_record $::env(ECO_RECORD)

# Fill stays as the 1.2 base placed it, since no cell moved
set faults [check_placement -verbose]
if {$faults > 0} {
  utl::error FLW 1381 "$faults placement faults"
}
check_base_placement

write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp $::env(ECO_SDC_OUTPUT)
