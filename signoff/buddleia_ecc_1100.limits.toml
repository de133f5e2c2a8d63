# ============================================================================
# buddleia_ecc_1100.limits.toml   sign-off limits of the 1,100 MHz grade
# ============================================================================

# The block of the base limits, closed at 1.1 GHz for DDR5-8800. Ports,
# uncertainties, scan shift, outline and grid limits are the base's; the
# memories' power estimates scale with the clock.

kind  = "block"
kit   = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256   = 4.15
macro_mw.fakeregfile_64x64 = 1.56

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_reg"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The parent's delays outside the block do not shrink with the block's clock.
[[timing.port]]
name      = "dfi_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "sch_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "fab_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

# One line a subchannel every two cycles at 909 ps: 70,407 MB/s
[[goal]]
figure = "bench_read_mbps"
min    = 70400

[[goal]]
figure = "bench_write_mbps"
min    = 70400

[[goal]]
figure = "bench_read_latency_cycles"
max    = 7

[[goal]]
figure = "bench_merge_latency_cycles"
max    = 10

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The base's die, so that the grade drops into the same place.
[[goal]]
figure = "die_area_um2"
max    = 35300
