# -----------------------------------------------------------------------------
# write_timing_view.tcl    Liberty and SPEF of the block at one corner
# -----------------------------------------------------------------------------

# One corner a session. With several corners loaded, every model takes the
# slow corner's clock-to-output, which hides hold misses at the chip.

set_thread_count $::env(NUM_CORES)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)

# =============================================================================
# Parasitics
# =============================================================================

# The platform's rules hold one model, so every corner gets the same RC
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# =============================================================================
# Constraints
# =============================================================================

# Port budgets refer to the built tree's mean arrival
set ::clock_tree_built 1
foreach constraints $::env(SDC_FILES) {
  read_sdc $constraints
}
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# =============================================================================
# Timing model
# =============================================================================

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $::env(LIBERTY)
