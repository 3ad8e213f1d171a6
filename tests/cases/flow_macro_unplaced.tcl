# -----------------------------------------------------------------------------
# flow_macro_unplaced.tcl    expected bank left unplaced
# -----------------------------------------------------------------------------

read_db $::env(ODB_IN)

set block [ord::get_db_block]
[$block findInst u_exp_buffer.u_exp1_bank1.u_macro] setPlacementStatus UNPLACED

write_db $::env(ODB_OUT)
