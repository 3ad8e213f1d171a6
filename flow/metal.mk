# -----------------------------------------------------------------------------
# metal.mk    metal-only ECO of release 1.2 on the spare cells
# -----------------------------------------------------------------------------

SPARE_WORK       ?= build/$(DESIGN)_spare
SPARE_RESULTS    ?= $(SPARE_WORK)/results/ihp-sg13g2/$(DESIGN)/base
SPARE_MAP        ?= $(SPARE_WORK)/spares.tsv
SPARE_REACH_FILE ?= $(SPARE_WORK)/reach.txt

METAL_WORK    := build/$(DESIGN)_metal
METAL_RESULTS := $(METAL_WORK)/results/ihp-sg13g2/$(DESIGN)/base
METAL_REPORTS := $(METAL_WORK)/reports
METAL_LOGS    := $(METAL_WORK)/logs
METAL_COMMON  := flow/eco_common.tcl flow/metal_common.tcl flow/config.mk

.PHONY: metal-synth-spare metal-patch metal-count metal-count-case metal-room-case metal-assign metal-connect metal-route \
        metal-gds metal-layout mask-list mask-list-case check-supply check-supply-case

# =============================================================================
# Patch synthesis in spare kinds
# =============================================================================

# Masters of the spare gates, by kind, as the clusters hold them. xor2 and
# o21ai come at drive 1 only in the kit.
SPARE_GATE_CELLS := sg13g2_inv_2 sg13g2_buf_4 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_and2_2 sg13g2_or2_2 \
                    sg13g2_xor2_1 sg13g2_mux2_2 sg13g2_a21oi_2 sg13g2_o21ai_1

# The 1.2 RTL synthesized as metal-synth does, with every other logic cell of
# the kit barred, so that each gate of the patch has a spare of its kind.
# Registers map as in the normal synthesis.
METAL_SPARE_SYNTH   := $(METAL_RTL_WORK)/synth_spare
METAL_SPARE_NETLIST := $(METAL_SPARE_SYNTH)/$(DESIGN).v
METAL_SPARE_LIBERTY := $(foreach library,$(SYNTH_LIBS),--liberty $(library))
METAL_DONT_USE       = $(PYTHON) scripts/spare_dont_use.py $(METAL_SPARE_LIBERTY) \
                       $(foreach cell,$(SPARE_GATE_CELLS),--spare $(cell))

$(METAL_SPARE_SYNTH)/synth.stamp: $(METAL_SOURCE)/design.json $(WORK)/platform.done FORCE
	$(call stamp,$(METAL_RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/flow.mk flow/config.mk \
	  scripts/spare_dont_use.py scripts/eco_netlist.py,$(SPARE_GATE_CELLS))

$(METAL_SPARE_NETLIST): $(METAL_SPARE_SYNTH)/synth.stamp
	mkdir -p $(dir $@)
	$(METAL_DONT_USE) > $(METAL_SPARE_SYNTH)/dont_use.txt
	RTL_FILES="$(METAL_RTL_FILES)" SYNTH_NETLIST=$@ \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE) $$(cat $(METAL_SPARE_SYNTH)/dont_use.txt)" \
	  $(SYNTH_RUN) 2>&1 | tee $(METAL_SPARE_SYNTH)/synth.log

metal-synth-spare: $(METAL_SPARE_NETLIST)

# =============================================================================
# Netlist patch
# =============================================================================

# The 1.1 method against the 1.2 base's final netlist, with three changes:
# the unused spares are left out of the base, every gate is of a spare
# kind, and the 1.1 logic that the patch leaves without a load stays in
# place, since a metal-only change removes no cell. An endpoint whose new
# function only adds to the old one keeps its old net behind one gate.
METAL_PATCH        := $(METAL_WORK)/patch.json
METAL_NETLIST_ARGS := $(METAL_SPARE_LIBERTY) $(ECO_PORTS) --exclude-base 'spare_*' --keep-dead --join-old \
                      --prefix metal $(foreach cell,$(SPARE_GATE_CELLS),--gate-cell $(cell))

$(METAL_PATCH) $(METAL_WORK)/patch.txt &: $(SPARE_WORK)/6_final.v $(METAL_SPARE_NETLIST) scripts/eco_netlist.py
	mkdir -p $(METAL_WORK)
	$(PYTHON) scripts/eco_netlist.py --base $(SPARE_WORK)/6_final.v --patched $(METAL_SPARE_NETLIST) \
	  $(METAL_NETLIST_ARGS) --patch $(METAL_PATCH) --report $(METAL_WORK)/patch.txt

$(METAL_WORK)/patch.tcl: $(METAL_PATCH) flow/eco_patch.py
	$(PYTHON) flow/eco_patch.py $< $@

metal-patch: $(METAL_WORK)/patch.tcl

# =============================================================================
# Layout steps
# =============================================================================

METAL_ENV = SLOW_LIB_FILES="$(CORNER_LIBS_slow_1p08V_125C)" FAST_LIB_FILES="$(CORNER_LIBS_fast_1p32V_m40C)" \
            ECO_SDC=$(SPARE_RESULTS)/6_final.sdc ECO_RECORD=$(METAL_WORK)/base_layout.txt \
            ECO_REPORTS=$(METAL_REPORTS) SPARE_REACH_FILE=$(SPARE_REACH_FILE) \
            METAL_REGISTERS=$(METAL_WORK)/registers.txt

# Runs flow/metal_$(1).tcl from database $(2) to $(3), with the patch $(4)
# and further settings $(5)
define metal_step
	mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	$(METAL_ENV) ECO_PATCH=$(4) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(5) $(LAYOUT_RUN) flow/metal_$(1).tcl 2>&1 | \
	  tee $(METAL_LOGS)/metal_$(1).log
endef

SPARE_BASE := $(SPARE_WORK)/6_final.def $(SPARE_WORK)/6_final.v $(SPARE_WORK)/6_final.gds \
              $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.sdc $(SPARE_MAP)

# Count: the patch by kind and clock against the unused spares within the
# reach of that kind and clock of the logic nets it joins, and the room on
# those nets. It stops before anything is connected if a kind falls short or
# a net is full, and then leaves no count.
METAL_COUNT_INPUTS := $(METAL_WORK)/patch.tcl $(SPARE_BASE) $(SPARE_REACH_FILE) $(METAL_COMMON) flow/metal_count.tcl

$(METAL_WORK)/count.stamp: $(METAL_WORK)/patch.tcl $(SPARE_BASE) FORCE
	$(call stamp,$(METAL_COUNT_INPUTS),)

$(METAL_WORK)/count.txt: $(METAL_WORK)/count.stamp
	$(call metal_step,count,$(SPARE_RESULTS)/6_final.odb,,$(METAL_WORK)/patch.tcl,METAL_COUNT=$@) || \
	  { rm -f $@; false; }

metal-count: $(METAL_WORK)/count.txt

# A planted patch with more cells of one kind than the layout holds spares
# of must stop the count
METAL_CASES := $(METAL_WORK)/cases

metal-count-case: $(METAL_WORK)/patch.tcl $(SPARE_BASE)
	mkdir -p $(METAL_CASES)
	$(PYTHON) tests/cases/metal_patch_short.py $(METAL_PATCH) $(METAL_CASES)/patch_short.json
	$(PYTHON) flow/eco_patch.py $(METAL_CASES)/patch_short.json $(METAL_CASES)/patch_short.tcl
	@if $(METAL_ENV) ECO_PATCH=$(METAL_CASES)/patch_short.tcl ECO_INPUT=$(SPARE_RESULTS)/6_final.odb \
	    ECO_RECORD=$(METAL_CASES)/base_layout.txt METAL_COUNT=$(METAL_CASES)/count_short.txt \
	    $(LAYOUT_RUN) flow/metal_count.tcl > $(METAL_CASES)/count_short.log 2>&1; then \
	  echo "metal_patch_short: passed the spare count"; exit 1; \
	fi
	@grep -q "too few spares within reach" $(METAL_CASES)/count_short.log || \
	  { echo "metal_patch_short: failed, but not on the count"; exit 1; }
	@grep "SHORT" $(METAL_CASES)/count_short.txt
	@echo "metal_patch_short: failed as expected"

# A planted patch that would take one layout net over eight loads must stop
# the count on the room, since every kind has spares enough
metal-room-case: $(METAL_WORK)/patch.tcl $(SPARE_BASE) $(SPARE_REACH_FILE)
	mkdir -p $(METAL_CASES)
	$(PYTHON) tests/cases/metal_patch_full.py $(METAL_PATCH) $(METAL_CASES)/patch_full.json
	$(PYTHON) flow/eco_patch.py $(METAL_CASES)/patch_full.json $(METAL_CASES)/patch_full.tcl
	@if $(METAL_ENV) ECO_PATCH=$(METAL_CASES)/patch_full.tcl ECO_INPUT=$(SPARE_RESULTS)/6_final.odb \
	    ECO_RECORD=$(METAL_CASES)/base_layout.txt METAL_COUNT=$(METAL_CASES)/count_full.txt \
	    $(LAYOUT_RUN) flow/metal_count.tcl > $(METAL_CASES)/count_full.log 2>&1; then \
	  echo "metal_patch_full: passed the spare count"; exit 1; \
	fi
	@grep -q "nets without room" $(METAL_CASES)/count_full.log || \
	  { echo "metal_patch_full: failed, but not on the room"; exit 1; }
	@grep "FULL" $(METAL_CASES)/count_full.txt
	@echo "metal_patch_full: failed as expected"

# Assignment: each patch cell onto a spare that the count held within reach,
# with its logic pins joined
METAL_ASSIGN_INPUTS := $(METAL_WORK)/count.txt $(METAL_COMMON) flow/metal_assign.tcl

$(METAL_WORK)/assign.stamp: $(METAL_WORK)/count.txt FORCE
	$(call stamp,$(METAL_ASSIGN_INPUTS) $(METAL_COUNT_INPUTS),)

$(METAL_WORK)/1_assign.odb: $(METAL_WORK)/assign.stamp
	$(call metal_step,assign,$(SPARE_RESULTS)/6_final.odb,$@,$(METAL_WORK)/patch.tcl)

metal-assign: $(METAL_WORK)/1_assign.odb

# Clock, reset and scan of the new registers
METAL_CONNECT_INPUTS := $(METAL_WORK)/1_assign.odb $(METAL_COMMON) flow/metal_connect.tcl

$(METAL_WORK)/connect.stamp: $(METAL_WORK)/1_assign.odb FORCE
	$(call stamp,$(METAL_CONNECT_INPUTS) $(SPARE_REACH_FILE),)

$(METAL_WORK)/2_connect.odb: $(METAL_WORK)/connect.stamp
	$(call metal_step,connect,$(METAL_WORK)/1_assign.odb,$@,$(METAL_WORK)/patch.tcl)

metal-connect: $(METAL_WORK)/2_connect.odb

# Routing of the changed nets alone, and their timing
METAL_ROUTE_INPUTS := $(METAL_WORK)/2_connect.odb $(METAL_COMMON) flow/metal_route.tcl flow/metal_timing.tcl tools/flow.mk \
                      flow/global_route.tcl

$(METAL_WORK)/route.stamp: $(METAL_WORK)/2_connect.odb FORCE
	$(call stamp,$(METAL_ROUTE_INPUTS),$(GLOBAL_ROUTE_ARGS))

$(METAL_WORK)/3_route.odb: $(METAL_WORK)/route.stamp
	$(call metal_step,route,$(METAL_WORK)/2_connect.odb,$@,$(METAL_WORK)/patch.tcl)
	$(call metal_step,timing,$@,,$(METAL_WORK)/patch.tcl) || { rm -f $@; false; }

metal-route: $(METAL_WORK)/3_route.odb

# =============================================================================
# Final database and GDS
# =============================================================================

# Under the names that the flow's final report reads, as for 1.1
METAL_FINAL_INPUTS := $(METAL_WORK)/3_route.odb $(METAL_COMMON) flow/metal_final.tcl

$(METAL_WORK)/final.stamp: $(METAL_WORK)/3_route.odb FORCE
	$(call stamp,$(METAL_FINAL_INPUTS),)

$(METAL_WORK)/6_final.gds: $(METAL_WORK)/final.stamp
	rm -f $(METAL_RESULTS)/6_*
	mkdir -p $(METAL_RESULTS)
	$(call metal_step,final,$(METAL_WORK)/3_route.odb,$(METAL_RESULTS)/6_1_fill.odb,$(METAL_WORK)/patch.tcl,\
	  ECO_SDC_OUTPUT=$(METAL_RESULTS)/6_1_fill.sdc)
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(ORFS) WORK=$(METAL_WORK) do-6_report
	$(ORFS) WORK=$(METAL_WORK) do-gds
	cp $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.v $(METAL_WORK)/
	cp $(METAL_RESULTS)/6_final.gds $@

metal-gds: $(METAL_WORK)/6_final.gds

# Cells added, moved, resized and removed, and nets rerouted, against the
# 1.2 base DEF
$(METAL_WORK)/counts.txt: $(METAL_WORK)/6_final.gds flow/eco_counts.py
	$(PYTHON) flow/eco_counts.py --start "1.2 base" --result 1.2 $(SPARE_WORK)/6_final.def $(METAL_WORK)/6_final.def $@ || \
	  { rm -f $@; false; }

metal-layout: $(METAL_WORK)/counts.txt

# =============================================================================
# Mask list
# =============================================================================

# GDS layers that differ between the 1.2 base and 1.2, by an XOR of each
# layer. Only metal and via layers may differ.
LAYER_PROPS := $(PLATFORM_DIR)/sg13g2.lyp
MASK_LIST    = $(PYTHON_EXE) scripts/mask_list.py --layer-props $(LAYER_PROPS)

mask-list: $(METAL_WORK)/6_final.gds $(SPARE_WORK)/6_final.gds
	$(MASK_LIST) $(SPARE_WORK)/6_final.gds $(METAL_WORK)/6_final.gds --output $(METAL_WORK)/mask_list.txt

# The list must fail on a copy of the 1.2 GDS with one shape on a base layer
mask-list-case: $(METAL_WORK)/6_final.gds $(SPARE_WORK)/6_final.gds
	mkdir -p $(METAL_CASES)
	$(PYTHON_EXE) tests/cases/gds_base_layer.py $(METAL_WORK)/6_final.gds $(METAL_CASES)/base_layer.gds $(LAYER_PROPS)
	@if $(MASK_LIST) $(SPARE_WORK)/6_final.gds $(METAL_CASES)/base_layer.gds \
	    --output $(METAL_CASES)/mask_list_base_layer.txt > $(METAL_CASES)/mask_list_base_layer.log 2>&1; then \
	  echo "gds_base_layer: passed the mask list"; exit 1; \
	fi
	@grep -q "base layers differ" $(METAL_CASES)/mask_list_base_layer.log || \
	  { echo "gds_base_layer: failed, but not on a base layer"; exit 1; }
	@echo "gds_base_layer: failed as expected"

# =============================================================================
# Supply wiring
# =============================================================================

# The mask list lets any Metal1 to Metal5 shape change, the grid's included.
# The VDD and VSS special wiring of the final DEF must equal the 1.2 base's
# shape by shape.
check-supply: $(METAL_WORK)/6_final.gds $(SPARE_WORK)/6_final.def
	$(PYTHON) scripts/compare_supply.py $(SPARE_WORK)/6_final.def $(METAL_WORK)/6_final.def \
	  --output $(METAL_WORK)/supply.txt

# The comparison must fail on a copy of the final DEF with one stripe moved
check-supply-case: $(METAL_WORK)/6_final.gds $(SPARE_WORK)/6_final.def
	mkdir -p $(METAL_CASES)
	$(PYTHON) tests/cases/def_supply_moved.py $(METAL_WORK)/6_final.def $(METAL_CASES)/supply_moved.def
	@if $(PYTHON) scripts/compare_supply.py $(SPARE_WORK)/6_final.def $(METAL_CASES)/supply_moved.def \
	    > $(METAL_CASES)/supply_moved.log 2>&1; then \
	  echo "def_supply_moved: passed the supply comparison"; exit 1; \
	fi
	@grep -q "supply wiring differs" $(METAL_CASES)/supply_moved.log || \
	  { echo "def_supply_moved: failed, but not on the wiring"; cat $(METAL_CASES)/supply_moved.log; exit 1; }
	@grep FAULT $(METAL_CASES)/supply_moved.log
	@echo "def_supply_moved: failed as expected"
