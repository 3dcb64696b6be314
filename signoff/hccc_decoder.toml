# ==============================================================================
# hccc_decoder.toml
# Sign-off configuration of the decoder macro
# ==============================================================================

include = ["signoff/hccc_decoder.limits.toml", "signoff/hccc_decoder.shared.toml"]
name    = "hccc_decoder$variant"
design  = "build/sources/design.json"

[files]
synth = "build/synth/hccc_decoder.synth.v"
odb   = "build/final/hccc_decoder.odb"
gds   = "build/final/hccc_decoder.gds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The LEF is release 1.0's, so that a build whose outline, notch, pins or
# supply straps differ from that release fails here.
[[rebuilt]]
committed = "views/hccc_decoder.lef"
built     = "build/views/hccc_decoder.lef"

[[rebuilt]]
committed = "views/hccc_decoder_*.lib"
built     = "build/views/hccc_decoder_*.lib"

[[rebuilt]]
committed = "views/hccc_decoder*.sdc"
built     = "build/views/hccc_decoder*.sdc"

[[rebuilt]]
committed = "views/hccc_decoder_spares.csv"
built     = "build/views/hccc_decoder_spares.csv"
