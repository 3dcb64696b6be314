# ==============================================================================
# config.mk
# ORFS settings for synthesis of the decoder
# ==============================================================================

export DESIGN_NAME        = hccc_decoder
export PLATFORM           = ihp-sg13g2

export VERILOG_FILES     ?= $(sort $(wildcard rtl/*.v))
export VERILOG_TOP_PARAMS = WINDOW 12
export SDC_FILE           = constraints/flow.sdc
export SYNTH_SCRIPT       = flow/synth.tcl

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Map against the slow corner, where the 8.0 ns period must close.
export LIB_FILES              = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8000

# The area script maps for delay and gives faster logic on this kit than the
# speed script. The Kogge-Stone carry map stays in place.
export ABC_AREA               = 1

export CLOCK_GATE_CELL        = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS   = 4
