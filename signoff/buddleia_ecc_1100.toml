# ============================================================================
# buddleia_ecc_1100.toml   sign-off of the 1,100 MHz grade (release 1.3)
# ============================================================================

# Release 1.2's function (the patched RTL and bench under build/log_overflow)
# on a layout of its own at 909 ps, on release 1.1's die and pins.
include  = ["signoff/buddleia_ecc_1100.limits.toml", "signoff/buddleia_ecc_block.toml",
            "signoff/buddleia_ecc_crossings.toml",
            "signoff/buddleia_ecc_1100_modes.toml"]
name     = "buddleia_ecc_1100"
design   = "design_1100.json"
patience = 3

[files]
synth = "build/flow_1100/synth/buddleia_ecc.synth.v"
def   = "build/flow_1100/results/asap7/buddleia_ecc/1100_eco/6_final.def"
gds   = "build/flow_1100/results/asap7/buddleia_ecc/1100_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Drop-in: release 1.1's die, pins and ports
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/buddleia_ecc/eco/6_final.def"
keep   = ["pins", "pin_order", "outline", "ports"]
reason = """The start is the DEF that the flow writes beside the final database of
release 1.1 (run r22). The grade is a new layout of the block that takes
release 1.1's place in the parent, so its outline, pins, pin order and ports
must be release 1.1's; placement, wiring and the clock tree are its own."""

# ----------------------------------------------------------------------------
# The grade's own targets
# ----------------------------------------------------------------------------

# Release 1.1's bound on cell power, at the workload run at 909 ps
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 27.4

[[goal]]
figure = "memory_power_mw"
value  = "macro_power_mw"

# 5% over release 1.1's 57,019 placed cells, which caps the repair cells
# that the faster clock needs
[[goal]]
figure = "placed_cells"
max    = 59870
