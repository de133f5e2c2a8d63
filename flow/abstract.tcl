# ============================================================================
# abstract.tcl   timing view of one corner, and the LEF abstract
# ============================================================================

# Each corner's view is written in a session of its own, with only that
# corner's libraries and SPEF loaded. A fast view written with both corners
# loaded took the slow corner's minimum period.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

# The port delays follow the mean clock arrival of the routed tree, so the
# constraints are read after the wires. They are the functional ones without
# set_driving_cell, whose cell would be counted into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The view carries the tree's latency from the port, and no source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_LIB)

if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
