# -----------------------------------------------------------------------------
# csi2_pec_block.toml    macros and exceptions of every release
# -----------------------------------------------------------------------------

# =============================================================================
# Macros and inserted logic
# =============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains; functional mode holds both test inputs low"

[[timing.macro_pin]]
name   = ["*u_macro/A_DOUT*"]
reason = "the SRAM views give the A_DOUT load limit as 6.4e-14 in picofarads, a unit slip; the SDC holds these pins to 64 fF"

# =============================================================================
# Decks
# =============================================================================

# The kit's extra rules are left out, as a release run leaves them out of a
# block of over 10,000 cells; with them drc alone takes over an hour here.
[decks]
extra_rules = false

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "rst_n is asynchronous and enters only the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_bridge.request_toggle", "u_cdc_bridge.acknowledge_toggle", "u_cdc_bridge.event_toggle"]
reason = "command request, acknowledge and event toggles, each through two flops and two detection stages"

[[crossing]]
scheme = "reset"
from   = ["u_cdc_bridge.hclk_released", "u_core_reset_sync.stage2"]
reason = "each domain's reset level, seen by the other half through two flops, blocks its captures"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_bridge.held_command", "u_cdc_bridge.held_config"]
reason = "command and configuration held from the request until the acknowledge, taken when the request toggle is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_bridge.snapshot"]
to     = ["u_cdc_bridge.status_hclk"]
reason = "snapshot held from its capture until the next command, copied when the acknowledge toggle is seen"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave takes a transfer on htrans[1] and treats NONSEQ and SEQ alike, so htrans[0] carries nothing for it"

# =============================================================================
# Coverage
# =============================================================================

[[coverage.exclude]]
module = "frame_sequencer"
text   = ["assign frame_number_next = (frame_number == 16'hFFFF) ? 16'h0001 : frame_number + 16'd1;"]
reason = "the wrap from 0xFFFF to 1 needs 65,535 frames since reset, 36 clk cycles each with TX_START back to back (about 20 ms, 20 s of the bench's 40 s in Verilator and far longer in the netlist runs), and the bench may not set the counter inside the design"
