# ============================================================================
# buddleia_ecc_1100_spare.toml   sign-off of the ECO-ready grade (release 1.4)
# ============================================================================

# Release 1.3's function, clock, die and pins on a layout whose synthesis
# keeps the units and whose core holds spare cell groups.
include  = ["signoff/buddleia_ecc_1100.limits.toml", "signoff/buddleia_ecc_block.toml",
            "signoff/buddleia_ecc_crossings.toml",
            "signoff/buddleia_ecc_1100_modes.toml"]
name     = "buddleia_ecc_1100-spare"
design   = "design_1100.json"
patience = 3

[files]
synth = "build/flow_1100_spare/synth/buddleia_ecc.synth.v"
def   = "build/flow_1100_spare/results/asap7/buddleia_ecc/1100_spare_eco/6_final.def"
gds   = "build/flow_1100_spare/results/asap7/buddleia_ecc/1100_spare_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Drop-in: release 1.1's die, pins and ports
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/buddleia_ecc/eco/6_final.def"
keep   = ["pins", "pin_order", "outline", "ports"]
reason = """The start is the DEF that the flow writes beside the final database of
release 1.1 (run r22). This layout takes release 1.1's and release 1.3's
place in the parent, so its outline, pins, pin order and ports must be
release 1.1's; placement, wiring and the clock tree are its own."""

# ----------------------------------------------------------------------------
# The layout's own targets
# ----------------------------------------------------------------------------

# Release 1.1's bound on cell power, at the workload run at 909 ps
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 27.4

[[goal]]
figure = "memory_power_mw"
value  = "macro_power_mw"

# The grade's 59,870 placed cells and the 1,142 planned spare cells (60
# groups of 19 and two flip-flops on clk_reg), tie cells included
[[goal]]
figure = "placed_cells"
max    = 61012
