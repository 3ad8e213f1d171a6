# -----------------------------------------------------------------------------
# utilization.tcl    utilization of the placed block by region
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl

# Limits in percent of the free area, judged on the placement (env DEF)
if {[catch {read_layout_limits} limits]} {
  utl::error FLW 1226 "utilization: $limits"
}
set start_target    [dict get $limits start_utilization]
set start_tolerance [dict get $limits start_tolerance]

set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

# =============================================================================
# Placed and routed figures
# =============================================================================

set block [load_layout]
if {[catch {region_utilization $block} placed]} {
  utl::error FLW 1221 "utilization: $placed"
}

# The routed layout (env ROUTED_DEF) replaces the placed one in the database
set routed {}
if {[info exists ::env(ROUTED_DEF)] && $::env(ROUTED_DEF) ne ""} {
  if {![file isfile $::env(ROUTED_DEF)] || ![file readable $::env(ROUTED_DEF)]} {
    utl::error FLW 1222 "utilization: cannot read $::env(ROUTED_DEF)"
  }
  odb::dbChip_destroy [[ord::get_db] getChip]
  read_def $::env(ROUTED_DEF)
  if {[catch {region_utilization [ord::get_db_block]} routed]} {
    utl::error FLW 1223 "utilization: $routed"
  }
}

# =============================================================================
# Report
# =============================================================================

puts [format "%-16s %14s %14s %14s %8s %8s" Region "Placed (um2)" "Routed (um2)" "Free (um2)" Placed Routed]
dict for {name figures} $placed {
  lassign $figures cells free
  set use [expr {100.0 * $cells / $free}]
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] routed_cells routed_free
    set routed_text [format "%14.0f" $routed_cells]
    set routed_use [format "%7.1f%%" [expr {100.0 * $routed_cells / $routed_free}]]
  } else {
    set routed_text [format "%14s" -]
    set routed_use [format "%8s" -]
  }
  puts [format "%-16s %14.0f %s %14.0f %7.1f%% %s" $name $cells $routed_text $free $use $routed_use]
}

# =============================================================================
# Targets
# =============================================================================

dict for {name figures} $placed {
  lassign $figures cells free
  set use [expr {100.0 * $cells / $free}]
  if {$name eq "whole"} {
    if {abs($use - $start_target) > $start_tolerance} {
      fault [format "starting utilization is %.1f%%, outside %.1f to %.1f%%" $use \
               [expr {$start_target - $start_tolerance}] [expr {$start_target + $start_tolerance}]]
    }
  } else {
    if {[catch {region_limit $limits $name} limit]} {
      utl::error FLW 1227 "utilization: $limit"
    }
    if {$use > $limit} {
      fault [format "%s is %.1f%% full at placement, above %.0f%%" $name $use $limit]
    }
  }
}

if {[llength $faults] > 0} {
  utl::error FLW 1224 "utilization: [llength $faults] faults"
}
puts "utilization passed"
