# -----------------------------------------------------------------------------
# write_timing_view.tcl    Liberty model of the block at one corner
# -----------------------------------------------------------------------------

# One corner a session. With several corners loaded, every model takes the
# slow corner's clock-to-output, which hides hold misses at the chip.

set_thread_count $::env(NUM_CORES)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)

# Parasitics of the sign-off extraction at this corner
read_spef $::env(SPEF)

# =============================================================================
# Constraints
# =============================================================================

# The flat constraints of the mode and corner, less set_driving_cell, because
# a model counts the clock port's driving cell into every arc
set channel [open $::env(SDC)]
set lines [split [read $channel] "\n"]
close $channel

set kept {}
set command ""
set drivers 0
foreach line $lines {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    incr drivers
  } else {
    append kept $command
  }
  set command ""
}
if {$drivers == 0} {
  utl::error FLW 945 "$::env(SDC) holds no set_driving_cell to leave out"
}

set model_sdc $::env(LIBERTY).sdc
set channel [open $model_sdc w]
puts -nonewline $channel $kept
close $channel
read_sdc $model_sdc

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# =============================================================================
# Timing model
# =============================================================================

set design [[ord::get_db_block] getName]
set library [file rootname [file tail $::env(LIBERTY)]]
write_timing_model -library_name $library -cell_name $design $::env(LIBERTY)
utl::info FLW 946 "$library: $drivers driving cells left out of the model's constraints"
