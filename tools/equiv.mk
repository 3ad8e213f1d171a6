# -----------------------------------------------------------------------------
# equiv.mk    equivalence of the placed netlist with the RTL
# -----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder of EQUIV_DIR with its inputs one
# folder below. Only exit 0 is a proof: 2 means no answer and fails as well.

EQUIV_DIR       = $(WORK)/equiv
EQUIV_REFERENCE = $(EQUIV_DIR)/input/reference.v
EQUIV_NETLIST   = $(EQUIV_DIR)/input/netlist.v
EQUIV_JOB       = $(EQUIV_DIR)/job.yaml
EQUIV_CLOCKS    = $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

# The RTL ties the scan outputs low, so both designs go without them
EQUIV_REMOVED_PORTS = scan_out*

# =============================================================================
# Reference
# =============================================================================

# The RTL as one flat module of word-level cells, nothing optimised
$(EQUIV_REFERENCE): $(RTL_FILES) design.json tools/equiv.mk $(WORK)/platform.done
	mkdir -p $(dir $@)
	$(SYNTH_EXE) ref --top $(DESIGN) $(foreach library,$(SYNTH_LIBS),--lib $(library)) \
	  --remove-port scan_out --threads $(NUM_CORES) --findings $@.findings -o $@ $(RTL_FILES)

# =============================================================================
# Job
# =============================================================================

$(EQUIV_JOB): tools/equiv.yaml tools/equiv.mk design.json $(WORK)/platform.done
	mkdir -p $(dir $@)
	sed -e 's|@TOP@|$(DESIGN)|g' \
	    -e "s|@CLOCKS@|$$(printf "'%s', " $(EQUIV_CLOCKS) | sed 's/, $$//')|" \
	    -e "s|@LIBRARIES@|$$(printf "'%s', " $$(realpath $(SYNTH_LIBS)) | sed 's/, $$//')|" \
	    -e 's|@THREADS@|$(NUM_CORES)|' \
	    tools/equiv.yaml > $@

# =============================================================================
# Run
# =============================================================================

EQUIV_RUN = cd -P $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml 2>&1 | tee run.log
