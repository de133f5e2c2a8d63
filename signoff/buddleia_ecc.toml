# ============================================================================
# buddleia_ecc.toml   sign-off configuration of the flat block
# ============================================================================

include = "signoff/buddleia_ecc.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/buddleia_ecc.synth.v"
def   = "build/flow/results/asap7/buddleia_ecc/eco/6_final.def"
gds   = "build/flow/results/asap7/buddleia_ecc/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/buddleia_ecc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/buddleia_ecc_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Functional-mode ports outside the specification's interfaces
# ----------------------------------------------------------------------------

# Scan ports are held by case analysis in func mode; their delays follow the
# chains' own clocks so that check_setup stays clean.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.282]
output_ns = [0.0, 0.282]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name   = "clk_*"
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "rst_*"
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement; the RTL ties scan_out low"
