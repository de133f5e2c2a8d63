# ============================================================================
# port_hold.tcl   what pads the hold paths of the input port registers
# ============================================================================

# Runs in the flow's environment on the eco variant with one corner loaded
# (CORNERS) and the hand-off SPEF of that corner, and adds its table to
# PORT_HOLD_FILE. Each hold path from a data input of the clk_core
# interfaces is split into the clock difference (the capturing register's
# late arrival less the reference register's early arrival), uncertainty,
# library hold time, the input path without hold cells, and the hold cells.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set spef   $::env(PORT_HOLD_SPEF)
if {![file exists $spef]} {
  error "port_hold: no parasitics at $spef"
}

read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PORT_HOLD_SDC)
read_spef $spef
set_propagated_clock [all_clocks]

# ============================================================================
# Reference register
# ============================================================================

set words [at_mean_arrival clk_core]
set at [lsearch $words -reference_pin]
if {$at < 0} {
  error "port_hold: no reference register for clk_core"
}
set reference [lindex $words [expr {$at + 1}]]

# Earliest arrival at a pin, in ps
proc early_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set times {}
  foreach {match time} [regexp -all -inline {[rf] (-?[0-9][0-9.e+-]*):} $text] {
    lappend times $time
  }
  if {![llength $times]} {
    error "port_hold: no arrival at [get_full_name $pin]"
  }
  tcl::mathfunc::min {*}$times
}

set reference_early [early_arrival $reference]

# ============================================================================
# Paths
# ============================================================================

set inputs [get_ports -filter "direction == input" {dfi_*_rddata* fab_*_wr_* fab_*_rd_ready sch_*}]
set ends [find_timing_paths -path_delay min -from $inputs -group_path_count 100000 -endpoint_path_count 1]
if {[llength $ends] < 1000} {
  error "port_hold: [llength $ends] port hold paths found, over 1000 expected"
}

set rows {}
foreach end $ends {
  set padding 0.0
  set cells 0
  foreach pin [[$end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || ![regexp {^hold\d+$} [get_full_name $inst]]} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set padding [expr {$padding + [early_arrival $pin] - [early_arrival $input]}]
    incr cells
  }
  set capture  [sta::time_sta_ui [$end target_clk_arrival]]
  set hold     [sta::time_sta_ui [$end margin]]
  set arrival  [sta::time_sta_ui [$end data_arrival_time]]
  set required [sta::time_sta_ui [$end data_required_time]]
  set slack    [sta::time_sta_ui [$end slack]]
  lappend rows [list [expr {$capture - $reference_early}] $hold \
    [expr {$arrival - $reference_early - $padding}] $padding $cells $slack \
    [expr {$required - $capture - $hold}]]
}

# ============================================================================
# Table
# ============================================================================

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

set margin $::env(HOLD_SLACK_MARGIN)
set out [open $::env(PORT_HOLD_FILE) a]
puts $out "Corner $corner: [llength $rows] input port paths, reference register [get_full_name $reference]"
puts $out [format "  %-46s %8s %8s %8s" "" median least most]
set columns {
  0 "clock difference (capture late - reference early)"
  1 "library hold time"
  2 "input path without hold cells"
  3 "hold cells"
  6 "uncertainty and pessimism removal"
  5 "slack"
}
foreach {index title} $columns {
  set values [lmap row $rows { lindex $row $index }]
  puts $out [format "  %-46s %8.1f %8.1f %8.1f" $title [median $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set cells [tcl::mathop::+ {*}[lmap row $rows { lindex $row 4 }]]
set surplus 0
foreach row $rows {
  if {[lindex $row 5] > $margin + 20} {
    incr surplus
  }
}
puts $out "  hold cells on these paths: $cells; paths over the margin ($margin ps) by more than 20 ps: $surplus"
puts $out ""
close $out
