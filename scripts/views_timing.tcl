# ============================================================================
# views_timing.tcl   flat port timing of the routed netlist
# ============================================================================

# Times the final netlist flat at the slow corner, with the slow SPEF and
# the functional constraints, for scripts/check_views.py. For each port of
# VIEW_PORTS it writes the worst paths as JSON under a line
# "@ KIND PORT EDGE": setup paths from an input, late and early paths to an
# output.

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_TIMING_SDC)
set_propagated_clock [all_clocks]

# The views carry no source latency.
set_clock_latency -source 0 [all_clocks]

# Worst paths of each port
set ports [get_ports $::env(VIEW_PORTS)]
set out [open $::env(VIEW_TIMING) w]
foreach port $ports {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    if {[get_property $port direction] eq "input"} {
      set queries [list setup [list -${edge}_from $port -path_delay max -group_path_count 1]]
    } else {
      set queries [list late  [list -${edge}_to $port -path_delay max -group_path_count 1] \
                        early [list -${edge}_to $port -path_delay min -group_path_count 1]]
    }
    foreach {kind options} $queries {
      with_output_to_variable text [list report_checks {*}$options -format json]
      puts $out "@ $kind $name $edge"
      puts $out $text
    }
  }
}
close $out
puts "views_timing: [llength $ports] ports"
