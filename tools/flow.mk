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

# =============================================================================
# Global route
# =============================================================================

# Global routing keeps to the design's tracks. Its last resort for a crowded
# die lays a closer Metal4 grid over the whole die after a few congestion
# rounds, while more rounds clear the overflow or leave a few edges for
# detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion \
                           -keep_to_tracks

# =============================================================================
# Metal-only route
# =============================================================================

# laypnr's detailed router cures the antennas it leaves with repeaters or
# diodes unless told to use metal bridges alone, and a metal-only change may
# add no cell.
export METAL_DETAILED_ROUTE_ARGS = -bridge_antennas
