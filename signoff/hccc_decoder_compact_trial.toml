# ==============================================================================
# hccc_decoder_compact_trial.toml
# Frozen check of the derivative's trial ECO
# ==============================================================================

include = ["signoff/hccc_decoder_compact.limits.toml", "signoff/hccc_decoder.shared.toml"]
name    = "hccc_decoder_compact_trial"

# The rehearsal's trial patch on the derivative's final database, judged by
# the frozen check and timing alone. The patch leaves the function equal.
design  = "build/compact/eco_trial/design.json"

[files]
synth = "build/compact/eco_trial/hccc_decoder.synth.v"
odb   = "build/compact/eco_trial/final/hccc_decoder.odb"
gds   = "build/compact/eco_trial/final/hccc_decoder.gds"

# Every cell of the start, fill included, keeps its master and place. The
# clock trees keep their cells and sinks, since the spare flip-flops were
# sinks from the start, and a spare clock gate changes only its enable.
[frozen]
start  = "build/compact/final/hccc_decoder.odb"
keep   = ["base_layers", "clock_tree", "pins", "outline"]
reason = "a metal-only rehearsal on the spare cells of the derivative's layout"
