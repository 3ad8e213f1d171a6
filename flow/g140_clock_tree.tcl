# -----------------------------------------------------------------------------
# g140_clock_tree.tcl    port register groups, before the tree
# -----------------------------------------------------------------------------

source flow/lp_clock_tree.tcl

# =============================================================================
# Port register groups
# =============================================================================

# The port registers of each bus get a buffer of their own on each clock net
# that they share, at their centroid, so that the tree builder builds each
# group as a subtree and balances it against the rest. Every register of a
# group then stands at one depth below that buffer. The fabric bus leaves
# out hresetn, whose loads are every register of the fabric domain.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set groups [dict create]
set buses {
  capture  {cap_*}
  transmit {tx_*}
  fill     {fill_*}
  fabric   {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* irq}
}
foreach {bus patterns} $buses {
  if {$bus ni $::env(G140_PORT_GROUP_BUSES)} {
    continue
  }
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set found [get_fanout -from $port -endpoints_only]
    } else {
      set found [get_fanin -to $port -startpoints_only]
    }
    foreach pin $found {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      dict set groups [list $bus [$net getName]] [$inst getName] [$inst findITerm CLK]
    }
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]

set number 0
dict for {key members} $groups {
  lassign $key bus net_name
  set pins [dict values $members]
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set name port_group_${bus}_$number
  set master [[ord::get_db] findMaster $::env(G140_PORT_GROUP_CELL)]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm X] connect $output
  utl::info FLW 1571 [format "%s drives %d %s port registers of %s" $name [llength $pins] $bus $net_name]
  incr number
}
global_connect
detailed_placement
