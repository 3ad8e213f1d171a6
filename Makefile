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

# Stage settings, shared with the layout flow. Release 1.3 builds with its
# own settings file, which adds its own hook scripts to the stages' inputs.
FLOW_SETTINGS ?= flow/config.mk
include $(FLOW_SETTINGS)

.PHONY: all synth floorplan place cts grt route gds check-layout check-layout-case check-flow check-flow-cases count-cells utilization \
        check-topmetal2 check-topmetal2-case images netlist equiv scan-shift xcheck read-latency sim-cases \
        check-sources check-eco-sources early signoff signoff-run ci clean views check-views-cases eco-source eco-synth eco-patch \
        eco-bounds eco-bounds-case metal-source metal-synth check-spare-sources check-metal-sources lp-source check-lp-sources \
        check-lpb-sources FORCE
all: place

# =============================================================================
# Stamps
# =============================================================================

# A stamp holds the hash of a stage's inputs (file contents and settings), and
# is rewritten only when that hash changes, so stages follow content, not dates.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(sort $(1)); echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; echo "$@: inputs changed"; fi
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

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_SETTINGS) \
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

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILE) $(FLOW_SDC_INCLUDES) tools/synth.tcl tools/flow.mk flow/config.mk flow/ties.tcl $(FLOW_SETTINGS)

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

FLOORPLAN_INPUTS := $(WORK)/1_synth.def $(SDC_FILE) $(PIN_ORDER_DOC) flow/config.mk flow/floorplan.tcl $(MACRO_PLACEMENT_TCL) \
                    flow/tracks.tcl flow/macros.tcl flow/pins.tcl scripts/pin_order.tcl \
                    flow/bank_registers.tcl flow/pdn.tcl flow/channel_cells.tcl $(FLOW_SETTINGS)

$(WORK)/floorplan.stamp: $(WORK)/1_synth.def FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),)

$(WORK)/2_floorplan.def: $(WORK)/floorplan.stamp
	$(ORFS) do-floorplan
	$(call write_def,$(RESULTS)/2_floorplan.odb,$@)

floorplan: $(WORK)/2_floorplan.def

# =============================================================================
# Placement
# =============================================================================

# Placement reads the floorplan's constraints from 2_floorplan.sdc, and the
# scan stitch after global placement writes that file again with the scan
# ports in. A rerun would then place by the stitched constraints of the last
# run, so the floorplan's own copy is restored first and stamped here.
PLACE_INPUTS := $(WORK)/2_floorplan.def $(RESULTS)/2_1_floorplan.sdc flow/config.mk flow/global_place.tcl \
                flow/global_place_done.tcl flow/scan_stitch.tcl flow/ties.tcl flow/detail_place.tcl $(FLOW_SCAN_SDC) \
                $(FLOW_SETTINGS) $(FLOW_PLACE_SCRIPTS)

$(WORK)/place.stamp: $(WORK)/2_floorplan.def FORCE
	$(call stamp,$(PLACE_INPUTS),)

$(WORK)/3_place.def: $(WORK)/place.stamp
	cp $(RESULTS)/2_1_floorplan.sdc $(RESULTS)/2_floorplan.sdc
	$(ORFS) do-place
	$(call write_def,$(RESULTS)/3_place.odb,$@)

place: $(WORK)/3_place.def

# =============================================================================
# Clock tree
# =============================================================================

CTS_INPUTS := $(WORK)/3_place.def $(SDC_FILE) $(FLOW_SCAN_SDC) flow/config.mk flow/clock_tree.tcl \
              flow/clock_repair.tcl $(FLOW_SETTINGS) $(FLOW_CTS_SCRIPTS)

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
GRT_INPUTS := $(WORK)/4_cts.def flow/config.mk flow/global_route.tcl $(FLOW_SETTINGS) $(FLOW_GRT_SCRIPTS)

$(WORK)/grt.stamp: $(WORK)/4_cts.def FORCE
	$(call stamp,$(GRT_INPUTS),$(GLOBAL_ROUTE_ARGS))

$(WORK)/5_1_grt.def: $(WORK)/grt.stamp
	$(ORFS) do-5_1_grt
	$(call write_def,$(RESULTS)/5_1_grt.odb,$@)

grt: $(WORK)/5_1_grt.def

# Detailed route, antenna repair and fill cells
ROUTE_INPUTS := $(WORK)/5_1_grt.def flow/config.mk $(FLOW_SETTINGS) $(FLOW_ROUTE_SCRIPTS)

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
GDS_INPUTS := $(WORK)/5_route.def flow/config.mk $(FLOW_SETTINGS)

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
# Release 1.1 ECO: patched sources and their synthesis
# =============================================================================

# Release 1.0's RTL and bench stay as released. The ECO's changes are patches
# that apply to a copy, and the copy, synthesized as release 1.0 was, is the
# reference against which the ECO's netlist is proved.
ECO_RTL_WORK  := build/eco
ECO_SOURCE    := $(ECO_RTL_WORK)/src
ECO_PATCHES   := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL_FILES  = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_NETLIST   := $(ECO_RTL_WORK)/synth/$(DESIGN).v
ECO_FINAL     := build/$(DESIGN)_eco

$(ECO_RTL_WORK)/source.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*) $(ECO_PATCHES) design.json scripts/eco_source.sh,$(ECO_PATCHES))

$(ECO_SOURCE)/design.json: $(ECO_RTL_WORK)/source.stamp
	bash scripts/eco_source.sh $(ECO_SOURCE) $(ECO_PATCHES)

eco-source: $(ECO_SOURCE)/design.json

$(ECO_RTL_WORK)/synth.stamp: $(ECO_SOURCE)/design.json $(WORK)/platform.done FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/flow.mk flow/config.mk,)

$(ECO_NETLIST): $(ECO_RTL_WORK)/synth.stamp
	mkdir -p $(dir $@)
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_NETLIST=$@ $(SYNTH_RUN) 2>&1 | tee $(ECO_RTL_WORK)/synth.log

eco-synth: $(ECO_NETLIST)

# The netlist patch: the cones of the patched netlist that the routed 1.0
# netlist lacks, reusing every net that already carries the same function.
# The same script against the 1.0 synthesized netlist gives the size of the
# change, which bounds the cells that the ECO may add.
ECO_LIBERTY := $(foreach library,$(SYNTH_LIBS),--liberty $(library))
ECO_PORTS   := --drop-port 'scan_out*' --ignore-port 'scan_out*'

$(ECO_FINAL)/patch.json $(ECO_FINAL)/patch.txt $(ECO_FINAL)/patched.v &: $(WORK)/6_final.gds $(ECO_NETLIST) \
    scripts/eco_netlist.py
	mkdir -p $(ECO_FINAL)
	$(PYTHON) scripts/eco_netlist.py --base $(WORK)/6_final.v --patched $(ECO_NETLIST) $(ECO_LIBERTY) $(ECO_PORTS) \
	  --patch $(ECO_FINAL)/patch.json --report $(ECO_FINAL)/patch.txt --write-netlist $(ECO_FINAL)/patched.v

$(ECO_RTL_WORK)/delta.txt: $(WORK)/1_synth.def $(ECO_NETLIST) scripts/eco_netlist.py
	$(PYTHON) scripts/eco_netlist.py --base $(SYNTH_NETLIST_FILES) --patched $(ECO_NETLIST) $(ECO_LIBERTY) $(ECO_PORTS) \
	  --patch $(ECO_RTL_WORK)/delta.json --report $@

eco-patch: $(ECO_FINAL)/patch.json $(ECO_RTL_WORK)/delta.txt

# The ECO configuration's bounds follow the patch: cells added at most twice
# the synthesized size of the change, and the dead 1.0 cells excepted. The
# check must fail on a report that gives another size.
ECO_BOUNDS = $(PYTHON) scripts/eco_bounds.py --config signoff/$(DESIGN)_eco.toml --patch $(ECO_FINAL)/patch.json

eco-bounds: $(ECO_FINAL)/patch.json $(ECO_RTL_WORK)/delta.txt
	$(ECO_BOUNDS) --delta $(ECO_RTL_WORK)/delta.txt

eco-bounds-case: $(ECO_FINAL)/patch.json $(ECO_RTL_WORK)/delta.txt
	sed -E 's/(resynthesized delta) [0-9]+/\1 1000/' $(ECO_RTL_WORK)/delta.txt > $(ECO_RTL_WORK)/delta_bad.txt
	@if $(ECO_BOUNDS) --delta $(ECO_RTL_WORK)/delta_bad.txt; then \
	  echo "eco_bounds_delta: passed the bounds check"; exit 1; \
	fi
	@echo "eco_bounds_delta: failed as expected"

# The layout steps of the ECO on the routed 1.0 database
ECO_WORK := $(ECO_FINAL)
include flow/eco.mk

# =============================================================================
# Release 1.2 base
# =============================================================================

# Spare cells in clusters, placed and tied on the routed 1.1 database, so
# that later changes can be made in metal alone
SPARE_FINAL := build/$(DESIGN)_spare
SPARE_WORK  := $(SPARE_FINAL)
include flow/spare.mk

# =============================================================================
# Release 1.2: patched sources and their synthesis
# =============================================================================

# The second pair of patches applies after the 1.1 pair, which stays as
# released. The copy, synthesized as 1.0 and 1.1 were, is the reference of
# the metal-only ECO's equivalence check.
METAL_RTL_WORK  := build/metal
METAL_SOURCE    := $(METAL_RTL_WORK)/src
METAL_PATCHES   := $(ECO_PATCHES) eco/rtl_1.2.patch $(wildcard eco/tb_1.2.patch)
METAL_RTL_FILES  = $(addprefix $(METAL_SOURCE)/,$(RTL_FILES))
METAL_NETLIST   := $(METAL_RTL_WORK)/synth/$(DESIGN).v

$(METAL_RTL_WORK)/source.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*) $(METAL_PATCHES) design.json scripts/eco_source.sh,$(METAL_PATCHES))

$(METAL_SOURCE)/design.json: $(METAL_RTL_WORK)/source.stamp
	bash scripts/eco_source.sh $(METAL_SOURCE) $(METAL_PATCHES)

metal-source: $(METAL_SOURCE)/design.json

$(METAL_RTL_WORK)/synth.stamp: $(METAL_SOURCE)/design.json $(WORK)/platform.done FORCE
	$(call stamp,$(METAL_RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/flow.mk flow/config.mk,)

$(METAL_NETLIST): $(METAL_RTL_WORK)/synth.stamp
	mkdir -p $(dir $@)
	RTL_FILES="$(METAL_RTL_FILES)" SYNTH_NETLIST=$@ $(SYNTH_RUN) 2>&1 | tee $(METAL_RTL_WORK)/synth.log

metal-synth: $(METAL_NETLIST)

# The metal-only ECO of release 1.2 on the spare cells of the 1.2 base
include flow/metal.mk

# =============================================================================
# Release 1.2: planted IRQ_TEST faults
# =============================================================================

# Each fault of tests/cases/irq_test_faults is applied to a copy of the 1.2
# patched sources, and the bench check named in its file must report it in
# one of the runs that the file names. The unchanged copy must pass the same
# runs, since a bench that fails on every copy would catch every fault.
IRQ_TEST_WORK     := build/irq_test
IRQ_TEST_FAULTS   ?= $(sort $(wildcard tests/cases/irq_test_faults/*.patch))
IRQ_TEST_DIR      ?= $(IRQ_TEST_WORK)/faults
IRQ_TEST_PARALLEL ?= 4

.PHONY: irq-test-faults irq-test-faults-case irq-test-faults-check-case

irq-test-faults: $(METAL_SOURCE)/design.json
	SOURCE=$(METAL_SOURCE) CASE_DIR=$(IRQ_TEST_DIR) PARALLEL=$(IRQ_TEST_PARALLEL) \
	  bash scripts/irq_test_faults.sh $(IRQ_TEST_FAULTS)

# A neutral edit must be reported as not caught, and fail the target
irq-test-faults-case: $(METAL_SOURCE)/design.json
	@mkdir -p $(IRQ_TEST_WORK)
	@if $(MAKE) --no-print-directory irq-test-faults IRQ_TEST_FAULTS=tests/cases/irq_test_neutral.patch \
	    IRQ_TEST_DIR=$(IRQ_TEST_WORK)/case > $(IRQ_TEST_WORK)/case.log 2>&1; then \
	  echo "irq_test_neutral: passed as caught"; exit 1; \
	fi
	@grep -q "^irq_test_neutral: not caught, every run passed" $(IRQ_TEST_WORK)/case.log || \
	  { echo "irq_test_neutral: failed, but not as uncaught, see $(IRQ_TEST_WORK)/case.log"; exit 1; }
	@echo "irq_test_neutral: reported as not caught, as expected"

# A wrong ID fails the registers run, but not the IRQ check that its file
# names, so it must be reported as failed for another reason and nothing else
irq-test-faults-check-case: $(METAL_SOURCE)/design.json
	@mkdir -p $(IRQ_TEST_WORK)
	@if $(MAKE) --no-print-directory irq-test-faults IRQ_TEST_FAULTS=tests/cases/irq_test_other_check.patch \
	    IRQ_TEST_DIR=$(IRQ_TEST_WORK)/check_case > $(IRQ_TEST_WORK)/check_case.log 2>&1; then \
	  echo "irq_test_other_check: passed as caught"; exit 1; \
	fi
	@grep -q "^irq_test_other_check: not caught by its check, failed for another reason in registers" \
	    $(IRQ_TEST_WORK)/check_case.log && \
	  grep -q "0 of 1 faults caught by their check, 1 failed for another reason, 0 not caught, 0 errors" \
	    $(IRQ_TEST_WORK)/check_case.log || \
	  { echo "irq_test_other_check: failed, but not for another reason alone, see $(IRQ_TEST_WORK)/check_case.log"; \
	    exit 1; }
	@echo "irq_test_other_check: reported as failed for another reason, as expected"

# =============================================================================
# Release 1.3: patched sources and their synthesis
# =============================================================================

# The third patch gates the bank output registers. It applies after the 1.1
# and 1.2 pairs, and release 1.3 brings no bench change of its own, so its
# bench is 1.2's.
LP_RTL_WORK  := build/lp
LP_SOURCE    := $(LP_RTL_WORK)/src
LP_PATCHES   := $(METAL_PATCHES) eco/rtl_1.3.patch $(wildcard eco/tb_1.3.patch)
LP_RTL_FILES  = $(addprefix $(LP_SOURCE)/,$(RTL_FILES))

$(LP_RTL_WORK)/source.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*) $(LP_PATCHES) design.json scripts/eco_source.sh,$(LP_PATCHES))

$(LP_SOURCE)/design.json: $(LP_RTL_WORK)/source.stamp
	bash scripts/eco_source.sh $(LP_SOURCE) $(LP_PATCHES)

lp-source: $(LP_SOURCE)/design.json

# =============================================================================
# Release 1.3: layout
# =============================================================================

# A full-mask layout of the patched RTL by the same flow, in a build folder
# of its own, with the settings of flow/lp.mk. Its synthesized netlist is
# also the reference of its equivalence check. Each call goes through the
# flow's stamps, so only the stages whose inputs changed run again.
LP_WORK     := build/$(DESIGN)_lp
LP_RESULTS  := $(LP_WORK)/results/ihp-sg13g2/$(DESIGN)/base
LP_NETLIST  := $(LP_WORK)/synth/$(DESIGN).v
LP_FLOW      = $(MAKE) --no-print-directory WORK=$(LP_WORK) FLOW_SETTINGS=flow/lp.mk RTL_FILES="$(LP_RTL_FILES)"
LP_STAGES   := synth floorplan place cts grt route gds

.PHONY: $(addprefix lp-,$(LP_STAGES))

# Targets, not files, since the same Makefile runs the flow in that folder.
# The starting utilization is judged on the placement before the spare
# clusters join it, as for the 1.2 base, so that stage's DEF is written too.
LP_PLACED := $(LP_WORK)/3_4_place_resized.def

$(addprefix lp-,$(LP_STAGES)): lp-%: $(LP_SOURCE)/design.json $(LP_WORK)/reach.txt
	$(LP_FLOW) $*
	if [ -f $(LP_RESULTS)/3_4_place_resized.odb ] && \
	   [ ! -f $(LP_PLACED) -o $(LP_RESULTS)/3_4_place_resized.odb -nt $(LP_PLACED) ]; then \
	  $(call write_def,$(LP_RESULTS)/3_4_place_resized.odb,$(LP_PLACED)); \
	fi

# Each spare kind's reach on each clock, by the 1.2 base's method, from the
# worst register slack of a 1.3 sign-off run. The table that places the
# spares is a generated file, so that the layout builds before any sign-off
# run of it; make lp-spare-slack writes it. The spares themselves move the
# slack a little, so the reach check below derives the reach again from the
# latest run's own slack and holds every register to that.
LP_TIMING     := build/signoff/$(DESIGN)_lp/timing/func/slow_1p08V_125C/sta.tsv
LP_SPARE_SLACK := flow/lp_spare_slack.txt
LP_SLACK_RUN   = $(PYTHON) scripts/spare_slack.py --release 1.3 --target lp-spare-slack --rederived-by lp-spare-reach

# The table follows the content of its inputs and settings, as the stages do
LP_REACH_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LP_REACH_INPUTS  := scripts/spare_reach_table.tcl $(LP_SPARE_SLACK) $(PLATFORM_DIR)/setRC.tcl $(LP_REACH_LIBERTY)
LP_REACH_ENV      = RC_FILE=$(PLATFORM_DIR)/setRC.tcl TIMING_REPORT=$(LP_SPARE_SLACK) LIBERTY=$(LP_REACH_LIBERTY) \
                    INPUT_SLEW=$(SPARE_INPUT_SLEW) CLOCKS="$(SPARE_CLOCKS)" SPARE_CELLS="$(SPARE_REACH_CELLS)" \
                    MARGIN=$(SPARE_MARGIN) DERATE=$(SPARE_DERATE) STEP=5 LONGEST=2000

$(LP_WORK)/reach.stamp: $(WORK)/platform.done FORCE
	$(call stamp,$(LP_REACH_INPUTS),$(LP_REACH_ENV))

$(LP_WORK)/reach.txt: $(LP_WORK)/reach.stamp
	mkdir -p $(LP_WORK)
	WORK_DIR=$(LP_WORK)/reach $(LP_REACH_ENV) REACH_FILE=$@.new sta -no_init -no_splash -exit scripts/spare_reach_table.tcl \
	  > $(LP_WORK)/reach_table.txt 2>&1 || { cat $(LP_WORK)/reach_table.txt; false; }
	sed -n '/^budgets/,/^  hclk/p;/^reach by/,$$p' $(LP_WORK)/reach_table.txt
	mv $@.new $@

# =============================================================================
# Release 1.3.1: layout
# =============================================================================

# A layout revision of release 1.3: the same patched RTL and bench by the
# same flow, with the settings of flow/lpb.mk in a build folder of its own.
LPB_WORK        := build/$(DESIGN)_lpb
LPB_RESULTS     := $(LPB_WORK)/results/ihp-sg13g2/$(DESIGN)/base
LPB_FLOW         = $(MAKE) --no-print-directory WORK=$(LPB_WORK) FLOW_SETTINGS=flow/lpb.mk RTL_FILES="$(LP_RTL_FILES)"
LPB_PLACED      := $(LPB_WORK)/3_4_place_resized.def
LPB_TIMING      := build/signoff/$(DESIGN)_lpb/timing/func/slow_1p08V_125C/sta.tsv
LPB_SPARE_SLACK := flow/lpb_spare_slack.txt

.PHONY: $(addprefix lpb-,$(LP_STAGES)) lpb-spare-slack lpb-layer-rc

$(addprefix lpb-,$(LP_STAGES)): lpb-%: $(LP_SOURCE)/design.json $(LPB_WORK)/reach.txt
	$(LPB_FLOW) $*
	if [ -f $(LPB_RESULTS)/3_4_place_resized.odb ] && \
	   [ ! -f $(LPB_PLACED) -o $(LPB_RESULTS)/3_4_place_resized.odb -nt $(LPB_PLACED) ]; then \
	  $(call write_def,$(LPB_RESULTS)/3_4_place_resized.odb,$(LPB_PLACED)); \
	fi

LPB_REACH_INPUTS := scripts/spare_reach_table.tcl $(LPB_SPARE_SLACK) $(PLATFORM_DIR)/setRC.tcl $(LP_REACH_LIBERTY)
LPB_REACH_ENV     = $(subst $(LP_SPARE_SLACK),$(LPB_SPARE_SLACK),$(LP_REACH_ENV))

$(LPB_WORK)/reach.stamp: $(WORK)/platform.done FORCE
	$(call stamp,$(LPB_REACH_INPUTS),$(LPB_REACH_ENV))

$(LPB_WORK)/reach.txt: $(LPB_WORK)/reach.stamp
	mkdir -p $(LPB_WORK)
	WORK_DIR=$(LPB_WORK)/reach $(LPB_REACH_ENV) REACH_FILE=$@.new sta -no_init -no_splash -exit scripts/spare_reach_table.tcl \
	  > $(LPB_WORK)/reach_table.txt 2>&1 || { cat $(LPB_WORK)/reach_table.txt; false; }
	sed -n '/^budgets/,/^  hclk/p;/^reach by/,$$p' $(LPB_WORK)/reach_table.txt
	mv $@.new $@

# The spares stand as in 1.3, so their reach comes from release 1.3's latest
# sign-off slack (run L6's); 1.3.1's own reach check derives it again from
# 1.3.1's sign-off run
lpb-spare-slack:
	$(PYTHON) scripts/spare_slack.py --release 1.3 --target lpb-spare-slack --rederived-by lp-spare-reach \
	  $(LP_TIMING) --write $(LPB_SPARE_SLACK)

# =============================================================================
# Release 1.4: layout
# =============================================================================

# The 140 MHz grade of release 1.3.1: the same patched RTL and bench by the
# same flow, with the settings of flow/g140.mk in a build folder of its own.
G140_WORK    := build/$(DESIGN)_140
G140_RESULTS := $(G140_WORK)/results/ihp-sg13g2/$(DESIGN)/base
G140_FLOW     = $(MAKE) --no-print-directory WORK=$(G140_WORK) FLOW_SETTINGS=flow/g140.mk RTL_FILES="$(LP_RTL_FILES)"
G140_PLACED  := $(G140_WORK)/3_4_place_resized.def

.PHONY: $(addprefix g140-,$(LP_STAGES))

$(addprefix g140-,$(LP_STAGES)): g140-%: $(LP_SOURCE)/design.json $(G140_WORK)/reach.txt $(G140_WORK)/spare_reach.txt
	$(G140_FLOW) $*
	if [ -f $(G140_RESULTS)/3_4_place_resized.odb ] && \
	   [ ! -f $(G140_PLACED) -o $(G140_RESULTS)/3_4_place_resized.odb -nt $(G140_PLACED) ]; then \
	  $(call write_def,$(G140_RESULTS)/3_4_place_resized.odb,$(G140_PLACED)); \
	fi

$(G140_WORK)/reach.txt: $(LPB_WORK)/reach.txt
	mkdir -p $(G140_WORK)
	cp $< $@

# Trials of the tree builder's arguments, each from a copy of the 1.3.1
# placement to global routing, judged by the clock probe on the global
# route's estimates (edges, port register spread, SRAM lead, slack)
LPB_PROBE_DIR      ?= build/probe/lpb_tree
LPB_PROBE_SETTINGS ?= flow/lpb_tree_probe.txt
LPB_PROBE_ACTIVITY ?= build/signoff/$(DESIGN)_lp/activity/activity.tcl

.PHONY: lpb-tree-probe

lpb-tree-probe: lpb-place
	BASE=$(LPB_WORK) PROBE_DIR=$(LPB_PROBE_DIR) FLOW_SETTINGS=flow/lpb.mk RTL_FILES="$(LP_RTL_FILES)" \
	  PROBE_RUN="$(LAYOUT_RUN)" LIB_FILES="$(CORNER_LIBS_slow_1p08V_125C)" LAYER_RC=flow/lpb_layer_rc.tcl \
	  POWER_LIBS="$(CORNER_LIBS_typ_1p20V_25C)" ACTIVITY=$(LPB_PROBE_ACTIVITY) \
	  PARALLEL=4 CORES=2 bash scripts/tree_probe.sh $(LPB_PROBE_SETTINGS)

# The flow's layer figures, fitted to release 1.3's routed wires and the
# extraction of its sign-off run at the slow corner
LPB_RC_DEF  ?= $(LP_WORK)/6_final.def
LPB_RC_SPEF ?= build/signoff/$(DESIGN)_lp/parasitics/slow_1p08V_125C.spef

lpb-layer-rc:
	$(PYTHON) scripts/layer_rc.py --def $(LPB_RC_DEF) --spef $(LPB_RC_SPEF) --via-resistance 20 \
	  --source "release 1.3 (run L6), sign-off extraction at slow_1p08V_125C" --output flow/lpb_layer_rc.tcl

.PHONY: lp-spare-slack lp-closed-gates check-lp-closed-gates \
        check-lp-closed-gates-case

lp-spare-slack:
	$(LP_SLACK_RUN) $(LP_TIMING) --write $(LP_SPARE_SLACK)


# Every register of 1.3 within each kind's reach of an unused spare, by the
# 1.2 base's check and its case with one cluster removed, with the reach
# derived from the latest 1.3 sign-off run's own worst slack
.PHONY: lp-spare-reach lp-spare-reach-case

LP_REACH_DEF   ?= $(LP_WORK)/6_final.def
LP_REACH_CHECK := $(LP_WORK)/reach_signoff

$(LP_REACH_CHECK)/reach.txt: $(LP_TIMING) scripts/spare_slack.py scripts/spare_reach_table.tcl $(WORK)/platform.done
	mkdir -p $(LP_REACH_CHECK)
	$(LP_SLACK_RUN) $(LP_TIMING) --write $(LP_REACH_CHECK)/slack.txt
	WORK_DIR=$(LP_REACH_CHECK)/work RC_FILE=$(PLATFORM_DIR)/setRC.tcl TIMING_REPORT=$(LP_REACH_CHECK)/slack.txt \
	  LIBERTY=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib INPUT_SLEW=$(SPARE_INPUT_SLEW) \
	  CLOCKS="$(SPARE_CLOCKS)" SPARE_CELLS="$(SPARE_REACH_CELLS)" MARGIN=$(SPARE_MARGIN) DERATE=$(SPARE_DERATE) \
	  STEP=5 LONGEST=2000 REACH_FILE=$@.new sta -no_init -no_splash -exit scripts/spare_reach_table.tcl \
	  > $(LP_REACH_CHECK)/reach_table.txt 2>&1 || { cat $(LP_REACH_CHECK)/reach_table.txt; false; }
	sed -n '/^budgets/,/^  hclk/p' $(LP_REACH_CHECK)/reach_table.txt
	mv $@.new $@

lp-spare-reach: $(LP_REACH_CHECK)/reach.txt $(WORK)/platform.done
	DEF=$(LP_REACH_DEF) PLATFORM_DIR=$(PLATFORM_DIR) REACH_FILE=$(LP_REACH_CHECK)/reach.txt SPARE_KINDS="$(SPARE_KINDS)" \
	  SPARE_SHORT_KINDS="$(SPARE_SHORT_KINDS)" $(LAYOUT_RUN) scripts/spare_reach.tcl

# The case takes away every cluster with a spare flop within the clk reach of
# the register nearest the centre region's middle, as the trial count's case
# does, since one cluster less leaves every register within the longer reach
# that 1.3's slack gives
lp-spare-reach-case: $(LP_REACH_CHECK)/reach.txt
	mkdir -p $(LP_WORK)/cases
	DEF=$(LP_WORK)/6_final.def OUTPUT_DEF=$(LP_WORK)/cases/clusters_removed.def TRIAL_REACH=$(LP_REACH_CHECK)/reach.txt \
	  TRIAL_CASE_REGION=centre TRIAL_CASE_CLOCK=clk PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_RUN) tests/cases/trial_clusters_removed.tcl
	@if $(MAKE) --no-print-directory lp-spare-reach LP_REACH_DEF=$(LP_WORK)/cases/clusters_removed.def \
	    > $(LP_WORK)/cases/clusters_removed.log 2>&1; then \
	  echo "lp_spare_clusters_removed: passed the reach check"; exit 1; \
	fi
	@grep -q "lie beyond" $(LP_WORK)/cases/clusters_removed.log || \
	  { echo "lp_spare_clusters_removed: failed, but not on the reach"; exit 1; }
	@echo "lp_spare_clusters_removed: failed as expected"

# The gates that the workload keeps closed, where spare flops are clocked,
# from the activity of 1.3's own sign-off run; the check must fail on an
# activity in which one of them toggles.
LP_ACTIVITY := build/signoff/$(DESIGN)_lp/activity/activity.tcl

lp-closed-gates:
	$(PYTHON) scripts/closed_gates.py $(LP_ACTIVITY) --write flow/lp_closed_gates.txt

check-lp-closed-gates:
	$(PYTHON) scripts/closed_gates.py $(LP_ACTIVITY) --compare flow/lp_closed_gates.txt

check-lp-closed-gates-case:
	mkdir -p $(LP_WORK)/cases
	gate=$$(grep -v '^#' flow/lp_closed_gates.txt | head -1); \
	awk -v pin="$$gate.GCLK" '{ line = $$0; gsub(/\\/, "", line) } index(line, "(" pin ")") { sub(/\{0 /, "{1000 ") } { print }' \
	  $(LP_ACTIVITY) > $(LP_WORK)/cases/gate_toggles.tcl
	@if $(PYTHON) scripts/closed_gates.py $(LP_WORK)/cases/gate_toggles.tcl --compare flow/lp_closed_gates.txt; then \
	  echo "lp_gate_toggles: passed the closed gate check"; exit 1; \
	fi
	@echo "lp_gate_toggles: failed as expected"

# =============================================================================
# Release 1.3: clock room and trial count
# =============================================================================

# Every net of the clk and hclk trees, from the port through buffers,
# inverters and clock gates, keeps one load below the kit's fanout limit of 8,
# so that a metal-only change can still join a register or a spare leaf
# buffer. The check must fail on a copy with one leaf filled to 8 loads by
# spare flop clock pins, and name that leaf.
CLOCK_ROOM_DEF   ?= $(LP_WORK)/6_final.def
CLOCK_ROOM_PORTS := clk hclk
CLOCK_MOST_LOADS := 7
LP_CHECK_CASES   ?= $(LP_WORK)/check_cases

CLOCK_ROOM_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_PORTS="$(CLOCK_ROOM_PORTS)" CLOCK_MOST_LOADS=$(CLOCK_MOST_LOADS)

.PHONY: check-clock-room check-clock-room-case lp-trial-count lp-trial-count-case lp-trial-edge-case

check-clock-room: $(WORK)/platform.done
	DEF=$(CLOCK_ROOM_DEF) $(CLOCK_ROOM_ENV) $(LAYOUT_RUN) scripts/clock_room.tcl

check-clock-room-case: $(WORK)/platform.done
	mkdir -p $(LP_CHECK_CASES)
	DEF=$(CLOCK_ROOM_DEF) OUTPUT_DEF=$(LP_CHECK_CASES)/clock_net_full.def $(CLOCK_ROOM_ENV) \
	  $(LAYOUT_RUN) tests/cases/clock_net_full.tcl | tee $(LP_CHECK_CASES)/clock_net_full_plant.log
	@net=$$(sed -n 's/^filled \([^ ]*\) from .*/\1/p' $(LP_CHECK_CASES)/clock_net_full_plant.log); \
	[ -n "$$net" ] || { echo "clock_net_full: no leaf was filled"; exit 1; }; \
	if $(MAKE) --no-print-directory check-clock-room CLOCK_ROOM_DEF=$(LP_CHECK_CASES)/clock_net_full.def \
	    > $(LP_CHECK_CASES)/clock_net_full.log 2>&1; then \
	  echo "clock_net_full: passed the clock room check"; exit 1; \
	fi; \
	grep -qF "FULL: $$net " $(LP_CHECK_CASES)/clock_net_full.log || \
	  { echo "clock_net_full: failed, but $$net is not named"; exit 1; }; \
	echo "clock_net_full: failed as expected, naming $$net"

# A trial metal-only count, with nothing connected: in each row region, for
# each clock, a new register where the register nearest the region's centre
# lies must find within that clock's reach an unused spare flop, a clock
# join, and room on a reset and a scan-enable net (scripts/lp_trial_count.tcl
# gives the rules). A region without an hclk register is reported and
# passes, since the fabric clock's logic may keep out of a region. A region
# without a clk register fails. The count must fail on a copy with every
# cluster within the flop reach of the centre's clk register removed.
TRIAL_DEF           ?= $(LP_WORK)/6_final.def
TRIAL_REACH         ?= $(LP_WORK)/reach.txt
TRIAL_CLOCKS        := clk hclk
TRIAL_SPARSE_CLOCKS := hclk
TRIAL_CASE_REGION   := centre
TRIAL_CASE_CLOCK    := clk
TRIAL_FANOUT_LIMIT  := 8

TRIAL_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TRIAL_REACH=$(TRIAL_REACH) TRIAL_CLOCKS="$(TRIAL_CLOCKS)" \
            TRIAL_SPARSE_CLOCKS="$(TRIAL_SPARSE_CLOCKS)" TRIAL_FANOUT_LIMIT=$(TRIAL_FANOUT_LIMIT)

# With TRIAL_EDGE=1 the count also gives every net of the clk and hclk trees
# its free load, one input of the spare clock buffer at the spare flop's clk
# reach from the net's driver, and holds the edge at every pin of the net and
# at the new pin to TRIAL_EDGE_LIMIT. It is timed at the slow corner with the
# parasitics that sign-off extracted from the same layout, and the stub takes
# the mean wire resistance and capacitance of TRIAL_STUB_LAYERS in TRIAL_STUB_RC.
TRIAL_EDGE        ?=
TRIAL_EDGE_LIMIT  ?= 0.25
TRIAL_SPEF        ?= build/signoff/$(DESIGN)_lp/parasitics/slow_1p08V_125C.spef
TRIAL_STUB_RC     ?= $(PLATFORM_DIR)/setRC.tcl
TRIAL_STUB_LAYERS ?= Metal3 Metal4
TRIAL_LOAD_REACH  := dff clk

TRIAL_EDGE_ENV = $(SIGNOFF_ENV) DEF=$(TRIAL_DEF) PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(CORNER_LIBS_slow_1p08V_125C)" \
                 SPEF=$(TRIAL_SPEF) SDC_FILES="$(MODE_SDC_func)" TRIAL_CLOCKS="$(TRIAL_CLOCKS)" TRIAL_REACH=$(TRIAL_REACH) \
                 TRIAL_LOAD_REACH="$(TRIAL_LOAD_REACH)" TRIAL_STUB_RC=$(TRIAL_STUB_RC) \
                 TRIAL_STUB_LAYERS="$(TRIAL_STUB_LAYERS)" TRIAL_EDGE_LIMIT=$(TRIAL_EDGE_LIMIT)

# Both parts run, and the target fails if either did
lp-trial-count: $(WORK)/platform.done
	DEF=$(TRIAL_DEF) $(TRIAL_ENV) $(LAYOUT_RUN) scripts/lp_trial_count.tcl$(if $(TRIAL_EDGE), || status=1; \
	  $(TRIAL_EDGE_ENV) $(LAYOUT_RUN) scripts/clock_free_load.tcl || status=1; exit $${status:-0})

lp-trial-count-case: $(WORK)/platform.done
	mkdir -p $(LP_CHECK_CASES)
	DEF=$(TRIAL_DEF) OUTPUT_DEF=$(LP_CHECK_CASES)/clusters_removed.def TRIAL_REACH=$(TRIAL_REACH) \
	  TRIAL_CASE_REGION="$(TRIAL_CASE_REGION)" TRIAL_CASE_CLOCK=$(TRIAL_CASE_CLOCK) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_RUN) tests/cases/trial_clusters_removed.tcl
	@if $(MAKE) --no-print-directory lp-trial-count TRIAL_DEF=$(LP_CHECK_CASES)/clusters_removed.def TRIAL_EDGE= \
	    > $(LP_CHECK_CASES)/clusters_removed.log 2>&1; then \
	  echo "trial_clusters_removed: passed the trial count"; exit 1; \
	fi
	@grep -q "^SHORT: $(TRIAL_CASE_REGION) $(TRIAL_CASE_CLOCK): no unused dff spare" $(LP_CHECK_CASES)/clusters_removed.log || \
	  { echo "trial_clusters_removed: failed, but not on the $(TRIAL_CASE_REGION) $(TRIAL_CASE_CLOCK) flop"; exit 1; }
	@echo "trial_clusters_removed: failed as expected"

# Release 1.3's root net (0.555 ns at clkbuf_2_0__f_clk/A before any load is
# added) must fail the count with the free load, and so must a net within the
# limit before, which shows that the load was taken
TRIAL_EDGE_CASES ?= $(LP_CHECK_CASES)

lp-trial-edge-case: $(WORK)/platform.done
	@mkdir -p $(TRIAL_EDGE_CASES)
	@if $(MAKE) --no-print-directory lp-trial-count TRIAL_EDGE=1 TRIAL_EDGE_LIMIT=0.25 TRIAL_DEF=$(LP_WORK)/6_final.def \
	    TRIAL_REACH=$(LP_WORK)/reach.txt TRIAL_SPEF=build/signoff/$(DESIGN)_lp/parasitics/slow_1p08V_125C.spef \
	    > $(TRIAL_EDGE_CASES)/free_load_release_1.3.log 2>&1; then \
	  echo "free_load_release_1.3: passed the trial count"; exit 1; \
	fi
	@grep -q "^FAULT: clknet_0_clk (driver clkbuf_0_clk/X, .* at clkbuf_2_0__f_clk/A with the free load" \
	    $(TRIAL_EDGE_CASES)/free_load_release_1.3.log || \
	  { echo "free_load_release_1.3: failed, but not on the root net at clkbuf_2_0__f_clk/A"; exit 1; }
	@grep -q "^trial count passed" $(TRIAL_EDGE_CASES)/free_load_release_1.3.log || \
	  { echo "free_load_release_1.3: the count without the free load failed too"; exit 1; }
	@grep '^FAULT: ' $(TRIAL_EDGE_CASES)/free_load_release_1.3.log | \
	  awk -v limit=0.25 'match($$0, /, from [0-9.]+ ns,/) && substr($$0, RSTART + 7) + 0 <= limit { n++ } END { exit !n }' || \
	  { echo "free_load_release_1.3: no net within the limit fails once the load is taken"; exit 1; }
	@grep " nets, .* over " $(TRIAL_EDGE_CASES)/free_load_release_1.3.log
	@echo "free_load_release_1.3: failed as expected"

# =============================================================================
# Release 1.4: endpoint classes at another period
# =============================================================================

# A sign-off run's layout timed at the slow corner with its extracted
# parasitics and its effective constraints, the clk period alone changed,
# endpoints grouped by class (CRC-16, bank outputs, fill ready, lines_owed,
# the configuration gate's enable, the rest). A report, not a check.
PROBE_SIGNOFF ?= build/signoff/$(DESIGN)_lpb
PROBE_PERIOD  ?= 7.143
PROBE_NEAR    ?= 0.2
PROBE_DIR     ?= build/period_probe

.PHONY: period-probe

period-probe: $(WORK)/platform.done
	mkdir -p $(PROBE_DIR)
	{ echo "set_cmd_units -capacitance fF"; \
	  sed -E 's/^(create_clock -name clk -period) [0-9.]+ /\1 $(PROBE_PERIOD) /' \
	    $(PROBE_SIGNOFF)/timing/func/slow_1p08V_125C/effective.sdc; } > $(PROBE_DIR)/effective_$(PROBE_PERIOD).sdc
	grep -q '^create_clock -name clk -period $(PROBE_PERIOD) ' $(PROBE_DIR)/effective_$(PROBE_PERIOD).sdc
	$(SIGNOFF_ENV) DEF=$(PROBE_SIGNOFF)/layout/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIB_FILES="$(CORNER_LIBS_slow_1p08V_125C)" SPEF=$(PROBE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  SDC_FILES=$(PROBE_DIR)/effective_$(PROBE_PERIOD).sdc PROBE_NEAR=$(PROBE_NEAR) \
	  $(LAYOUT_RUN) scripts/period_probe.tcl > $(PROBE_DIR)/probe_$(PROBE_PERIOD).log 2>&1 || \
	  { tail -20 $(PROBE_DIR)/probe_$(PROBE_PERIOD).log; false; }
	sed -n '/^class/,/^other/p' $(PROBE_DIR)/probe_$(PROBE_PERIOD).log

# Hold cells of a final layout, with those that feed an SRAM input counted
# apart, and the worst hold slack at both corners in both modes, over all
# endpoints and over the SRAM inputs: a report for the records. Each session
# reads the parasitics and effective constraints of the sign-off run in
# HOLD_SIGNOFF, which writes capacitance in fF.
.PHONY: hold-cells hold-cells-case

HOLD_SIGNOFF ?= $(patsubst %/parasitics,%,$(PARASITICS))
HOLD_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HOLD_DIR     ?= $(MEASURE_DIR)/hold_cells

hold-cells: $(WORK)/platform.done
	@mkdir -p $(HOLD_DIR); rm -f $(HOLD_DIR)/*.log; status=0; \
	$(foreach mode,func shift,$(foreach corner,$(HOLD_CORNERS), \
	  { echo "set_cmd_units -capacitance fF"; cat $(HOLD_SIGNOFF)/timing/$(mode)/$(corner)/effective.sdc; } \
	    > $(HOLD_DIR)/$(mode)_$(corner).sdc && \
	  $(SIGNOFF_ENV) DEF=$(FINAL_DEF) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(corner) MODE=$(mode) \
	    LIB_FILES="$(CORNER_LIBS_$(corner))" SPEF=$(HOLD_SIGNOFF)/parasitics/$(corner).spef \
	    SDC_FILES=$(HOLD_DIR)/$(mode)_$(corner).sdc $(LAYOUT_RUN) scripts/hold_cells.tcl \
	    > $(HOLD_DIR)/$(mode)_$(corner).log 2>&1 || \
	  { echo "hold cells at $(corner) in $(mode) mode: failed, see $(HOLD_DIR)/$(mode)_$(corner).log"; \
	    grep -h "ERROR" $(HOLD_DIR)/$(mode)_$(corner).log; status=1; };)) \
	sed -n '/^hold cells:/,/^$$/p' $(HOLD_DIR)/func_slow_1p08V_125C.log; \
	echo "Worst hold slack in ns over all endpoints, over the SRAM inputs and over the other endpoints"; \
	printf '%-5s %-16s %7s %7s %5s %-48s %7s  %s\n' Mode Corner All SRAM Pins "SRAM pin" Other "Other endpoint"; \
	grep -h "^hold slack " $(HOLD_DIR)/*.log | cut -c12-; \
	exit $$status

# The fast corner's parasitics left out of a copy of the sign-off folder
# must fail the report, although the other sessions pass
HOLD_CASES ?= $(MEASURE_DIR)/hold_cells_cases

hold-cells-case: $(WORK)/platform.done
	@rm -rf $(HOLD_CASES); mkdir -p $(HOLD_CASES)/signoff/parasitics
	ln -s $(abspath $(HOLD_SIGNOFF))/timing $(HOLD_CASES)/signoff/timing
	ln -s $(abspath $(HOLD_SIGNOFF))/parasitics/slow_1p08V_125C.spef $(HOLD_CASES)/signoff/parasitics/
	@if $(MAKE) --no-print-directory hold-cells HOLD_SIGNOFF=$(HOLD_CASES)/signoff HOLD_DIR=$(HOLD_CASES)/report \
	    > $(HOLD_CASES)/no_fast_spef.log 2>&1; then \
	  echo "hold_cells_no_fast_spef: passed the hold report"; exit 1; \
	fi
	@grep -q "cannot read $(HOLD_CASES)/signoff/parasitics/fast_1p32V_m40C.spef" $(HOLD_CASES)/report/func_fast_1p32V_m40C.log || \
	  { echo "hold_cells_no_fast_spef: failed, but not on the missing parasitics"; exit 1; }
	@grep -q "^hold slack func  slow_1p08V_125C" $(HOLD_CASES)/report/func_slow_1p08V_125C.log || \
	  { echo "hold_cells_no_fast_spef: the slow corner did not run"; exit 1; }
	@echo "hold_cells_no_fast_spef: failed as expected"

# =============================================================================
# Release 1.4: spare reach by register
# =============================================================================

# Each register's spare budget is the worst setup slack into it and out of
# it at the slow corner, less the margin, timed on a sign-off run's layout
# with its extracted parasitics and effective constraints. The bank output
# registers and the CRC-16 state are left out and named in the table. Until
# release 1.4 has a sign-off run of its own, the table comes from release
# 1.3.1's with the clk period of its constraints set to the 1.4 period:
#   make g140-spare-slack G140_SLACK_SIGNOFF=build/signoff/release_lpb G140_SLACK_PERIOD=7.143
G140_SPARE_WORK    ?= build/$(DESIGN)_140
G140_SLACK_SIGNOFF ?= build/signoff/$(DESIGN)_140
G140_SLACK_PERIOD  ?=
G140_SPARE_SLACK   := flow/g140_spare_slack.txt
G140_BUDGET_STEP   := 0.05
G140_LEAVE_OUT     := --leave-out 'bank_output=u_*_buffer.u_*_bank?.dout_q*' \
                      --leave-out 'crc16_state=u_packet_*.u_crc16_unit.out_crc*'

.PHONY: g140-spare-slack g140-spare-reach-table g140-spare-trial g140-spare-reach g140-spare-reach-case

# Sign-off writes its effective constraints in fF, which the timer reads
# only after set_cmd_units. The period, where one is given, must replace
# that of the clk clock, or the step stops.
# $(1) sign-off folder, $(2) clk period or empty, $(3) output folder
define g140_register_timing
	mkdir -p $(3)
	{ echo "set_cmd_units -capacitance fF"; \
	  sed -E '$(if $(2),s/^(create_clock -name clk -period) [0-9.]+ /\1 $(2) /)' \
	    $(1)/timing/func/slow_1p08V_125C/effective.sdc; } > $(3)/effective.sdc
	grep -Eq '^create_clock -name clk -period $(if $(2),$(subst .,\.,$(2)),[0-9.]+) ' $(3)/effective.sdc
	$(SIGNOFF_ENV) DEF=$(1)/layout/final.def PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(CORNER_LIBS_slow_1p08V_125C)" \
	  SPEF=$(1)/parasitics/slow_1p08V_125C.spef SDC_FILES=$(3)/effective.sdc REGISTER_CLOCKS="$(SPARE_CLOCKS)" \
	  RESULT=$(3)/register_timing.tsv $(LAYOUT_RUN) scripts/register_slack.tcl > $(3)/register_timing.log 2>&1 || \
	  { tail -20 $(3)/register_timing.log; false; }
endef

g140-spare-slack: $(WORK)/platform.done
	$(call g140_register_timing,$(G140_SLACK_SIGNOFF),$(G140_SLACK_PERIOD),$(G140_SPARE_WORK)/slack)
	$(PYTHON) scripts/register_slack.py table $(G140_SPARE_WORK)/slack/register_timing.tsv $(G140_SPARE_SLACK) \
	  --target g140-spare-slack --margin $(SPARE_MARGIN) $(G140_LEAVE_OUT) \
	  --source "the sign-off run in $(G140_SLACK_SIGNOFF)$(if $(G140_SLACK_PERIOD), with a clk period of $(G140_SLACK_PERIOD) ns)"

# Every kind's reach at each budget of a table, rounded down to the step, by
# the Liberty method of the 1.2 base (scripts/spare_reach_table.tcl), which
# takes each budget bin as it takes a clock's budget. The margin is already
# taken off.
# $(1) table, $(2) reach file, $(3) work folder
define g140_bin_reach
	mkdir -p $(3)
	$(PYTHON) scripts/register_slack.py bins $(1) $(3)/budget_bins.txt --step $(G140_BUDGET_STEP) $(if $(4),--extra $(4))
	WORK_DIR=$(3)/reach RC_FILE=$(PLATFORM_DIR)/setRC.tcl TIMING_REPORT=$(3)/budget_bins.txt \
	  LIBERTY=$(LP_REACH_LIBERTY) INPUT_SLEW=$(SPARE_INPUT_SLEW) SPARE_CELLS="$(SPARE_REACH_CELLS)" MARGIN=0 \
	  CLOCKS="$$(awk '!/^#/ { print $$1 }' $(3)/budget_bins.txt)" DERATE=$(SPARE_DERATE) STEP=5 LONGEST=2000 \
	  REACH_FILE=$(2).new sta -no_init -no_splash -exit scripts/spare_reach_table.tcl > $(3)/reach_table.txt 2>&1 || \
	  { tail -20 $(3)/reach_table.txt; false; }
	mv $(2).new $(2)
endef

# The reach file that the 1.4 placement reads, from the committed table
G140_REACH_INPUTS := scripts/register_slack.py scripts/spare_reach_table.tcl $(G140_SPARE_SLACK) \
                     $(PLATFORM_DIR)/setRC.tcl $(LP_REACH_LIBERTY)
G140_REACH_ENV     = $(G140_BUDGET_STEP) $(SPARE_INPUT_SLEW) $(SPARE_REACH_CELLS) $(SPARE_DERATE)

$(G140_SPARE_WORK)/spare_reach.stamp: $(WORK)/platform.done FORCE
	$(call stamp,$(G140_REACH_INPUTS),$(G140_REACH_ENV))

$(G140_SPARE_WORK)/spare_reach.txt: $(G140_SPARE_WORK)/spare_reach.stamp
	$(call g140_bin_reach,$(G140_SPARE_SLACK),$@,$(G140_SPARE_WORK)/spare_reach)

g140-spare-reach-table: $(G140_SPARE_WORK)/spare_reach.txt

# Until release 1.4 has a placement, its spare placement runs on a copy of
# the 1.3.1 placement before its spares: the detailed placement stage of the
# flow again, with the 1.4 spare settings and hook. G140_SPARE_BUDGET_CAPS
# given on the command line sets caps for this run alone.
G140_TRIAL_BASE ?= $(LPB_WORK)
G140_TRIAL_WORK ?= build/$(DESIGN)_140_trial
G140_TRIAL_RUN   = $(G140_TRIAL_WORK)/results/ihp-sg13g2/$(DESIGN)/base

g140-spare-trial: $(WORK)/platform.done
	rm -rf $(G140_TRIAL_WORK)
	mkdir -p $(G140_TRIAL_RUN)
	cp $(G140_TRIAL_BASE)/results/ihp-sg13g2/$(DESIGN)/base/{3_4_place_resized.odb,2_floorplan.sdc} $(G140_TRIAL_RUN)/
	cp -r $(G140_TRIAL_BASE)/objects $(G140_TRIAL_WORK)/
	printf 'include flow/lpb.mk\ninclude flow/g140_spare.mk\n' > $(G140_TRIAL_WORK)/settings.mk
	$(call g140_bin_reach,$(G140_SPARE_SLACK),$(G140_TRIAL_WORK)/spare_reach.txt,$(G140_TRIAL_WORK)/spare_reach)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(G140_TRIAL_WORK)/settings.mk \
	  WORK=$(G140_TRIAL_WORK) PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
	  PIN_ORDER_DOC=$(PIN_ORDER_DOC) G140_SPARE_BUDGET_CAPS="$(G140_SPARE_BUDGET_CAPS)" do-3_5_place_dp do-3_place
	$(call write_def,$(G140_TRIAL_RUN)/3_place.odb,$(G140_TRIAL_WORK)/3_place.def)
	grep -h "FLW-18[56]" $(G140_TRIAL_WORK)/logs/ihp-sg13g2/$(DESIGN)/base/3_5_place_dp.log

# Every register that is not left out must lie within its own reach of an
# unused spare of each kind, the drive-1 kinds on clk counted alone, with
# the budgets timed again on the checked layout's own sign-off run. The
# registers that no spare reaches are listed by unit. The check must fail
# on a copy of the layout without the one cluster that a register needs.
G140_REACH_SIGNOFF ?= $(G140_SLACK_SIGNOFF)
G140_REACH_PERIOD  ?= $(G140_SLACK_PERIOD)
G140_REACH_DEF     ?= $(G140_SPARE_WORK)/6_final.def
G140_REACH_CHECK   ?= $(G140_SPARE_WORK)/reach_signoff
G140_REACH_CASES   ?= $(G140_SPARE_WORK)/reach_cases
G140_REACH_FILES   := $(addprefix $(G140_REACH_SIGNOFF)/,layout/final.def parasitics/slow_1p08V_125C.spef \
                        timing/func/slow_1p08V_125C/effective.sdc)

G140_REACH_ENV_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) REGISTER_SLACK=$(G140_REACH_CHECK)/slack.txt \
                       REACH_FILE=$(G140_REACH_CHECK)/reach.txt SPARE_KINDS="$(SPARE_KINDS)" \
                       SPARE_SHORT_KINDS="$(SPARE_SHORT_KINDS)" SPARE_CLUSTER_KIND=$(SPARE_CLUSTER_KIND)

$(G140_REACH_CHECK)/budgets.stamp: $(WORK)/platform.done FORCE
	$(call stamp,$(G140_REACH_FILES) $(G140_REACH_INPUTS) scripts/register_slack.tcl,$(G140_REACH_PERIOD) \
	  $(G140_LEAVE_OUT) $(SPARE_MARGIN) $(G140_REACH_ENV))

$(G140_REACH_CHECK)/reach.txt: $(G140_REACH_CHECK)/budgets.stamp
	$(call g140_register_timing,$(G140_REACH_SIGNOFF),$(G140_REACH_PERIOD),$(G140_REACH_CHECK))
	$(PYTHON) scripts/register_slack.py table $(G140_REACH_CHECK)/register_timing.tsv $(G140_REACH_CHECK)/slack.txt \
	  --target g140-spare-reach --margin $(SPARE_MARGIN) $(G140_LEAVE_OUT) \
	  --source "the sign-off run in $(G140_REACH_SIGNOFF)$(if $(G140_REACH_PERIOD), with a clk period of $(G140_REACH_PERIOD) ns)"
	$(call g140_bin_reach,$(G140_REACH_CHECK)/slack.txt,$@,$(G140_REACH_CHECK))

g140-spare-reach: $(G140_REACH_CHECK)/reach.txt
	DEF=$(G140_REACH_DEF) $(G140_REACH_ENV_CHECK) $(LAYOUT_RUN) scripts/spare_reach_register.tcl

g140-spare-reach-case: $(G140_REACH_CHECK)/reach.txt
	mkdir -p $(G140_REACH_CASES)
	DEF=$(G140_REACH_DEF) OUTPUT_DEF=$(G140_REACH_CASES)/cluster_removed.def $(G140_REACH_ENV_CHECK) \
	  $(LAYOUT_RUN) tests/cases/spare_reach_cluster_removed.tcl | tee $(G140_REACH_CASES)/cluster_removed_plant.log
	@register=$$(sed -n 's/^register .*\.\([^.]*\)$$/\1/p' $(G140_REACH_CASES)/cluster_removed_plant.log); \
	[ -n "$$register" ] || { echo "spare_reach_cluster_removed: no cluster was removed"; exit 1; }; \
	if $(MAKE) --no-print-directory g140-spare-reach G140_REACH_DEF=$(G140_REACH_CASES)/cluster_removed.def \
	    > $(G140_REACH_CASES)/cluster_removed.log 2>&1; then \
	  echo "spare_reach_cluster_removed: passed the reach check"; exit 1; \
	fi; \
	grep -q "^FAULT: .* lie beyond their own reach" $(G140_REACH_CASES)/cluster_removed.log && \
	  grep -qF -- "$$register " $(G140_REACH_CASES)/cluster_removed.log || \
	  { echo "spare_reach_cluster_removed: failed, but not with $$register beyond its reach"; exit 1; }; \
	echo "spare_reach_cluster_removed: failed as expected, with $$register beyond its reach"

# =============================================================================
# Release 1.3: port proof and bench
# =============================================================================

.PHONY: buffer-proof buffer-proof-case check-lp-bench check-lp-bench-case

# Each line buffer of 1.3 against that of 1.2 at its ports, unbounded, with
# the macros cut out and their outputs shared between the releases. Both
# buffers are proved side by side, one core each.
FORMAL_WORK  := build/formal
BUFFERS      := exp stim
FORMAL_FILES := formal/buffer_ports.tcl formal/buffer_ports.sv formal/buffer_ports.sby formal/clock_gate_cell.v \
                scripts/buffer_proof.sh

# $(call buffer_proofs,gated RTL,work folder,verdict that every buffer must give)
define buffer_proofs
	@status=0; jobs=(); \
	for buffer in $(BUFFERS); do \
	  bash scripts/buffer_proof.sh $$buffer $(METAL_SOURCE)/rtl $(1) $(2)/$$buffer & jobs+=($$!); \
	done; \
	for job in $${jobs[@]}; do \
	  wait $$job; verdict=$$?; [ $$verdict -eq $(3) ] || status=1; \
	done; \
	exit $$status
endef

buffer-proof: $(METAL_SOURCE)/design.json $(LP_SOURCE)/design.json $(FORMAL_FILES)
	$(call buffer_proofs,$(LP_SOURCE)/rtl,$(FORMAL_WORK),0)

# The same proof on a copy of the 1.3 RTL whose output gates open one edge
# early must end in a counterexample on both buffers
FORMAL_CASE := $(FORMAL_WORK)/output_gate_early

buffer-proof-case: $(METAL_SOURCE)/design.json $(LP_SOURCE)/design.json $(FORMAL_FILES) tests/cases/output_gate_early.patch
	rm -rf $(FORMAL_CASE)
	mkdir -p $(FORMAL_CASE)
	cp -r $(LP_SOURCE)/rtl $(FORMAL_CASE)/rtl
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet -d $(FORMAL_CASE) \
	  < tests/cases/output_gate_early.patch
	$(call buffer_proofs,$(FORMAL_CASE)/rtl,$(FORMAL_CASE),1)
	@echo "output_gate_early: failed as expected"

# Release 1.3 brings no bench change, so its patched bench and the bench lines
# of its design description must equal 1.2's byte for byte
BENCH_EQUAL := $(PYTHON) scripts/check_bench_equal.py --reference $(METAL_SOURCE)

check-lp-bench: $(METAL_SOURCE)/design.json $(LP_SOURCE)/design.json
	$(BENCH_EQUAL) --patched $(LP_SOURCE)

# A copy of the 1.3 bench with one byte of the testbench changed must fail
BENCH_CASE := build/lp/bench_case/src

check-lp-bench-case: $(METAL_SOURCE)/design.json $(LP_SOURCE)/design.json
	rm -rf $(BENCH_CASE)
	mkdir -p $(BENCH_CASE)
	cp -r $(LP_SOURCE)/tb $(BENCH_CASE)/tb
	sed 's|$(LP_SOURCE)/|$(BENCH_CASE)/|g' $(LP_SOURCE)/design.json > $(BENCH_CASE)/design.json
	$(PYTHON) -c 'import sys; path = sys.argv[1]; data = bytearray(open(path, "rb").read()); \
	  data[len(data) // 2] ^= 1; open(path, "wb").write(data)' $(BENCH_CASE)/tb/csi2_pec_tb.sv
	@if $(BENCH_EQUAL) --patched $(BENCH_CASE); then \
	  echo "bench_changed_byte: passed the bench check"; exit 1; \
	fi
	@echo "bench_changed_byte: failed as expected"

# =============================================================================
# Release 1.4: sources and bench at 140 MHz
# =============================================================================

# Release 1.3's patched RTL and bench, byte for byte, with a design
# description of their own that sets the core clock to the 140 MHz grade and
# names its constraints. Sign-off runs every bench run at that period.
G140_RTL_WORK  := build/g140
G140_SOURCE    := $(G140_RTL_WORK)/src
G140_PERIOD    := 7.143

# The bench rounds each clk half period to 1 ps, so +period_ns=7.143 runs it
# at 7.144 ns, slower than the grade, and there the first trial of
# reset_release lets rst_n rise on a clk edge (run G1). At 7.1429 ns the
# bench runs at 7.142 ns, within the grade, and every run passes. Sign-off
# takes the bench period from the design description.
G140_BENCH_PERIOD := 7.1429
G140_SDC       := constraints/csi2_pec_140.sdc constraints/csi2_pec_scan.sdc
G140_CONFIG    ?= signoff/$(DESIGN)_140.toml

.PHONY: g140-source check-140-bench check-140-sources check-compact-sources

$(G140_RTL_WORK)/source.stamp: $(LP_SOURCE)/design.json FORCE
	$(call stamp,$(LP_RTL_WORK)/source.stamp $(LP_SOURCE)/design.json $(LP_RTL_FILES) \
	  $(addprefix $(LP_SOURCE)/,$(wildcard tb/*)) scripts/grade_source.py,$(G140_BENCH_PERIOD) $(G140_PERIOD) $(G140_SDC))

$(G140_SOURCE)/design.json: $(G140_RTL_WORK)/source.stamp
	$(PYTHON) scripts/grade_source.py --source $(LP_SOURCE) --target $(G140_SOURCE) --clock clk \
	  --period-ns $(G140_BENCH_PERIOD) --target-ns $(G140_PERIOD) --sdc $(G140_SDC)

g140-source: $(G140_SOURCE)/design.json

# The bench of 1.4 must stay release 1.3's, so that the workload and its
# power are taken on the same runs
check-140-bench: $(LP_SOURCE)/design.json $(G140_SOURCE)/design.json
	$(PYTHON) scripts/check_bench_equal.py --reference $(LP_SOURCE) --patched $(G140_SOURCE)

check-140-sources: $(G140_SOURCE)/design.json
	$(SIGNOFF_ENV) signoff run $(G140_CONFIG) --only lock,design,bench --out build/signoff/ci_140

# Release 2.0 runs release 1.4's sources and bench, which check-140-sources
# runs, so its own CI step takes the lock and the design alone
check-compact-sources: $(G140_SOURCE)/design.json
	$(SIGNOFF_ENV) signoff run signoff/$(DESIGN)_compact.toml --only lock,design --out build/signoff/ci_compact

# The project's own harnesses at the grade's period, for the steps of 1.4.
# Scan shift keeps its own clock.
G140_SIM := DESIGN_JSON=$(G140_SOURCE)/design.json SIM_PERIOD_NS=$(G140_BENCH_PERIOD)
REPAIR_SIM = DESIGN_JSON=$(REPAIR_GRADED)/design.json SIM_PERIOD_NS=$(G140_BENCH_PERIOD)

# =============================================================================
# Release 2.0: layout
# =============================================================================

# The compact derivative of release 1.4: the same patched RTL, constraints
# and flow in a smaller outline, with the settings of flow/compact.mk in a
# build folder of its own. COMPACT_FLOORPLAN picks a floorplan of the trials.
COMPACT_WORK    ?= build/$(DESIGN)_compact
COMPACT_RESULTS := $(COMPACT_WORK)/results/ihp-sg13g2/$(DESIGN)/base
COMPACT_FLOW     = $(MAKE) --no-print-directory WORK=$(COMPACT_WORK) FLOW_SETTINGS=flow/compact.mk \
                     RTL_FILES="$(LP_RTL_FILES)"
COMPACT_PLACED  := $(COMPACT_WORK)/3_4_place_resized.def

# The spare slack table, from release 2.0's own trial layout
COMPACT_SPARE_SLACK := flow/compact_spare_slack.txt

.PHONY: $(addprefix compact-,$(LP_STAGES))

$(addprefix compact-,$(LP_STAGES)): compact-%: $(LP_SOURCE)/design.json $(COMPACT_WORK)/reach.txt \
    $(COMPACT_WORK)/spare_reach.txt
	$(COMPACT_FLOW) $*
	if [ -f $(COMPACT_RESULTS)/3_4_place_resized.odb ] && \
	   [ ! -f $(COMPACT_PLACED) -o $(COMPACT_RESULTS)/3_4_place_resized.odb -nt $(COMPACT_PLACED) ]; then \
	  $(call write_def,$(COMPACT_RESULTS)/3_4_place_resized.odb,$(COMPACT_PLACED)); \
	fi

$(COMPACT_WORK)/reach.txt: $(LPB_WORK)/reach.txt
	mkdir -p $(COMPACT_WORK)
	cp $< $@

COMPACT_REACH_INPUTS := $(subst $(G140_SPARE_SLACK),$(COMPACT_SPARE_SLACK),$(G140_REACH_INPUTS))

$(COMPACT_WORK)/spare_reach.stamp: $(WORK)/platform.done FORCE
	$(call stamp,$(COMPACT_REACH_INPUTS),$(G140_REACH_ENV))

$(COMPACT_WORK)/spare_reach.txt: $(COMPACT_WORK)/spare_reach.stamp
	$(call g140_bin_reach,$(COMPACT_SPARE_SLACK),$@,$(COMPACT_WORK)/spare_reach)

# A trial's worst setup slack at the slow corner and hold slack at the fast
# one on its global routes, in functional mode as sign-off times it
.PHONY: compact-grt-timing

compact-grt-timing: $(WORK)/platform.done
	$(SIGNOFF_ENV) ODB=$(COMPACT_RESULTS)/5_1_grt.odb LIB_FILES="$(CORNER_LIBS_slow_1p08V_125C)" \
	  SDC_FILES="$(G140_MODE_func)" LAYER_RC=flow/lpb_layer_rc.tcl CHECK=max \
	  $(LAYOUT_RUN) scripts/grt_timing.tcl > $(COMPACT_WORK)/grt_setup.log 2>&1 || { tail $(COMPACT_WORK)/grt_setup.log; false; }
	$(SIGNOFF_ENV) ODB=$(COMPACT_RESULTS)/5_1_grt.odb LIB_FILES="$(CORNER_LIBS_fast_1p32V_m40C)" \
	  SDC_FILES="$(G140_MODE_func)" LAYER_RC=flow/lpb_layer_rc.tcl CHECK=min \
	  $(LAYOUT_RUN) scripts/grt_timing.tcl > $(COMPACT_WORK)/grt_hold.log 2>&1 || { tail $(COMPACT_WORK)/grt_hold.log; false; }
	grep -h -A8 '^worst' $(COMPACT_WORK)/grt_setup.log $(COMPACT_WORK)/grt_hold.log

# The table comes from the sign-off run of a 2.0 trial layout, named by
# COMPACT_SLACK_SIGNOFF, with the margin and the left-out registers of 1.4
COMPACT_SLACK_SIGNOFF ?= build/signoff/$(DESIGN)_compact

.PHONY: compact-spare-slack

compact-spare-slack: $(WORK)/platform.done
	$(call g140_register_timing,$(COMPACT_SLACK_SIGNOFF),,$(COMPACT_WORK)/slack)
	$(PYTHON) scripts/register_slack.py table $(COMPACT_WORK)/slack/register_timing.tsv $(COMPACT_SPARE_SLACK) \
	  --target compact-spare-slack --margin $(SPARE_MARGIN) $(G140_LEAVE_OUT) \
	  --source "the sign-off run in $(COMPACT_SLACK_SIGNOFF)"

# =============================================================================
# Release 2.1: repaired sources
# =============================================================================

# The fourth RTL patch mends the receive and transmit faults at configuration
# changes and CLEAR, and its bench patch adds a test of each. Both apply after
# release 1.3's patches, which stay as released. The copy is graded to the
# 140 MHz period as 1.4's is, and its synthesized netlist is the reference of
# its equivalence check.
REPAIR_RTL_WORK  := build/repair
REPAIR_SOURCE    := $(REPAIR_RTL_WORK)/src
REPAIR_GRADED    := $(REPAIR_RTL_WORK)/graded
REPAIR_PATCHES   := $(LP_PATCHES) eco/rtl_2.1.patch eco/tb_2.1.patch
REPAIR_RTL_FILES  = $(addprefix $(REPAIR_SOURCE)/,$(RTL_FILES))

.PHONY: repair-source repair-graded check-repair-sources repair-bench-faults repair-bench-faults-case

$(REPAIR_RTL_WORK)/source.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*) $(REPAIR_PATCHES) design.json scripts/eco_source.sh,$(REPAIR_PATCHES))

$(REPAIR_SOURCE)/design.json: $(REPAIR_RTL_WORK)/source.stamp
	bash scripts/eco_source.sh $(REPAIR_SOURCE) $(REPAIR_PATCHES)

repair-source: $(REPAIR_SOURCE)/design.json

$(REPAIR_RTL_WORK)/graded.stamp: $(REPAIR_SOURCE)/design.json FORCE
	$(call stamp,$(REPAIR_RTL_WORK)/source.stamp $(REPAIR_SOURCE)/design.json scripts/grade_source.py,$(G140_BENCH_PERIOD) \
	  $(G140_PERIOD) $(G140_SDC))

$(REPAIR_GRADED)/design.json: $(REPAIR_RTL_WORK)/graded.stamp
	$(PYTHON) scripts/grade_source.py --source $(REPAIR_SOURCE) --target $(REPAIR_GRADED) --clock clk \
	  --period-ns $(G140_BENCH_PERIOD) --target-ns $(G140_PERIOD) --sdc $(G140_SDC)

repair-graded: $(REPAIR_GRADED)/design.json

REPAIR_CONFIG := signoff/$(DESIGN)_repair.toml

# =============================================================================
# Release 2.1: layout
# =============================================================================

# The repaired RTL laid out afresh by release 2.0's flow and settings, in 2.0's
# outline with its pin positions, with the settings of flow/repair.mk in a
# build folder of its own
REPAIR_WORK    := build/$(DESIGN)_repair
REPAIR_RESULTS := $(REPAIR_WORK)/results/ihp-sg13g2/$(DESIGN)/base
REPAIR_FLOW     = $(MAKE) --no-print-directory WORK=$(REPAIR_WORK) FLOW_SETTINGS=flow/repair.mk \
                    RTL_FILES="$(REPAIR_RTL_FILES)"
REPAIR_PLACED  := $(REPAIR_WORK)/3_4_place_resized.def

# The spare slack table, from release 2.1's own layout
REPAIR_SPARE_SLACK := flow/repair_spare_slack.txt

.PHONY: $(addprefix repair-,$(LP_STAGES))

$(addprefix repair-,$(LP_STAGES)): repair-%: $(REPAIR_SOURCE)/design.json $(REPAIR_GRADED)/design.json \
    $(REPAIR_WORK)/reach.txt $(REPAIR_WORK)/spare_reach.txt
	$(REPAIR_FLOW) $*
	if [ -f $(REPAIR_RESULTS)/3_4_place_resized.odb ] && \
	   [ ! -f $(REPAIR_PLACED) -o $(REPAIR_RESULTS)/3_4_place_resized.odb -nt $(REPAIR_PLACED) ]; then \
	  $(call write_def,$(REPAIR_RESULTS)/3_4_place_resized.odb,$(REPAIR_PLACED)); \
	fi

$(REPAIR_WORK)/reach.txt: $(LPB_WORK)/reach.txt
	mkdir -p $(REPAIR_WORK)
	cp $< $@

# Every clk budget of 2.1's table lies above the 0.40 ns cap of flow/g140.mk
# (the least is 0.533 ns), so the reach file also holds the caps' bins
REPAIR_REACH_INPUTS := $(subst $(G140_SPARE_SLACK),$(REPAIR_SPARE_SLACK),$(G140_REACH_INPUTS))
REPAIR_CAP_BINS     := 0.40 3.40

$(REPAIR_WORK)/spare_reach.stamp: $(WORK)/platform.done FORCE
	$(call stamp,$(REPAIR_REACH_INPUTS),$(G140_REACH_ENV) $(REPAIR_CAP_BINS))

$(REPAIR_WORK)/spare_reach.txt: $(REPAIR_WORK)/spare_reach.stamp
	$(call g140_bin_reach,$(REPAIR_SPARE_SLACK),$@,$(REPAIR_WORK)/spare_reach,$(REPAIR_CAP_BINS))

# The table comes from the sign-off run of a 2.1 layout, named by
# REPAIR_SLACK_SIGNOFF, with the margin and the left-out registers of 1.4
REPAIR_SLACK_SIGNOFF ?= build/signoff/$(DESIGN)_repair

.PHONY: repair-spare-slack

repair-spare-slack: $(WORK)/platform.done
	$(call g140_register_timing,$(REPAIR_SLACK_SIGNOFF),,$(REPAIR_WORK)/slack)
	$(PYTHON) scripts/register_slack.py table $(REPAIR_WORK)/slack/register_timing.tsv $(REPAIR_SPARE_SLACK) \
	  --target repair-spare-slack --margin $(SPARE_MARGIN) $(G140_LEAVE_OUT) \
	  --source "the sign-off run in $(REPAIR_SLACK_SIGNOFF)"

# =============================================================================
# Release 2.1: tests of the repair
# =============================================================================

# Each test that the 2.1 bench adds must fail on release 2.0's RTL, which has
# the faults, with its own check name in the run that holds it. The copy is
# 2.0's sources with the 2.1 bench patch alone.
REPAIR_FAULT_SOURCE := $(REPAIR_RTL_WORK)/faulty
REPAIR_FAULT_CHECKS := clear_fail_record:byte_errors tx_config_change:dphy_frame tx_phy_gap:cphy_frame \
                       rx_enable_change:skew

$(REPAIR_FAULT_SOURCE)/design.json: $(REPAIR_RTL_WORK)/source.stamp
	bash scripts/eco_source.sh $(REPAIR_FAULT_SOURCE) $(LP_PATCHES) eco/tb_2.1.patch

repair-bench-faults: $(REPAIR_FAULT_SOURCE)/design.json
	DESIGN_JSON=$(REPAIR_FAULT_SOURCE)/design.json SIM_PERIOD_NS=$(G140_BENCH_PERIOD) \
	  BENCH_DIR=$(REPAIR_RTL_WORK)/fault_runs bash scripts/bench_faults.sh $(REPAIR_FAULT_CHECKS)

# On the repaired sources every such run passes, so the same check must fail
# there with each test reported as not caught
REPAIR_FAULT_COUNT := $(words $(REPAIR_FAULT_CHECKS))

repair-bench-faults-case: $(REPAIR_SOURCE)/design.json
	@mkdir -p $(REPAIR_RTL_WORK)
	@if DESIGN_JSON=$(REPAIR_SOURCE)/design.json SIM_PERIOD_NS=$(G140_BENCH_PERIOD) \
	    BENCH_DIR=$(REPAIR_RTL_WORK)/case_runs bash scripts/bench_faults.sh $(REPAIR_FAULT_CHECKS) \
	    > $(REPAIR_RTL_WORK)/case.log 2>&1; then \
	  echo "bench_faults_mended: passed as caught"; exit 1; \
	fi
	@grep -q "^0 of $(REPAIR_FAULT_COUNT) checks caught, $(REPAIR_FAULT_COUNT) not caught, 0 errors" \
	    $(REPAIR_RTL_WORK)/case.log || \
	  { echo "bench_faults_mended: failed, but not with every test uncaught, see $(REPAIR_RTL_WORK)/case.log"; exit 1; }
	@echo "bench_faults_mended: every test reported as not caught, as expected"

# =============================================================================
# Release 2.2: repaired sources
# =============================================================================

# The fifth RTL patch mends the receive faults with several bursts in flight,
# the RX_EN decision of each burst and the deadline of each burst in the
# deskew, and its bench patch adds a test of each. Both apply after release
# 2.1's patches, which stay as released. The copy is graded to the 140 MHz
# period as 2.1's is.
RECEIVE_RTL_WORK  := build/receive
RECEIVE_SOURCE    := $(RECEIVE_RTL_WORK)/src
RECEIVE_GRADED    := $(RECEIVE_RTL_WORK)/graded
RECEIVE_PATCHES   := $(REPAIR_PATCHES) eco/rtl_2.2.patch eco/tb_2.2.patch
RECEIVE_RTL_FILES  = $(addprefix $(RECEIVE_SOURCE)/,$(RTL_FILES))

.PHONY: receive-source receive-graded check-receive-sources receive-bench-faults receive-bench-faults-case

$(RECEIVE_RTL_WORK)/source.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*) $(RECEIVE_PATCHES) design.json scripts/eco_source.sh,$(RECEIVE_PATCHES))

$(RECEIVE_SOURCE)/design.json: $(RECEIVE_RTL_WORK)/source.stamp
	bash scripts/eco_source.sh $(RECEIVE_SOURCE) $(RECEIVE_PATCHES)

receive-source: $(RECEIVE_SOURCE)/design.json

$(RECEIVE_RTL_WORK)/graded.stamp: $(RECEIVE_SOURCE)/design.json FORCE
	$(call stamp,$(RECEIVE_RTL_WORK)/source.stamp $(RECEIVE_SOURCE)/design.json scripts/grade_source.py,$(G140_BENCH_PERIOD) \
	  $(G140_PERIOD) $(G140_SDC))

$(RECEIVE_GRADED)/design.json: $(RECEIVE_RTL_WORK)/graded.stamp
	$(PYTHON) scripts/grade_source.py --source $(RECEIVE_SOURCE) --target $(RECEIVE_GRADED) --clock clk \
	  --period-ns $(G140_BENCH_PERIOD) --target-ns $(G140_PERIOD) --sdc $(G140_SDC)

receive-graded: $(RECEIVE_GRADED)/design.json

RECEIVE_CONFIG := signoff/$(DESIGN)_receive.toml
RECEIVE_SIM     = DESIGN_JSON=$(RECEIVE_GRADED)/design.json SIM_PERIOD_NS=$(G140_BENCH_PERIOD)

# =============================================================================
# Release 2.2: layout
# =============================================================================

# The repaired RTL laid out afresh by release 2.1's flow and settings, in 2.0's
# outline with its pin positions, with the settings of flow/receive.mk in a
# build folder of its own
RECEIVE_WORK    := build/$(DESIGN)_receive
RECEIVE_RESULTS := $(RECEIVE_WORK)/results/ihp-sg13g2/$(DESIGN)/base
RECEIVE_FLOW     = $(MAKE) --no-print-directory WORK=$(RECEIVE_WORK) FLOW_SETTINGS=flow/receive.mk \
                     RTL_FILES="$(RECEIVE_RTL_FILES)"
RECEIVE_PLACED  := $(RECEIVE_WORK)/3_4_place_resized.def

# The spare slack table, from release 2.2's own layout
RECEIVE_SPARE_SLACK := flow/receive_spare_slack.txt

.PHONY: $(addprefix receive-,$(LP_STAGES))

$(addprefix receive-,$(LP_STAGES)): receive-%: $(RECEIVE_SOURCE)/design.json $(RECEIVE_GRADED)/design.json \
    $(RECEIVE_WORK)/reach.txt $(RECEIVE_WORK)/spare_reach.txt
	$(RECEIVE_FLOW) $*
	if [ -f $(RECEIVE_RESULTS)/3_4_place_resized.odb ] && \
	   [ ! -f $(RECEIVE_PLACED) -o $(RECEIVE_RESULTS)/3_4_place_resized.odb -nt $(RECEIVE_PLACED) ]; then \
	  $(call write_def,$(RECEIVE_RESULTS)/3_4_place_resized.odb,$(RECEIVE_PLACED)); \
	fi

$(RECEIVE_WORK)/reach.txt: $(LPB_WORK)/reach.txt
	mkdir -p $(RECEIVE_WORK)
	cp $< $@

# The reach file holds the caps' bins beside the table's own, as 2.1's does
RECEIVE_REACH_INPUTS := $(subst $(G140_SPARE_SLACK),$(RECEIVE_SPARE_SLACK),$(G140_REACH_INPUTS))

$(RECEIVE_WORK)/spare_reach.stamp: $(WORK)/platform.done FORCE
	$(call stamp,$(RECEIVE_REACH_INPUTS),$(G140_REACH_ENV) $(REPAIR_CAP_BINS))

$(RECEIVE_WORK)/spare_reach.txt: $(RECEIVE_WORK)/spare_reach.stamp
	$(call g140_bin_reach,$(RECEIVE_SPARE_SLACK),$@,$(RECEIVE_WORK)/spare_reach,$(REPAIR_CAP_BINS))

# The table comes from the sign-off run of a 2.2 layout, named by
# RECEIVE_SLACK_SIGNOFF, with the margin and the left-out registers of 1.4
RECEIVE_SLACK_SIGNOFF ?= build/signoff/$(DESIGN)_receive

.PHONY: receive-spare-slack

receive-spare-slack: $(WORK)/platform.done
	$(call g140_register_timing,$(RECEIVE_SLACK_SIGNOFF),,$(RECEIVE_WORK)/slack)
	$(PYTHON) scripts/register_slack.py table $(RECEIVE_WORK)/slack/register_timing.tsv $(RECEIVE_SPARE_SLACK) \
	  --target receive-spare-slack --margin $(SPARE_MARGIN) $(G140_LEAVE_OUT) \
	  --source "the sign-off run in $(RECEIVE_SLACK_SIGNOFF)"

# =============================================================================
# Release 2.2: tests of the repair
# =============================================================================

# Each test that the 2.2 bench adds must fail on release 2.1's RTL, which has
# the faults, with its own check name in the run that holds it. The copy is
# 2.1's sources with the 2.2 bench patch alone.
RECEIVE_FAULT_SOURCE := $(RECEIVE_RTL_WORK)/faulty
RECEIVE_FAULT_CHECKS := rx_enable_bursts:skew burst_deadline:errors
RECEIVE_FAULT_COUNT  := $(words $(RECEIVE_FAULT_CHECKS))

$(RECEIVE_FAULT_SOURCE)/design.json: $(RECEIVE_RTL_WORK)/source.stamp
	bash scripts/eco_source.sh $(RECEIVE_FAULT_SOURCE) $(REPAIR_PATCHES) eco/tb_2.2.patch

receive-bench-faults: $(RECEIVE_FAULT_SOURCE)/design.json
	DESIGN_JSON=$(RECEIVE_FAULT_SOURCE)/design.json SIM_PERIOD_NS=$(G140_BENCH_PERIOD) \
	  BENCH_DIR=$(RECEIVE_RTL_WORK)/fault_runs bash scripts/bench_faults.sh $(RECEIVE_FAULT_CHECKS)

# On the repaired sources every such run passes, so the same check must fail
# there with each test reported as not caught
receive-bench-faults-case: $(RECEIVE_SOURCE)/design.json
	@mkdir -p $(RECEIVE_RTL_WORK)
	@if DESIGN_JSON=$(RECEIVE_SOURCE)/design.json SIM_PERIOD_NS=$(G140_BENCH_PERIOD) \
	    BENCH_DIR=$(RECEIVE_RTL_WORK)/case_runs bash scripts/bench_faults.sh $(RECEIVE_FAULT_CHECKS) \
	    > $(RECEIVE_RTL_WORK)/case.log 2>&1; then \
	  echo "bench_faults_mended: passed as caught"; exit 1; \
	fi
	@grep -q "^0 of $(RECEIVE_FAULT_COUNT) checks caught, $(RECEIVE_FAULT_COUNT) not caught, 0 errors" \
	    $(RECEIVE_RTL_WORK)/case.log || \
	  { echo "bench_faults_mended: failed, but not with every test uncaught, see $(RECEIVE_RTL_WORK)/case.log"; exit 1; }
	@echo "bench_faults_mended: every test reported as not caught, as expected"

# =============================================================================
# Release 2.3: repaired sources
# =============================================================================

# The sixth RTL patch moves the RX_EN decision from the capture into the
# deskew, which keeps it in each burst's record, and its bench patch adds a
# test of each case in which 2.2's capture numbered lane bursts apart from
# the deskew. Both apply after release 2.2's patches, which stay as released.
# The copy is graded to the 140 MHz period as 2.2's is.
DECISION_RTL_WORK  := build/decision
DECISION_SOURCE    := $(DECISION_RTL_WORK)/src
DECISION_GRADED    := $(DECISION_RTL_WORK)/graded
DECISION_PATCHES   := $(RECEIVE_PATCHES) eco/rtl_2.3.patch eco/tb_2.3.patch
DECISION_RTL_FILES  = $(addprefix $(DECISION_SOURCE)/,$(RTL_FILES))

.PHONY: decision-source decision-graded check-decision-sources decision-bench-faults decision-bench-faults-case

$(DECISION_RTL_WORK)/source.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*) $(DECISION_PATCHES) design.json scripts/eco_source.sh,$(DECISION_PATCHES))

$(DECISION_SOURCE)/design.json: $(DECISION_RTL_WORK)/source.stamp
	bash scripts/eco_source.sh $(DECISION_SOURCE) $(DECISION_PATCHES)

decision-source: $(DECISION_SOURCE)/design.json

$(DECISION_RTL_WORK)/graded.stamp: $(DECISION_SOURCE)/design.json FORCE
	$(call stamp,$(DECISION_RTL_WORK)/source.stamp $(DECISION_SOURCE)/design.json scripts/grade_source.py,$(G140_BENCH_PERIOD) \
	  $(G140_PERIOD) $(G140_SDC))

$(DECISION_GRADED)/design.json: $(DECISION_RTL_WORK)/graded.stamp
	$(PYTHON) scripts/grade_source.py --source $(DECISION_SOURCE) --target $(DECISION_GRADED) --clock clk \
	  --period-ns $(G140_BENCH_PERIOD) --target-ns $(G140_PERIOD) --sdc $(G140_SDC)

decision-graded: $(DECISION_GRADED)/design.json

DECISION_CONFIG := signoff/$(DESIGN)_decision.toml
DECISION_SIM     = DESIGN_JSON=$(DECISION_GRADED)/design.json SIM_PERIOD_NS=$(G140_BENCH_PERIOD)

# =============================================================================
# Release 2.3: layout
# =============================================================================

# The repaired RTL laid out afresh by release 2.2's flow and settings, in 2.0's
# outline with its pin positions, with the settings of flow/decision.mk in a
# build folder of its own
DECISION_WORK    := build/$(DESIGN)_decision
DECISION_RESULTS := $(DECISION_WORK)/results/ihp-sg13g2/$(DESIGN)/base
DECISION_FLOW     = $(MAKE) --no-print-directory WORK=$(DECISION_WORK) FLOW_SETTINGS=flow/decision.mk \
                      RTL_FILES="$(DECISION_RTL_FILES)"
DECISION_PLACED  := $(DECISION_WORK)/3_4_place_resized.def

# The spare slack table, from release 2.3's own trial layout
DECISION_SPARE_SLACK := flow/decision_spare_slack.txt

.PHONY: $(addprefix decision-,$(LP_STAGES))

$(addprefix decision-,$(LP_STAGES)): decision-%: $(DECISION_SOURCE)/design.json $(DECISION_GRADED)/design.json \
    $(DECISION_WORK)/reach.txt $(DECISION_WORK)/spare_reach.txt
	$(DECISION_FLOW) $*
	if [ -f $(DECISION_RESULTS)/3_4_place_resized.odb ] && \
	   [ ! -f $(DECISION_PLACED) -o $(DECISION_RESULTS)/3_4_place_resized.odb -nt $(DECISION_PLACED) ]; then \
	  $(call write_def,$(DECISION_RESULTS)/3_4_place_resized.odb,$(DECISION_PLACED)); \
	fi

$(DECISION_WORK)/reach.txt: $(LPB_WORK)/reach.txt
	mkdir -p $(DECISION_WORK)
	cp $< $@

# The reach file holds the caps' bins beside the table's own, as 2.2's does
DECISION_REACH_INPUTS := $(subst $(G140_SPARE_SLACK),$(DECISION_SPARE_SLACK),$(G140_REACH_INPUTS))

$(DECISION_WORK)/spare_reach.stamp: $(WORK)/platform.done FORCE
	$(call stamp,$(DECISION_REACH_INPUTS),$(G140_REACH_ENV) $(REPAIR_CAP_BINS))

$(DECISION_WORK)/spare_reach.txt: $(DECISION_WORK)/spare_reach.stamp
	$(call g140_bin_reach,$(DECISION_SPARE_SLACK),$@,$(DECISION_WORK)/spare_reach,$(REPAIR_CAP_BINS))

# The table comes from the sign-off run of a 2.3 layout, named by
# DECISION_SLACK_SIGNOFF, with the margin and the left-out registers of 1.4
DECISION_SLACK_SIGNOFF ?= build/signoff/$(DESIGN)_decision

.PHONY: decision-spare-slack

decision-spare-slack: $(WORK)/platform.done
	$(call g140_register_timing,$(DECISION_SLACK_SIGNOFF),,$(DECISION_WORK)/slack)
	$(PYTHON) scripts/register_slack.py table $(DECISION_WORK)/slack/register_timing.tsv $(DECISION_SPARE_SLACK) \
	  --target decision-spare-slack --margin $(SPARE_MARGIN) $(G140_LEAVE_OUT) \
	  --source "the sign-off run in $(DECISION_SLACK_SIGNOFF)"

# =============================================================================
# Release 2.3: tests of the repair
# =============================================================================

# Each test that the 2.3 bench adds must fail on release 2.2's RTL, which has
# the faults, with its own check name in the run that holds it. The copy is
# 2.2's sources with the 2.3 bench patch alone.
DECISION_FAULT_SOURCE := $(DECISION_RTL_WORK)/faulty
DECISION_FAULT_CHECKS := rx_enable_restart:skew rx_enable_deadline:skew rx_enable_drop:errors code_error_decision:errors
DECISION_FAULT_COUNT  := $(words $(DECISION_FAULT_CHECKS))

$(DECISION_FAULT_SOURCE)/design.json: $(DECISION_RTL_WORK)/source.stamp
	bash scripts/eco_source.sh $(DECISION_FAULT_SOURCE) $(RECEIVE_PATCHES) eco/tb_2.3.patch

decision-bench-faults: $(DECISION_FAULT_SOURCE)/design.json
	DESIGN_JSON=$(DECISION_FAULT_SOURCE)/design.json SIM_PERIOD_NS=$(G140_BENCH_PERIOD) \
	  BENCH_DIR=$(DECISION_RTL_WORK)/fault_runs bash scripts/bench_faults.sh $(DECISION_FAULT_CHECKS)

# On the repaired sources every such run passes, so the same check must fail
# there with each test reported as not caught
decision-bench-faults-case: $(DECISION_SOURCE)/design.json
	@mkdir -p $(DECISION_RTL_WORK)
	@if DESIGN_JSON=$(DECISION_SOURCE)/design.json SIM_PERIOD_NS=$(G140_BENCH_PERIOD) \
	    BENCH_DIR=$(DECISION_RTL_WORK)/case_runs bash scripts/bench_faults.sh $(DECISION_FAULT_CHECKS) \
	    > $(DECISION_RTL_WORK)/case.log 2>&1; then \
	  echo "bench_faults_mended: passed as caught"; exit 1; \
	fi
	@grep -q "^0 of $(DECISION_FAULT_COUNT) checks caught, $(DECISION_FAULT_COUNT) not caught, 0 errors" \
	    $(DECISION_RTL_WORK)/case.log || \
	  { echo "bench_faults_mended: failed, but not with every test uncaught, see $(DECISION_RTL_WORK)/case.log"; exit 1; }
	@echo "bench_faults_mended: every test reported as not caught, as expected"

# =============================================================================
# Hand-off views
# =============================================================================

# The views come from the final database and from the sign-off run on it,
# whose folder SIGNOFF_DIR names: the GDS, abstract, pin order, netlists and
# SPEF, flat constraints and a Liberty model for each mode and corner, and the
# workload power at each corner. They are release 2.3's, from its own
# layout, unless RELEASE names 1.0, 1.1, 1.2, 1.3, 1.3.1, 1.4, 2.0, 2.1 or
# 2.2. The 1.2 base is no release of its own, since its change is in the 1.2
# views.
RELEASE ?= 2.3

ifeq ($(RELEASE),1.0)
SIGNOFF_DIR    ?= build/signoff/$(DESIGN)
VIEWS          ?= $(WORK)/views
else ifeq ($(RELEASE),1.1)
SIGNOFF_DIR    ?= build/signoff/$(DESIGN)_eco
VIEWS          ?= $(ECO_FINAL)/views
VIEW_ODB       ?= $(ECO_RESULTS)/6_final.odb
VIEW_DEF       ?= $(ECO_FINAL)/6_final.def
VIEW_FINAL_GDS ?= $(ECO_FINAL)/6_final.gds
else ifeq ($(RELEASE),1.2)
SIGNOFF_DIR    ?= build/signoff/$(DESIGN)_metal
VIEWS          ?= $(METAL_WORK)/views
VIEW_ODB       ?= $(METAL_RESULTS)/6_final.odb
VIEW_DEF       ?= $(METAL_WORK)/6_final.def
VIEW_FINAL_GDS ?= $(METAL_WORK)/6_final.gds
else ifeq ($(RELEASE),1.3)
SIGNOFF_DIR    ?= build/signoff/$(DESIGN)_lp
VIEWS          ?= $(LP_WORK)/views
VIEW_ODB       ?= $(LP_RESULTS)/6_final.odb
VIEW_DEF       ?= $(LP_WORK)/6_final.def
VIEW_FINAL_GDS ?= $(LP_WORK)/6_final.gds
else ifeq ($(RELEASE),1.3.1)
SIGNOFF_DIR    ?= build/signoff/$(DESIGN)_lpb
VIEWS          ?= $(LPB_WORK)/views
VIEW_ODB       ?= $(LPB_RESULTS)/6_final.odb
VIEW_DEF       ?= $(LPB_WORK)/6_final.def
VIEW_FINAL_GDS ?= $(LPB_WORK)/6_final.gds
else ifeq ($(RELEASE),1.4)
SIGNOFF_DIR    ?= build/signoff/$(DESIGN)_140
VIEWS          ?= $(G140_WORK)/views
VIEW_ODB       ?= $(G140_RESULTS)/6_final.odb
VIEW_DEF       ?= $(G140_WORK)/6_final.def
VIEW_FINAL_GDS ?= $(G140_WORK)/6_final.gds
VIEW_SDC_func  ?= constraints/csi2_pec_140.sdc $(FLOW_SCAN_SDC)
VIEW_SDC_shift ?= constraints/csi2_pec_140_shift.sdc $(FLOW_SCAN_SDC)
else ifeq ($(RELEASE),2.0)
SIGNOFF_DIR    ?= build/signoff/$(DESIGN)_compact
VIEWS          ?= $(COMPACT_WORK)/views
VIEW_ODB       ?= $(COMPACT_RESULTS)/6_final.odb
VIEW_DEF       ?= $(COMPACT_WORK)/6_final.def
VIEW_FINAL_GDS ?= $(COMPACT_WORK)/6_final.gds
VIEW_SDC_func  ?= constraints/csi2_pec_140.sdc $(FLOW_SCAN_SDC)
VIEW_SDC_shift ?= constraints/csi2_pec_140_shift.sdc $(FLOW_SCAN_SDC)
else ifeq ($(RELEASE),2.1)
SIGNOFF_DIR    ?= build/signoff/$(DESIGN)_repair
VIEWS          ?= $(REPAIR_WORK)/views
VIEW_ODB       ?= $(REPAIR_RESULTS)/6_final.odb
VIEW_DEF       ?= $(REPAIR_WORK)/6_final.def
VIEW_FINAL_GDS ?= $(REPAIR_WORK)/6_final.gds
VIEW_SDC_func  ?= constraints/csi2_pec_140.sdc $(FLOW_SCAN_SDC)
VIEW_SDC_shift ?= constraints/csi2_pec_140_shift.sdc $(FLOW_SCAN_SDC)
else ifeq ($(RELEASE),2.2)
SIGNOFF_DIR    ?= build/signoff/$(DESIGN)_receive
VIEWS          ?= $(RECEIVE_WORK)/views
VIEW_ODB       ?= $(RECEIVE_RESULTS)/6_final.odb
VIEW_DEF       ?= $(RECEIVE_WORK)/6_final.def
VIEW_FINAL_GDS ?= $(RECEIVE_WORK)/6_final.gds
VIEW_SDC_func  ?= constraints/csi2_pec_140.sdc $(FLOW_SCAN_SDC)
VIEW_SDC_shift ?= constraints/csi2_pec_140_shift.sdc $(FLOW_SCAN_SDC)
else
SIGNOFF_DIR    ?= build/signoff/$(DESIGN)_decision
VIEWS          ?= $(DECISION_WORK)/views
VIEW_ODB       ?= $(DECISION_RESULTS)/6_final.odb
VIEW_DEF       ?= $(DECISION_WORK)/6_final.def
VIEW_FINAL_GDS ?= $(DECISION_WORK)/6_final.gds
VIEW_SDC_func  ?= constraints/csi2_pec_140.sdc $(FLOW_SCAN_SDC)
VIEW_SDC_shift ?= constraints/csi2_pec_140_shift.sdc $(FLOW_SCAN_SDC)
endif
VIEW_CHECKS  := $(VIEWS)/checks
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func shift
STA_RUN      := sta -no_init -no_splash -exit

# The layout that the views come from, this build's final database unless
# named, so that the views and their checks can follow another database (an
# ECO's, with its own SIGNOFF_DIR and VIEWS)
VIEW_ODB       ?= $(RESULTS)/6_final.odb
VIEW_DEF       ?= $(WORK)/6_final.def
VIEW_FINAL_GDS ?= $(WORK)/6_final.gds

# The constraints are resolved and timed in OpenROAD, because the sign-off
# helper behind the port budgets picks other reference registers in the layout
# tool's timer, and OpenSTA alone cannot tell the SRAMs from the registers.
VIEW_STA_RUN := openroad -no_init -no_splash -threads 1 -exit

# The views are read as sign-off reads them, so the flow's setting that leaves
# the test ports free is taken out of the environment.
VIEW_ENV := env -u FLOW_TEST_PORTS_FREE

# Cell and SRAM Liberty of each corner. The SRAM has no -40 C view, so the
# fast corner takes its -55 C one.
VIEW_LIBS_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
VIEW_LIBS_typ_1p20V_25C   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
VIEW_LIBS_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Constraint files of each mode, in the order sign-off reads them
VIEW_SDC_func  ?= $(SDC_FILE) $(FLOW_SCAN_SDC)
VIEW_SDC_shift ?= constraints/csi2_pec_shift.sdc $(FLOW_SCAN_SDC)

VIEW_GDS      := $(VIEWS)/$(DESIGN).gds
VIEW_LEF      := $(VIEWS)/$(DESIGN).lef
VIEW_NETLIST  := $(VIEWS)/$(DESIGN).v
VIEW_PHYSICAL := $(VIEWS)/$(DESIGN)_physical.v
VIEW_ORDER    := $(VIEWS)/$(DESIGN)_pin_order.txt
VIEW_SPEF     := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_PAIRS    := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
VIEW_SDC      := $(foreach pair,$(VIEW_PAIRS),$(VIEWS)/$(DESIGN)_$(pair).sdc)
VIEW_LIBERTY  := $(foreach pair,$(VIEW_PAIRS),$(VIEWS)/$(DESIGN)_$(pair).lib)
VIEW_FILES    := $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL) $(VIEW_ORDER) $(VIEW_SPEF) \
                 $(VIEW_SDC) $(VIEW_LIBERTY)
VIEW_TIMED    := $(foreach pair,$(VIEW_PAIRS),$(VIEW_CHECKS)/$(pair)_flat.tsv)
VIEW_POWER    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/power_$(corner).tsv)

# Layout views
$(VIEW_GDS): $(VIEW_FINAL_GDS)
	mkdir -p $(dir $@)
	cp $< $@

$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL) &: $(VIEW_FINAL_GDS) scripts/write_abstract.tcl
	mkdir -p $(VIEWS)/logs
	ODB=$(VIEW_ODB) LEF=$(VIEW_LEF) NETLIST=$(VIEW_NETLIST) PHYSICAL_NETLIST=$(VIEW_PHYSICAL) \
	  $(LAYOUT_RUN) scripts/write_abstract.tcl 2>&1 | tee $(VIEWS)/logs/abstract.log || \
	  { rm -f $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL); false; }

$(VIEW_ORDER): $(PIN_ORDER_DOC) scripts/write_pin_order.tcl scripts/pin_order.tcl
	mkdir -p $(dir $@)
	tclsh scripts/write_pin_order.tcl $(PIN_ORDER_DOC) $(DESIGN) $@

# Parasitics of the sign-off extraction, copied as they are
$(VIEWS)/$(DESIGN)_%.spef: $(SIGNOFF_DIR)/parasitics/%.spef $(VIEW_FINAL_GDS)
	mkdir -p $(dir $@)
	cp $< $@

# The extraction and the workload activity come from a whole sign-off run on
# the same layout, which make signoff makes
$(SIGNOFF_DIR)/parasitics/%.spef:
	@echo "views: $@ is missing; run make signoff on this layout first"
	@false

$(SIGNOFF_DIR)/activity/activity.tcl:
	@echo "views: $@ is missing; run make signoff on this layout first"
	@false

# Flat constraints, with the project's own figures for their check, and the
# timing model, for one mode and corner. Each model is written in a session
# of its own, with only its corner's libraries loaded. A failed step removes
# what it wrote, so that the next run does not take it as done.
define view_mode_corner
$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc $(VIEW_CHECKS)/$(1)_$(2)_project.tsv &: $(VIEW_PHYSICAL) \
    $(VIEWS)/$(DESIGN)_$(2).spef $(VIEW_SDC_$(1)) scripts/write_flat_sdc.tcl scripts/sdc_timing.tcl
	mkdir -p $(VIEW_CHECKS) $(VIEWS)/logs
	$(VIEW_ENV) DESIGN=$(DESIGN) MODE=$(1) CORNER=$(2) SDC_FILES="$(VIEW_SDC_$(1))" LEF_FILES="$(SYNTH_LEFS)" \
	  LIB_FILES="$(VIEW_LIBS_$(2))" NETLIST=$(VIEW_PHYSICAL) SPEF=$(VIEWS)/$(DESIGN)_$(2).spef \
	  OUTPUT=$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc RESULT=$(VIEW_CHECKS)/$(1)_$(2)_project.tsv \
	  EFFECTIVE=$(VIEW_CHECKS)/$(1)_$(2)_project.sdc \
	  $(VIEW_STA_RUN) scripts/write_flat_sdc.tcl 2>&1 | tee $(VIEWS)/logs/sdc_$(1)_$(2).log || \
	  { rm -f $(VIEWS)/$(DESIGN)_$(1)_$(2).sdc $(VIEW_CHECKS)/$(1)_$(2)_project.*; false; }

$(VIEWS)/$(DESIGN)_$(1)_$(2).lib: $(VIEW_FINAL_GDS) $(VIEWS)/$(DESIGN)_$(1)_$(2).sdc \
    $(VIEWS)/$(DESIGN)_$(2).spef scripts/write_timing_view.tcl
	mkdir -p $(VIEWS)/model $(VIEWS)/logs
	NUM_CORES=1 ODB=$(VIEW_ODB) LIB_FILES="$(VIEW_LIBS_$(2))" SPEF=$(VIEWS)/$(DESIGN)_$(2).spef \
	  SDC=$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc LIBERTY=$(VIEWS)/model/$(DESIGN)_$(1)_$(2).lib \
	  $(LAYOUT_RUN) scripts/write_timing_view.tcl 2>&1 | tee $(VIEWS)/logs/timing_$(1)_$(2).log
	cp $(VIEWS)/model/$(DESIGN)_$(1)_$(2).lib $$@

$(VIEW_CHECKS)/$(1)_$(2)_flat.tsv: $(VIEWS)/$(DESIGN)_$(1)_$(2).sdc $(VIEW_PHYSICAL) \
    $(VIEWS)/$(DESIGN)_$(2).spef scripts/time_flat_sdc.tcl scripts/sdc_timing.tcl
	$(VIEW_ENV) DESIGN=$(DESIGN) SDC_FILES=$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc LEF_FILES="$(SYNTH_LEFS)" \
	  LIB_FILES="$(VIEW_LIBS_$(2))" NETLIST=$(VIEW_PHYSICAL) SPEF=$(VIEWS)/$(DESIGN)_$(2).spef \
	  RESULT=$$@ EFFECTIVE=$(VIEW_CHECKS)/$(1)_$(2)_flat.sdc \
	  $(VIEW_STA_RUN) scripts/time_flat_sdc.tcl 2>&1 | tee $(VIEWS)/logs/check_sdc_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_mode_corner,$(mode),$(corner)))))

# Workload power at each corner, from the sign-off run's activity
$(VIEW_CHECKS)/power_%.tsv: $(VIEW_PHYSICAL) $(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/$(DESIGN)_func_%.sdc \
    $(SIGNOFF_DIR)/activity/activity.tcl scripts/power_by_corner.tcl
	mkdir -p $(VIEW_CHECKS) $(VIEWS)/logs
	DESIGN=$(DESIGN) CORNER=$* LIB_FILES="$(VIEW_LIBS_$*)" NETLIST=$(VIEW_PHYSICAL) SPEF=$(VIEWS)/$(DESIGN)_$*.spef \
	  SDC=$(VIEWS)/$(DESIGN)_func_$*.sdc ACTIVITY=$(SIGNOFF_DIR)/activity/activity.tcl RESULT=$@ \
	  $(STA_RUN) scripts/power_by_corner.tcl 2>&1 | tee $(VIEWS)/logs/power_$*.log

# =============================================================================
# Checks of the views
# =============================================================================

VIEW_STEPS := check-view-abstract check-view-pin-order check-view-gds check-view-netlist check-view-liberty \
              check-view-arcs check-view-sdc view-power

.PHONY: $(VIEW_STEPS)

# Each view against the final database. Every check runs, also after a failed
# one, and the target fails if any did. The checks take no prerequisites, so
# that they judge what this target built and never start the layout flow.
views: $(VIEW_FILES) $(VIEW_TIMED) $(VIEW_POWER)
	@failed=0; \
	for step in $(VIEW_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "=== $$step: PASS"; \
	  else \
	    echo "=== $$step: FAIL"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(VIEW_STEPS)) view checks failed"; \
	[ $$failed -eq 0 ]

VIEW_CHECK_ENV = DESIGN=$(DESIGN) DEF=$(VIEW_DEF) LEF_FILES="$(SYNTH_LEFS)" ABSTRACT=$(VIEW_LEF)

check-view-abstract:
	mkdir -p $(VIEWS)/logs
	$(VIEW_CHECK_ENV) $(LAYOUT_RUN) scripts/check_abstract.tcl 2>&1 | tee $(VIEWS)/logs/check_abstract.log

check-view-pin-order:
	$(PYTHON) scripts/check_pin_order.py $(VIEW_LEF) $(VIEW_ORDER) --layer south=$(PIN_LAYER_SOUTH_NORTH) \
	  --layer north=$(PIN_LAYER_SOUTH_NORTH) --layer west=$(PIN_LAYER_WEST) 2>&1 | tee $(VIEWS)/logs/check_pin_order.log

check-view-gds:
	$(PYTHON_EXE) scripts/check_gds_view.py $(VIEW_GDS) --final $(VIEW_FINAL_GDS) --abstract $(VIEW_LEF) \
	  --layer-map $(LAYER_MAP) --design $(DESIGN) --macro $(SRAM) --macros 8 --signoff $(SIGNOFF_DIR)/report.json \
	  2>&1 | tee $(VIEWS)/logs/check_gds.log
	$(PYTHON_EXE) scripts/check_topmetal2.py $(VIEW_GDS) $(LAYER_MAP) 2>&1 | tee -a $(VIEWS)/logs/check_gds.log

check-view-netlist:
	$(PYTHON) scripts/check_netlist_spef.py --def $(VIEW_DEF) --design $(DESIGN) --netlist $(VIEW_NETLIST) \
	  --physical-netlist $(VIEW_PHYSICAL) --lef $(wordlist 2,99,$(SYNTH_LEFS)) \
	  --ties $(firstword $(TIE_HIGH_CELL)) $(firstword $(TIE_LOW_CELL)) --signoff $(SIGNOFF_DIR) \
	  --spef $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS)/$(DESIGN)_$(corner).spef) \
	  2>&1 | tee $(VIEWS)/logs/check_netlist.log

check-view-liberty:
	@failed=0; \
	for mode in $(VIEW_MODES); do \
	  $(VIEW_CHECK_ENV) MODE=$$mode CORNERS="$(VIEW_CORNERS)" CHECK_DIR=$(VIEW_CHECKS)/liberty_$$mode \
	    LIBERTY_FILES="$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$${mode}_$(corner).lib)" \
	    $(STA_RUN) scripts/check_timing_views.tcl 2>&1 | tee $(VIEWS)/logs/check_liberty_$$mode.log || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# Input setup and hold and clock-to-output of each timing view against the
# block's own timing of the same ports, from the view's constraints and SPEF
# on the final database. Two sessions for each mode and corner, the block's
# with only that corner's libraries loaded.
define view_arcs
	$(VIEW_ENV) DESIGN=$(DESIGN) MODE=$(1) CORNER=$(2) SIDE=block ODB=$(VIEW_ODB) LIB_FILES="$(VIEW_LIBS_$(2))" \
	  SPEF=$(VIEWS)/$(DESIGN)_$(2).spef SDC=$(VIEWS)/model/$(DESIGN)_$(1)_$(2).lib.sdc \
	  FIGURES=$(VIEW_CHECKS)/arcs/$(1)_$(2)_block.tsv $(LAYOUT_RUN) scripts/compare_port_arcs.tcl \
	  > $(VIEWS)/logs/arcs_block_$(1)_$(2).log 2>&1 || \
	  { echo "port arcs: the block side of $(1) at $(2) failed, see $(VIEWS)/logs/arcs_block_$(1)_$(2).log"; \
	    rm -f $(VIEW_CHECKS)/arcs/$(1)_$(2)_block.tsv; }; \
	DESIGN=$(DESIGN) MODE=$(1) CORNER=$(2) SIDE=view LIBERTY=$(VIEWS)/$(DESIGN)_$(1)_$(2).lib \
	  SDC=$(VIEWS)/model/$(DESIGN)_$(1)_$(2).lib.sdc FIGURES=$(VIEW_CHECKS)/arcs/$(1)_$(2)_block.tsv \
	  RESULT=$(VIEW_CHECKS)/arcs_$(1)_$(2).tsv $(STA_RUN) scripts/compare_port_arcs.tcl 2>&1 | \
	  tee $(VIEWS)/logs/check_arcs_$(1)_$(2).log || failed=1;
endef

check-view-arcs:
	@mkdir -p $(VIEW_CHECKS)/arcs $(VIEWS)/logs; failed=0; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_arcs,$(mode),$(corner)))) \
	[ $$failed -eq 0 ]

# The launch paths behind each output's early arc in one mode and corner: the
# path with the least hold slack, the earliest one, and the view's figure.
# ASSIGNED_EDGE ("pin slew") sets the edge at one clock pin.
PORT_PATH_MODE   ?= func
PORT_PATH_CORNER ?= slow_1p08V_125C
ASSIGNED_EDGE    ?=
PORT_PATH_NAME    = $(PORT_PATH_MODE)_$(PORT_PATH_CORNER)

.PHONY: port-arc-paths

port-arc-paths:
	@mkdir -p $(VIEW_CHECKS)/arcs $(VIEWS)/logs
	DESIGN=$(DESIGN) MODE=$(PORT_PATH_MODE) CORNER=$(PORT_PATH_CORNER) SIDE=view \
	  LIBERTY=$(VIEWS)/$(DESIGN)_$(PORT_PATH_NAME).lib SDC=$(VIEWS)/model/$(DESIGN)_$(PORT_PATH_NAME).lib.sdc \
	  TOP_NETLIST=$(VIEW_CHECKS)/$(DESIGN)_arcs_top_$(PORT_PATH_NAME).v \
	  FIGURES=$(VIEW_CHECKS)/arcs/$(PORT_PATH_NAME)_view_early.tsv \
	  $(LAYOUT_RUN) scripts/port_arc_paths.tcl 2>&1 | tee $(VIEWS)/logs/port_paths_view_$(PORT_PATH_NAME).log
	$(VIEW_ENV) DESIGN=$(DESIGN) MODE=$(PORT_PATH_MODE) CORNER=$(PORT_PATH_CORNER) SIDE=block ODB=$(VIEW_ODB) \
	  LIB_FILES="$(VIEW_LIBS_$(PORT_PATH_CORNER))" SPEF=$(VIEWS)/$(DESIGN)_$(PORT_PATH_CORNER).spef \
	  SDC=$(VIEWS)/model/$(DESIGN)_$(PORT_PATH_NAME).lib.sdc ASSIGNED_EDGE="$(ASSIGNED_EDGE)" \
	  FIGURES=$(VIEW_CHECKS)/arcs/$(PORT_PATH_NAME)_view_early.tsv \
	  $(LAYOUT_RUN) scripts/port_arc_paths.tcl 2>&1 | tee $(VIEWS)/logs/port_paths_$(PORT_PATH_NAME)$(if $(ASSIGNED_EDGE),_assigned).log

check-view-sdc:
	$(PYTHON) scripts/check_sdc_views.py --signoff $(SIGNOFF_DIR)/report.json \
	  $(foreach pair,$(VIEW_PAIRS),--view $(firstword $(subst _, ,$(pair))) \
	    $(patsubst $(firstword $(subst _, ,$(pair)))_%,%,$(pair)) $(VIEWS)/$(DESIGN)_$(pair).sdc \
	    $(VIEW_CHECKS)/$(pair)_project.tsv $(VIEW_CHECKS)/$(pair)_flat.tsv \
	    $(VIEW_CHECKS)/$(pair)_project.sdc $(VIEW_CHECKS)/$(pair)_flat.sdc) \
	  2>&1 | tee $(VIEWS)/logs/check_sdc.log

view-power:
	$(PYTHON) scripts/power_table.py $(VIEW_POWER) --signoff $(SIGNOFF_DIR) --output $(VIEWS)/$(DESIGN)_power.txt

# DRC of the hand-off GDS with the kit's extra rules, which a sign-off run
# leaves out of a block of over 10,000 cells. The extra rules take over half
# an hour on one core, so this is no step of make views.
DRC_DIR   ?= build/signoff/$(DESIGN)_drc
DRC_CORES ?= 2

.PHONY: check-view-drc

check-view-drc: $(VIEW_GDS)
	signoff run signoff/$(DESIGN)_drc.toml --only drc -v -j $(DRC_CORES) --out $(DRC_DIR) \
	  -D def=$(VIEW_DEF) -D gds=$(VIEW_GDS)

# Each faulty copy of a view must fail its check
check-views-cases: $(VIEW_FILES) $(VIEW_TIMED) $(VIEW_POWER)
	$(VIEW_ENV) $(VIEW_CHECK_ENV) CASE_DIR=$(VIEWS)/cases PYTHON=$(PYTHON) PYTHON_EXE=$(PYTHON_EXE) \
	  LAYOUT_RUN="$(LAYOUT_RUN)" STA_RUN="$(STA_RUN)" VIEW_STA_RUN="$(VIEW_STA_RUN)" VIEWS=$(VIEWS) \
	  VIEW_CHECKS=$(VIEW_CHECKS) CORNERS="$(VIEW_CORNERS)" SIGNOFF_DIR=$(SIGNOFF_DIR) FINAL_GDS=$(VIEW_FINAL_GDS) \
	  LAYER_MAP=$(LAYER_MAP) SRAM=$(SRAM) PIN_LAYER_SOUTH_NORTH=$(PIN_LAYER_SOUTH_NORTH) \
	  PIN_LAYER_WEST=$(PIN_LAYER_WEST) TIES="$(firstword $(TIE_HIGH_CELL)) $(firstword $(TIE_LOW_CELL))" \
	  SLOW_LIBS="$(VIEW_LIBS_slow_1p08V_125C)" TYP_LIBS="$(VIEW_LIBS_typ_1p20V_25C)" ODB=$(VIEW_ODB) \
	  bash scripts/views_cases.sh

# =============================================================================
# Checks
# =============================================================================

LAYOUT_DEF ?= $(WORK)/3_place.def

# The final layout that the checks judge, release 1.0's unless set
FINAL_DEF ?= $(WORK)/6_final.def
FINAL_GDS ?= $(WORK)/6_final.gds
FINAL_ODB ?= $(RESULTS)/6_final.odb

count-cells: $(WORK)/platform.done
	DEF=$(LAYOUT_DEF) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) scripts/count_cells.tcl

# Floorplan limits of the outline that the utilization and layout checks judge
LAYOUT_LIMITS ?= flow/layout_limits.tcl

# The starting utilization is judged on the placement, with the routed
# figures beside it
PLACED_DEF ?= $(WORK)/3_place.def

utilization: $(WORK)/platform.done
	DEF=$(PLACED_DEF) ROUTED_DEF=$(FINAL_DEF) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_LIMITS=$(LAYOUT_LIMITS) \
	  $(LAYOUT_RUN) scripts/utilization.tcl

LAYOUT_STAGE ?= placed

check-layout: $(WORK)/platform.done
	DEF=$(LAYOUT_DEF) LAYOUT_STAGE=$(LAYOUT_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) PIN_ORDER_DOC=$(PIN_ORDER_DOC) \
	  FLOW_CONFIG=flow/config.mk LAYOUT_LIMITS=$(LAYOUT_LIMITS) $(LAYOUT_RUN) scripts/check_layout.tcl

# The chain check must fail on a copy of the final layout whose chains cross
# clocks
LAYOUT_CASES ?= $(WORK)/layout_cases

check-layout-case: $(WORK)/platform.done
	mkdir -p $(LAYOUT_CASES)
	ODB=$(FINAL_ODB) DEF=$(LAYOUT_CASES)/mixed_chain.def $(LAYOUT_RUN) tests/cases/layout_mixed_chain.tcl
	@if $(MAKE) --no-print-directory check-layout LAYOUT_DEF=$(LAYOUT_CASES)/mixed_chain.def LAYOUT_STAGE=final \
	    > $(LAYOUT_CASES)/mixed_chain.log 2>&1; then \
	  echo "layout_mixed_chain: passed the chain check"; exit 1; \
	fi
	@grep -q "mixes or lacks clocks" $(LAYOUT_CASES)/mixed_chain.log || \
	  { echo "layout_mixed_chain: failed, but not on a mixed chain"; exit 1; }
	@echo "layout_mixed_chain: failed as expected"

# Each limit check must fail on a copy of its layout put outside the limits
# file: the centre filled above its limit with cells from the south band, and
# the lowest SRAM moved down into the south band
.PHONY: utilization-limits-case check-layout-limits-case

utilization-limits-case: $(WORK)/platform.done
	mkdir -p $(LAYOUT_CASES)
	DEF=$(PLACED_DEF) DEF_OUT=$(LAYOUT_CASES)/centre_over.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYOUT_LIMITS=$(LAYOUT_LIMITS) $(LAYOUT_RUN) tests/cases/utilization_centre_over.tcl
	@if $(MAKE) --no-print-directory utilization PLACED_DEF=$(LAYOUT_CASES)/centre_over.def \
	    FINAL_DEF=$(LAYOUT_CASES)/centre_over.def > $(LAYOUT_CASES)/centre_over.log 2>&1; then \
	  echo "utilization_centre_over: passed the utilization check"; exit 1; \
	fi
	@grep -q "^FAULT: centre is .* full at placement, above" $(LAYOUT_CASES)/centre_over.log || \
	  { echo "utilization_centre_over: failed, but not on the centre's limit"; exit 1; }
	@echo "utilization_centre_over: failed as expected"

check-layout-limits-case: $(WORK)/platform.done
	mkdir -p $(LAYOUT_CASES)
	DEF=$(LAYOUT_DEF) DEF_OUT=$(LAYOUT_CASES)/sram_in_band.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYOUT_LIMITS=$(LAYOUT_LIMITS) $(LAYOUT_RUN) tests/cases/layout_sram_in_band.tcl
	@if $(MAKE) --no-print-directory check-layout LAYOUT_DEF=$(LAYOUT_CASES)/sram_in_band.def \
	    > $(LAYOUT_CASES)/sram_in_band.log 2>&1; then \
	  echo "layout_sram_in_band: passed the layout check"; exit 1; \
	fi
	@grep -q "^FAULT: .* reaches into the south band" $(LAYOUT_CASES)/sram_in_band.log || \
	  { echo "layout_sram_in_band: failed, but not on the south band"; exit 1; }
	@echo "layout_sram_in_band: failed as expected"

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
.PHONY: sram-clock sram-lead-case clock-report clock-edges clock-edges-case measure-cases

PARASITICS    ?= build/signoff/$(DESIGN)/parasitics
MEASURE_DIR   ?= $(WORK)/measure
CLOCK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SRAM_CORNERS  := slow_1p08V_125C fast_1p32V_m40C
MODE_SDC_func  := $(FUNC_SDC_FILES)
MODE_SDC_shift := constraints/csi2_pec_shift.sdc constraints/csi2_pec_scan.sdc

# The SRAM has no -40 C view, so the fast corner takes its -55 C one
CORNER_LIBS_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
CORNER_LIBS_typ_1p20V_25C   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
CORNER_LIBS_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

CORNER_ENV = $(SIGNOFF_ENV) DEF=$(FINAL_DEF) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(1) \
             LIB_FILES="$(CORNER_LIBS_$(1))" SPEF=$(PARASITICS)/$(1).spef

# The earlier releases hold each SRAM clock only to a positive lead
SRAM_MIN_LEAD ?= 0

sram-clock: $(WORK)/platform.done
	@mkdir -p $(MEASURE_DIR); status=0; \
	$(foreach corner,$(SRAM_CORNERS), \
	  $(call CORNER_ENV,$(corner)) SDC_FILES="$(MODE_SDC_func)" SRAM_MIN_LEAD=$(or $(SRAM_MIN_LEAD_$(corner)),$(SRAM_MIN_LEAD)) \
	  $(LAYOUT_RUN) scripts/sram_clock.tcl 2>&1 | tee $(MEASURE_DIR)/sram_clock_$(corner).log || status=1;) \
	exit $$status

# Release 1.3's layout leads u_stim0_bank1 by 7 ps at the fast corner, so it
# must fail a least lead of 40 ps there
SRAM_LEAD_CASES ?= $(MEASURE_DIR)/sram_lead_cases

sram-lead-case: $(WORK)/platform.done
	@mkdir -p $(SRAM_LEAD_CASES)
	@if $(MAKE) --no-print-directory sram-clock FINAL_DEF=$(LP_WORK)/6_final.def \
	    PARASITICS=build/signoff/$(DESIGN)_lp/parasitics SRAM_MIN_LEAD=0.040 MEASURE_DIR=$(SRAM_LEAD_CASES) \
	    > $(SRAM_LEAD_CASES)/release_1.3.log 2>&1; then \
	  echo "sram_lead_release_1.3: passed the lead check"; exit 1; \
	fi
	@grep -q "^FAULT: u_stim0_bank1 leads its output registers by [0-9] ps, less than 40 ps" \
	    $(SRAM_LEAD_CASES)/sram_clock_fast_1p32V_m40C.log || \
	  { echo "sram_lead_release_1.3: failed, but not on u_stim0_bank1 at the fast corner"; exit 1; }
	@grep -h "^FAULT: \|^least lead" $(SRAM_LEAD_CASES)/sram_clock_*.log
	@echo "sram_lead_release_1.3: failed as expected"

CLOCK_LIMITS_FILE ?= signoff/$(DESIGN).limits.toml

clock-report: $(WORK)/platform.done
	@mkdir -p $(MEASURE_DIR); status=0; \
	$(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS), \
	  $(call CORNER_ENV,$(corner)) MODE=$(mode) SDC_FILES="$(MODE_SDC_$(mode))" CLOCK_EDGE_LIMIT= \
	  LIMITS_FILE=$(CLOCK_LIMITS_FILE) $(LAYOUT_RUN) scripts/clock_report.tcl 2>&1 | \
	  tee $(MEASURE_DIR)/clock_$(mode)_$(corner).log || status=1;)) \
	exit $$status

# The edge at every pin of the clk and hclk networks, ports included, held to
# one limit in both modes at every corner. Sign-off reads clock slew only at
# register clock pins, at the typical corner.
CLOCK_EDGE_LIMIT ?= 0.25
CLOCK_EDGE_DIR   ?= $(MEASURE_DIR)/clock_edges
CLOCK_EDGE_LOGS   = $(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_EDGE_DIR)/$(mode)_$(corner).log))

clock-edges: $(WORK)/platform.done
	@mkdir -p $(CLOCK_EDGE_DIR); \
	$(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS), \
	  $(call CORNER_ENV,$(corner)) MODE=$(mode) SDC_FILES="$(MODE_SDC_$(mode))" CLOCK_EDGE_LIMIT=$(CLOCK_EDGE_LIMIT) \
	  $(LAYOUT_RUN) scripts/clock_report.tcl > $(CLOCK_EDGE_DIR)/$(mode)_$(corner).log 2>&1;)) \
	bash scripts/clock_edge_table.sh $(CLOCK_EDGE_LIMIT) $(CLOCK_EDGE_LOGS)

# Release 1.3's layout must fail at its trunk, on the input of
# clkbuf_2_0__f_clk (0.555 ns at the slow corner), and a clock net left out of
# the parasitics must fail the session that reads them.
CLOCK_EDGE_CASE_DEF  := $(LP_WORK)/6_final.def
CLOCK_EDGE_CASE_SPEF := build/signoff/$(DESIGN)_lp/parasitics
CLOCK_EDGE_CASES     ?= $(MEASURE_DIR)/clock_edge_cases
CLOCK_BARE_NET       := clknet_0_clk

clock-edges-case: $(WORK)/platform.done
	@mkdir -p $(CLOCK_EDGE_CASES)
	@if $(MAKE) --no-print-directory clock-edges FINAL_DEF=$(CLOCK_EDGE_CASE_DEF) PARASITICS=$(CLOCK_EDGE_CASE_SPEF) \
	    CLOCK_EDGE_LIMIT=0.25 CLOCK_EDGE_DIR=$(CLOCK_EDGE_CASES)/release_1.3 > $(CLOCK_EDGE_CASES)/release_1.3.log 2>&1; then \
	  echo "clock_edges_release_1.3: passed the edge check"; exit 1; \
	fi
	@grep -q "^FAULT: clk [a-z]* slew 0\.55[0-9] ns at clkbuf_2_0__f_clk/A, over the limit of 0\.250 ns" \
	    $(CLOCK_EDGE_CASES)/release_1.3/func_slow_1p08V_125C.log || \
	  { echo "clock_edges_release_1.3: failed, but not at clkbuf_2_0__f_clk/A"; exit 1; }
	@sed -n '/^Mode /,/^$$/p' $(CLOCK_EDGE_CASES)/release_1.3.log
	@echo "clock_edges_release_1.3: failed as expected"
	awk -v net=$(CLOCK_BARE_NET) -f tests/cases/spef_net_removed.awk $(CLOCK_EDGE_CASE_SPEF)/slow_1p08V_125C.spef \
	  > $(CLOCK_EDGE_CASES)/clock_net_bare.spef
	@if $(call CORNER_ENV,slow_1p08V_125C) DEF=$(CLOCK_EDGE_CASE_DEF) SPEF=$(CLOCK_EDGE_CASES)/clock_net_bare.spef \
	    MODE=func SDC_FILES="$(MODE_SDC_func)" CLOCK_EDGE_LIMIT=0.25 $(LAYOUT_RUN) scripts/clock_report.tcl \
	    > $(CLOCK_EDGE_CASES)/clock_net_bare.log 2>&1; then \
	  echo "clock_net_bare: passed the edge check"; exit 1; \
	fi
	@grep -q "no parasitics on the clock net driven by clkbuf_0_clk/X" $(CLOCK_EDGE_CASES)/clock_net_bare.log || \
	  { echo "clock_net_bare: failed, but not on the bare net"; exit 1; }
	@echo "clock_net_bare: failed as expected"

# Driver, routed length by layer, loads, capacitance and edges of clock nets
# in one mode and corner, named in CLOCK_NETS or else the CLOCK_NET_COUNT
# slowest by the edge at their loads
CLOCK_NET_MODE   ?= func
CLOCK_NET_CORNER ?= slow_1p08V_125C
CLOCK_NETS       ?=
CLOCK_NET_COUNT  ?= 5

.PHONY: clock-net-detail

clock-net-detail: $(WORK)/platform.done
	@mkdir -p $(MEASURE_DIR)
	$(call CORNER_ENV,$(CLOCK_NET_CORNER)) MODE=$(CLOCK_NET_MODE) SDC_FILES="$(MODE_SDC_$(CLOCK_NET_MODE))" \
	  NETS="$(CLOCK_NETS)" NET_COUNT=$(CLOCK_NET_COUNT) $(LAYOUT_RUN) scripts/clock_net_detail.tcl 2>&1 | \
	  tee $(MEASURE_DIR)/clock_nets_$(CLOCK_NET_MODE)_$(CLOCK_NET_CORNER).log

# The register that sets sign-off's port skew in each mode, corner and clock,
# and the ports on its paths, traced in functional mode at the slow corner.
# The report is that of the sign-off run whose parasitics are read.
PORT_SKEW_REPORT ?= $(dir $(PARASITICS))report.json

.PHONY: port-skew-table

port-skew-table: $(WORK)/platform.done
	@mkdir -p $(MEASURE_DIR)
	$(PYTHON) scripts/port_skew_table.py --signoff $(PORT_SKEW_REPORT) --registers $(MEASURE_DIR)/port_skew_registers.txt
	$(call CORNER_ENV,slow_1p08V_125C) MODE=func SDC_FILES="$(MODE_SDC_func)" \
	  REGISTERS=$(MEASURE_DIR)/port_skew_registers.txt RESULT=$(MEASURE_DIR)/port_skew_ports.tsv \
	  $(LAYOUT_RUN) scripts/register_ports.tcl > $(MEASURE_DIR)/port_skew_ports.log 2>&1 || \
	  { tail -5 $(MEASURE_DIR)/port_skew_ports.log; false; }
	$(PYTHON) scripts/port_skew_table.py --signoff $(PORT_SKEW_REPORT) --ports $(MEASURE_DIR)/port_skew_ports.tsv | \
	  tee $(MEASURE_DIR)/port_skew_table.log

# The slowest input pin transition of a final layout and the count above a
# bound, with sign-off's parasitics at the slow corner: a report for the
# records, since sign-off's electrical check holds release 1.3.1 to 1.0 ns.
# It runs in the timer that sign-off uses, whose figures it then equals.
TRANSITION_BOUND ?= 1.0

.PHONY: data-transitions

data-transitions: $(WORK)/platform.done
	$(call CORNER_ENV,slow_1p08V_125C) SDC_FILES="$(MODE_SDC_func)" TRANSITION_BOUND=$(TRANSITION_BOUND) \
	  $(VIEW_STA_RUN) scripts/data_transitions.tcl 2>&1 | grep -A11 "^Input pin transitions"

# Each of the clock and utilization checks must fail on its bad inputs
measure-cases: $(WORK)/platform.done
	$(call CORNER_ENV,slow_1p08V_125C) SDC_FILES="$(MODE_SDC_func)" PLACED_DEF=$(WORK)/3_place.def \
	  CLOCK_EDGE_LIMIT= SRAM_MIN_LEAD=0 LAYOUT_RUN="$(LAYOUT_RUN)" CASE_DIR=$(MEASURE_DIR)/cases bash scripts/measure_cases.sh

# No shape of the block may lie on TopMetal2, which belongs to the chip
PYTHON_EXE ?= python3
LAYER_MAP  := $(PLATFORM_DIR)/sg13g2.map
GDS_CASES  ?= $(WORK)/gds_cases

check-topmetal2: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/check_topmetal2.py $< $(LAYER_MAP)

# The check must fail on a copy of the GDS with one TopMetal2 strap
check-topmetal2-case: $(FINAL_GDS)
	mkdir -p $(GDS_CASES)
	$(PYTHON_EXE) tests/cases/gds_topmetal2_strap.py $< $(GDS_CASES)/topmetal2_strap.gds $(LAYER_MAP)
	@if $(PYTHON_EXE) scripts/check_topmetal2.py $(GDS_CASES)/topmetal2_strap.gds $(LAYER_MAP); then \
	  echo "gds_topmetal2_strap: passed the TopMetal2 check"; exit 1; \
	fi
	@echo "gds_topmetal2_strap: failed as expected"

# =============================================================================
# Timing correlation
# =============================================================================

# The layout flow's timing at global routing, as its repair saw it, beside
# sign-off's at the slow corner in functional mode: the slowest clock network
# edges on each side and the setup slack of sign-off's worst endpoints. The
# flow side reads the routed-global database with the flow's layer figures,
# the sign-off side the final DEF with sign-off's extraction, both with the
# constraints as sign-off reads them. The defaults are release 1.3's layout
# and the signal-layer capacitance scale of its global route settings.
.PHONY: correlation correlation-case

CORRELATION_WORK       ?= $(LP_WORK)
CORRELATION_SIGNOFF    ?= build/signoff/$(DESIGN)_lp
CORRELATION_ODB        ?= $(CORRELATION_WORK)/results/ihp-sg13g2/$(DESIGN)/base/5_1_grt.odb
CORRELATION_DEF        ?= $(CORRELATION_WORK)/6_final.def
CORRELATION_SPEF       ?= $(CORRELATION_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CORRELATION_DIR        ?= $(CORRELATION_WORK)/correlation
LAYER_RC               ?= $(PLATFORM_DIR)/setRC.tcl
CORRELATION_CAP_SCALE  ?= $(shell sed -n 's/^export LP_WIRE_CAP_SCALE *= *//p' flow/lp.mk)
CORRELATION_CAP_LAYERS ?= Metal2 Metal3 Metal4 Metal5
CORRELATION_PINS       ?= 20
CORRELATION_ENDPOINTS  ?= 100
CORRELATION_OPTIMISM   ?= 0.05
CORRELATION_CORES      ?= 2

# The sign-off side is timed in OpenROAD, as sign-off times it. The layout
# tool's timer, on the same parasitics, came within 4 ps of sign-off's slack
# on the worst 100 endpoints of release 1.3 but up to 0.15 ns off elsewhere.
CORRELATION_SIGNOFF_RUN := openroad -no_init -no_splash -threads $(CORRELATION_CORES) -exit

CORRELATION_ENV = $(SIGNOFF_ENV) NUM_CORES=$(CORRELATION_CORES) PLATFORM_DIR=$(PLATFORM_DIR) \
                  LIB_FILES="$(CORNER_LIBS_slow_1p08V_125C)" SDC_FILES="$(FUNC_SDC_FILES)"

correlation: $(WORK)/platform.done
	mkdir -p $(CORRELATION_DIR)
	rm -f $(CORRELATION_DIR)/flow.tsv $(CORRELATION_DIR)/signoff.tsv $(CORRELATION_DIR)/correlation.*
	$(CORRELATION_ENV) SIDE=flow ODB=$(CORRELATION_ODB) LAYER_RC=$(LAYER_RC) CAP_SCALE=$(CORRELATION_CAP_SCALE) \
	  CAP_LAYERS="$(CORRELATION_CAP_LAYERS)" RESULT=$(CORRELATION_DIR)/flow.tsv \
	  $(LAYOUT_RUN) scripts/correlation_side.tcl 2>&1 | tee $(CORRELATION_DIR)/flow.log
	$(CORRELATION_ENV) SIDE=signoff DEF=$(CORRELATION_DEF) SPEF=$(CORRELATION_SPEF) \
	  RESULT=$(CORRELATION_DIR)/signoff.tsv \
	  $(CORRELATION_SIGNOFF_RUN) scripts/correlation_side.tcl 2>&1 | tee $(CORRELATION_DIR)/signoff.log
	$(PYTHON) scripts/correlation.py --flow $(CORRELATION_DIR)/flow.tsv --signoff $(CORRELATION_DIR)/signoff.tsv \
	  --pins $(CORRELATION_PINS) --endpoints $(CORRELATION_ENDPOINTS) --optimism $(CORRELATION_OPTIMISM) \
	  --tsv $(CORRELATION_DIR)/correlation.tsv --text $(CORRELATION_DIR)/correlation.txt \
	  --title "$(CORRELATION_ODB) with $(LAYER_RC) (capacitance x $(CORRELATION_CAP_SCALE)) against $(CORRELATION_DEF) with $(CORRELATION_SPEF)"

# The report must fail where it lacks a figure: once without sign-off's SPEF,
# and once with a SPEF that has no parasitics on the clk root net
CORRELATION_CASES    ?= $(CORRELATION_DIR)/cases
CORRELATION_CASE_NET := clknet_0_clk

correlation-case: $(WORK)/platform.done
	rm -rf $(CORRELATION_CASES)
	mkdir -p $(CORRELATION_CASES)/no_spef/parasitics $(CORRELATION_CASES)/clock_net_bare/parasitics
	awk -v net=$(CORRELATION_CASE_NET) '$$2 == net && !id { id = $$1 } $$1 == "*D_NET" && $$2 == id { skip = 1 } \
	  !skip { print } skip && $$1 == "*END" { skip = 0 }' $(CORRELATION_SPEF) \
	  > $(CORRELATION_CASES)/clock_net_bare/parasitics/slow_1p08V_125C.spef
	@status=0; \
	for case in no_spef:"cannot read .*/no_spef/parasitics/slow_1p08V_125C.spef" \
	            clock_net_bare:"clock nets lack parasitics"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(MAKE) --no-print-directory correlation CORRELATION_SIGNOFF=$(CORRELATION_CASES)/$$name \
	      CORRELATION_DIR=$(CORRELATION_CASES)/$$name/report > $(CORRELATION_CASES)/$$name.log 2>&1; then \
	    echo "correlation_$$name: gave a report"; status=1; \
	  elif ! grep -q "$$message" $(CORRELATION_CASES)/$$name.log; then \
	    echo "correlation_$$name: failed, but not on its missing figure"; status=1; \
	  else \
	    echo "correlation_$$name: failed as expected"; \
	  fi; \
	done; \
	exit $$status

# =============================================================================
# Crossings between clk and hclk
# =============================================================================

# Every path from a clk or hclk register into a pin that the other clock
# captures must be bounded by a max delay and carry no hold check. The check
# walks the netlist from the outputs of each clock's registers and asks the
# timer about each crossing that it finds, in both modes. The defaults are
# release 1.3.1's layout with release 1.4's constraints, which name the same
# pins. Release 1.4's steps set its own layout and parasitics.
.PHONY: crossing-coverage crossing-coverage-lpb-case crossing-coverage-planted-case gate-enable-slack

CROSSING_DEF       ?= $(LPB_WORK)/6_final.def
CROSSING_SPEF      ?= build/signoff/$(DESIGN)_lpb/parasitics/slow_1p08V_125C.spef
CROSSING_LIBS      ?= $(CORNER_LIBS_slow_1p08V_125C)
CROSSING_SDC_func  ?= constraints/csi2_pec_140.sdc constraints/csi2_pec_scan.sdc
CROSSING_SDC_shift ?= constraints/csi2_pec_140_shift.sdc constraints/csi2_pec_scan.sdc
CROSSING_MODES     ?= func shift
CROSSING_DIR       ?= build/crossing_coverage
CROSSING_STEPS     := crossing-coverage crossing-coverage-lpb-case crossing-coverage-planted-case

CROSSING_RUN = $(SIGNOFF_ENV) DEF=$(CROSSING_DEF) SPEF=$(CROSSING_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
               LIB_FILES="$(CROSSING_LIBS)" MODE=$(1) SDC_FILES="$(CROSSING_SDC_$(1))" RESULT=$(CROSSING_DIR)/$(1).tsv \
               $(LAYOUT_RUN) scripts/crossing_coverage.tcl > $(CROSSING_DIR)/$(1).log 2>&1

crossing-coverage: $(WORK)/platform.done
	@mkdir -p $(CROSSING_DIR); status=0; \
	$(foreach mode,$(CROSSING_MODES),$(call CROSSING_RUN,$(mode)) || status=1; \
	  sed -n '/^UNCOVERED: \|^note: \|^\[ERROR\|^Error/p; /^Crossings in/,/^Covered: /p' $(CROSSING_DIR)/$(mode).log;) \
	exit $$status

# Release 1.3.1's own functional constraints leave the configuration gate's
# enable to be timed as a synchronous path, so the check must fail there
CROSSING_CASES    ?= $(CROSSING_DIR)/cases
CROSSING_LPB_DEF  := $(LPB_WORK)/6_final.def
CROSSING_LPB_SPEF := build/signoff/$(DESIGN)_lpb/parasitics/slow_1p08V_125C.spef
CROSSING_LPB_SDC  := constraints/csi2_pec_lpb.sdc constraints/csi2_pec_scan.sdc

crossing-coverage-lpb-case: $(WORK)/platform.done
	@mkdir -p $(CROSSING_CASES)
	@if $(MAKE) --no-print-directory crossing-coverage CROSSING_DEF=$(CROSSING_LPB_DEF) CROSSING_SPEF=$(CROSSING_LPB_SPEF) \
	    CROSSING_SDC_func="$(CROSSING_LPB_SDC)" CROSSING_MODES=func CROSSING_DIR=$(CROSSING_CASES)/release_1.3.1 \
	    > $(CROSSING_CASES)/release_1.3.1.log 2>&1; then \
	  echo "crossing_release_1.3.1: passed the coverage check"; exit 1; \
	fi
	@grep -q "^UNCOVERED: hclk u_cdc_bridge\.held_command\[0\][^ ]* to u_cdc_bridge\.u_config_gate\.u_cell/GATE (clk)" \
	    $(CROSSING_CASES)/release_1.3.1.log || \
	  { echo "crossing_release_1.3.1: failed, but not on the configuration gate's enable"; exit 1; }
	@grep "^UNCOVERED: \|^Covered: " $(CROSSING_CASES)/release_1.3.1.log
	@echo "crossing_release_1.3.1: failed as expected"

# A copy of the layout with an XOR from a fabric flop into a core flop's D
# pin must fail in every mode, on that start and end. The copy has nets that
# the extracted parasitics lack, so it is timed without them.
crossing-coverage-planted-case: $(WORK)/platform.done
	@mkdir -p $(CROSSING_CASES)
	DEF=$(CROSSING_DEF) OUTPUT_DEF=$(CROSSING_CASES)/planted.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_RUN) tests/cases/crossing_planted.tcl > $(CROSSING_CASES)/planted_edit.log 2>&1 || \
	  { tail -5 $(CROSSING_CASES)/planted_edit.log; exit 1; }
	@grep "^planted: " $(CROSSING_CASES)/planted_edit.log
	@if $(MAKE) --no-print-directory crossing-coverage CROSSING_DEF=$(CROSSING_CASES)/planted.def CROSSING_SPEF= \
	    CROSSING_DIR=$(CROSSING_CASES)/planted > $(CROSSING_CASES)/planted.log 2>&1; then \
	  echo "crossing_planted: passed the coverage check"; exit 1; \
	fi
	@path=$$(sed -n 's/^planted: //p' $(CROSSING_CASES)/planted_edit.log); \
	for mode in $(CROSSING_MODES); do \
	  grep -qF "UNCOVERED: $$path:" $(CROSSING_CASES)/planted/$$mode.log || \
	    { echo "crossing_planted: failed in $$mode mode, but not on the planted path"; exit 1; }; \
	done
	@grep "^UNCOVERED: \|^Covered: " $(CROSSING_CASES)/planted.log
	@echo "crossing_planted: failed as expected"

# The configuration gate's enable, reached from the hclk register
# held_command[0], is timed as a synchronous path in every release before
# 1.4. Its setup slack at the slow corner and hold slack at the fast corner,
# in functional mode, are taken as each release's sign-off timed them, from
# its final database, parasitics and effective constraints. Where sign-off's
# own table holds the path (the hold figures), the session must give the same
# figure. The sessions run in the timer that sign-off runs, since the layout
# tool's timer put this path's hold up to 0.3 ps away from that table.
# Release 1.3.1 is also timed with only the clk period changed.
GATE_ENABLE_SIGNOFF := 1.0:$(DESIGN) 1.1:$(DESIGN)_eco 1.2-base:$(DESIGN)_spare 1.2:$(DESIGN)_metal \
                       1.3:$(DESIGN)_lp 1.3.1:$(DESIGN)_lpb
GATE_ENABLE_CORNERS := slow_1p08V_125C fast_1p32V_m40C
GATE_ENABLE_PERIODS ?= 7.5 7.143
GATE_ENABLE_DIR     ?= build/gate_enable
GATE_ENABLE_STA_RUN := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

GATE_ENABLE_RUN = $(SIGNOFF_ENV) RELEASE=$(1) CORNER=$(3) PERIOD=$(4) ODB=build/signoff/$(2)/layout/final.odb \
                  LIB_FILES="$(CORNER_LIBS_$(3))" SPEF=build/signoff/$(2)/parasitics/$(3).spef \
                  SDC=build/signoff/$(2)/timing/func/$(3)/effective.sdc \
                  TIMING_FACTS=build/signoff/$(2)/timing/func/$(3)/sta.tsv RESULT=$(GATE_ENABLE_DIR)/rows.tsv \
                  $(GATE_ENABLE_STA_RUN) scripts/gate_enable_slack.tcl >> $(GATE_ENABLE_DIR)/sessions.log 2>&1

gate-enable-slack: $(WORK)/platform.done
	@mkdir -p $(GATE_ENABLE_DIR); rm -f $(GATE_ENABLE_DIR)/rows.tsv $(GATE_ENABLE_DIR)/sessions.log; status=0; \
	$(foreach pair,$(GATE_ENABLE_SIGNOFF),$(foreach corner,$(GATE_ENABLE_CORNERS), \
	  $(call GATE_ENABLE_RUN,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))),$(corner),) || status=1;)) \
	$(foreach period,$(GATE_ENABLE_PERIODS), \
	  $(call GATE_ENABLE_RUN,1.3.1,$(DESIGN)_lpb,slow_1p08V_125C,$(period)) || status=1;) \
	grep -h "^\[ERROR\|^Error" $(GATE_ENABLE_DIR)/sessions.log; \
	$(PYTHON) scripts/gate_enable_table.py $(GATE_ENABLE_DIR)/rows.tsv \
	  --releases $(foreach pair,$(GATE_ENABLE_SIGNOFF),$(firstword $(subst :, ,$(pair)))) \
	  --period-release 1.3.1 --periods $(GATE_ENABLE_PERIODS) || status=1; \
	exit $$status

# =============================================================================
# Power split
# =============================================================================

# Workload power of one sign-off run by cell category and clock source, from
# its instance table and the final netlist of the same layout. POWER_COMPARE
# names the TSV of another layout, which is printed beside it.
.PHONY: power-split power-split-case

POWER_SIGNOFF      ?= build/signoff/$(DESIGN)_lp
POWER_NETLIST      ?= build/$(DESIGN)_lp/6_final.v
POWER_SPLIT        ?= build/power/$(notdir $(POWER_SIGNOFF))
POWER_NAME         ?= $(notdir $(POWER_SIGNOFF))
POWER_COMPARE      ?=
POWER_COMPARE_NAME ?= $(basename $(notdir $(POWER_COMPARE)))
POWER_CASES        ?= build/power/cases
POWER_LIBS         := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
POWER_RUN           = $(PYTHON) scripts/power_split.py $(addprefix --liberty ,$(POWER_LIBS)) --netlist $(POWER_NETLIST)

power-split: $(WORK)/platform.done
	mkdir -p $(dir $(POWER_SPLIT))
	$(POWER_RUN) --table $(POWER_SIGNOFF)/power/instances.tsv --name $(POWER_NAME) \
	  --output $(POWER_SPLIT).txt --tsv $(POWER_SPLIT).tsv \
	  $(if $(POWER_COMPARE),--compare $(POWER_COMPARE) --compare-name $(POWER_COMPARE_NAME))

# The split must pass on the table as it is and fail on each planted copy
power-split-case: $(WORK)/platform.done
	mkdir -p $(POWER_CASES)
	$(POWER_RUN) --table $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_CASES)/unchanged.log
	$(PYTHON) tests/cases/power_table_bad.py $(POWER_SIGNOFF)/power/instances.tsv $(POWER_CASES)
	@status=0; \
	for case in unknown_cell:"is in no Liberty file" column_removed:"column leakage_w missing"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(POWER_RUN) --table $(POWER_CASES)/$$name.tsv > $(POWER_CASES)/$$name.log 2>&1; then \
	    echo "power_$$name: passed the power split"; status=1; \
	  elif ! grep -q "$$message" $(POWER_CASES)/$$name.log; then \
	    echo "power_$$name: failed, but not on its planted fault"; status=1; \
	  else \
	    echo "power_$$name: failed as expected"; \
	  fi; \
	done; \
	exit $$status

# =============================================================================
# Pictures
# =============================================================================

# Drawn by OpenROAD's GUI without a display; the congestion map comes from its
# own global route of the placement that the flow routed
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(NUM_CORES)

# The pictures show the layout of the latest release, 2.3's, in 2.0's
# floorplan, its clock tree by gating domain and its congestion at global
# routing, and those of releases 1.4 and 1.3.1 under names of their own.
# Each release's flow runs through its own targets, so these are drawn from
# its DEF as it stands (make decision-gds, g140-gds or lpb-gds first).
IMAGE_DEF_2.3   = $(DECISION_WORK)/6_final.def
IMAGE_DEF_1.4   = $(G140_WORK)/6_final.def
IMAGE_DEF_1.3.1 = $(LPB_WORK)/6_final.def

doc/layout.png: scripts/layout_image.tcl FORCE
	DEF=$(IMAGE_DEF_2.3) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$@ IMAGE_WIDTH=800 \
	  $(IMAGE_RUN) scripts/layout_image.tcl

doc/clock_tree.png: scripts/clock_image.tcl FORCE
	DEF=$(IMAGE_DEF_2.3) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$@ IMAGE_WIDTH=800 \
	  $(IMAGE_RUN) scripts/clock_image.tcl

doc/layout_%.png: scripts/layout_image.tcl FORCE
	DEF=$(IMAGE_DEF_$*) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$@ IMAGE_WIDTH=800 \
	  $(IMAGE_RUN) scripts/layout_image.tcl

doc/clock_tree_%.png: scripts/clock_image.tcl FORCE
	DEF=$(IMAGE_DEF_$*) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$@ IMAGE_WIDTH=800 \
	  $(IMAGE_RUN) scripts/clock_image.tcl

# The spare clusters of the release 1.2 base over the dimmed layout, drawn
# only when named, since make images builds no ECO release
doc/spares.png: $(SPARE_FINAL)/6_final.gds scripts/spare_image.tcl
	DEF=$(SPARE_FINAL)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$@ IMAGE_WIDTH=800 \
	  $(IMAGE_RUN) scripts/spare_image.tcl

# Release 2.3's congestion at global routing, and release 1.0's
doc/congestion.png: $(DECISION_WORK)/5_1_grt.def scripts/congestion_image.tcl flow/global_route.tcl
	DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$@ IMAGE_WIDTH=800 \
	  $(IMAGE_RUN) scripts/congestion_image.tcl

doc/congestion_1.0.png: $(WORK)/5_1_grt.def scripts/congestion_image.tcl flow/global_route.tcl
	DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$@ IMAGE_WIDTH=800 \
	  $(IMAGE_RUN) scripts/congestion_image.tcl

images: doc/layout.png doc/clock_tree.png doc/layout_1.4.png doc/clock_tree_1.4.png doc/layout_1.3.1.png \
        doc/clock_tree_1.3.1.png doc/congestion.png doc/congestion_1.0.png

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
DESIGN_JSON  ?= design.json
SIM_WORK     ?= $(WORK)/sim

# The clk period of the harnesses. Scan shift keeps its own 40 ns on both
# clock ports at every speed grade.
SIM_PERIOD_NS ?= 8.333

scan-shift: $(GATE_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(GATE_NETLIST) --work $(SIM_WORK)/scan_shift

xcheck: $(GATE_NETLIST)
	$(PYTHON) scripts/xcheck.py --netlist $(GATE_NETLIST) --work $(SIM_WORK)/xcheck --period-ns $(SIM_PERIOD_NS)

# The RTL and the netlist, each with the kit's behavioural SRAM model
read-latency: $(GATE_NETLIST)
	$(PYTHON) scripts/read_latency.py --work $(SIM_WORK)/read_latency --netlist $(GATE_NETLIST) --design $(DESIGN_JSON) \
	  --period-ns $(SIM_PERIOD_NS)

# Each check must fail on its own planted faults. Both case scripts run, and
# the target fails if either did.
SIM_CASES := scripts/sim_cases.sh scripts/read_latency_cases.sh

sim-cases: $(GATE_NETLIST)
	@failed=0; \
	for cases in $(SIM_CASES); do \
	  GATE_NETLIST=$(GATE_NETLIST) CASE_DIR=$(SIM_WORK)/cases PYTHON=$(PYTHON) SIM_PERIOD_NS=$(SIM_PERIOD_NS) \
	    bash $$cases || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# =============================================================================
# Sign-off
# =============================================================================

# Each partial run writes a folder of its own, so that it never empties a
# whole run's folder, which the views read
check-sources:
	$(SIGNOFF_ENV) signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/ci_main

check-eco-sources: $(ECO_SOURCE)/design.json
	$(SIGNOFF_ENV) signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench --out build/signoff/ci_eco

# The 1.2 base and release 1.3.1 run the sources and bench of 1.1 and 1.3,
# which check-eco-sources and check-lp-sources run, so their own steps take
# the lock and the design alone
check-spare-sources: $(ECO_SOURCE)/design.json
	$(SIGNOFF_ENV) signoff run signoff/$(DESIGN)_spare.toml --only lock,design --out build/signoff/ci_spare

check-metal-sources: $(METAL_SOURCE)/design.json
	$(SIGNOFF_ENV) signoff run signoff/$(DESIGN)_metal.toml --only lock,design,bench --out build/signoff/ci_metal

check-lp-sources: $(LP_SOURCE)/design.json
	$(SIGNOFF_ENV) signoff run signoff/$(DESIGN)_lp.toml --only lock,design,bench --out build/signoff/ci_lp

check-lpb-sources: $(LP_SOURCE)/design.json
	$(SIGNOFF_ENV) signoff run signoff/$(DESIGN)_lpb.toml --only lock,design --out build/signoff/ci_lpb

# Release 2.1 with its own bench, which the 2.2 bench patch extends
check-repair-sources: $(REPAIR_GRADED)/design.json
	$(SIGNOFF_ENV) signoff run $(REPAIR_CONFIG) --only lock,design,bench --out build/signoff/ci_repair

# Release 2.2 with its own bench, which the 2.3 bench patch extends
check-receive-sources: $(RECEIVE_GRADED)/design.json
	$(SIGNOFF_ENV) signoff run $(RECEIVE_CONFIG) --only lock,design,bench --out build/signoff/ci_receive

# The delivered release, 2.3, with coverage and mutants of the RTL that ships
check-decision-sources: $(DECISION_GRADED)/design.json
	$(SIGNOFF_ENV) signoff run $(DECISION_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_decision

early: $(WORK)/3_place.def
	$(SIGNOFF_ENV) signoff run signoff/$(DESIGN).toml --early $(WORK)/3_place.def --out build/signoff/ci_early

# A release's placement and its checks: the flow check with its 140 MHz
# constraints, the layout check with its own layout limits, the equivalence
# of its placed netlist with its repaired RTL, and the early sign-off of its
# configuration. CI runs those of the delivered release, 2.3.
.PHONY: receive-check-flow receive-check-layout receive-equiv receive-early
.PHONY: decision-check-flow decision-check-layout decision-equiv decision-early

decision-check-flow: decision-place
	$(DECISION_FLOW) check-flow FUNC_SDC_FILES="$(G140_MODE_func)"

# The region limits hold on the placement before the spare clusters join it,
# as in make signoff, and the other layout checks on the placement with them
decision-check-layout: decision-place
	$(DECISION_FLOW) utilization PLACED_DEF=$(DECISION_PLACED) FINAL_DEF= LAYOUT_LIMITS=flow/decision_layout_limits.tcl
	$(DECISION_FLOW) check-layout LAYOUT_STAGE=spared LAYOUT_LIMITS=flow/decision_layout_limits.tcl

decision-equiv: decision-place
	$(DECISION_FLOW) equiv

decision-early: decision-place
	$(SIGNOFF_ENV) signoff run $(DECISION_CONFIG) --early $(DECISION_WORK)/3_place.def --out build/signoff/ci_decision_early

receive-check-flow: receive-place
	$(RECEIVE_FLOW) check-flow FUNC_SDC_FILES="$(G140_MODE_func)"

# The region limits hold on the placement before the spare clusters join it,
# as in make signoff, and the other layout checks on the placement with them
receive-check-layout: receive-place
	$(RECEIVE_FLOW) utilization PLACED_DEF=$(RECEIVE_PLACED) FINAL_DEF= LAYOUT_LIMITS=flow/receive_layout_limits.tcl
	$(RECEIVE_FLOW) check-layout LAYOUT_STAGE=spared LAYOUT_LIMITS=flow/receive_layout_limits.tcl

receive-equiv: receive-place
	$(RECEIVE_FLOW) equiv

receive-early: receive-place
	$(SIGNOFF_ENV) signoff run $(RECEIVE_CONFIG) --early $(RECEIVE_WORK)/3_place.def --out build/signoff/ci_receive_early

# The whole sign-off on a final layout, then the project's own checks on the
# same layout: release 1.0's, the release 1.1 ECO's with its patched RTL,
# the release 1.2 base's with the 1.1 RTL, and release 1.2's metal-only change
# with both pairs of patches.
# Every step runs, also after a failed one, and the target fails if any did.
SIGNOFF_STEPS := signoff-run check-layout check-layout-case utilization count-cells check-topmetal2 \
                 check-topmetal2-case scan-shift xcheck read-latency sram-clock clock-report measure-cases
ECO_STEPS     := eco-bounds eco-bounds-case check-spare-slack check-spare-slack-case
FINAL_LAYOUT  := LAYOUT_DEF=$(WORK)/6_final.def LAYOUT_STAGE=final GATE_NETLIST=$(WORK)/6_final.v
ECO_LAYOUT    := SIGNOFF_CONFIG=signoff/$(DESIGN)_eco.toml LAYOUT_DEF=$(ECO_FINAL)/6_final.def LAYOUT_STAGE=final \
                 FINAL_DEF=$(ECO_FINAL)/6_final.def FINAL_GDS=$(ECO_FINAL)/6_final.gds FINAL_ODB=$(ECO_FINAL)/results/ihp-sg13g2/$(DESIGN)/base/6_final.odb \
                 GATE_NETLIST=$(ECO_FINAL)/6_final.v DESIGN_JSON=$(ECO_SOURCE)/design.json \
                 PARASITICS=build/signoff/$(DESIGN)_eco/parasitics SIM_WORK=$(ECO_FINAL)/sim \
                 MEASURE_DIR=$(ECO_FINAL)/measure GDS_CASES=$(ECO_FINAL)/gds_cases LAYOUT_CASES=$(ECO_FINAL)/layout_cases
SPARE_STEPS   := spare-reach spare-reach-case check-layout-spare-case
SPARE_LAYOUT  := SIGNOFF_CONFIG=signoff/$(DESIGN)_spare.toml LAYOUT_DEF=$(SPARE_FINAL)/6_final.def LAYOUT_STAGE=final \
                 FINAL_DEF=$(SPARE_FINAL)/6_final.def FINAL_GDS=$(SPARE_FINAL)/6_final.gds \
                 FINAL_ODB=$(SPARE_FINAL)/results/ihp-sg13g2/$(DESIGN)/base/6_final.odb \
                 GATE_NETLIST=$(SPARE_FINAL)/6_final.v DESIGN_JSON=$(ECO_SOURCE)/design.json \
                 PARASITICS=build/signoff/$(DESIGN)_spare/parasitics SIM_WORK=$(SPARE_FINAL)/sim \
                 MEASURE_DIR=$(SPARE_FINAL)/measure GDS_CASES=$(SPARE_FINAL)/gds_cases LAYOUT_CASES=$(SPARE_FINAL)/layout_cases
METAL_STEPS   := mask-list mask-list-case metal-count-case metal-room-case check-supply check-supply-case
METAL_LAYOUT  := SIGNOFF_CONFIG=signoff/$(DESIGN)_metal.toml LAYOUT_DEF=$(METAL_WORK)/6_final.def LAYOUT_STAGE=final \
                 FINAL_DEF=$(METAL_WORK)/6_final.def FINAL_GDS=$(METAL_WORK)/6_final.gds \
                 FINAL_ODB=$(METAL_RESULTS)/6_final.odb \
                 GATE_NETLIST=$(METAL_WORK)/6_final.v DESIGN_JSON=$(METAL_SOURCE)/design.json \
                 PARASITICS=build/signoff/$(DESIGN)_metal/parasitics SIM_WORK=$(METAL_WORK)/sim \
                 MEASURE_DIR=$(METAL_WORK)/measure GDS_CASES=$(METAL_WORK)/gds_cases LAYOUT_CASES=$(METAL_WORK)/layout_cases

LP_STEPS      := lp-spare-reach lp-spare-reach-case \
                 check-lp-closed-gates check-lp-closed-gates-case check-clock-room check-clock-room-case \
                 lp-trial-count lp-trial-count-case buffer-proof buffer-proof-case check-lp-bench \
                 check-lp-bench-case power-split-case check-release-defs check-release-defs-case
LP_LAYOUT     := SIGNOFF_CONFIG=signoff/$(DESIGN)_lp.toml LAYOUT_DEF=$(LP_WORK)/6_final.def LAYOUT_STAGE=final \
                 FINAL_DEF=$(LP_WORK)/6_final.def FINAL_GDS=$(LP_WORK)/6_final.gds FINAL_ODB=$(LP_RESULTS)/6_final.odb \
                 PLACED_DEF=$(LP_PLACED) GATE_NETLIST=$(LP_WORK)/6_final.v \
                 DESIGN_JSON=$(LP_SOURCE)/design.json PARASITICS=build/signoff/$(DESIGN)_lp/parasitics \
                 SIM_WORK=$(LP_WORK)/sim MEASURE_DIR=$(LP_WORK)/measure GDS_CASES=$(LP_WORK)/gds_cases \
                 LAYOUT_CASES=$(LP_WORK)/layout_cases

# Release 1.3.1 is judged on its own layout by the same steps as 1.3, with
# the 0.25 ns clock edge bound at every pin, the 40 ps SRAM lead and the free
# load on every trunk net. Each new check's case fails on release 1.3's
# layout. The correlation report sets the flow's figures beside sign-off's.
LPB_STEPS     := clock-edges clock-edges-case sram-lead-case lp-spare-reach check-lp-closed-gates check-clock-room \
                 lp-trial-count lp-trial-edge-case lpb-power-split correlation check-release-defs \
                 check-release-defs-case
LPB_LAYOUT    := SIGNOFF_CONFIG=signoff/$(DESIGN)_lpb.toml LAYOUT_DEF=$(LPB_WORK)/6_final.def LAYOUT_STAGE=final \
                 FINAL_DEF=$(LPB_WORK)/6_final.def FINAL_GDS=$(LPB_WORK)/6_final.gds FINAL_ODB=$(LPB_RESULTS)/6_final.odb \
                 PLACED_DEF=$(LPB_PLACED) GATE_NETLIST=$(LPB_WORK)/6_final.v \
                 DESIGN_JSON=$(LP_SOURCE)/design.json PARASITICS=build/signoff/$(DESIGN)_lpb/parasitics \
                 SIM_WORK=$(LPB_WORK)/sim MEASURE_DIR=$(LPB_WORK)/measure GDS_CASES=$(LPB_WORK)/gds_cases \
                 LAYOUT_CASES=$(LPB_WORK)/layout_cases SRAM_MIN_LEAD=0.040 \
                 LP_REACH_DEF=$(LPB_WORK)/6_final.def LP_REACH_CHECK=$(LPB_WORK)/reach_signoff LP_TIMING=$(LPB_TIMING) \
                 LP_ACTIVITY=build/signoff/$(DESIGN)_lpb/activity/activity.tcl CLOCK_ROOM_DEF=$(LPB_WORK)/6_final.def \
                 LP_CHECK_CASES=$(LPB_WORK)/check_cases TRIAL_DEF=$(LPB_WORK)/6_final.def TRIAL_REACH=$(LPB_WORK)/reach.txt \
                 TRIAL_EDGE=1 TRIAL_SPEF=build/signoff/$(DESIGN)_lpb/parasitics/slow_1p08V_125C.spef \
                 TRIAL_STUB_RC=flow/lpb_layer_rc.tcl \
                 CORRELATION_WORK=$(LPB_WORK) CORRELATION_SIGNOFF=build/signoff/$(DESIGN)_lpb \
                 LAYER_RC=flow/lpb_layer_rc.tcl CORRELATION_CAP_SCALE=1

# Release 1.4 at 7.143 ns: its SRAM lead at 0.35 ns at the slow corner and
# 40 ps at the fast one, its crossings, its spares by register, and the
# project's harnesses at its period
G140_MODE_func  := constraints/csi2_pec_140.sdc constraints/csi2_pec_scan.sdc
G140_MODE_shift := constraints/csi2_pec_140_shift.sdc constraints/csi2_pec_scan.sdc
G140_STEPS    := clock-edges sram-lead-case $(CROSSING_STEPS) g140-spare-reach g140-spare-reach-case \
                 check-clock-room lp-trial-count check-140-bench g140-power-split correlation \
                 check-release-defs check-release-defs-case
G140_LAYOUT   := SIGNOFF_CONFIG=signoff/$(DESIGN)_140.toml LAYOUT_DEF=$(G140_WORK)/6_final.def LAYOUT_STAGE=final \
                 FINAL_DEF=$(G140_WORK)/6_final.def FINAL_GDS=$(G140_WORK)/6_final.gds \
                 FINAL_ODB=$(G140_RESULTS)/6_final.odb PLACED_DEF=$(G140_PLACED) GATE_NETLIST=$(G140_WORK)/6_final.v \
                 $(G140_SIM) PARASITICS=build/signoff/$(DESIGN)_140/parasitics \
                 SIM_WORK=$(G140_WORK)/sim MEASURE_DIR=$(G140_WORK)/measure GDS_CASES=$(G140_WORK)/gds_cases \
                 LAYOUT_CASES=$(G140_WORK)/layout_cases SRAM_MIN_LEAD_slow_1p08V_125C=0.35 \
                 SRAM_MIN_LEAD_fast_1p32V_m40C=0.040 MODE_SDC_func="$(G140_MODE_func)" FUNC_SDC_FILES="$(G140_MODE_func)" \
                 MODE_SDC_shift="$(G140_MODE_shift)" CLOCK_ROOM_DEF=$(G140_WORK)/6_final.def \
                 LP_CHECK_CASES=$(G140_WORK)/check_cases TRIAL_DEF=$(G140_WORK)/6_final.def \
                 TRIAL_REACH=$(G140_WORK)/reach.txt TRIAL_EDGE=1 \
                 TRIAL_SPEF=build/signoff/$(DESIGN)_140/parasitics/slow_1p08V_125C.spef \
                 TRIAL_STUB_RC=flow/lpb_layer_rc.tcl CORRELATION_WORK=$(G140_WORK) \
                 CORRELATION_SIGNOFF=build/signoff/$(DESIGN)_140 LAYER_RC=flow/lpb_layer_rc.tcl \
                 CORRELATION_CAP_SCALE=1 CROSSING_DEF=$(G140_WORK)/6_final.def \
                 CROSSING_SPEF=build/signoff/$(DESIGN)_140/parasitics/slow_1p08V_125C.spef \
                 CROSSING_DIR=$(G140_WORK)/crossing_coverage CLOCK_LIMITS_FILE=signoff/$(DESIGN)_140.limits.toml

# Release 2.0 is judged by release 1.4's steps on its own layout, with its
# own layout limits and spare slack table, its power beside 1.4's and the
# hold cells and port skew table for its record
COMPACT_STEPS  := utilization-limits-case check-layout-limits-case clock-edges sram-lead-case $(CROSSING_STEPS) \
                  g140-spare-reach g140-spare-reach-case check-clock-room lp-trial-count compact-power-split \
                  hold-cells port-skew-table correlation check-release-defs check-release-defs-case
COMPACT_LAYOUT := SIGNOFF_CONFIG=signoff/$(DESIGN)_compact.toml LAYOUT_DEF=$(COMPACT_WORK)/6_final.def \
                  LAYOUT_STAGE=final FINAL_DEF=$(COMPACT_WORK)/6_final.def FINAL_GDS=$(COMPACT_WORK)/6_final.gds \
                  FINAL_ODB=$(COMPACT_RESULTS)/6_final.odb PLACED_DEF=$(COMPACT_PLACED) GATE_NETLIST=$(COMPACT_WORK)/6_final.v \
                  LAYOUT_LIMITS=flow/compact_layout_limits.tcl \
                  $(G140_SIM) PARASITICS=build/signoff/$(DESIGN)_compact/parasitics \
                  SIM_WORK=$(COMPACT_WORK)/sim MEASURE_DIR=$(COMPACT_WORK)/measure GDS_CASES=$(COMPACT_WORK)/gds_cases \
                  LAYOUT_CASES=$(COMPACT_WORK)/layout_cases SRAM_MIN_LEAD_slow_1p08V_125C=0.35 \
                  SRAM_MIN_LEAD_fast_1p32V_m40C=0.040 MODE_SDC_func="$(G140_MODE_func)" FUNC_SDC_FILES="$(G140_MODE_func)" \
                  MODE_SDC_shift="$(G140_MODE_shift)" CLOCK_ROOM_DEF=$(COMPACT_WORK)/6_final.def \
                  LP_CHECK_CASES=$(COMPACT_WORK)/check_cases TRIAL_DEF=$(COMPACT_WORK)/6_final.def \
                  TRIAL_REACH=$(COMPACT_WORK)/reach.txt TRIAL_EDGE=1 \
                  TRIAL_SPEF=build/signoff/$(DESIGN)_compact/parasitics/slow_1p08V_125C.spef \
                  TRIAL_STUB_RC=flow/lpb_layer_rc.tcl CORRELATION_WORK=$(COMPACT_WORK) \
                  CORRELATION_SIGNOFF=build/signoff/$(DESIGN)_compact LAYER_RC=flow/lpb_layer_rc.tcl \
                  CORRELATION_CAP_SCALE=1 CROSSING_DEF=$(COMPACT_WORK)/6_final.def \
                  CROSSING_SPEF=build/signoff/$(DESIGN)_compact/parasitics/slow_1p08V_125C.spef \
                  CROSSING_DIR=$(COMPACT_WORK)/crossing_coverage CLOCK_LIMITS_FILE=signoff/$(DESIGN)_140.limits.toml \
                  G140_REACH_SIGNOFF=build/signoff/$(DESIGN)_compact G140_REACH_DEF=$(COMPACT_WORK)/6_final.def \
                  G140_REACH_CHECK=$(COMPACT_WORK)/reach_signoff G140_REACH_CASES=$(COMPACT_WORK)/reach_cases

# Release 2.1 is judged by release 2.0's steps on its own layout, with its
# own layout limits and spare slack table and its power beside 2.0's, and
# its bench tests must fail on 2.0's RTL
REPAIR_STEPS   := utilization-limits-case check-layout-limits-case clock-edges sram-lead-case $(CROSSING_STEPS) \
                  g140-spare-reach g140-spare-reach-case check-clock-room lp-trial-count repair-power-split \
                  hold-cells port-skew-table correlation repair-bench-faults repair-bench-faults-case \
                  check-release-defs check-release-defs-case
REPAIR_LAYOUT  := SIGNOFF_CONFIG=signoff/$(DESIGN)_repair.toml LAYOUT_DEF=$(REPAIR_WORK)/6_final.def \
                  LAYOUT_STAGE=final FINAL_DEF=$(REPAIR_WORK)/6_final.def FINAL_GDS=$(REPAIR_WORK)/6_final.gds \
                  FINAL_ODB=$(REPAIR_RESULTS)/6_final.odb PLACED_DEF=$(REPAIR_PLACED) GATE_NETLIST=$(REPAIR_WORK)/6_final.v \
                  LAYOUT_LIMITS=flow/repair_layout_limits.tcl \
                  $(REPAIR_SIM) PARASITICS=build/signoff/$(DESIGN)_repair/parasitics \
                  SIM_WORK=$(REPAIR_WORK)/sim MEASURE_DIR=$(REPAIR_WORK)/measure GDS_CASES=$(REPAIR_WORK)/gds_cases \
                  LAYOUT_CASES=$(REPAIR_WORK)/layout_cases SRAM_MIN_LEAD_slow_1p08V_125C=0.35 \
                  SRAM_MIN_LEAD_fast_1p32V_m40C=0.040 MODE_SDC_func="$(G140_MODE_func)" FUNC_SDC_FILES="$(G140_MODE_func)" \
                  MODE_SDC_shift="$(G140_MODE_shift)" CLOCK_ROOM_DEF=$(REPAIR_WORK)/6_final.def \
                  LP_CHECK_CASES=$(REPAIR_WORK)/check_cases TRIAL_DEF=$(REPAIR_WORK)/6_final.def \
                  TRIAL_REACH=$(REPAIR_WORK)/reach.txt TRIAL_EDGE=1 \
                  TRIAL_SPEF=build/signoff/$(DESIGN)_repair/parasitics/slow_1p08V_125C.spef \
                  TRIAL_STUB_RC=flow/lpb_layer_rc.tcl CORRELATION_WORK=$(REPAIR_WORK) \
                  CORRELATION_SIGNOFF=build/signoff/$(DESIGN)_repair LAYER_RC=flow/lpb_layer_rc.tcl \
                  CORRELATION_CAP_SCALE=1 CROSSING_DEF=$(REPAIR_WORK)/6_final.def \
                  CROSSING_SPEF=build/signoff/$(DESIGN)_repair/parasitics/slow_1p08V_125C.spef \
                  CROSSING_DIR=$(REPAIR_WORK)/crossing_coverage CLOCK_LIMITS_FILE=signoff/$(DESIGN)_140.limits.toml \
                  G140_REACH_SIGNOFF=build/signoff/$(DESIGN)_repair G140_REACH_DEF=$(REPAIR_WORK)/6_final.def \
                  G140_REACH_CHECK=$(REPAIR_WORK)/reach_signoff G140_REACH_CASES=$(REPAIR_WORK)/reach_cases

# Release 2.2 is judged by release 2.1's steps on its own layout, with its
# own layout limits and spare slack table and its power beside 2.1's, and its
# bench tests must fail on 2.1's RTL
RECEIVE_STEPS  := utilization-limits-case check-layout-limits-case clock-edges sram-lead-case $(CROSSING_STEPS) \
                  g140-spare-reach g140-spare-reach-case check-clock-room lp-trial-count receive-power-split \
                  hold-cells port-skew-table correlation receive-bench-faults receive-bench-faults-case \
                  check-release-defs check-release-defs-case
RECEIVE_LAYOUT := SIGNOFF_CONFIG=signoff/$(DESIGN)_receive.toml LAYOUT_DEF=$(RECEIVE_WORK)/6_final.def \
                  LAYOUT_STAGE=final FINAL_DEF=$(RECEIVE_WORK)/6_final.def FINAL_GDS=$(RECEIVE_WORK)/6_final.gds \
                  FINAL_ODB=$(RECEIVE_RESULTS)/6_final.odb PLACED_DEF=$(RECEIVE_PLACED) GATE_NETLIST=$(RECEIVE_WORK)/6_final.v \
                  LAYOUT_LIMITS=flow/receive_layout_limits.tcl \
                  $(RECEIVE_SIM) PARASITICS=build/signoff/$(DESIGN)_receive/parasitics \
                  SIM_WORK=$(RECEIVE_WORK)/sim MEASURE_DIR=$(RECEIVE_WORK)/measure GDS_CASES=$(RECEIVE_WORK)/gds_cases \
                  LAYOUT_CASES=$(RECEIVE_WORK)/layout_cases SRAM_MIN_LEAD_slow_1p08V_125C=0.35 \
                  SRAM_MIN_LEAD_fast_1p32V_m40C=0.040 MODE_SDC_func="$(G140_MODE_func)" FUNC_SDC_FILES="$(G140_MODE_func)" \
                  MODE_SDC_shift="$(G140_MODE_shift)" CLOCK_ROOM_DEF=$(RECEIVE_WORK)/6_final.def \
                  LP_CHECK_CASES=$(RECEIVE_WORK)/check_cases TRIAL_DEF=$(RECEIVE_WORK)/6_final.def \
                  TRIAL_REACH=$(RECEIVE_WORK)/reach.txt TRIAL_EDGE=1 \
                  TRIAL_SPEF=build/signoff/$(DESIGN)_receive/parasitics/slow_1p08V_125C.spef \
                  TRIAL_STUB_RC=flow/lpb_layer_rc.tcl CORRELATION_WORK=$(RECEIVE_WORK) \
                  CORRELATION_SIGNOFF=build/signoff/$(DESIGN)_receive LAYER_RC=flow/lpb_layer_rc.tcl \
                  CORRELATION_CAP_SCALE=1 CROSSING_DEF=$(RECEIVE_WORK)/6_final.def \
                  CROSSING_SPEF=build/signoff/$(DESIGN)_receive/parasitics/slow_1p08V_125C.spef \
                  CROSSING_DIR=$(RECEIVE_WORK)/crossing_coverage CLOCK_LIMITS_FILE=signoff/$(DESIGN)_140.limits.toml \
                  G140_REACH_SIGNOFF=build/signoff/$(DESIGN)_receive G140_REACH_DEF=$(RECEIVE_WORK)/6_final.def \
                  G140_REACH_CHECK=$(RECEIVE_WORK)/reach_signoff G140_REACH_CASES=$(RECEIVE_WORK)/reach_cases

# Release 2.3 is judged by release 2.2's steps on its own layout, with its
# own layout limits and spare slack table and its power beside 2.2's, and its
# bench tests must fail on 2.2's RTL
DECISION_STEPS  := utilization-limits-case check-layout-limits-case clock-edges sram-lead-case $(CROSSING_STEPS) \
                   g140-spare-reach g140-spare-reach-case check-clock-room lp-trial-count decision-power-split \
                   hold-cells port-skew-table correlation decision-bench-faults decision-bench-faults-case \
                   check-release-defs check-release-defs-case
DECISION_LAYOUT := $(subst receive,decision,$(RECEIVE_LAYOUT))

# Release 2.3's power by category beside release 2.2's
.PHONY: decision-power-split

decision-power-split:
	$(MAKE) --no-print-directory power-split POWER_SIGNOFF=build/signoff/$(DESIGN)_receive \
	  POWER_NETLIST=$(RECEIVE_WORK)/6_final.v POWER_SPLIT=build/power/release_2.2 POWER_NAME=2.2
	$(MAKE) --no-print-directory power-split POWER_SIGNOFF=build/signoff/$(DESIGN)_decision \
	  POWER_NETLIST=$(DECISION_WORK)/6_final.v POWER_SPLIT=build/power/release_2.3 POWER_NAME=2.3 \
	  POWER_COMPARE=build/power/release_2.2.tsv POWER_COMPARE_NAME=2.2

# Release 2.2's power by category beside release 2.1's
.PHONY: receive-power-split

receive-power-split:
	$(MAKE) --no-print-directory power-split POWER_SIGNOFF=build/signoff/$(DESIGN)_repair \
	  POWER_NETLIST=$(REPAIR_WORK)/6_final.v POWER_SPLIT=build/power/release_2.1 POWER_NAME=2.1
	$(MAKE) --no-print-directory power-split POWER_SIGNOFF=build/signoff/$(DESIGN)_receive \
	  POWER_NETLIST=$(RECEIVE_WORK)/6_final.v POWER_SPLIT=build/power/release_2.2 POWER_NAME=2.2 \
	  POWER_COMPARE=build/power/release_2.1.tsv POWER_COMPARE_NAME=2.1

# Release 2.1's power by category beside release 2.0's
.PHONY: repair-power-split

repair-power-split:
	$(MAKE) --no-print-directory power-split POWER_SIGNOFF=build/signoff/$(DESIGN)_compact \
	  POWER_NETLIST=$(COMPACT_WORK)/6_final.v POWER_SPLIT=build/power/release_2.0 POWER_NAME=2.0
	$(MAKE) --no-print-directory power-split POWER_SIGNOFF=build/signoff/$(DESIGN)_repair \
	  POWER_NETLIST=$(REPAIR_WORK)/6_final.v POWER_SPLIT=build/power/release_2.1 POWER_NAME=2.1 \
	  POWER_COMPARE=build/power/release_2.0.tsv POWER_COMPARE_NAME=2.0

# Release 2.0's power by category beside release 1.4's
.PHONY: compact-power-split

compact-power-split:
	$(MAKE) --no-print-directory power-split POWER_SIGNOFF=build/signoff/$(DESIGN)_140 \
	  POWER_NETLIST=$(G140_WORK)/6_final.v POWER_SPLIT=build/power/release_1.4 POWER_NAME=1.4
	$(MAKE) --no-print-directory power-split POWER_SIGNOFF=build/signoff/$(DESIGN)_compact \
	  POWER_NETLIST=$(COMPACT_WORK)/6_final.v POWER_SPLIT=build/power/release_2.0 POWER_NAME=2.0 \
	  POWER_COMPARE=build/power/release_1.4.tsv POWER_COMPARE_NAME=1.4

# Release 1.4's power by category beside release 1.3.1's
.PHONY: g140-power-split

g140-power-split:
	$(MAKE) --no-print-directory power-split POWER_SIGNOFF=build/signoff/$(DESIGN)_lpb \
	  POWER_NETLIST=$(LPB_WORK)/6_final.v POWER_SPLIT=build/power/release_1.3.1 POWER_NAME=1.3.1
	$(MAKE) --no-print-directory power-split POWER_SIGNOFF=build/signoff/$(DESIGN)_140 \
	  POWER_NETLIST=$(G140_WORK)/6_final.v POWER_SPLIT=build/power/release_1.4 POWER_NAME=1.4 \
	  POWER_COMPARE=build/power/release_1.3.1.tsv POWER_COMPARE_NAME=1.3.1

# Release 1.3.1's power by category beside release 1.3's
.PHONY: lpb-power-split

lpb-power-split:
	$(MAKE) --no-print-directory power-split POWER_SIGNOFF=build/signoff/$(DESIGN)_lp \
	  POWER_NETLIST=$(LP_WORK)/6_final.v POWER_SPLIT=build/power/release_1.3 POWER_NAME=1.3
	$(MAKE) --no-print-directory power-split POWER_SIGNOFF=build/signoff/$(DESIGN)_lpb \
	  POWER_NETLIST=$(LPB_WORK)/6_final.v POWER_SPLIT=build/power/release_1.3.1 POWER_NAME=1.3.1 \
	  POWER_COMPARE=build/power/release_1.3.tsv POWER_COMPARE_NAME=1.3

# Release 1.3's power by category beside release 1.2's, both from their own
# sign-off runs and final netlists
.PHONY: lp-power-split

lp-power-split:
	$(MAKE) --no-print-directory power-split POWER_SIGNOFF=build/signoff/$(DESIGN)_metal \
	  POWER_NETLIST=$(METAL_WORK)/6_final.v POWER_SPLIT=build/power/release_1.2 POWER_NAME=1.2
	$(MAKE) --no-print-directory power-split POWER_SIGNOFF=build/signoff/$(DESIGN)_lp \
	  POWER_NETLIST=$(LP_WORK)/6_final.v POWER_SPLIT=build/power/release_1.3 POWER_NAME=1.3 \
	  POWER_COMPARE=build/power/release_1.2.tsv POWER_COMPARE_NAME=1.2

# Each release from 1.3 on selects its scripts by its own settings alone, so
# the final DEFs of the earlier layouts must equal those of their release
# runs, whose hashes make release-defs writes to runs/release_defs.sha256. The
# check must fail on a copy of a DEF with one changed byte.
RELEASE_DEFS      := $(WORK)/6_final.def $(LP_WORK)/6_final.def $(LPB_WORK)/6_final.def $(G140_WORK)/6_final.def \
                     $(COMPACT_WORK)/6_final.def $(REPAIR_WORK)/6_final.def $(RECEIVE_WORK)/6_final.def
RELEASE_DEFS_FILE := runs/release_defs.sha256

.PHONY: release-defs check-release-defs check-release-defs-case

RELEASE_RUN ?= E8

release-defs:
	{ echo "# Final DEFs of release runs $(RELEASE_RUN), written by make release-defs"; sha256sum $(RELEASE_DEFS); } \
	  > $(RELEASE_DEFS_FILE)
	cat $(RELEASE_DEFS_FILE)

check-release-defs:
	sha256sum --check --strict $(RELEASE_DEFS_FILE)

check-release-defs-case:
	mkdir -p $(WORK)/def_cases
	sed '0,/^COMPONENTS/s/^COMPONENTS \([0-9]*\) ;/COMPONENTS \1  ;/' $(WORK)/6_final.def > $(WORK)/def_cases/6_final.def
	grep '  $(WORK)/6_final.def$$' $(RELEASE_DEFS_FILE) | sed 's#  .*#  $(WORK)/def_cases/6_final.def#' \
	  > $(WORK)/def_cases/release_defs.sha256
	@if sha256sum --check --strict $(WORK)/def_cases/release_defs.sha256 > $(WORK)/def_cases/check.log 2>&1; then \
	  echo "release_def_changed: passed the DEF check"; exit 1; \
	fi
	@grep -q FAILED $(WORK)/def_cases/check.log || { echo "release_def_changed: failed, but not on its hash"; exit 1; }
	@echo "release_def_changed: failed as expected"

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_FLAGS  ?=

# Cores of one sign-off run; make signoff runs eight side by side
SIGNOFF_CORES ?= 2

signoff-run: $(FINAL_GDS)
	$(SIGNOFF_ENV) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The layouts are built one after the other, release 1.0 by the base flow
# and releases 1.3 to 2.3 by their own flows. They are then judged side by
# side, each with its own sign-off folder and step folders, and each writes
# its steps' log. Releases 1.1 and 1.2 and the 1.2 base, the layout ECO, the
# spare cells and the metal-only change on 1.0's database, are no longer
# built here, since no later layout starts from them. Their scripts and
# targets stay in the tree, and their RTL and bench patches are part of the
# later releases' sources.
SIGNOFF_RELEASES := 1.0 1.3 1.3.1 1.4 2.0 2.1 2.2 2.3
SIGNOFF_PARALLEL ?= 8
SIGNOFF_LOGS     := build/signoff/steps

RELEASE_LAYOUT_1.0      = $(FINAL_LAYOUT)
RELEASE_LAYOUT_1.3      = $(LP_LAYOUT)
RELEASE_LAYOUT_1.3.1    = $(LPB_LAYOUT)
RELEASE_LAYOUT_1.4      = $(G140_LAYOUT)
RELEASE_LAYOUT_2.0      = $(COMPACT_LAYOUT)
RELEASE_LAYOUT_2.1      = $(REPAIR_LAYOUT)
RELEASE_LAYOUT_2.2      = $(RECEIVE_LAYOUT)
RELEASE_LAYOUT_2.3      = $(DECISION_LAYOUT)
RELEASE_STEPS_1.0       = $(SIGNOFF_STEPS)
RELEASE_STEPS_1.3       = $(SIGNOFF_STEPS) $(LP_STEPS) irq-test-faults irq-test-faults-case \
                          irq-test-faults-check-case
RELEASE_STEPS_1.3.1     = $(SIGNOFF_STEPS) $(LPB_STEPS)
RELEASE_STEPS_1.4       = $(SIGNOFF_STEPS) $(G140_STEPS)
RELEASE_STEPS_2.0       = $(SIGNOFF_STEPS) $(COMPACT_STEPS)
RELEASE_STEPS_2.1       = $(SIGNOFF_STEPS) $(REPAIR_STEPS)
RELEASE_STEPS_2.2       = $(SIGNOFF_STEPS) $(RECEIVE_STEPS)
RELEASE_STEPS_2.3       = $(SIGNOFF_STEPS) $(DECISION_STEPS)

# Steps that read another release's sign-off output (its power table, its
# parasitics for a case) start only once that release's sign-off run has
# ended, whichever release is the faster
RELEASE_READS_1.3.1 := 1.3
RELEASE_READS_1.4   := 1.3 1.3.1
RELEASE_READS_2.0   := 1.3 1.3.1 1.4
RELEASE_READS_2.1   := 1.3 1.3.1 1.4 2.0
RELEASE_READS_2.2   := 1.3 1.3.1 1.4 2.0 2.1
RELEASE_READS_2.3   := 1.3 1.3.1 1.4 2.0 2.1 2.2

.PHONY: signoff-layouts $(addprefix signoff-release-,$(SIGNOFF_RELEASES)) $(addprefix signoff-run-,$(SIGNOFF_RELEASES))

signoff-layouts: $(WORK)/6_final.gds
	$(MAKE) --no-print-directory lp-gds
	$(MAKE) --no-print-directory lpb-gds
	$(MAKE) --no-print-directory g140-source g140-gds
	$(MAKE) --no-print-directory compact-gds
	$(MAKE) --no-print-directory repair-gds
	$(MAKE) --no-print-directory receive-gds
	$(MAKE) --no-print-directory decision-gds

# Every step runs, also after a failed one. The targets themselves pass and
# leave the count of failed steps for the summary. The sign-off run is a
# target of its own, so that the other releases' steps can wait for it.
define release_steps
signoff-run-$(1):
	@mkdir -p $(SIGNOFF_LOGS); \
	{ echo "=== $(1) signoff-run"; \
	  if $(MAKE) --no-print-directory signoff-run $(RELEASE_LAYOUT_$(1)); then \
	    echo "=== $(1) signoff-run: PASS"; echo 0 > $(SIGNOFF_LOGS)/$(1).run; \
	  else \
	    echo "=== $(1) signoff-run: FAIL"; echo 1 > $(SIGNOFF_LOGS)/$(1).run; \
	  fi; } > $(SIGNOFF_LOGS)/$(1).log 2>&1

signoff-release-$(1): signoff-run-$(1) $(addprefix signoff-run-,$(RELEASE_READS_$(1)))
	@failed=$$$$(cat $(SIGNOFF_LOGS)/$(1).run); \
	for step in $(filter-out signoff-run,$(RELEASE_STEPS_$(1))); do \
	  echo "=== $(1) $$$$step"; \
	  if $(MAKE) --no-print-directory $$$$step $(RELEASE_LAYOUT_$(1)); then \
	    echo "=== $(1) $$$$step: PASS"; \
	  else \
	    echo "=== $(1) $$$$step: FAIL"; failed=$$$$((failed + 1)); \
	  fi; \
	done >> $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	echo "$$$$failed $(words $(RELEASE_STEPS_$(1)))" > $(SIGNOFF_LOGS)/$(1).count; \
	echo "=== release $(1): $$$$failed of $(words $(RELEASE_STEPS_$(1))) steps failed ($(SIGNOFF_LOGS)/$(1).log)"
endef
$(foreach release,$(SIGNOFF_RELEASES),$(eval $(call release_steps,$(release))))

signoff: signoff-layouts
	@rm -f $(SIGNOFF_LOGS)/*.count $(SIGNOFF_LOGS)/*.run
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(addprefix signoff-release-,$(SIGNOFF_RELEASES))
	@failed=0; steps=0; \
	for release in $(SIGNOFF_RELEASES); do \
	  grep "^=== $$release .*: \(PASS\|FAIL\)$$" $(SIGNOFF_LOGS)/$$release.log; \
	  if [ -f $(SIGNOFF_LOGS)/$$release.count ]; then \
	    read count total < $(SIGNOFF_LOGS)/$$release.count; \
	    failed=$$((failed + count)); steps=$$((steps + total)); \
	  else \
	    echo "=== release $$release: no result"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $$steps steps failed"; \
	[ $$failed -eq 0 ]

# =============================================================================
# Continuous integration
# =============================================================================

# Every step runs, also after a failed one, and the target fails if any step
# did. Once the flow has failed, the steps on its placement count as failed
# without running, since they would judge an older placement.
CI_STEPS  := check-sources check-lp-sources check-lpb-sources check-140-sources check-compact-sources \
             check-repair-sources check-receive-sources check-decision-sources decision-place decision-check-flow \
             decision-check-layout decision-equiv decision-early
CI_PLACED := decision-check-flow decision-check-layout decision-equiv decision-early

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
	    [ $$step = decision-place ] && placed=0; \
	  fi; \
	  echo "=== $$step: $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "=== ci: $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(WORK)
