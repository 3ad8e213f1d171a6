# -----------------------------------------------------------------------------
# flow_timing_unclocked.tcl    one register cut off from its clock
# -----------------------------------------------------------------------------

read_db $::env(ODB_IN)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}

write_db $::env(ODB_OUT)
