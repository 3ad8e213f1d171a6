# -----------------------------------------------------------------------------
# crossing_planted.tcl    final layout with an unsynchronized fabric path
# -----------------------------------------------------------------------------
# Puts an XOR gate in front of the D pin of a core flop, with the output of a
# fabric flop as its second input, so that an hclk register reaches a clk
# register through logic alone. An XOR passes the fabric flop's output
# whatever the core flop's own input holds. The crossing coverage check must
# fail on the DEF that this writes, on exactly that start and end.

source scripts/layout_regions.tcl

set block [load_layout]

# First scan flop of a unit by name whose D pin a logic cell drives
proc scan_flop {block pattern} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      lappend names [$inst getName]
    }
  }
  foreach name [lsort $names] {
    set inst [$block findInst $name]
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        return $inst
      }
    }
  }
  error "no scan flop of $pattern has a D pin driven by logic"
}

set core_flop   [scan_flop $block "u_packet_checker.*"]
set fabric_flop [scan_flop $block "u_reg_file.*"]

set master [[ord::get_db] findMaster sg13g2_xor2_1]
set gate   [odb::dbInst_create $block $master crossing_planted_xor]
set output [odb::dbNet_create $block crossing_planted_net]

set core_input [$core_flop findITerm D]
set core_net   [$core_input getNet]
$core_input disconnect
[$gate findITerm A] connect $core_net
[$gate findITerm B] connect [[$fabric_flop findITerm Q] getNet]
[$gate findITerm X] connect $output
$core_input connect $output

lassign [$core_flop getLocation] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED

# The check names a register by its instance and an endpoint by its pin,
# both without the DEF's escapes
set start [string map {\\ {}} [$fabric_flop getName]]
set end   [string map {\\ {}} [$core_flop getName]]/D
puts "planted: hclk $start to $end (clk)"
write_def $::env(OUTPUT_DEF)
