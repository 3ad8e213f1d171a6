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

.PHONY: all synth floorplan place check-layout check-flow check-flow-cases count-cells utilization \
        netlist equiv check-sources early ci clean FORCE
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

$(WORK)/synth.stamp: $(WORK)/platform.done FORCE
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

$(WORK)/floorplan.stamp: $(WORK)/1_synth.def FORCE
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

$(WORK)/place.stamp: $(WORK)/2_floorplan.def FORCE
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

# Functional constraints as sign-off reads them, with the test ports held, so
# the flow's own setting that leaves them free is taken out of the environment
FUNC_SDC_FILES := constraints/csi2_pec_func.sdc constraints/csi2_pec_scan.sdc
SIGNOFF_ENV    := env -u FLOW_TEST_PORTS_FREE

FLOW_CHECK = $(SIGNOFF_ENV) ODB=$(RESULTS)/3_place.odb LIB_FILES="$(SYNTH_LIBS)" SDC_FILES="$(FUNC_SDC_FILES)"

check-flow: $(WORK)/3_place.def
	$(FLOW_CHECK) $(LAYOUT_RUN) scripts/check_flow.tcl

# Each bad case in tests/cases must fail the flow check on its own fault
check-flow-cases: $(WORK)/3_place.def
	$(FLOW_CHECK) LAYOUT_RUN="$(LAYOUT_RUN)" CASE_DIR=$(WORK)/flow_cases \
	  bash scripts/flow_cases.sh tests/cases/flow_*

# =============================================================================
# Equivalence
# =============================================================================

include tools/equiv.mk

PLACED_NETLIST := $(WORK)/3_place.v

# The netlist, and the copy that the equivalence check reads
$(PLACED_NETLIST) $(EQUIV_NETLIST) &: $(WORK)/3_place.def scripts/write_netlist.tcl
	mkdir -p $(dir $(EQUIV_NETLIST))
	ODB=$(RESULTS)/3_place.odb NETLIST=$(PLACED_NETLIST) NETLIST_COPY=$(EQUIV_NETLIST) \
	  COPY_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" $(LAYOUT_RUN) scripts/write_netlist.tcl

netlist: $(PLACED_NETLIST)

equiv: $(EQUIV_NETLIST) $(EQUIV_REFERENCE) $(EQUIV_JOB)
	$(EQUIV_RUN)

# =============================================================================
# Sign-off
# =============================================================================

check-sources:
	$(SIGNOFF_ENV) signoff run signoff/$(DESIGN).toml --only lock,design,bench

early: $(WORK)/3_place.def
	$(SIGNOFF_ENV) signoff run signoff/$(DESIGN).toml --early $(WORK)/3_place.def

# =============================================================================
# Continuous integration
# =============================================================================

# Every step runs, also after a failed one, and the target fails if any step
# did. Once the flow has failed, the steps on its placement count as failed
# without running, since they would judge an older placement.
CI_STEPS  := check-sources place check-flow check-layout equiv early
CI_PLACED := check-flow check-layout equiv early

ci:
	@passed=0; failed=0; placed=1; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  echo "=== $$step"; \
	  if [ $$placed = 0 ] && [[ " $(CI_PLACED) " == *" $$step "* ]]; then \
	    failed=$$((failed + 1)); verdict="FAIL (no placement)"; \
	  elif $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	    [ $$step = place ] && placed=0; \
	  fi; \
	  echo "=== $$step: $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "=== ci: $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(WORK)
