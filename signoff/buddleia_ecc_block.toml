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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.core_req", "u_reg_cdc.ack_core", "u_regs.irq"]
reason = "register-port request into clk_core, its acknowledge back into clk_reg and the interrupt into clk_reg, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.host_addr", "u_reg_cdc.host_write", "u_reg_cdc.host_wdata"]
to     = ["u_reg_cdc.access_addr", "u_reg_cdc.access_write", "u_reg_cdc.access_wdata"]
reason = "address, write flag and write data stay in their clk_reg registers from the request to its acknowledge, and are sampled in clk_core through a clock gate enabled by the synchronized request's edge"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.core_rdata"]
to     = ["u_reg_cdc.reg_rdata"]
reason = "read data stays in its clk_core hold register until the request is withdrawn, and is captured in clk_reg through a clock gate enabled by the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.release_sync"]
reason = "core reset pin, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reg_reset_sync.release_sync"]
reason = "register-port reset pin, asserted asynchronously and released through its two-stage synchronizer"
