# -----------------------------------------------------------------------------
# clock_image.tcl    picture of the clock tree by gating domain
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl

set block [load_layout]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight group of a domain: the ungated clk tree, the bank output gates,
# the deskew entries that the workload keeps closed, the checker, the
# builder, the rest of clk, and hclk
proc group_of {root} {
  switch -glob -- $root {
    clk                      { return 0 }
    *_bank?.*                { return 1 }
    u_lane_deskew.g_lane*    { return 2 }
    u_packet_checker.*       { return 3 }
    u_packet_builder.*       { return 4 }
    hclk                     { return 6 }
    default                  { return 5 }
  }
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Each net from the ports down, in the group of the gate or port above it.
# The hclk domain's own gates keep the hclk group.
set queue {}
foreach port {clk hclk} {
  lappend queue [list [[$block findBTerm $port] getNet] $port $port]
}
set nets 0
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net root port
  set group [expr {$port eq "hclk" ? 6 : [group_of $root]}]
  gui::highlight_net [$net getName] $group
  incr nets
  foreach iterm [input_pins $net] {
    set cell [$iterm getInst]
    set master [$cell getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set below [string map {\\ {}} [$cell getName]]
      gui::highlight_inst [$cell getName] [expr {$port eq "hclk" ? 6 : [group_of $below]}]
      lappend queue [list [[$cell findITerm GCLK] getNet] $below $port]
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      lappend queue [list [[$cell findITerm X] getNet] $root $port]
    }
  }
}
if {$nets == 0} {
  error "the layout has no clock net"
}

save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
exit
