# -----------------------------------------------------------------------------
# flow_supply_split.tcl    VSS strap piece that touches nothing
# -----------------------------------------------------------------------------

read_db $::env(ODB_IN)

set block [ord::get_db_block]
set net [$block findNet VSS]
set wire [odb::dbSWire_create $net ROUTED]
set layer [[[ord::get_db] getTech] findLayer Metal5]
odb::dbSBox_create $wire $layer 2000 2000 8000 3600 STRIPE

write_db $::env(ODB_OUT)
