# -----------------------------------------------------------------------------
# clock_tree.tcl    SRAM clock pins taken off before the tree
# -----------------------------------------------------------------------------

# The tree builder would put the eight SRAM clock pins on a macro tree of
# their own, balanced apart from the registers. Each SRAM must be clocked no
# later than its bank output registers, so the pins are taken off here and
# joined to the register tree after it is built (clock_repair.tcl).

set block [ord::get_db_block]
set ::sram_clock_nets [dict create]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1001 "[$inst getName]/A_CLK is on no net before the clock tree"
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $pin disconnect
}

if {[dict size $::sram_clock_nets] != 8} {
  utl::error FLW 1002 "took [dict size $::sram_clock_nets] SRAM clock pins off, expected 8"
}
utl::info FLW 1003 "Took the clock pins of [dict size $::sram_clock_nets] SRAMs off for the tree"
