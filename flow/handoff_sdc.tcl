# ============================================================================
# handoff_sdc.tcl   constraints of one mode, resolved on the final layout
# ============================================================================

# The project's constraints place the port delays against the routed tree's
# mean clock arrival through a helper script. The hand-off copy is written
# back from a session on the final layout, so that it stands alone, with
# the reference pins and latencies that sign-off used.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT_SDC)
