# -----------------------------------------------------------------------------
# detail_place.tcl    legality of the detailed placement
# -----------------------------------------------------------------------------

# The flow only reports placement faults; here they stop the stage
set faults [check_placement -verbose]
if {$faults > 0} {
  utl::error FLW 961 "$faults placement faults after detailed placement"
}

# Every cell placed, none left floating above the rows
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    utl::error FLW 962 "[$inst getName] is not placed"
  }
}
