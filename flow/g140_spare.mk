# -----------------------------------------------------------------------------
# g140_spare.mk    spare cluster settings of release 1.4
# -----------------------------------------------------------------------------

# =============================================================================
# Spare cells
# =============================================================================

# Clusters of release 1.3 placed once the cells are legal, before the tree,
# with each register's reach from its own budget in the slack table rather
# than one reach a clock. The reach file holds the reach of every kind at
# each budget of the table, rounded down to 0.05 ns. Left-out registers
# (bank outputs and the CRC-16 state) are not placed for. Cells stand up to
# 20 um from their site, the nand2 reach spaces the clusters, and the
# drive-1 kinds are counted but not placed for on clk.
export POST_DETAIL_PLACE_TCL   = flow/g140_detail_place.tcl
export G140_SPARE_SLACK        = flow/g140_spare_slack.txt
export G140_SPARE_REACH        = $(WORK)/spare_reach.txt
export G140_SPARE_CLUSTERS     = $(WORK)/clusters.tsv
export G140_SPARE_SPREAD       = 20
export G140_SPARE_CLUSTER_KIND = nand2
export G140_SPARE_SHORT_KINDS  = xor2 o21ai
export G140_CLOSED_GATES       = flow/lp_closed_gates.txt

# Clock and budget pairs in ns (clk 0.40, say) above which a register's
# budget is not counted, so that the clusters stand no farther apart than
# that budget allows. None are set.
export G140_SPARE_BUDGET_CAPS =

FLOW_PLACE_SCRIPTS := $(filter-out flow/lp_detail_place.tcl flow/lp_spare_place.tcl $(LP_SPARE_REACH),$(FLOW_PLACE_SCRIPTS)) \
                      flow/g140_spare.mk flow/g140_detail_place.tcl flow/g140_spare_place.tcl scripts/register_reach.tcl \
                      $(G140_SPARE_SLACK) $(G140_SPARE_REACH)
