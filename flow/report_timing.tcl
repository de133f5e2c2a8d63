# ============================================================================
# report_timing.tcl   one mode at the slow corner, from placement on
# ============================================================================

# Times a saved stage as the specification counts it: the mode's own SDC,
# the slow libraries alone, derates from the SDC, wires estimated from the
# placement. REPORT_STAGE names the database, REPORT_SDC the mode's file.

set stage $::env(REPORT_STAGE)
set mode  [file rootname [file tail $::env(REPORT_SDC)]]
set out   $::env(REPORTS_DIR)/timing_${stage}_${mode}

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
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
