# -----------------------------------------------------------------------------
# flow_supply_macro.tcl    SRAM array supply on a net of its own
# -----------------------------------------------------------------------------

read_db $::env(ODB_IN)

set block [ord::get_db_block]
set array [odb::dbNet_create $block VDD_ARRAY]
$array setSpecial
$array setSigType POWER
[[$block findInst u_stim_buffer.u_stim1_bank0.u_macro] findITerm VDDARRAY!] connect $array

write_db $::env(ODB_OUT)
