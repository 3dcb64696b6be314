# ==============================================================================
# hccc_decoder_compact.toml
# Sign-off configuration of the compact derivative
# ==============================================================================

include = ["signoff/hccc_decoder_compact.limits.toml", "signoff/hccc_decoder.shared.toml"]
name    = "hccc_decoder_compact$variant"

# The bench, coverage and mutants run on the patched copies of the RTL and
# the bench that make compact-sources writes, since the derivative has
# release 1.4's function.
design  = "build/compact/sources/design.json"

[files]
synth = "build/compact/synth/hccc_decoder.synth.v"
odb   = "build/compact/final/hccc_decoder.odb"
gds   = "build/compact/final/hccc_decoder.gds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/compact/hccc_decoder.lef"
built     = "build/compact/views/hccc_decoder.lef"

[[rebuilt]]
committed = "views/compact/hccc_decoder_*.lib"
built     = "build/compact/views/hccc_decoder_*.lib"

[[rebuilt]]
committed = "views/compact/hccc_decoder*.sdc"
built     = "build/compact/views/hccc_decoder*.sdc"

[[rebuilt]]
committed = "views/compact/hccc_decoder_spares.csv"
built     = "build/compact/views/hccc_decoder_spares.csv"
