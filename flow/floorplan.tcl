# -----------------------------------------------------------------------------
# floorplan.tcl    mux-D scan flops swapped in for plain flops
# -----------------------------------------------------------------------------

# The flop swap runs here, before the power grid, because the flow's own scan
# replacement stops on IHP once the grid exists. Scan data inputs stay open
# until the chains are stitched by location after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en drives nothing, so the scan flops have no enable"
}

# The scan twin has two pins more, so each flop is rebuilt under its own name
# with the same connections rather than swapped in place.
set swapped 0
foreach {plain scan} {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2} {
  set scan_master [$db findMaster $scan]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain} {
      continue
    }
    set name [$inst getName]
    $inst rename "${name}_plain"
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$flop findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  }
}

# Exceptions on the pins of the replaced flops went with them
read_sdc $::env(FLOW_SDC)

# Any other sequential cell would stay out of the chains
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match {sg13g2_d[fl]*} $name]} {
    utl::error FLW 902 "[$inst getName] ($name) has no scan twin"
  }
}

utl::info FLW 903 "Scan flops: $swapped swapped in, enable on [$scan_enable getName]"
