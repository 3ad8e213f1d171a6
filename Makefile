# -----------------------------------------------------------------------------
# Makefile    build of the csi2_pec block
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/flow.mk

DESIGN       := csi2_pec
WORK         ?= build/$(DESIGN)
PLATFORM_DIR ?= $(WORK)/platform/ihp-sg13g2
NUM_CORES    ?= 8
PYTHON       ?= python3

RTL_FILES     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PIN_ORDER_DOC ?= doc/interface.rst

export NUM_CORES WORK PLATFORM_DIR

# Stage settings, shared with the layout flow
include flow/config.mk

.PHONY: all synth floorplan place check-layout count-cells utilization clean FORCE
all: place

# =============================================================================
# Stamps
# =============================================================================

# A stamp holds the hash of a stage's inputs (file contents and settings), and
# is rewritten only when that hash changes, so stages follow content, not dates.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

FORCE:

# =============================================================================
# Kit
# =============================================================================

# A run-time copy of the kit's platform without the withdrawn 1024x64 SRAM, so
# that any instance of it fails to link in synthesis and layout. The 512x64
# views state the A_DOUT load limit as 6.4e-14 in a library whose unit is the
# picofarad, which no cell can meet, so the copy holds 0.064 pF (64 fF) there.
KIT_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
WITHDRAWN := RM_IHPSG13_1P_1024x64_c2_bm_bist

$(WORK)/platform.stamp: FORCE
	$(call stamp,Makefile flow/config.mk,$(KIT_DIR) $(WITHDRAWN) $(SRAM))

$(WORK)/platform.done: $(WORK)/platform.stamp
	rm -rf $(PLATFORM_DIR)
	mkdir -p $(dir $(PLATFORM_DIR))
	cp -r --symbolic-link $(KIT_DIR) $(PLATFORM_DIR)
	find $(PLATFORM_DIR) -name '$(WITHDRAWN)*' -print -delete
	for view in $(PLATFORM_DIR)/lib/$(SRAM)_*.lib; do \
	  rm $$view; \
	  sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : "0.064"/' $(KIT_DIR)/lib/$$(basename $$view) > $$view; \
	  grep -q 'max_capacitance : "0.064"' $$view; \
	done
	touch $@

# =============================================================================
# Layout flow
# =============================================================================

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
         WORK=$(WORK) PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
         PIN_ORDER_DOC=$(PIN_ORDER_DOC)

RESULTS = $(WORK)/results/ihp-sg13g2/$(DESIGN)/base

# Writes the DEF beside a stage's database, for sign-off and the open tools
define write_def
	ODB=$(1) DEF=$(2) $(LAYOUT_RUN) flow/write_def.tcl
endef

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/flow.mk flow/config.mk flow/ties.tcl

$(WORK)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(RTL_FILES))

$(WORK)/1_synth.def: $(WORK)/synth.stamp $(WORK)/platform.done
	mkdir -p $(dir $(SYNTH_NETLIST_FILES))
	RTL_FILES="$(RTL_FILES)" SYNTH_NETLIST=$(SYNTH_NETLIST_FILES) $(SYNTH_RUN) 2>&1 | tee $(WORK)/synth.log
	rm -f $(RESULTS)/1_*
	$(ORFS) do-yosys do-1_synth
	$(call write_def,$(RESULTS)/1_synth.odb,$@)

synth: $(WORK)/1_synth.def

# =============================================================================
# Floorplan
# =============================================================================

FLOORPLAN_INPUTS := $(WORK)/1_synth.def $(SDC_FILE) $(PIN_ORDER_DOC) flow/config.mk flow/floorplan.tcl \
                    flow/tracks.tcl flow/macros.tcl flow/pins.tcl scripts/pin_order.tcl \
                    flow/bank_registers.tcl flow/pdn.tcl

$(WORK)/floorplan.stamp: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),)

$(WORK)/2_floorplan.def: $(WORK)/floorplan.stamp
	$(ORFS) do-floorplan
	$(call write_def,$(RESULTS)/2_floorplan.odb,$@)

floorplan: $(WORK)/2_floorplan.def

# =============================================================================
# Placement
# =============================================================================

PLACE_INPUTS := $(WORK)/2_floorplan.def flow/config.mk flow/global_place.tcl flow/scan_stitch.tcl \
                flow/ties.tcl flow/detail_place.tcl $(FLOW_SCAN_SDC)

$(WORK)/place.stamp: FORCE
	$(call stamp,$(PLACE_INPUTS),)

$(WORK)/3_place.def: $(WORK)/place.stamp
	$(ORFS) do-place
	$(call write_def,$(RESULTS)/3_place.odb,$@)

place: $(WORK)/3_place.def

# =============================================================================
# Checks
# =============================================================================

LAYOUT_DEF ?= $(WORK)/3_place.def

count-cells: $(WORK)/platform.done
	DEF=$(LAYOUT_DEF) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) scripts/count_cells.tcl

utilization: $(WORK)/platform.done
	DEF=$(LAYOUT_DEF) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) scripts/utilization.tcl

check-layout: $(WORK)/platform.done
	DEF=$(LAYOUT_DEF) PLATFORM_DIR=$(PLATFORM_DIR) PIN_ORDER_DOC=$(PIN_ORDER_DOC) \
	  FLOW_CONFIG=flow/config.mk $(LAYOUT_RUN) scripts/check_layout.tcl

clean:
	rm -rf $(WORK)
