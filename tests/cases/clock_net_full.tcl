# -----------------------------------------------------------------------------
# clock_net_full.tcl    one clock leaf filled to the fanout limit
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl
source scripts/spare_cells.tcl
source scripts/lp_common.tcl

set block [load_layout]
set limit [expr {$::env(CLOCK_MOST_LOADS) + 1}]

# The fullest leaf that still has room, so that the fewest joins fill it
set target ""
foreach port $::env(CLOCK_PORTS) {
  foreach net [clock_tree_nets $block $port] {
    set loads [load_count $net]
    if {![is_leaf $net] || $loads >= $limit} {
      continue
    }
    if {$target eq "" || $loads > [load_count $target]
        || ($loads == [load_count $target] && [$net getName] < [$target getName])} {
      set target $net
    }
  }
}
if {$target eq ""} {
  error "the layout has no clock leaf with room"
}
set before [load_count $target]

# Unused spare flops, nearest to the leaf's driver first
set driver ""
foreach iterm [$target getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
lassign [center_um $driver] x y
set flops {}
foreach inst [$block getInsts] {
  if {[lindex [spare_fields [$inst getName]] 1] ne "dff" || ![is_unused_spare $inst]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {[$pin getNet] eq $target} {
    continue
  }
  lassign [center_um $inst] flop_x flop_y
  lappend flops [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $inst]
}
set needed [expr {$limit - $before}]
if {[llength $flops] < $needed} {
  error "[llength $flops] unused spare flops, $needed needed to fill [$target getName]"
}

foreach entry [lrange [lsort -real -index 0 $flops] 0 [expr {$needed - 1}]] {
  set pin [[lindex $entry 1] findITerm CLK]
  $pin disconnect
  $pin connect $target
}
puts "filled [$target getName] from $before to [load_count $target] loads"
write_def $::env(OUTPUT_DEF)
