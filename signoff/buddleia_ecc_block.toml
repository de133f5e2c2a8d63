# ============================================================================
# buddleia_ecc_block.toml   macros, ports and crossings of the block
# ============================================================================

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

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers, so the two low address bits are not read"
