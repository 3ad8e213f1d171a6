# -----------------------------------------------------------------------------
# flow_timing_output.tcl    output port added without an output delay
# -----------------------------------------------------------------------------

read_db $::env(ODB_IN)

set block [ord::get_db_block]
set net [[[$block findInst u_stim_buffer.u_stim0_bank0.u_macro] findITerm {A_DOUT[0]}] getNet]
set port [odb::dbBTerm_create $net debug_out]
$port setIoType OUTPUT

write_db $::env(ODB_OUT)
