# ============================================================================
# buddleia_ecc_spare_at_941.toml   release 1.4's layout against the base limits
# ============================================================================

# Release 1.4's layout judged at 941 ps by the base's limits, as a parent at
# 1.0625 GHz would take it in place of release 1.1. Function is that of
# release 1.2 (the patched RTL and bench at 941 ps).
include  = ["signoff/buddleia_ecc.limits.toml", "signoff/buddleia_ecc_block.toml",
            "signoff/buddleia_ecc_crossings.toml",
            "signoff/buddleia_ecc_modes.toml"]
name     = "buddleia_ecc-spare"
design   = "eco/design.json"
patience = 3

[files]
synth = "build/flow_1100_spare/synth/buddleia_ecc.synth.v"
def   = "build/flow_1100_spare/results/asap7/buddleia_ecc/1100_spare_eco/6_final.def"
gds   = "build/flow_1100_spare/results/asap7/buddleia_ecc/1100_spare_eco/6_final.gds"

[frozen]
start  = "build/flow/results/asap7/buddleia_ecc/eco/6_final.def"
keep   = ["pins", "pin_order", "outline", "ports"]
reason = """The start is the DEF that the flow writes beside the final database of
release 1.1 (run r22), whose place the layout takes."""

# Cell power at the workload run at 941 ps, recorded beside release 1.1's bound
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 27.4

[[goal]]
figure = "memory_power_mw"
value  = "macro_power_mw"
