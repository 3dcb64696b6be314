# ==============================================================================
# hccc_decoder_compact.limits.toml
# Sign-off limits of the compact derivative
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                    # ceiling: twice the planned 32,000 placed cells

[limits]
ir_drop_pct = 3                  # static drop per rail

[routing]
top_layer        = "TopMetal1"   # TopMetal2 belongs to the top
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["s_axi_aclk"]
modes          = ["func"]
period_ns      = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk", "s_axi_aclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name      = ["llr_in_*", "llr_out_*", "dec_in_*", "dec_out_*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_frame_cycles"    # FIGURE frame_cycles of the workload run
max    = 30000

[[goal]]
figure = "die_area_um2"          # plain rectangle at 58% starting utilization
max    = 2870000
