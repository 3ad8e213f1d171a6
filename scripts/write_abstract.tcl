# -----------------------------------------------------------------------------
# write_abstract.tcl    abstract, netlist and pin order of the block
# -----------------------------------------------------------------------------

source scripts/pin_order.tcl

set_thread_count $::env(NUM_CORES)
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Abstract
# =============================================================================

# Every layer that the block uses, TopMetal1 included, is closed over the
# whole die, so the chip routes over the block on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# =============================================================================
# Netlist
# =============================================================================

# Fill and tap cells carry no logic. Antenna diodes stay, since they load
# their nets and stand in the GDS that the chip compares against.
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
# Pin order
# =============================================================================

if {[catch {read_pin_order $::env(PIN_ORDER_DOC)} rows]} {
  utl::error FLW 941 $rows
}

set listed [concat {*}[dict values $rows]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    utl::error FLW 942 "port [$bterm getName] is missing from the pin order table"
  }
}

set channel [open $::env(PIN_ORDER) w]
puts $channel "# [$block getName] pin order, from the table \"Pin order\" of the interface document"
puts $channel "# West to east on the south and north edges, south to north on the west edge."
puts $channel "# Locations are the pin centres in the final layout, in um from the die origin."
puts $channel [format "# %-6s %5s  %-22s %-8s %10s %10s" edge index port layer x y]
dict for {edge names} $rows {
  set index 0
  foreach name $names {
    incr index
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 943 "pin order table names $name, which is no port of the final layout"
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    puts $channel [format "%-8s %5d  %-22s %-8s %10.3f %10.3f" $edge $index $name \
      [[$box getTechLayer] getName] [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
}
close $channel

utl::info FLW 944 "Wrote the abstract, the netlist less the [llength $physical] fill and tap masters, and [llength $listed] pins in order"
