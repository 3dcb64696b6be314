# ==============================================================================
# func_120.sdc
# Functional-mode constraints of the 120 MHz grade
# ==============================================================================

# Decoding runs with the test inputs held low.
set_case_analysis 0 [get_ports test_mode]
# Decoding runs with the scan multiplexers and clock-gate test enables off.
set_case_analysis 0 [get_ports scan_en]

set core_period   8.333
set axi_period    16.666
set chain_budget  3.3
set axi_budget    9.0
set test_budget   3.3
set chain_load_ff 10
set axi_load_ff   20
set test_load_ff  20

source constraints/common.sdc
