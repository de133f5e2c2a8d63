# ============================================================================
# buddleia_ecc_log_overflow.toml   sign-off of the error log ECO
# ============================================================================

include  = ["signoff/buddleia_ecc.limits.toml", "signoff/buddleia_ecc_block.toml",
            "signoff/buddleia_ecc_crossings.toml",
            "signoff/buddleia_ecc_modes.toml"]
name     = "buddleia_ecc-log_overflow"
design   = "eco/design.json"
patience = 3

# The layout's flow variant: the ECO's own, or a test variant of its repair
# rounds (make log-eco-repair-signoff)
[vars]
layout = "log_overflow"

[files]
synth = "build/log_overflow/synth/buddleia_ecc.synth.v"
def   = "build/flow/results/asap7/buddleia_ecc/$layout/6_final.def"
gds   = "build/flow/results/asap7/buddleia_ecc/$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/buddleia_ecc/eco/6_final.def"
keep   = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = [
  "_052667_", "_052668_", "_052669_", "_052670_", "_052673_", "_052737_", "_052738_", "_052739_",
  "_052742_", "_063667_", "_063999_", "_066545_", "_079330_", "_079333_", "rebuffer34484", "remap36013",
  "u_sub_a.u_error_log.log_overflow$_SDFFE_PP0P_", "u_sub_b.u_error_log.log_overflow$_SDFFE_PP0P_",
]
reason = """The start is the DEF that the flow writes beside the final database of
release 1.1 (run r22), since the command's reader does not take the router's
database revision. The sixteen gates are those of the two error logs that
lose every load in the edit: the capture, valid and clock-gate enable logic
that the new gates replace, with the hold buffer on the valid register of
subchannel A (rebuffer34484). The two overflow registers are new sinks on
leaves of their logs' clock-gate branches."""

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
