# -----------------------------------------------------------------------------
# pdn.tcl    power grid of the block and its SRAMs
# -----------------------------------------------------------------------------

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# Metal1 rails, Metal5 straps east-west across the core and the SRAMs, and
# TopMetal1 straps north-south, which are the block's supply pins. TopMetal2 is
# left to the chip. The Metal5 straps repeat every ten rows and sit between the
# rails, so that they never overlap a rail; every 37.8 um band of an SRAM then
# holds one strap of each net, which reaches the VDD! pins that cover only the
# periphery band (38.8 um) at the pin edge.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.60 -pitch 37.80  -offset 1.89  -spacing 17.30
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 100.80 -offset 24.00 -spacing 46.40

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# =============================================================================
# SRAM grid
# =============================================================================

# The SRAMs bring VDD!, VDDARRAY! and VSS! out as Metal4 stripes over their
# full height, which the Metal5 straps cross.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary

add_pdn_stripe  -grid sram -layer Metal5 -width 1.60 -pitch 37.80 -offset 1.89 -spacing 17.30
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
