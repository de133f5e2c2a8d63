# ============================================================================
# buddleia_ecc_log_overflow.toml   sign-off of the error log ECO
# ============================================================================

include  = ["signoff/buddleia_ecc.limits.toml", "signoff/buddleia_ecc_block.toml"]
name     = "buddleia_ecc-log_overflow"
design   = "eco/design.json"
patience = 3

[files]
synth = "build/log_overflow/synth/buddleia_ecc.synth.v"
def   = "build/flow/results/asap7/buddleia_ecc/log_overflow/6_final.def"
gds   = "build/flow/results/asap7/buddleia_ecc/log_overflow/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/buddleia_ecc/eco/6_final.odb"
keep   = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = []
reason = "release 1.1 layout; the ECO only adds the log's overflow logic"

# ----------------------------------------------------------------------------
# Release 1.1 targets, kept
# ----------------------------------------------------------------------------

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 27.4

[[goal]]
figure = "memory_power_mw"
value  = "macro_power_mw"

[[goal]]
figure = "placed_cells"
max    = 58300

# ----------------------------------------------------------------------------
# ECO bounds
# ----------------------------------------------------------------------------

# About ten cells a subchannel, with room for repair
[[goal]]
figure = "cells_added"
max    = 100

[[goal]]
figure = "cells_removed"
max    = 40

# Under 1% of the nets
[[goal]]
figure = "nets_rerouted"
max    = 400
