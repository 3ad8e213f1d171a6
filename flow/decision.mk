# -----------------------------------------------------------------------------
# decision.mk    layout flow settings of release 2.3, RX_EN decision
# -----------------------------------------------------------------------------

include flow/receive.mk

# =============================================================================
# Spare cells
# =============================================================================

# Release 2.2's floorplan, grid, clock and routing methods unchanged. The
# spares follow a table from 2.3's own layout (make decision-spare-slack),
# since the deskew's burst records hold registers that 2.2's table lacks.
DECISION_SPARE_SLACK ?= flow/decision_spare_slack.txt

export G140_SPARE_SLACK = $(DECISION_SPARE_SLACK)

FLOW_PLACE_SCRIPTS := $(filter-out flow/receive_spare_slack.txt,$(FLOW_PLACE_SCRIPTS)) flow/decision.mk \
                      $(DECISION_SPARE_SLACK)
