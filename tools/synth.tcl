# -----------------------------------------------------------------------------
# synth.tcl    gate-level synthesis of the block
# -----------------------------------------------------------------------------

set top     $::env(DESIGN_NAME)
set netlist $::env(SYNTH_NETLIST)

set_thread_count $::env(NUM_CORES)

# =============================================================================
# Libraries
# =============================================================================

# Slow corner only, and the macro's view last, since the first file sets the units.
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Scan flops come in after the floorplan, and the kit's clock gates only where the RTL places them.
set_dont_use [list {*}$::env(SYNTH_DONT_USE)]

# =============================================================================
# Registers
# =============================================================================

# Every register of the RTL stays by name, so that sign-off can pair it with the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# =============================================================================
# Design and constraints
# =============================================================================

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# =============================================================================
# Build
# =============================================================================

# A faster grade builds at a higher effort; the default stays for the others
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  synthesize -effort $::env(SYNTH_EFFORT)
} else {
  synthesize
}

file mkdir [file dirname $netlist]
report_results     > [file rootname $netlist].results.txt
report_cell_usage  > [file rootname $netlist].cells.txt
write_netlist $netlist
