# -----------------------------------------------------------------------------
# spare.mk    spare cells placed on the routed 1.1 database
# -----------------------------------------------------------------------------

SPARE_WORK     ?= build/$(DESIGN)_spare
SPARE_RESULTS  := $(SPARE_WORK)/results/ihp-sg13g2/$(DESIGN)/base
SPARE_REPORTS  := $(SPARE_WORK)/reports
SPARE_LOGS     := $(SPARE_WORK)/logs
SPARE_COMMON   := flow/spare_common.tcl flow/eco_common.tcl flow/config.mk
SPARE_MAP      := $(SPARE_WORK)/spares.tsv
SPARE_REACH    := $(SPARE_WORK)/reach.txt

# The stage shares the ECO's loading and procedures, with no netlist patch
SPARE_ENV = SLOW_LIB_FILES="$(CORNER_LIBS_slow_1p08V_125C)" FAST_LIB_FILES="$(CORNER_LIBS_fast_1p32V_m40C)" \
            ECO_SDC=$(ECO_RESULTS)/6_final.sdc ECO_PATCH=/dev/null ECO_RECORD=$(SPARE_WORK)/base_layout.txt \
            ECO_REPORTS=$(SPARE_REPORTS) SPARE_REACH_FILE=$(SPARE_REACH) SPARE_SPREAD=$(SPARE_SPREAD) \
            SPARE_CLUSTERS_FILE=$(SPARE_WORK)/clusters.tsv SPARE_MAP=$(SPARE_MAP) \
            SPARE_CLUSTER_KIND=$(SPARE_CLUSTER_KIND) SPARE_SHORT_KINDS="$(SPARE_SHORT_KINDS)"

# Runs flow/spare_$(1).tcl from database $(2) to $(3), with the further
# settings $(4)
define spare_step
	mkdir -p $(SPARE_LOGS) $(SPARE_REPORTS)
	$(SPARE_ENV) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(4) $(LAYOUT_RUN) flow/spare_$(1).tcl 2>&1 | \
	  tee $(SPARE_LOGS)/spare_$(1).log
endef

.PHONY: spare-layout spare-reach-table spare-place spare-connect spare-route spare-gds

# =============================================================================
# Reach
# =============================================================================

# The distance from a register within which a spare of each kind serves a
# change of each clock: the largest at which the delay that the distance adds
# stays within the worst setup slack of that clock's registers in the 1.1
# sign-off at the slow corner, less a margin, and no spare or source pin
# breaks a slew or load limit. The margin stands for the detour of a
# metal-only route around the held wires. The added delay is derated by
# sign-off's 5 % OCV.
SPARE_TIMING      := build/signoff/$(DESIGN)_eco/timing/func/slow_1p08V_125C/sta.tsv
SPARE_SLACK       := flow/spare_slack.txt
SPARE_CLOCKS      := clk hclk
SPARE_MARGIN      := 0.1
SPARE_DERATE      := 0.05
SPARE_INPUT_SLEW  := 0.3
SPARE_REACH_CELLS := dff sg13g2_sdfrbpq_1 clkbuf sg13g2_buf_4 inv sg13g2_inv_2 buf sg13g2_buf_4 \
                     nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2 and2 sg13g2_and2_2 or2 sg13g2_or2_2 \
                     xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_2 a21oi sg13g2_a21oi_2 o21ai sg13g2_o21ai_1

$(SPARE_REACH): scripts/spare_reach_table.tcl $(SPARE_SLACK) $(WORK)/platform.done
	mkdir -p $(SPARE_WORK)
	WORK_DIR=$(SPARE_WORK)/reach RC_FILE=$(PLATFORM_DIR)/setRC.tcl TIMING_REPORT=$(SPARE_SLACK) \
	  LIBERTY=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib INPUT_SLEW=$(SPARE_INPUT_SLEW) \
	  CLOCKS="$(SPARE_CLOCKS)" SPARE_CELLS="$(SPARE_REACH_CELLS)" MARGIN=$(SPARE_MARGIN) DERATE=$(SPARE_DERATE) \
	  STEP=5 LONGEST=2000 REACH_FILE=$@.new sta -no_init -no_splash -exit scripts/spare_reach_table.tcl \
	  > $(SPARE_WORK)/reach_table.txt 2>&1 || { cat $(SPARE_WORK)/reach_table.txt; false; }
	sed -n '/^budgets/,/^  hclk/p;/^reach by/,$$p' $(SPARE_WORK)/reach_table.txt
	mv $@.new $@

spare-reach-table: $(SPARE_REACH)

# The budgets come from the release 1.1 sign-off, kept in a generated file so
# that the base builds before any sign-off run. make spare-slack writes it
# from a 1.1 sign-off run, and check-spare-slack holds it to the latest one.
# The check must fail on a timing table whose worst clk slack differs.
.PHONY: spare-slack check-spare-slack check-spare-slack-case

spare-slack:
	$(PYTHON) scripts/spare_slack.py $(SPARE_TIMING) --write $(SPARE_SLACK)

check-spare-slack:
	$(PYTHON) scripts/spare_slack.py $(SPARE_TIMING) --compare $(SPARE_SLACK)

check-spare-slack-case:
	mkdir -p $(SPARE_WORK)/cases
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "slack" && $$5 == "0.563171" { $$5 = "0.463171" } { print }' \
	  $(SPARE_TIMING) > $(SPARE_WORK)/cases/sta_slower.tsv
	@if $(PYTHON) scripts/spare_slack.py $(SPARE_WORK)/cases/sta_slower.tsv --compare $(SPARE_SLACK); then \
	  echo "spare_slack_slower: passed the slack check"; exit 1; \
	fi
	@echo "spare_slack_slower: failed as expected"

# =============================================================================
# Placement
# =============================================================================

# Cells of a cluster stand up to this far from its site, in um
SPARE_SPREAD := 20

# The clk reach of this kind spaces the clusters, and placement adds clusters
# until every register lies within it of a spare of each kind
SPARE_CLUSTER_KIND := nand2

# Clusters by region, and the record of the 1.1 layout that the later steps
# compare against
SPARE_PLACE_INPUTS := $(ECO_WORK)/6_final.def $(SPARE_REACH) $(SPARE_COMMON) flow/spare_place.tcl \
                      scripts/layout_regions.tcl

$(SPARE_WORK)/place.stamp: $(ECO_WORK)/6_final.gds $(SPARE_REACH) FORCE
	$(call stamp,$(SPARE_PLACE_INPUTS),$(SPARE_SPREAD) $(SPARE_CLUSTER_KIND) $(SPARE_SHORT_KINDS))

$(SPARE_WORK)/1_place.odb: $(SPARE_WORK)/place.stamp
	$(call spare_step,place,$(ECO_RESULTS)/6_final.odb,$@)

spare-place: $(SPARE_WORK)/1_place.odb

# =============================================================================
# Clock pins and tie cells
# =============================================================================

SPARE_CONNECT_INPUTS := $(SPARE_WORK)/1_place.odb $(SPARE_COMMON) flow/spare_connect.tcl

$(SPARE_WORK)/connect.stamp: $(SPARE_WORK)/1_place.odb FORCE
	$(call stamp,$(SPARE_CONNECT_INPUTS),)

$(SPARE_WORK)/2_connect.odb: $(SPARE_WORK)/connect.stamp
	$(call spare_step,connect,$(SPARE_WORK)/1_place.odb,$@)

spare-connect: $(SPARE_WORK)/2_connect.odb

# =============================================================================
# Routing
# =============================================================================

SPARE_ROUTE_INPUTS := $(SPARE_WORK)/2_connect.odb $(SPARE_COMMON) flow/spare_route.tcl flow/global_route.tcl

$(SPARE_WORK)/route.stamp: $(SPARE_WORK)/2_connect.odb FORCE
	$(call stamp,$(SPARE_ROUTE_INPUTS),$(GLOBAL_ROUTE_ARGS))

$(SPARE_WORK)/3_route.odb: $(SPARE_WORK)/route.stamp
	$(call spare_step,route,$(SPARE_WORK)/2_connect.odb,$@)

spare-route: $(SPARE_WORK)/3_route.odb

# =============================================================================
# Fill, final database and GDS
# =============================================================================

# Written under the names that the flow's final report reads, as for 1.1
SPARE_FINAL_INPUTS := $(SPARE_WORK)/3_route.odb $(SPARE_COMMON) flow/spare_fill.tcl

$(SPARE_WORK)/final.stamp: $(SPARE_WORK)/3_route.odb FORCE
	$(call stamp,$(SPARE_FINAL_INPUTS),)

$(SPARE_WORK)/6_final.gds: $(SPARE_WORK)/final.stamp
	rm -f $(SPARE_RESULTS)/6_*
	mkdir -p $(SPARE_RESULTS)
	$(call spare_step,fill,$(SPARE_WORK)/3_route.odb,$(SPARE_RESULTS)/6_1_fill.odb,ECO_SDC_OUTPUT=$(SPARE_RESULTS)/6_1_fill.sdc)
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_final.sdc
	$(ORFS) WORK=$(SPARE_WORK) do-6_report
	$(ORFS) WORK=$(SPARE_WORK) do-gds
	cp $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.v $(SPARE_WORK)/
	cp $(SPARE_RESULTS)/6_final.gds $@

spare-gds: $(SPARE_WORK)/6_final.gds

# The map, final database, constraints, DEF and netlist come from the GDS step
$(SPARE_MAP) $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.sdc $(SPARE_WORK)/6_final.def \
    $(SPARE_WORK)/6_final.v: $(SPARE_WORK)/6_final.gds ;

# =============================================================================
# Counts
# =============================================================================

# Cells added, moved and removed, and nets rerouted, against the 1.1 DEF
$(SPARE_WORK)/counts.txt: $(SPARE_WORK)/6_final.gds flow/eco_counts.py
	$(PYTHON) flow/eco_counts.py --start 1.1 --result "1.2 base" $(ECO_WORK)/6_final.def $(SPARE_WORK)/6_final.def $@ || \
	  { rm -f $@; false; }

spare-layout: $(SPARE_WORK)/counts.txt

# =============================================================================
# Reach check
# =============================================================================

# Every register must lie within its clock's reach of an unused spare of
# each kind, except the clk registers beyond the reach of a drive-1 kind,
# which are counted. The check must fail on a copy of the 1.2 base with one
# cluster removed.
SPARE_KINDS       := dff clkbuf inv buf nand2 nor2 and2 or2 xor2 mux2 a21oi o21ai
SPARE_SHORT_KINDS := xor2 o21ai
SPARE_REACH_DEF   ?= $(SPARE_WORK)/6_final.def
SPARE_CASES       ?= $(SPARE_WORK)/cases

.PHONY: spare-reach spare-reach-case

spare-reach: $(SPARE_REACH) $(WORK)/platform.done
	DEF=$(SPARE_REACH_DEF) PLATFORM_DIR=$(PLATFORM_DIR) REACH_FILE=$(SPARE_REACH) SPARE_KINDS="$(SPARE_KINDS)" \
	  SPARE_SHORT_KINDS="$(SPARE_SHORT_KINDS)" $(LAYOUT_RUN) scripts/spare_reach.tcl

spare-reach-case: $(SPARE_WORK)/6_final.gds $(SPARE_REACH)
	mkdir -p $(SPARE_CASES)
	ODB=$(SPARE_RESULTS)/6_final.odb DEF=$(SPARE_CASES)/cluster_removed.def \
	  $(LAYOUT_RUN) tests/cases/spare_cluster_removed.tcl
	@if $(MAKE) --no-print-directory spare-reach SPARE_REACH_DEF=$(SPARE_CASES)/cluster_removed.def \
	    > $(SPARE_CASES)/cluster_removed.log 2>&1; then \
	  echo "spare_cluster_removed: passed the reach check"; exit 1; \
	fi
	@grep -q "lie beyond" $(SPARE_CASES)/cluster_removed.log || \
	  { echo "spare_cluster_removed: failed, but not on the reach"; exit 1; }
	@echo "spare_cluster_removed: failed as expected"

# The layout check must count a spare flop with a live input like every
# flop, so a used spare that joins no chain fails it
.PHONY: check-layout-spare-case

check-layout-spare-case: $(SPARE_WORK)/6_final.gds
	mkdir -p $(SPARE_CASES)
	ODB=$(SPARE_RESULTS)/6_final.odb DEF=$(SPARE_CASES)/used_spare.def $(LAYOUT_RUN) tests/cases/layout_used_spare.tcl
	@if $(MAKE) --no-print-directory check-layout LAYOUT_DEF=$(SPARE_CASES)/used_spare.def LAYOUT_STAGE=final \
	    > $(SPARE_CASES)/used_spare.log 2>&1; then \
	  echo "layout_used_spare: passed the chain check"; exit 1; \
	fi
	@grep -q "scan flops are in no chain" $(SPARE_CASES)/used_spare.log || \
	  { echo "layout_used_spare: failed, but not on the chain"; exit 1; }
	@echo "layout_used_spare: failed as expected"
