# -----------------------------------------------------------------------------
# flow.mk    tools that run each step of the build
# -----------------------------------------------------------------------------

# =============================================================================
# Tools
# =============================================================================

SYNTH_EXE  := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
SIM_EXE    := poppy
EQUIV_EXE  := eqcheck

# =============================================================================
# Synthesis
# =============================================================================

# The synthesis script takes its inputs from the environment set by the Makefile.
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl

# =============================================================================
# Layout
# =============================================================================

# The layout tool runs the OpenROAD flow and the project's Tcl scripts.
LAYOUT_RUN = $(LAYOUT_EXE) -no_splash -exit
