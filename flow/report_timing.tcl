# ============================================================================
# report_timing.tcl   one mode at one corner, from placement on
# ============================================================================

# Times a saved stage as the specification counts it: the mode's own SDC,
# one corner's libraries alone, derates from the SDC. Placed stages take
# wires estimated from the placement, and routed ones extracted parasitics.
# REPORT_STAGE names the database, REPORT_SDC the mode's file and
# REPORT_CORNER the corner (slow or fast).

set stage  $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set mode   [file rootname [file tail $::env(REPORT_SDC)]]
set out    $::env(REPORTS_DIR)/timing_${stage}_${mode}_${corner}

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Behind the tree the constraints time propagated clocks.
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string index $stage 0] >= 5 && $stage ne "5_1_grt"} {
  # Timing sees extracted wires only once they are read back.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out.spef
  read_spef $out.spef
} else {
  estimate_parasitics -placement
}

report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $out.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out.ends.txt

set summary [open $out.summary.txt w]
foreach clock {clk_core clk_reg} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock] 0]
  if {$path ne ""} {
    puts $summary [format "%-10s setup slack %8.1f ps" $clock [get_property $path slack]]
  }
}
puts $summary [format "wns        %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns        %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold wns   %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set block [ord::get_db_block]
set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron2}]
  incr cells
}
puts $summary [format "std area   %8.1f um2" $area]
puts $summary [format "std cells  %8d" $cells]
puts $summary [format "all cells  %8d" [llength [$block getInsts]]]
close $summary

set handle [open $out.summary.txt]
puts [read $handle]
close $handle
