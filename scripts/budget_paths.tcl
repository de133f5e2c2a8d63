# ============================================================================
# budget_paths.tcl   endpoints near their slack limit, one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set check  [dict get {slow max fast min} $corner]
set limit  $::env(BUDGET_SLACK_MAX)
set margin $::env([dict get {max SETUP_SLACK_MARGIN min HOLD_SLACK_MARGIN} $check])
set spef   $::env(BUDGET_SPEF)
if {![file exists $spef]} {
  error "budget_paths: no parasitics at $spef"
}

# ============================================================================
# Session
# ============================================================================

# The parasitics go in before the constraints, so that the port budgets take
# their reference register from the extracted clock tree.
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Endpoints
# ============================================================================

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# The memories' Liberty views carry no macro flag, only their memory group.
# Clock gates count as registers. A pin that is neither (the end of a
# max-delay path on a reset mux) is written as pin.
proc kind {pin port} {
  if {[get_property $pin is_port]} {
    return $port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    return macro
  }
  if {[dict exists $::registers [get_full_name $cell]] || [get_property $cell is_clock_gate]} {
    return register
  }
  return pin
}

# One path an endpoint, the worst over the path groups
set worst {}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set paths [find_timing_paths -path_delay $check -path_group [list $group] \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
  foreach path $paths {
    set end   [get_property $path endpoint]
    set name  [get_full_name $end]
    set slack [get_property $path slack]
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} {
      continue
    }
    set start [get_property $path startpoint]
    dict set worst $name [list $slack [get_full_name $start] [kind $start input] \
      [kind $end output] [string map {" " _} $group]]
  }
}

# ============================================================================
# List
# ============================================================================

set out [open $::env(BUDGET_FILE) w]
puts $out "# layout $::env(RESULTS_DIR)/6_final.odb"
puts $out "# parasitics $spef"
puts $out "# constraints $::env(BUDGET_SDC)"
puts $out "# corner $corner check $check slack_max $limit margin $margin"
puts $out "# endpoint slack startpoint start end group"
foreach {name row} [lsort -stride 2 -index {1 0} -real $worst] {
  lassign $row slack start start_kind end_kind group
  puts $out [format "%s %.2f %s %s %s %s" $name $slack $start $start_kind $end_kind $group]
}
puts $out "# endpoints [dict size $worst]"
close $out
puts "budget_paths: $corner, [dict size $worst] endpoints below $limit ps"
