# -----------------------------------------------------------------------------
# repair.mk    layout flow settings of release 2.1, repaired RTL
# -----------------------------------------------------------------------------

include flow/compact.mk

# =============================================================================
# Spare cells
# =============================================================================

# Release 2.0's floorplan, grid, clock and routing methods unchanged. The
# repaired units hold 252 registers that 2.0's table lacks, so the spares
# follow a table from 2.1's own layout (make repair-spare-slack).
export G140_SPARE_SLACK = flow/repair_spare_slack.txt

FLOW_PLACE_SCRIPTS := $(filter-out flow/compact_spare_slack.txt,$(FLOW_PLACE_SCRIPTS)) flow/repair.mk \
                      flow/repair_spare_slack.txt

# =============================================================================
# Clock tree
# =============================================================================

# The tree is built of buffers alone, as the port groups, SRAM feeds and edge
# repairs trace it through buffers. In run D2 the tree builder put an
# inverter pair under the capture port group, whose registers the port trim
# then could not find.
export CTS_ARGS += -no_inverters
