# ============================================================================
# buddleia_ecc_1100_cdc.toml   sign-off of the mended crossing (release 1.5)
# ============================================================================

# Release 1.4's function with the register port crossing mended, on a new
# layout of release 1.4's plan: units kept, spare cell groups in the core.
include  = ["signoff/buddleia_ecc_1100.limits.toml", "signoff/buddleia_ecc_block.toml",
            "signoff/buddleia_ecc_cdc_crossings.toml",
            "signoff/buddleia_ecc_1100_modes.toml"]
name     = "buddleia_ecc_1100-cdc"
design   = "design_1100_cdc.json"
patience = 3

[files]
synth = "build/flow_1100_cdc/synth/buddleia_ecc.synth.v"
def   = "build/flow_1100_cdc/results/asap7/buddleia_ecc/1100_cdc_eco/6_final.def"
gds   = "build/flow_1100_cdc/results/asap7/buddleia_ecc/1100_cdc_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Drop-in: release 1.1's die, pins and ports
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/buddleia_ecc/eco/6_final.def"
keep   = ["pins", "pin_order", "outline", "ports"]
reason = """The start is the DEF that the flow writes beside the final database of
release 1.1 (run r22). This layout takes the place of releases 1.1, 1.3
and 1.4 in the parent, so its outline, pins, pin order and ports must be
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

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Release 1.4's crossing in the patched sources: the run that holds a write
# through a register reset in the core's post-reset wait must fail.
[[fault]]
patch = "tests/faults/reg_cdc_release_1_4.patch"
fails = "bench:run/test=reset_wait"
