# -----------------------------------------------------------------------------
# layout_mixed_chain.tcl    final layout with a scan chain across clocks
# -----------------------------------------------------------------------------
# Swaps the scan inputs of a core flop and a fabric flop, so that each of
# their chains runs on into a chain of the other clock. The chain check
# must fail on the DEF that this writes.

read_db $::env(ODB)
set block [ord::get_db_block]

proc scan_flop {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      return $inst
    }
  }
  error "no scan flop matches $pattern"
}

set core_flop   [scan_flop $block "u_packet_checker.*"]
set fabric_flop [scan_flop $block "u_reg_file.*"]

set core_input   [$core_flop findITerm SCD]
set fabric_input [$fabric_flop findITerm SCD]
set core_net     [$core_input getNet]
set fabric_net   [$fabric_input getNet]

$core_input disconnect
$fabric_input disconnect
$core_input connect $fabric_net
$fabric_input connect $core_net

puts "planted: scan inputs of [$core_flop getName] and [$fabric_flop getName] swapped"
write_def $::env(DEF)
