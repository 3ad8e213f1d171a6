# -----------------------------------------------------------------------------
# config.mk    layout flow settings, by stage
# -----------------------------------------------------------------------------

export DESIGN_NAME     = csi2_pec
export DESIGN_NICKNAME = csi2_pec
export PLATFORM        = ihp-sg13g2
export WORK_HOME       = $(WORK)

# =============================================================================
# Libraries and corners
# =============================================================================

SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS              = slow fast

# =============================================================================
# Constraints
# =============================================================================

export SDC_FILE             = constraints/csi2_pec_func.sdc
export FLOW_SDC             = $(SDC_FILE)
export FLOW_SCAN_SDC        = constraints/csi2_pec_scan.sdc
export SIGNOFF_SDC_DIR      = /opt/signoff
export FLOW_TEST_PORTS_FREE = 1

# =============================================================================
# Synthesis
# =============================================================================

export SYNTH_NETLIST_FILES = $(WORK)/synth/csi2_pec.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SYNTH_LIBS          = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export SYNTH_LEFS          = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                             $(ADDITIONAL_LEFS)

# Plain reset flops, no latches and no three-state drivers; the scan flops
# come in after the floorplan
export SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold \
                        sg13g2_ebufn_* sg13g2_einvn_*

# Tie cells shared by up to eight loads, by name here and by place before repair
export POST_SYNTH_TCL = flow/ties.tcl
export TIE_HIGH_CELL  = sg13g2_tiehi L_HI
export TIE_LOW_CELL   = sg13g2_tielo L_LO
export TIE_FANOUT     = 8

# =============================================================================
# Floorplan
# =============================================================================

# Core of 3892 sites by 329 rows, 1,868.16 x 1,243.62 um, 10 um inside the die
export DIE_AREA  = 0 0 1888.32 1266.30
export CORE_AREA = 10.08 11.34 1878.24 1254.96

# The ties are already shared, and synthesis buffers go rather than being
# repaired before anything is placed
export SKIP_REPAIR_TIE_FANOUT = 1
export REMOVE_ABC_BUFFERS     = 1

export POST_FLOORPLAN_TCL   = flow/floorplan.tcl
export MAKE_TRACKS          = flow/tracks.tcl
export MACRO_PLACEMENT_TCL  = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export POST_TAPCELL_TCL     = flow/bank_registers.tcl
export PDN_TCL              = flow/pdn.tcl
export POST_PDN_TCL         = flow/channel_cells.tcl

# Bank channel and halos in um. The macro placer's own halo is off, since the
# halos are placement blockages drawn by the macro script.
export MACRO_PLACE_HALO = 0 0
export BANK_CHANNEL     = 70
export MACRO_HALO       = 10
export MACRO_HALO_PIN   = 4
export MACRO_HALO_CORE  = 20

# Highest cell density in a bank channel, in percent
export BANK_CHANNEL_DENSITY = 50

# Pins on a layer that runs across their edge
export PIN_LAYER_SOUTH_NORTH = Metal4
export PIN_LAYER_WEST        = Metal3

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# =============================================================================
# Placement
# =============================================================================

# The whole core starts at 53 %. A target density of 0.58 holds the centre
# region at 60 % (0.62 gave 62 %) and moves the rest into the south band.
export PLACE_DENSITY         = 0.58
export PRE_GLOBAL_PLACE_TCL  = flow/global_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/global_place_done.tcl
export PRE_RESIZE_TCL        = flow/ties.tcl
export POST_DETAIL_PLACE_TCL = flow/detail_place.tcl
export SCAN_CHAINS           = 8

# =============================================================================
# Clock tree
# =============================================================================

# Clusters of eight sinks at most, since the kit's fanout limit of 8 binds the
# clock nets too. The tree builder finds its own buffer spacing: a distance
# limit of 1,000 um or none gave the same tree (1,320 buffers, 1.35 to 1.44 ns
# at placement), and a skew limit of 50 ps bought 40 ps of skew for 400 ps
# more latency, so neither is set. The SRAM clock pins are taken off before
# the tree is built and joined to the register tree after it (see the clock
# tree hooks).
export CTS_CLUSTER_SIZE       = 8
export PRE_CTS_TCL            = flow/clock_tree.tcl
export POST_CTS_TCL           = flow/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold into the SRAM inputs is repaired with margin at both corners
export HOLD_SLACK_MARGIN = 0.1

# Extracted load on the fill port registers' long nets to the far bank channel
# came out 3 % over the estimate that repair uses (309 fF against the 300 fF
# limit), so load is repaired with 10 % to spare.
export CAP_MARGIN = 10

# =============================================================================
# Routing
# =============================================================================

export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl

# Plain fill cells only, because decap cells break the kit's rule M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
