# ============================================================================
# buddleia_ecc_modes.toml   modes of the block at 1.0625 GHz
# ============================================================================

# Releases 1.1 and 1.2; the 1,100 MHz grade has its own functional mode.

[[mode]]
name = "func"
sdc  = ["constraints/buddleia_ecc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/buddleia_ecc_shift.sdc"]
