# ============================================================================
# buddleia_ecc_cdc_crossings.toml   clock-domain crossings from release 1.5
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.core_req", "u_reg_cdc.ack_core", "u_regs.irq"]
reason = "register-port request into clk_core, its acknowledge back into clk_reg and the interrupt into clk_reg, each through a two-stage synchronizer"


[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.host_addr", "u_reg_cdc.host_write", "u_reg_cdc.host_wdata"]
to     = ["u_reg_cdc.access_addr", "u_reg_cdc.access_write", "u_reg_cdc.access_wdata"]
reason = "address, write flag and write data load in clk_reg only while reg_req is high and no request is with the core, are held by their clock gate from the edge that raises the request to the core until the edge after it falls, through a register reset too, and are sampled in clk_core through a clock gate enabled by the synchronized request's edge"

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

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n", "rst_core_n"]
to     = ["u_reg_cdc.resets_apart"]
reason = "both reset pins low at once, the OR of the pins asserting two clk_reg flip-flops asynchronously and their release synchronized, so that a register reset that meets a core reset withdraws the request to the core at the next clk_reg edge"
