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

.PHONY: all synth floorplan place cts grt route gds check-layout check-flow check-flow-cases count-cells utilization \
        check-topmetal2 check-topmetal2-case images netlist equiv scan-shift xcheck read-latency sim-cases \
        check-sources early signoff signoff-run ci clean views check-views-cases FORCE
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
# that any instance of it fails to link in synthesis and layout.
KIT_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
WITHDRAWN := RM_IHPSG13_1P_1024x64_c2_bm_bist

$(WORK)/platform.stamp: FORCE
	$(call stamp,scripts/kit_copy.sh flow/config.mk,$(KIT_DIR) $(WITHDRAWN) $(SRAM) $(PLATFORM_DIR))

$(WORK)/platform.done: $(WORK)/platform.stamp
	scripts/kit_copy.sh $(KIT_DIR) $(PLATFORM_DIR) $(WITHDRAWN) $(SRAM)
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
                    flow/bank_registers.tcl flow/pdn.tcl flow/channel_cells.tcl

$(WORK)/floorplan.stamp: $(WORK)/1_synth.def FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),)

$(WORK)/2_floorplan.def: $(WORK)/floorplan.stamp
	$(ORFS) do-floorplan
	$(call write_def,$(RESULTS)/2_floorplan.odb,$@)

floorplan: $(WORK)/2_floorplan.def

# =============================================================================
# Placement
# =============================================================================

PLACE_INPUTS := $(WORK)/2_floorplan.def flow/config.mk flow/global_place.tcl flow/global_place_done.tcl flow/scan_stitch.tcl \
                flow/ties.tcl flow/detail_place.tcl $(FLOW_SCAN_SDC)

$(WORK)/place.stamp: $(WORK)/2_floorplan.def FORCE
	$(call stamp,$(PLACE_INPUTS),)

$(WORK)/3_place.def: $(WORK)/place.stamp
	$(ORFS) do-place
	$(call write_def,$(RESULTS)/3_place.odb,$@)

place: $(WORK)/3_place.def

# =============================================================================
# Clock tree
# =============================================================================

CTS_INPUTS := $(WORK)/3_place.def $(SDC_FILE) $(FLOW_SCAN_SDC) flow/config.mk flow/clock_tree.tcl \
              flow/clock_repair.tcl

$(WORK)/cts.stamp: $(WORK)/3_place.def FORCE
	$(call stamp,$(CTS_INPUTS),)

$(WORK)/4_cts.def: $(WORK)/cts.stamp
	$(ORFS) do-cts
	$(call write_def,$(RESULTS)/4_cts.odb,$@)

cts: $(WORK)/4_cts.def

# =============================================================================
# Routing
# =============================================================================

# Global route, with its repairs and antenna diodes, stands alone, since
# layout changes are judged there before a detailed route is started.
GRT_INPUTS := $(WORK)/4_cts.def flow/config.mk flow/global_route.tcl

$(WORK)/grt.stamp: $(WORK)/4_cts.def FORCE
	$(call stamp,$(GRT_INPUTS),$(GLOBAL_ROUTE_ARGS))

$(WORK)/5_1_grt.def: $(WORK)/grt.stamp
	$(ORFS) do-5_1_grt
	$(call write_def,$(RESULTS)/5_1_grt.odb,$@)

grt: $(WORK)/5_1_grt.def

# Detailed route, antenna repair and fill cells
ROUTE_INPUTS := $(WORK)/5_1_grt.def flow/config.mk

$(WORK)/route.stamp: $(WORK)/5_1_grt.def FORCE
	$(call stamp,$(ROUTE_INPUTS),)

$(WORK)/5_route.def: $(WORK)/route.stamp
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(RESULTS)/5_2_route.odb,$(WORK)/5_2_route.def)
	$(call write_def,$(RESULTS)/5_route.odb,$@)

route: $(WORK)/5_route.def

# =============================================================================
# Final database and GDS
# =============================================================================

# The final report writes the final database, DEF and netlist, and the GDS
# is merged from that DEF with the kit's cell and SRAM layouts.
GDS_INPUTS := $(WORK)/5_route.def flow/config.mk

$(WORK)/gds.stamp: $(WORK)/5_route.def FORCE
	$(call stamp,$(GDS_INPUTS),)

$(WORK)/6_final.gds: $(WORK)/gds.stamp
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(WORK)/
	cp $(RESULTS)/6_final.gds $@

gds: $(WORK)/6_final.gds

# =============================================================================
# Hand-off views
# =============================================================================

# Abstract, netlist, pin order, GDS and constraints, and a Liberty model and
# SPEF for each corner, all from the final database
VIEWS        := $(WORK)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
STA_RUN      := sta -no_init -no_splash -exit

# Cell and SRAM Liberty of each corner. The SRAM has no -40 C view, so the
# fast corner takes its -55 C one.
VIEW_LIBS_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
VIEW_LIBS_typ_1p20V_25C   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
VIEW_LIBS_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_SPEF    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_SDC     := $(addprefix $(VIEWS)/,$(notdir $(SDC_FILE) $(FLOW_SCAN_SDC) constraints/csi2_pec_shift.sdc))
VIEW_FILES   := $(addprefix $(VIEWS)/$(DESIGN),.lef .v .gds _pin_order.txt) $(VIEW_LIBERTY) $(VIEW_SPEF) $(VIEW_SDC)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pin_order.txt &: $(WORK)/6_final.gds \
    scripts/write_abstract.tcl scripts/pin_order.tcl $(PIN_ORDER_DOC)
	mkdir -p $(VIEWS)/logs
	ODB=$(RESULTS)/6_final.odb LEF=$(VIEWS)/$(DESIGN).lef NETLIST=$(VIEWS)/$(DESIGN).v \
	  PIN_ORDER=$(VIEWS)/$(DESIGN)_pin_order.txt PIN_ORDER_DOC=$(PIN_ORDER_DOC) \
	  $(LAYOUT_RUN) scripts/write_abstract.tcl 2>&1 | tee $(VIEWS)/logs/abstract.log

# The timing models are written from the functional constraints as sign-off
# reads them, less set_driving_cell, because a model counts the clock port's
# driving cell into every arc.
MODEL_SDC := $(VIEWS)/model/$(DESIGN)_func_model.sdc

$(MODEL_SDC): $(SDC_FILE)
	mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -n set_driving_cell $@

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(WORK)/6_final.gds $(MODEL_SDC) $(FLOW_SCAN_SDC) \
    scripts/write_timing_view.tcl
	mkdir -p $(VIEWS)/logs
	$(SIGNOFF_ENV) ODB=$(RESULTS)/6_final.odb CORNER=$* LIB_FILES="$(or $(VIEW_LIBS_$*),$(error no Liberty for corner $*))" \
	  RC_RULES=$(VIEW_RULES) SDC_FILES="$(MODEL_SDC) $(FLOW_SCAN_SDC)" \
	  LIBERTY=$(VIEWS)/$(DESIGN)_$*.lib SPEF=$(VIEWS)/$(DESIGN)_$*.spef \
	  $(LAYOUT_RUN) scripts/write_timing_view.tcl 2>&1 | tee $(VIEWS)/logs/timing_$*.log

$(VIEWS)/$(DESIGN).gds: $(WORK)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	cp $< $@

# Checks of the views: the abstract against the final DEF, and each Liberty
# read back, with the DEF's ports, and faster at each corner than at the one
# before it in VIEW_CORNERS
VIEW_CHECK_ENV = DESIGN=$(DESIGN) DEF=$(WORK)/6_final.def LEF_FILES="$(SYNTH_LEFS)" ABSTRACT=$(VIEWS)/$(DESIGN).lef \
                 CORNERS="$(VIEW_CORNERS)" LIBERTY_FILES="$(VIEW_LIBERTY)"

views: $(VIEW_FILES)
	$(VIEW_CHECK_ENV) $(LAYOUT_RUN) scripts/check_abstract.tcl 2>&1 | tee $(VIEWS)/logs/check_abstract.log
	$(VIEW_CHECK_ENV) CHECK_DIR=$(VIEWS)/model $(STA_RUN) scripts/check_timing_views.tcl 2>&1 | \
	  tee $(VIEWS)/logs/check_timing_views.log

# Each faulty copy of a view must fail its check
check-views-cases: $(VIEW_FILES)
	$(VIEW_CHECK_ENV) CASE_DIR=$(VIEWS)/cases PYTHON=$(PYTHON) LAYOUT_RUN="$(LAYOUT_RUN)" STA_RUN="$(STA_RUN)" \
	  bash scripts/views_cases.sh

# =============================================================================
# Checks
# =============================================================================

LAYOUT_DEF ?= $(WORK)/3_place.def

count-cells: $(WORK)/platform.done
	DEF=$(LAYOUT_DEF) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) scripts/count_cells.tcl

# The starting utilization is judged on the placement, with the routed
# figures beside it
utilization: $(WORK)/platform.done
	DEF=$(WORK)/3_place.def ROUTED_DEF=$(WORK)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_RUN) scripts/utilization.tcl

LAYOUT_STAGE ?= placed

check-layout: $(WORK)/platform.done
	DEF=$(LAYOUT_DEF) LAYOUT_STAGE=$(LAYOUT_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) PIN_ORDER_DOC=$(PIN_ORDER_DOC) \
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

# SRAM clock arrival against the bank output registers, and the clock trees by
# region, on the final layout with the parasitics that sign-off extracted. One
# corner a session, since the clock latencies of several corners mix.
.PHONY: sram-clock clock-report measure-cases

PARASITICS    ?= build/signoff/$(DESIGN)/parasitics
MEASURE_DIR   := $(WORK)/measure
CLOCK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SRAM_CORNERS  := slow_1p08V_125C fast_1p32V_m40C
MODE_SDC_func  := $(FUNC_SDC_FILES)
MODE_SDC_shift := constraints/csi2_pec_shift.sdc constraints/csi2_pec_scan.sdc

# The SRAM has no -40 C view, so the fast corner takes its -55 C one
CORNER_LIBS_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
CORNER_LIBS_typ_1p20V_25C   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
CORNER_LIBS_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

CORNER_ENV = $(SIGNOFF_ENV) DEF=$(WORK)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(1) \
             LIB_FILES="$(CORNER_LIBS_$(1))" SPEF=$(PARASITICS)/$(1).spef

sram-clock: $(WORK)/platform.done
	@mkdir -p $(MEASURE_DIR); status=0; \
	$(foreach corner,$(SRAM_CORNERS), \
	  $(call CORNER_ENV,$(corner)) SDC_FILES="$(MODE_SDC_func)" $(LAYOUT_RUN) scripts/sram_clock.tcl 2>&1 | \
	  tee $(MEASURE_DIR)/sram_clock_$(corner).log || status=1;) \
	exit $$status

clock-report: $(WORK)/platform.done
	@mkdir -p $(MEASURE_DIR); status=0; \
	$(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS), \
	  $(call CORNER_ENV,$(corner)) MODE=$(mode) SDC_FILES="$(MODE_SDC_$(mode))" \
	  LIMITS_FILE=signoff/$(DESIGN).limits.toml $(LAYOUT_RUN) scripts/clock_report.tcl 2>&1 | \
	  tee $(MEASURE_DIR)/clock_$(mode)_$(corner).log || status=1;)) \
	exit $$status

# Each of the clock and utilization checks must fail on its bad inputs
measure-cases: $(WORK)/platform.done
	$(call CORNER_ENV,slow_1p08V_125C) SDC_FILES="$(MODE_SDC_func)" PLACED_DEF=$(WORK)/3_place.def \
	  LAYOUT_RUN="$(LAYOUT_RUN)" CASE_DIR=$(MEASURE_DIR)/cases bash scripts/measure_cases.sh

# No shape of the block may lie on TopMetal2, which belongs to the chip
PYTHON_EXE ?= python3
LAYER_MAP  := $(PLATFORM_DIR)/sg13g2.map
GDS_CASES  := $(WORK)/gds_cases

check-topmetal2: $(WORK)/6_final.gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $< $(LAYER_MAP)

# The check must fail on a copy of the GDS with one TopMetal2 strap
check-topmetal2-case: $(WORK)/6_final.gds
	mkdir -p $(GDS_CASES)
	$(PYTHON_EXE) tests/cases/gds_topmetal2_strap.py $< $(GDS_CASES)/topmetal2_strap.gds $(LAYER_MAP)
	@if $(PYTHON_EXE) scripts/check_topmetal2.py $(GDS_CASES)/topmetal2_strap.gds $(LAYER_MAP); then \
	  echo "gds_topmetal2_strap: passed the TopMetal2 check"; exit 1; \
	fi
	@echo "gds_topmetal2_strap: failed as expected"

# =============================================================================
# Pictures
# =============================================================================

# Drawn by OpenROAD's GUI without a display; the congestion map comes from its
# own global route of the placement that the flow routed
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(NUM_CORES)

doc/layout.png: $(WORK)/6_final.gds scripts/layout_image.tcl
	DEF=$(WORK)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$@ IMAGE_WIDTH=800 \
	  $(IMAGE_RUN) scripts/layout_image.tcl

doc/congestion.png: $(WORK)/5_1_grt.def scripts/congestion_image.tcl flow/global_route.tcl
	DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$@ IMAGE_WIDTH=800 \
	  $(IMAGE_RUN) scripts/congestion_image.tcl

images: doc/layout.png doc/congestion.png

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
# Simulation checks
# =============================================================================

# The netlist checks read the placed netlist unless GATE_NETLIST names
# another, such as the routed one.
GATE_NETLIST ?= $(PLACED_NETLIST)
SIM_WORK     := $(WORK)/sim

scan-shift: $(GATE_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(GATE_NETLIST) --work $(SIM_WORK)/scan_shift

xcheck: $(GATE_NETLIST)
	$(PYTHON) scripts/xcheck.py --netlist $(GATE_NETLIST) --work $(SIM_WORK)/xcheck

# The RTL and the netlist, each with the kit's behavioural SRAM model
read-latency: $(GATE_NETLIST)
	$(PYTHON) scripts/read_latency.py --work $(SIM_WORK)/read_latency --netlist $(GATE_NETLIST)

# Each check must fail on its own planted faults. Both case scripts run, and
# the target fails if either did.
SIM_CASES := scripts/sim_cases.sh scripts/read_latency_cases.sh

sim-cases: $(GATE_NETLIST)
	@failed=0; \
	for cases in $(SIM_CASES); do \
	  GATE_NETLIST=$(GATE_NETLIST) CASE_DIR=$(SIM_WORK)/cases PYTHON=$(PYTHON) bash $$cases || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# =============================================================================
# Sign-off
# =============================================================================

check-sources:
	$(SIGNOFF_ENV) signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants

early: $(WORK)/3_place.def
	$(SIGNOFF_ENV) signoff run signoff/$(DESIGN).toml --early $(WORK)/3_place.def

# The whole sign-off on the final layout, then the project's own checks on the
# same layout. Every step runs, also after a failed one, and the target fails
# if any did.
SIGNOFF_STEPS := signoff-run check-layout utilization count-cells check-topmetal2 check-topmetal2-case \
                 scan-shift xcheck read-latency sram-clock clock-report measure-cases
FINAL_LAYOUT  := LAYOUT_DEF=$(WORK)/6_final.def LAYOUT_STAGE=final GATE_NETLIST=$(WORK)/6_final.v

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-run: $(WORK)/6_final.gds
	$(SIGNOFF_ENV) signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS)

signoff: $(WORK)/6_final.gds
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(FINAL_LAYOUT); then \
	    echo "=== $$step: PASS"; \
	  else \
	    echo "=== $$step: FAIL"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	[ $$failed -eq 0 ]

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
