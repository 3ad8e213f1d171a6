# -----------------------------------------------------------------------------
# flow_macro_overlap.tcl    stimulus bank moved onto its neighbour
# -----------------------------------------------------------------------------

read_db $::env(ODB_IN)

set block [ord::get_db_block]
set upper [$block findInst u_stim_buffer.u_stim0_bank0.u_macro]
set lower [$block findInst u_stim_buffer.u_stim0_bank1.u_macro]
lassign [$lower getLocation] x y

# A FIRM instance is released for the move and fixed again
$upper setPlacementStatus PLACED
$upper setLocation $x [expr {$y + 37800}]
$upper setPlacementStatus FIRM

write_db $::env(ODB_OUT)
