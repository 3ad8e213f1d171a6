# -----------------------------------------------------------------------------
# eco.mk    layout ECO on the routed 1.0 database
# -----------------------------------------------------------------------------

ECO_WORK    ?= build/$(DESIGN)_eco
ECO_PATCH   ?= $(ECO_WORK)/patch.json
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/$(DESIGN)/base
ECO_REPORTS := $(ECO_WORK)/reports
ECO_LOGS    := $(ECO_WORK)/logs
ECO_COMMON  := flow/eco_common.tcl flow/config.mk

ECO_ENV = SLOW_LIB_FILES="$(CORNER_LIBS_slow_1p08V_125C)" FAST_LIB_FILES="$(CORNER_LIBS_fast_1p32V_m40C)" \
          ECO_SDC=$(RESULTS)/6_final.sdc ECO_PATCH=$(ECO_WORK)/patch.tcl ECO_RECORD=$(ECO_WORK)/base_layout.txt \
          ECO_REPORTS=$(ECO_REPORTS)

# Runs the step script flow/eco_$(1).tcl from database $(2) to $(3), with the
# further settings $(4)
define eco_step
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(4) $(LAYOUT_RUN) flow/eco_$(1).tcl 2>&1 | \
	  tee $(ECO_LOGS)/eco_$(1).log
endef

.PHONY: eco-layout eco-edit eco-place eco-connect eco-route eco-repair eco-gds

# =============================================================================
# Patch
# =============================================================================

$(ECO_WORK)/patch.tcl: $(ECO_PATCH) flow/eco_patch.py
	mkdir -p $(dir $@)
	$(PYTHON) flow/eco_patch.py $< $@

# =============================================================================
# Netlist
# =============================================================================

# New cells and nets, changed pins and dead cells, with the record of the
# 1.0 layout that the later steps compare against
ECO_NETLIST_INPUTS := $(ECO_WORK)/patch.tcl $(WORK)/6_final.def $(ECO_COMMON) flow/eco_netlist.tcl

$(ECO_WORK)/netlist.stamp: $(ECO_WORK)/patch.tcl $(WORK)/6_final.gds FORCE
	$(call stamp,$(ECO_NETLIST_INPUTS),)

$(ECO_WORK)/1_netlist.odb: $(ECO_WORK)/netlist.stamp
	$(call eco_step,netlist,$(RESULTS)/6_final.odb,$@)

eco-edit: $(ECO_WORK)/1_netlist.odb

# =============================================================================
# Placement
# =============================================================================

ECO_PLACE_INPUTS := $(ECO_WORK)/1_netlist.odb $(ECO_COMMON) flow/eco_place.tcl

$(ECO_WORK)/place.stamp: $(ECO_WORK)/1_netlist.odb FORCE
	$(call stamp,$(ECO_PLACE_INPUTS),)

$(ECO_WORK)/2_place.odb: $(ECO_WORK)/place.stamp
	$(call eco_step,place,$(ECO_WORK)/1_netlist.odb,$@)

eco-place: $(ECO_WORK)/2_place.odb

# =============================================================================
# Clock, scan and remaining pins
# =============================================================================

ECO_CONNECT_INPUTS := $(ECO_WORK)/2_place.odb $(ECO_COMMON) flow/eco_connect.tcl

$(ECO_WORK)/connect.stamp: $(ECO_WORK)/2_place.odb FORCE
	$(call stamp,$(ECO_CONNECT_INPUTS),)

$(ECO_WORK)/3_connect.odb: $(ECO_WORK)/connect.stamp
	$(call eco_step,connect,$(ECO_WORK)/2_place.odb,$@)

eco-connect: $(ECO_WORK)/3_connect.odb

# =============================================================================
# Routing
# =============================================================================

ECO_ROUTE_INPUTS := $(ECO_WORK)/3_connect.odb $(ECO_COMMON) flow/eco_route.tcl flow/global_route.tcl

$(ECO_WORK)/route.stamp: $(ECO_WORK)/3_connect.odb FORCE
	$(call stamp,$(ECO_ROUTE_INPUTS),$(GLOBAL_ROUTE_ARGS))

$(ECO_WORK)/4_route.odb: $(ECO_WORK)/route.stamp
	$(call eco_step,route,$(ECO_WORK)/3_connect.odb,$@)

eco-route: $(ECO_WORK)/4_route.odb

# =============================================================================
# Timing repair
# =============================================================================

ECO_REPAIR_INPUTS := $(ECO_WORK)/4_route.odb $(ECO_COMMON) flow/eco_repair.tcl flow/global_route.tcl

$(ECO_WORK)/repair.stamp: $(ECO_WORK)/4_route.odb FORCE
	$(call stamp,$(ECO_REPAIR_INPUTS),$(GLOBAL_ROUTE_ARGS))

$(ECO_WORK)/5_repair.odb: $(ECO_WORK)/repair.stamp
	$(call eco_step,repair,$(ECO_WORK)/4_route.odb,$@)

eco-repair: $(ECO_WORK)/5_repair.odb

# =============================================================================
# Fill, final database and GDS
# =============================================================================

# The fill database and its constraints take the names that the flow's final
# report reads, so that the ECO's database, DEF, netlist, parasitics and GDS
# are written exactly as those of 1.0.
ECO_FINAL_INPUTS := $(ECO_WORK)/5_repair.odb $(ECO_COMMON) flow/eco_fill.tcl

$(ECO_WORK)/final.stamp: $(ECO_WORK)/5_repair.odb FORCE
	$(call stamp,$(ECO_FINAL_INPUTS),)

$(ECO_WORK)/6_final.gds: $(ECO_WORK)/final.stamp
	rm -f $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_RESULTS)
	$(call eco_step,fill,$(ECO_WORK)/5_repair.odb,$(ECO_RESULTS)/6_1_fill.odb,ECO_SDC_OUTPUT=$(ECO_RESULTS)/6_1_fill.sdc)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) WORK=$(ECO_WORK) do-6_report
	$(ORFS) WORK=$(ECO_WORK) do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_WORK)/
	cp $(ECO_RESULTS)/6_final.gds $@

eco-gds: $(ECO_WORK)/6_final.gds

# =============================================================================
# Counts
# =============================================================================

# Cells added, moved and removed, and nets rerouted, against the 1.0 DEF.
# It fails if a 1.0 cell other than fill moved, and then leaves no counts.
$(ECO_WORK)/counts.txt: $(ECO_WORK)/6_final.gds flow/eco_counts.py
	$(PYTHON) flow/eco_counts.py --start 1.0 --result 1.1 $(WORK)/6_final.def $(ECO_WORK)/6_final.def $@ || \
	  { rm -f $@; false; }

eco-layout: $(ECO_WORK)/counts.txt
