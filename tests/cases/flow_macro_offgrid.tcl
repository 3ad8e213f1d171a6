# -----------------------------------------------------------------------------
# flow_macro_offgrid.tcl    stimulus bank shifted half a site
# -----------------------------------------------------------------------------

read_db $::env(ODB_IN)

set block [ord::get_db_block]
set macro [$block findInst u_stim_buffer.u_stim1_bank1.u_macro]
lassign [$macro getLocation] x y

# A FIRM instance is released for the move and fixed again
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 240}] $y
$macro setPlacementStatus FIRM

write_db $::env(ODB_OUT)
