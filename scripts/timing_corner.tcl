# -----------------------------------------------------------------------------
# timing_corner.tcl    final layout timed at one corner
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl

# Loads the layout (env DEF), one corner's Liberty (LIB_FILES) and parasitics
# (SPEF) and one mode's constraints (SDC_FILES), with propagated clocks. Only
# one corner is loaded a session, because clock latencies of several corners
# mix in one report.
proc load_corner {} {
  foreach name {DEF PLATFORM_DIR LIB_FILES SPEF SDC_FILES} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "$name is not set"
    }
  }
  foreach file [concat $::env(DEF) $::env(LIB_FILES) $::env(SPEF) $::env(SDC_FILES)] {
    if {![file isfile $file] || ![file readable $file]} {
      error "cannot read $file"
    }
  }

  # Parasitics written before the layout belong to an older one
  if {[file mtime $::env(SPEF)] < [file mtime $::env(DEF)]} {
    error "$::env(SPEF) is older than $::env(DEF)"
  }

  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
  set block [load_layout]
  read_spef $::env(SPEF)

  # Port budgets count from the mean clock arrival once the tree is built
  set ::clock_tree_built 1
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  # Every clock net must carry extracted parasitics
  set bare [bare_clock_nets]
  if {$bare > 0} {
    error "$bare clock nets lack parasitics in $::env(SPEF)"
  }
  return $block
}

# Counts the clock nets without parasitics and prints the first five
proc bare_clock_nets {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || $pin eq "NULL"} {
      set text "no parasitics on the net driven by $name, which is no pin of the design"
    } elseif {[sta::is_clock $pin]} {
      set text "no parasitics on the clock net driven by $name"
    } else {
      continue
    }
    if {[incr bare] <= 5} {
      puts $text
    }
  }
  return $bare
}

# Rising-edge clock arrival at a clock pin, midway between early and late,
# or "" where the pin is on no clock network
proc clock_arrival {pin} {
  if {![sta::is_clock $pin]} {
    return ""
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}
