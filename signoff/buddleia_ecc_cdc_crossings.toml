# ============================================================================
# buddleia_ecc_cdc_crossings.toml   clock-domain crossings from release 1.5
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.core_req", "u_reg_cdc.ack_core", "u_regs.irq"]
reason = "register-port request into clk_core, its acknowledge back into clk_reg and the interrupt into clk_reg, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n"]
to     = ["u_reg_cdc.u_core_reset_seen.meta"]
reason = "core reset pin sampled in clk_reg through a two-stage synchronizer with no reset, so that a register reset withdraws a request passed to the core only when it meets a core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.host_addr", "u_reg_cdc.host_write", "u_reg_cdc.host_wdata"]
to     = ["u_reg_cdc.access_addr", "u_reg_cdc.access_write", "u_reg_cdc.access_wdata"]
reason = "address, write flag and write data are held by a clock gate in their clk_reg registers from the edge that raises the request to the core until the edge after it falls, through a register reset too, and are sampled in clk_core through a clock gate enabled by the synchronized request's edge"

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
