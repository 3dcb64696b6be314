# ==============================================================================
# hccc_decoder_eco.toml
# Sign-off configuration of the metal-only ECO
# ==============================================================================

include = ["signoff/hccc_decoder.limits.toml", "signoff/hccc_decoder.shared.toml"]
name    = "hccc_decoder_eco$variant"

# The bench, coverage and mutants run on the patched copies of the RTL and
# the bench that make eco-sources writes, the ECO's netlist is compared
# with the patched RTL's synthesis, and its layout with the final database
# of the build that it starts from.
design  = "build/eco_metal/design.json"

[files]
synth = "build/eco_metal/hccc_decoder.synth.v"
odb   = "build/eco_metal/final/hccc_decoder.odb"
gds   = "build/eco_metal/final/hccc_decoder.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# Every cell of the start, fill included, keeps its master and place, so
# that only metal and via masks change. The clock trees keep their cells,
# places and sinks, since the spare flip-flops were sinks from the start.
[frozen]
start  = "build/final/hccc_decoder.odb"
keep   = ["base_layers", "clock_tree", "pins", "outline"]
reason = "a metal-only change on the spare cells of the released layout"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The footprint stays release 1.0's after a metal-only change. The Liberty
# models, the constraints of both modes and the spare map are release 1.4's,
# kept from its trial build.
[[rebuilt]]
committed = "views/hccc_decoder.lef"
built     = "build/eco_metal/views/hccc_decoder.lef"

[[rebuilt]]
committed = "views/release_1_4/hccc_decoder_*.lib"
built     = "build/eco_metal/views/hccc_decoder_*.lib"

[[rebuilt]]
committed = "views/release_1_4/hccc_decoder*.sdc"
built     = "build/eco_metal/views/hccc_decoder*.sdc"

[[rebuilt]]
committed = "views/release_1_4/hccc_decoder_spares.csv"
built     = "build/eco_metal/views/hccc_decoder_spares.csv"
