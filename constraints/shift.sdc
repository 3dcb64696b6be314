# ==============================================================================
# shift.sdc
# Sign-off constraints of scan shift at 50 ns
# ==============================================================================

# Scan shift bypasses both reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# scan_en takes no case analysis. It switches between shift and capture at
# the test period, so its paths to every scan multiplexer and clock-gate test
# enable are timed here at 50 ns, and the capture paths with them.

set core_period   50.0
set axi_period    50.0
set chain_budget  20.0
set axi_budget    20.0
set test_budget   20.0
set chain_load_ff 20
set axi_load_ff   20
set test_load_ff  20

source constraints/common.sdc
