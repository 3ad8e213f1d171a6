# -----------------------------------------------------------------------------
# grt_timing.tcl    worst slack of a globally routed trial layout
# -----------------------------------------------------------------------------

# Times the flow's global route database (env ODB) at one corner (env
# LIB_FILES) with sign-off's mode constraints (env SDC_FILES), in which the
# test ports are held, and the flow's layer figures (env LAYER_RC). The flow's
# own figure at this stage leaves the test ports free, so its worst paths can
# be repair chains from scan_en or test_mode that no mode times.

foreach name {ODB LIB_FILES SDC_FILES LAYER_RC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "grt timing: $name is not set"
    exit 1
  }
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)

# Guides saved by the flow give each net's route
set bare 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    incr bare
  }
}
if {$bare > 0} {
  puts "grt timing: $bare nets have no global route guides"
  exit 1
}

source $::env(LAYER_RC)
estimate_parasitics -global_routing
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# =============================================================================
# Report
# =============================================================================

set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "max"}]
puts [format "worst %s slack: %.3f ns" [expr {$check eq "max" ? "setup" : "hold"}] [worst_slack -$check]]
report_tns
report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -format end
