# ==============================================================================
# hccc_decoder.shared.toml
# Sign-off settings shared by every configuration
# ==============================================================================

# Each configuration includes its own limits beside this file, which
# includes none.
patience = 4

# s_axi_aclk is clk divided by two at the top, rising edges aligned
related_clocks = [["clk", "s_axi_aclk"]]

# The 120 MHz grade is timed on the same layout under its own name, with
# -D variant=-120 -D func_sdc=constraints/func_120.sdc, its workload at
# 8.333 ns (-D workload="test=workload +period_ns=8.333") and an output
# folder of its own. The bench takes the first period it is given, so the
# grade's period wins over the design file's 8.0 ns added after it.
[vars]
variant  = ""
func_sdc = "constraints/func.sdc"
workload = "test=workload"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "$workload"

# The macro draws at most 56.0 mW on the workload at 125 MHz, spares included
[[goal]]
figure = "power_mw"
max    = 56.0

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$func_sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Clocks and crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds both resets steady through shift and capture, so each synchronizer's first stage samples a constant and no register reset changes while its clock runs"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each through a two-stage synchronizer on its own clock"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the eight scan chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the macro answers OKAY (0) or SLVERR (2) only, so bit 0 of both responses is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word aligned, so address bits 1:0 are ignored, and no writable register has a field in data bits 15:13 or 31:27"
