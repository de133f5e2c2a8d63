# ============================================================================
# buddleia_ecc_1100_modes.toml   modes of the 1,100 MHz grade
# ============================================================================

# The functional mode at the grade's clock; scan shift as in the base.

[[mode]]
name = "func"
sdc  = ["constraints/buddleia_ecc_1100_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/buddleia_ecc_shift.sdc"]
