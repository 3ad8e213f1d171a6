# -----------------------------------------------------------------------------
# receive.mk    layout flow settings of release 2.2, receive repair
# -----------------------------------------------------------------------------

include flow/repair.mk

# =============================================================================
# Spare cells
# =============================================================================

# Release 2.1's floorplan, grid, clock and routing methods unchanged. The
# spares follow a table from 2.2's own layout (make receive-spare-slack),
# since the repaired receive units hold registers that 2.1's table lacks.
RECEIVE_SPARE_SLACK ?= flow/receive_spare_slack.txt

export G140_SPARE_SLACK = $(RECEIVE_SPARE_SLACK)

FLOW_PLACE_SCRIPTS := $(filter-out flow/repair_spare_slack.txt,$(FLOW_PLACE_SCRIPTS)) flow/receive.mk \
                      $(RECEIVE_SPARE_SLACK)
