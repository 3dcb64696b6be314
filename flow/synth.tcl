# ==============================================================================
# synth.tcl
# Flat Yosys synthesis with inferred clock gates
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Bank pin registers
# Banks 0 and 1, and banks 2 and 3, take the same write words, and flat
# synthesis would merge their pin registers across the die. Each bank keeps
# its own, so that every SRAM has its registers at its pins.
procs
select -assert-any {hccc_ext_bank/t:$*dff*}
setattr -set keep 1 {hccc_ext_bank/t:$*dff*}

# Coarse synthesis
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -run :fine -extra-map $carry_map

# Fine synthesis
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $carry_map
chformal -remove
delete {t:$print}
opt -purge

# Clock gates
# Each group of registers with a common enable gets one gate. Its test enable
# is tied low here and joined to scan_en in the floorplan stage. Registers
# behind the SISOs' own gates keep their enables as logic, because a second
# gate in series made that branch the deepest of the tree by 0.5 ns.
dffunmap -ce-only t:\$_*DFF* w:clk w:s_axi_aclk %u %co1 %d
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Register names
renames -wire t:*DFF*

# Technology mapping
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
