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

# The ECO's own cells, from the edit step; every other cell is a start cell
source [file join [file dirname [file normalize [info script]]] log_eco_repair.tcl]
set db [ord::get_db]
set eco_names [split [string trim [read [open $out/eco_cells.txt]]] \n]
set eco_new_insts {}
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $eco_names [$inst getName]] >= 0} {
    lappend eco_new_insts $inst
  } else {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
}
if {[llength $eco_new_insts] != [llength $eco_names]} {
  error "eco: [llength $eco_names] cells listed by the edit, [llength $eco_new_insts] found"
}

# ============================================================================
# Detailed route
# ============================================================================

# The router can stop on a pin with no access point (DRT-1231) on a net that
# was not touched. That net's wires go too, and the route runs again.
proc eco_detailed_route {} {
  set attempt 0
  while 1 {
    incr attempt
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/log_eco_route_drc.rpt -verbose 1} message]} {
      break
    }
    puts "eco: detailed route stopped: $message"
    set stopped {}
    foreach {match name} [regexp -all -inline {[Nn]et ([^ ,;]+)} $message] {
      set net [$::block findNet [string trim $name {'"}]]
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
}

# Extracted wires of every net, for the timing of the changed paths
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORTS_DIR)/log_eco.spef
  read_spef $::env(REPORTS_DIR)/log_eco.spef
}

eco_detailed_route
define_process_corner -ext_model_index 0 X
eco_extract

# ============================================================================
# Timing and repair of the changed paths
# ============================================================================

set changed [split [string trim [read [open $out/changed_nets.txt]]] \n]
set pins [eco_changed_pins $changed]
puts "eco: paths through [llength $pins] changed pins"
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -through $pins -group_path_count 5 -format end
  report_checks -corner $corner -path_delay min -through $pins -group_path_count 5 -format end
  report_checks -corner $corner -path_delay min -through $pins -format full_clock_expanded
}
report_worst_slack -max
report_worst_slack -min
eco_report_changed $pins extracted

# A changed path below the flow's margins starts another round: repair,
# legalization with the start cells locked, new wires for the nets that the
# repair changed, and detailed routing, up to three rounds.
for {set round 1} {[llength [eco_misses $pins]]} {incr round} {
  if {$round > 3} {
    error "eco: changed paths miss the margins after three repair rounds on extracted wires"
  }
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  set repaired [eco_repair $pins]
  foreach name $repaired {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: round $round, [llength $repaired] nets changed by the repair"
  eco_detailed_route
  eco_extract
  set changed [lsort -unique [concat $changed $repaired]]
  set pins [eco_changed_pins $changed]
  eco_report_changed $pins "extracted, round $round"
}

# The nets and cells of the final layout's edit, beside the edit step's
set report [open $out/changed_nets_final.txt w]
puts $report [join [lsort [lmap name $changed {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]] \n]
close $report
set report [open $out/eco_cells_final.txt w]
puts $report [join [lsort [lmap inst $eco_new_insts {$inst getName}]] \n]
close $report

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc
