# ==============================================================================
# flow.sdc
# Implementation constraints, test inputs left free
# ==============================================================================

# scan_en and test_mode take no case analysis here, so that placement and
# repair see the functional paths and the shift paths together.

set core_period   8.0
set axi_period    16.0
set chain_budget  3.3
set axi_budget    9.0
set test_budget   3.3
set chain_load_ff 10
set axi_load_ff   20
set test_load_ff  20

source constraints/common.sdc

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------

# test_mode holds one value in every mode of operation, so no timed path
# starts at it.
set_false_path -from [get_ports test_mode]

# scan_en changes only between shift and capture at the 50 ns test period,
# where the shift mode checks its setup. Its hold stays timed here, so that
# shift paths get hold repair.
set_false_path -setup -from [get_ports scan_en]
