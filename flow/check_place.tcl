# ============================================================================
# check_place.tcl   placed-design gate: constraints, macros, supplies
# ============================================================================

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply. Run in the flow's environment on
# the placed database, with the flow's own SDC read afresh.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set faults {}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Constraints that match nothing
# ============================================================================

# Each query of the SDC is wrapped so that an empty answer is recorded.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [format {
    set found [::checked_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched [concat %1$s $args]
    }
    return $found
  } $query]
}
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::checked_$query $query
}
foreach entry $::unmatched {
  lappend faults "constraint matches nothing: $entry"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set text [read $handle]
close $handle
if {[regexp {There are (\d+) unconstrained endpoints} $text -> count] && $count > 0} {
  lappend faults "$count unconstrained endpoints (see $report)"
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [string compare [$first getName] [$second getName]] > 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 6} {
  lappend faults "[llength $macros] macros, 6 expected"
}

if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/check_placement.txt} message]} {
  lappend faults "placement is not legal: $message"
}

# ============================================================================
# Supplies
# ============================================================================

foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $::env(REPORTS_DIR)/power_grid_$supply.txt} message]} {
    lappend faults "$supply grid is not connected: $message"
  }
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend faults "$open_pins supply pins of cells are unconnected"
}

# ============================================================================
# Verdict
# ============================================================================

report_wns
report_tns
report_worst_slack -min

foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  error "check_place: [llength $faults] faults"
}
puts "check_place: constraints, macros and supplies pass"
