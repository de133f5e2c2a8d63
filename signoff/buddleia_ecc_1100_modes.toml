# ============================================================================
# buddleia_ecc_1100_modes.toml   modes of the 1,100 MHz grade
# ============================================================================

# Both modes at the grade's clock. Scan shift keeps its 10 ns clocks, and
# its crossing and reset bounds take the grade's core period.

[[mode]]
name = "func"
sdc  = ["constraints/buddleia_ecc_1100_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/buddleia_ecc_1100_shift.sdc"]
