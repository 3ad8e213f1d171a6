# -----------------------------------------------------------------------------
# count_cells.tcl    placed instances of the block by cell class
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl

set block [load_layout]
set dbu   [$block getDbUnitsPerMicron]

# Class of a kit cell, by its LEF class and name; anything else is refused
proc cell_class {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macros
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    return fill/tap
  }
  switch -glob -- $name {
    sg13g2_sdf*      { return "scan flops" }
    sg13g2_df*       -
    sg13g2_dlh*      -
    sg13g2_dll*      { return flops }
    sg13g2_*lgcp*    { return "clock gates" }
    sg13g2_tie*      { return ties }
    sg13g2_buf_*     -
    sg13g2_inv_*     -
    sg13g2_dlygate*  { return buffers/inverters }
    sg13g2_*         { return logic }
  }
  return ""
}

set classes {flops "scan flops" "clock gates" ties buffers/inverters logic fill/tap macros}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}

set unplaced {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [cell_class $master]
  if {$class eq ""} {
    lappend unknown "[$inst getName] ([$master getName])"
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  incr count($class)
  set area($class) [expr {$area($class) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

puts [format "%-18s %8s %14s" Class Count "Area (um2)"]
set total 0
foreach class $classes {
  puts [format "%-18s %8d %14.0f" $class $count($class) $area($class)]
  incr total $count($class)
}
puts [format "%-18s %8d" "all" $total]
puts [format "%-18s %8d" "all but fill/tap" [expr {$total - $count(fill/tap)}]]

if {[llength $unknown] > 0} {
  utl::error FLW 991 "[llength $unknown] instances of no known class, such as [lindex $unknown 0]"
}
if {[llength $unplaced] > 0} {
  utl::error FLW 992 "[llength $unplaced] instances are not placed, such as [lindex $unplaced 0]"
}
