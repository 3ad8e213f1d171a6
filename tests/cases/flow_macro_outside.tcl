# -----------------------------------------------------------------------------
# flow_macro_outside.tcl    expected bank pushed past the east core edge
# -----------------------------------------------------------------------------

read_db $::env(ODB_IN)

set block [ord::get_db_block]
set macro [$block findInst u_exp_buffer.u_exp0_bank0.u_macro]
lassign [$macro getLocation] x y

# A FIRM instance is released for the move and fixed again
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 48000}] $y
$macro setPlacementStatus FIRM

write_db $::env(ODB_OUT)
