# -----------------------------------------------------------------------------
# write_netlist.tcl    Verilog netlist of a stage's database
# -----------------------------------------------------------------------------

read_db $::env(ODB)

set block [ord::get_db_block]

# Fill and tap cells carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)

# =============================================================================
# Copy without some output ports
# =============================================================================

# The RTL ties the scan outputs low, so a comparison with it takes them off
# the netlist as well. The database is not written back.
if {[info exists ::env(NETLIST_COPY)]} {
  set removed 0
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(COPY_REMOVED_PORTS) {
      if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        incr removed
        break
      }
    }
  }
  if {$removed == 0} {
    utl::error FLW 995 "no output port matches $::env(COPY_REMOVED_PORTS)"
  }
  write_verilog -remove_cells $physical $::env(NETLIST_COPY)
}
