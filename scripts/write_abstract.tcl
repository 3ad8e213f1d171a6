# -----------------------------------------------------------------------------
# write_abstract.tcl    abstract and netlists of the final layout
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
read_db $::env(ODB)

set block [ord::get_db_block]
set supply_layer TopMetal1

# =============================================================================
# Abstract
# =============================================================================

# The tool closes every layer in use over the whole die, TopMetal1 too, which
# would cover the supply pins. The TopMetal1 obstruction is taken out again,
# so that the supply straps stand on that layer as pins only and the chip can
# reach them from TopMetal2.
set closed_lef $::env(LEF).closed
write_abstract_lef -bloat_occupied_layers $closed_lef

set channel [open $closed_lef]
set lines [split [read $channel] "\n"]
close $channel
file delete $closed_lef

set kept {}
set in_obs 0
set skip 0
set removed 0
foreach line $lines {
  set word [lindex [string trim $line] 0]
  if {$word eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $word eq "END"} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && $word eq "LAYER"} {
    set skip [expr {[lindex [string trim $line] 1] eq $supply_layer}]
  }
  if {$in_obs && $skip} {
    incr removed
    continue
  }
  lappend kept $line
}
if {$removed == 0} {
  utl::error FLW 941 "the abstract has no $supply_layer obstruction to take out"
}

set channel [open $::env(LEF) w]
puts -nonewline $channel [join $kept "\n"]
close $channel

# =============================================================================
# Netlists
# =============================================================================

# The physical netlist holds every instance of the layout with its supply
# connections. The logical one leaves out fill, decap, tap and antenna cells,
# which carry no logic, and keeps the tie cells, which drive constants.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
write_verilog -remove_cells $physical $::env(NETLIST)

set left_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  }
}
utl::info FLW 942 "abstract written; netlists of [llength [$block getInsts]] instances and of [expr {[llength [$block getInsts]] - $left_out}] without [llength $physical] physical masters"
