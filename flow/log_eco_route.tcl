# ============================================================================
# log_eco_route.tcl   incremental routing and fill of the error log ECO
# ============================================================================

# Routes the nets whose wires the edit destroyed, times the changed paths on
# extracted wires, fills the free sites and writes 6_1_fill.odb, from which
# the flow makes the final report and the GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_edit.odb 6_eco_edit.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out   $::env(RESULTS_DIR)

# ============================================================================
# Detailed route
# ============================================================================

# The router can stop on a pin with no access point (DRT-1231) on a net that
# was not touched. That net's wires go too, and the route runs again.
set attempt 0
while 1 {
  incr attempt
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/log_eco_route_drc.rpt -verbose 1} message]} {
    break
  }
  puts "eco: detailed route stopped: $message"
  set stopped {}
  foreach {match name} [regexp -all -inline {[Nn]et ([^ ,;]+)} $message] {
    set net [$block findNet [string trim $name {'"}]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend stopped [$net getName]
    }
  }
  if {![llength $stopped] || $attempt >= 4} {
    error "eco: detailed route failed after $attempt attempts"
  }
  puts "eco: wires of [join $stopped { }] destroyed"
}

# ============================================================================
# Timing of the changed paths
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS_DIR)/log_eco.spef
read_spef $::env(REPORTS_DIR)/log_eco.spef

set changed [split [string trim [read [open $out/changed_nets.txt]]] \n]
set pins {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins -quiet [$iterm getName]]
    }
  }
}
puts "eco: paths through [llength $pins] changed pins"
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -through $pins -group_path_count 5 -format end
  report_checks -corner $corner -path_delay min -through $pins -group_path_count 5 -format end
  report_checks -corner $corner -path_delay min -through $pins -format full_clock_expanded
}
report_worst_slack -max
report_worst_slack -min

# A changed path below the flow's margins needs a repair round.
set missed 0
foreach corner {slow fast} {
  foreach {delay margin} [list max $::env(SETUP_SLACK_MARGIN) min $::env(HOLD_SLACK_MARGIN)] {
    set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "eco: no $delay path through the changed pins at $corner"
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "eco: changed paths, %s %s slack %.2f ps, margin %s ps" $corner $delay $slack $margin]
    if {$slack < $margin} {
      incr missed
    }
  }
}
if {$missed} {
  error "eco: $missed changed path groups miss the margins and need a repair round"
}

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc
