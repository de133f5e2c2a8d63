# ============================================================================
# global_route.tcl   layer capacities for global routing
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The stock reduction on every layer. The few gcell edges that end at their
# adjusted capacity are M7 edges on the grid's M6 to M8 via landings, which
# close two M7 tracks each. A smaller reduction on M5 to M7 (0.15) moved
# them and did not remove them, and spread the tightest area to 106%.
set_global_routing_layer_adjustment M2-M7 0.25

# Hold repair after global routing, and in the ECO stage, which sources this
# file, may use the platform's delay cells (see flow/cts_repair.tcl).
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# Global routing repairs setup alone. Hold is repaired behind the tree and
# on the extracted routes in the ECO stage (which sets eco_stage). On run
# r13 global routing added 1,671 hold cells at 234 ends, and at sign-off
# every input port path then met hold at the fast corner by 26 ps or more
# (40 ps in the median), against a margin of 6 ps.
if {![info exists ::eco_stage] && [info commands repair_timing_both] eq ""} {
  rename repair_timing_helper repair_timing_both
  proc repair_timing_helper {args} {
    repair_timing_both -setup {*}$args
  }
}
