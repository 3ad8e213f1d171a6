# -----------------------------------------------------------------------------
# sdc_timing.tcl    constraint state and worst slack by clock
# -----------------------------------------------------------------------------

# Sourced once the design and its constraints are loaded. Writes the timer's
# view of the constraints to EFFECTIVE and the worst slack by capturing clock
# to RESULT.

foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Once a constraint file has asked for clock arrivals, the timer keeps its
# reduced net models, which later loads do not reach, so the parasitics are
# read again.
read_spef $::env(SPEF)

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

write_sdc -no_timestamp -digits 6 $::env(EFFECTIVE)

# =============================================================================
# Worst slack by capturing clock
# =============================================================================

set channel [open $::env(RESULT) w]
foreach side {max min} {
  set worst [dict create]
  set count [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set name [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
    set slack [get_property $end slack]
    dict incr count $name
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  dict for {name slack} $worst {
    puts $channel [format "%s\t%s\t%.6f\t%d" $side $name $slack [dict get $count $name]]
  }
}
close $channel

puts "sdc_timing: [join $::env(SDC_FILES) {, }]"
