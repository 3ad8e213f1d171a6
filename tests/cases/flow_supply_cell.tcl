# -----------------------------------------------------------------------------
# flow_supply_cell.tcl    one standard cell without its VDD pin
# -----------------------------------------------------------------------------

read_db $::env(ODB_IN)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(ODB_OUT)
