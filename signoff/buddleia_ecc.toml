# ============================================================================
# buddleia_ecc.toml   sign-off configuration of the flat block
# ============================================================================

include  = ["signoff/buddleia_ecc.limits.toml", "signoff/buddleia_ecc_block.toml",
            "signoff/buddleia_ecc_crossings.toml",
            "signoff/buddleia_ecc_modes.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/buddleia_ecc.synth.v"
def   = "build/flow/results/asap7/buddleia_ecc/eco/6_final.def"
gds   = "build/flow/results/asap7/buddleia_ecc/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Release 1.1 targets against the 1.0 layout
# ----------------------------------------------------------------------------

# Cell power at the workload, 10% under 1.0's 30.49 mW. The memories' share
# rests on their typical views and the stated figures, and is recorded
# beside it without a bound.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 27.4

[[goal]]
figure = "memory_power_mw"
value  = "macro_power_mw"

# Placed cells without taps, 5% under 1.0's 61,287
[[goal]]
figure = "placed_cells"
max    = 58300
