# ============================================================================
# eco.tcl   timing repair on the routed database
# ============================================================================

# Reads the final database of the base run, repairs it against the sign-off
# parasitics where a sign-off run has left them, and writes the result as
# the filled database of the eco variant (ECO_RESULTS), whose final report
# and GDS the flow then makes as usual.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off writes one SPEF a corner, SS.spef and FF.spef. Without them the
# routed wires are extracted here with the platform's rules, and timing sees
# them only once they are read back.
set spef_slow $::env(ECO_SPEF_DIR)/SS.spef
set spef_fast $::env(ECO_SPEF_DIR)/FF.spef
if {[file exists $spef_slow] && [file exists $spef_fast]} {
  puts "eco: sign-off parasitics from $::env(ECO_SPEF_DIR)"
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
} else {
  puts "eco: no sign-off parasitics in $::env(ECO_SPEF_DIR), extracting"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORTS_DIR)/eco_input.spef
  read_spef $::env(REPORTS_DIR)/eco_input.spef
}

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================================
# Repair
# ============================================================================

remove_fillers
set ::eco_stage 1
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

repair_design_helper
repair_timing_helper {*}$::env(HOLD_REPAIR_OPTIONS)

# Timing repair may take out the buffer behind a port (that of rst_reg_n went
# in the tree step), and every port that switches needs one. A bare port
# gets a buffer of its own between it and the logic.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core clk_reg}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|HB|INV|TIE)} [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer_$name -net_name port_net_$name
    puts "eco: buffer behind port [$bterm getName]"
  }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_route -end_incremental

# ============================================================================
# Routing and filler cells
# ============================================================================

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
puts [format "eco: %d cells before, %d after (fillers included)" $cells_before [llength [$block getInsts]]]

file mkdir $::env(ECO_RESULTS)
write_db  $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
