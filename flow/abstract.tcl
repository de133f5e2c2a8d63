# ============================================================================
# abstract.tcl   timing view of one corner, and the LEF abstract
# ============================================================================

# Runs in a session of its own for each corner (CORNERS names one), so that
# no other corner's delays leak into the view. The constraints are the
# functional ones without the driving cells (VIEW_SDC), since a driving cell
# on the clock port would be counted into every arc of the view.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The view carries the tree's latency from the port, and no source latency.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
