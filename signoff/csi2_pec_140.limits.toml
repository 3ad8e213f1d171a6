# ------------------------------------------------------------------------------
# csi2_pec_140.limits.toml    sign-off limits of the csi2_pec block at the
#                             140 MHz speed grade (release 1.4)
# ------------------------------------------------------------------------------

# The limits of the 120 MHz block with the core period at 7.143 ns. The port
# budgets stay in ns, since the lane front end, the pattern controller and the
# fabric keep their own timing; hclk and scan shift are unchanged.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 placed instances

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 7.143               # crossings and asynchronous inputs: one core period

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.143             # 140 MHz at slow_1p08V_125C
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 16.667            # 60 MHz fabric clock
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0              # 25 MHz scan shift
uncertainty_ns = [0.05, 0.5]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk", "hclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name     = ["cap_*"]
modes    = ["func"]
input_ns = [0.0, 3.3]              # adjacent lane front end
driver   = "sg13g2_buf_2"

[[timing.port]]
name      = ["tx_*"]
modes     = ["func"]
output_ns = [0.0, 3.3]
load_ff   = 10

[[timing.port]]
name      = ["fill_*"]
modes     = ["func"]
input_ns  = [0.0, 3.8]             # fill streams
output_ns = [0.0, 3.8]             # fill ready
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hresetn",
             "hreadyout", "hresp", "hrdata*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 8.3]             # fabric across the die
output_ns = [0.0, 9.2]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]            # tester, a quarter of the shift period
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name    = ["rst_n", "scan_*", "test_mode"]
driver  = "sg13g2_buf_2"
load_ff = 10

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_tx_dphy_line_cycles"   # 1,920-pixel RGB888 line
max    = 720

[[goal]]
figure = "bench_rx_dphy_line_cycles"
max    = 720

[[goal]]
figure = "bench_tx_cphy_line_cycles"
max    = 960

[[goal]]
figure = "bench_rx_cphy_line_cycles"
max    = 960

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# 53 % starting utilization of the core that the SRAMs and their halos leave
# free: placed standard-cell area of about 535,000 um2 needs 1.01 mm2, the
# eight banks with halos take 1.32 mm2, so a 1.5:1 core of about
# 1,870 x 1,247 um with its 10 um ring.
[[goal]]
figure = "die_area_um2"
max    = 2400000
