# -----------------------------------------------------------------------------
# spare.mk    spare cells placed on the routed 1.1 database
# -----------------------------------------------------------------------------

SPARE_WORK     ?= build/$(DESIGN)_spare
SPARE_RESULTS  := $(SPARE_WORK)/results/ihp-sg13g2/$(DESIGN)/base
SPARE_REPORTS  := $(SPARE_WORK)/reports
SPARE_LOGS     := $(SPARE_WORK)/logs
SPARE_COMMON   := flow/spare_common.tcl flow/eco_common.tcl flow/config.mk
SPARE_CLUSTERS ?= 32
SPARE_MAP      := $(SPARE_WORK)/spares.tsv

# The stage shares the ECO's loading and procedures, with no netlist patch
SPARE_ENV = SLOW_LIB_FILES="$(CORNER_LIBS_slow_1p08V_125C)" FAST_LIB_FILES="$(CORNER_LIBS_fast_1p32V_m40C)" \
            ECO_SDC=$(ECO_RESULTS)/6_final.sdc ECO_PATCH=/dev/null ECO_RECORD=$(SPARE_WORK)/base_layout.txt \
            ECO_REPORTS=$(SPARE_REPORTS) SPARE_CLUSTERS=$(SPARE_CLUSTERS) \
            SPARE_CLUSTERS_FILE=$(SPARE_WORK)/clusters.tsv SPARE_MAP=$(SPARE_MAP)

# Runs flow/spare_$(1).tcl from database $(2) to $(3), with the further
# settings $(4)
define spare_step
	mkdir -p $(SPARE_LOGS) $(SPARE_REPORTS)
	$(SPARE_ENV) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(4) $(LAYOUT_RUN) flow/spare_$(1).tcl 2>&1 | \
	  tee $(SPARE_LOGS)/spare_$(1).log
endef

.PHONY: spare-layout spare-place spare-connect spare-route spare-gds

# =============================================================================
# Placement
# =============================================================================

# Clusters by region, and the record of the 1.1 layout that the later steps
# compare against
SPARE_PLACE_INPUTS := $(ECO_WORK)/6_final.def $(SPARE_COMMON) flow/spare_place.tcl scripts/layout_regions.tcl

$(SPARE_WORK)/place.stamp: $(ECO_WORK)/6_final.gds FORCE
	$(call stamp,$(SPARE_PLACE_INPUTS),$(SPARE_CLUSTERS))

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

# =============================================================================
# Counts
# =============================================================================

# Cells added, moved and removed, and nets rerouted, against the 1.1 DEF
$(SPARE_WORK)/counts.txt: $(SPARE_WORK)/6_final.gds flow/eco_counts.py
	$(PYTHON) flow/eco_counts.py $(ECO_WORK)/6_final.def $(SPARE_WORK)/6_final.def $@ || { rm -f $@; false; }

spare-layout: $(SPARE_WORK)/counts.txt
