# ============================================================================
# buddleia_ecc_1100_shift.sdc   scan shift mode constraints of the 1,100 MHz grade (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# Re-sourced after the clock tree with clock_tree_built set to 1.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold  8   [get_clocks clk_reg]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode: scan flops take scan data, resets come from the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Port environment and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both memory views are typical-only, so they carry twice the standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# clk_core interfaces
# ============================================================================

set outside [at_mean_arrival clk_core]

# DFI read and write data
set dfi_inputs  [get_ports {dfi_*_rddata*}]
set dfi_outputs [get_ports {dfi_*_wrdata*}]
set_input_delay  {*}$outside -max 3000 $dfi_inputs
set_input_delay  {*}$outside -min 0   $dfi_inputs
set_output_delay {*}$outside -max 3000 $dfi_outputs
set_output_delay {*}$outside -min 0   $dfi_outputs

# Scheduler commands and slot release
set sch_inputs  [get_ports {sch_*_cmd_valid sch_*_cmd_op* sch_*_cmd_rank* sch_*_cmd_bg* sch_*_cmd_bank* sch_*_cmd_row* sch_*_cmd_col* sch_*_cmd_tag* sch_*_cmd_slot*}]
set sch_outputs [get_ports {sch_*_cmd_ready sch_*_free_*}]
set_input_delay  {*}$outside -max 3000 $sch_inputs
set_input_delay  {*}$outside -min 0   $sch_inputs
set_output_delay {*}$outside -max 3000 $sch_outputs
set_output_delay {*}$outside -min 0   $sch_outputs

# Fabric read return and write data
set fab_inputs  [get_ports {fab_*_rd_ready fab_*_wr_valid fab_*_wr_data* fab_*_wr_be* fab_*_wr_slot* fab_*_wr_half}]
set fab_outputs [get_ports {fab_*_rd_valid fab_*_rd_data* fab_*_rd_poison fab_*_rd_tag* fab_*_rd_last fab_*_wr_ready}]
set_input_delay  {*}$outside -max 3000 $fab_inputs
set_input_delay  {*}$outside -min 0   $fab_inputs
set_output_delay {*}$outside -max 3000 $fab_outputs
set_output_delay {*}$outside -min 0   $fab_outputs

# Scan controls, held by case analysis
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay  {*}$outside -max 3000 $scan_controls
set_input_delay  {*}$outside -min 0    $scan_controls

# Scan chains 0 to 30
set scan_core_inputs  {}
set scan_core_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend scan_core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$outside -max 3000 $scan_core_inputs
set_input_delay  {*}$outside -min 0   $scan_core_inputs
set_output_delay {*}$outside -max 3000 $scan_core_outputs
set_output_delay {*}$outside -min 0   $scan_core_outputs

# ============================================================================
# clk_reg interfaces
# ============================================================================

set outside [at_mean_arrival clk_reg]

# Register port
set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_input_delay  {*}$outside -max 3000 $reg_inputs
set_input_delay  {*}$outside -min 0    $reg_inputs
set_output_delay {*}$outside -max 3000 $reg_outputs
set_output_delay {*}$outside -min 0    $reg_outputs

# Scan chain 31
set_input_delay  {*}$outside -max 3000 [get_ports {scan_in[31]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[31]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[31]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[31]}]

# ============================================================================
# Clock-domain crossings and resets
# ============================================================================

# The register request enters clk_core through its synchronizer, and the
# address and write data are sampled behind it. From release 1.5 they hold in
# clk_reg from the request until the edge after it falls, through a register
# reset too. One core period bounds them.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Asynchronous crossing into clk_core: no hold relation exists.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The acknowledge and interrupt return to clk_reg through their own
# synchronizers, and the read data is sampled behind the acknowledge.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Asynchronous crossing into clk_reg: no hold relation exists.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Reset pins assert asynchronously into their synchronizers, and in scan
# mode drive the domain resets directly. From release 1.5 rst_core_n is also
# sampled by a synchronizer in clk_reg. One core period bounds every path.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# Asynchronous reset pins: no hold relation exists.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
