# ============================================================================
# clock_insertion.tcl   clk_core insertion delay from the hand-off views
# ============================================================================

# One corner a session (INSERTION_CORNER is slow or fast), in the flow's
# environment for the library lists. The netlist, SPEF and constraints are
# those of one set of hand-off views, so that two releases can be held side
# by side without their layouts.
set corner $::env(INSERTION_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(INSERTION_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(INSERTION_SPEF)

# The constraints come without their driving cells and the clocks without
# source latency, as the timing models were written, so the figures start
# at the clock pin with an ideal edge.
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Sinks
# ============================================================================

set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

# Earliest and latest sink of each edge as the timing tool sums up the tree,
# with the derates of the constraints. The report also brings the timing up
# to date for the queries below.
with_output_to_variable summary {report_clock_latency -clock clk_core -include_internal_latency}

set clock_pin [sta::get_port_pin [get_ports clk_core]]
set sinks {}
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  lappend sinks $pin [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macros ? "macros" : "flip-flops"}]
}

# ============================================================================
# Latencies
# ============================================================================

# Each edge counts from its own arrival at the clock pin. The timing models
# carry delays without derates, since the parent applies its own, so the
# sinks are timed a second time with the derates removed.
proc latencies {label} {
  upvar clock_pin clock_pin sinks sinks found found
  set edges {}
  foreach edge {rise fall} {
    foreach side {min max} {
      dict set edges $edge $side [get_property $clock_pin arrival_${side}_$edge]
    }
  }
  if {[dict get $edges rise min] != 0 || [dict get $edges rise max] != 0} {
    error "clock_insertion: clk_core rises at its pin at [dict get $edges rise max] ps, not at 0"
  }
  foreach {pin sink} $sinks {
    foreach edge {rise fall} {
      foreach {side arrival} {min early max late} {
        dict lappend found [list $sink $edge $arrival] $label \
          [expr {[get_property $pin arrival_${side}_$edge] - [dict get $edges $edge $side]}]
      }
    }
  }
}

set found {}
latencies derated
unset_timing_derate
latencies plain
if {![dict exists $found {flip-flops rise late}]} {
  error "clock_insertion: no rising-edge flip-flop of clk_core"
}

# ============================================================================
# Report
# ============================================================================

set report [open $::env(INSERTION_REPORT) w]
puts $report "clk_core insertion delay at $corner from the clock pin, ps ($::env(INSERTION_NETLIST))"
puts $report ""
puts $report [format "%-34s   %-26s   %-26s" "" "With derates" "Without derates"]
puts $report [format "%-11s %6s %-5s %-8s %8s %8s %8s   %8s %8s %8s" Sinks Count Edge Arrival \
  Least Mean Most Least Mean Most]
set model {}
foreach sink {flip-flops macros} {
  foreach edge {rise fall} {
    foreach arrival {early late} {
      if {![dict exists $found [list $sink $edge $arrival]]} {
        continue
      }
      set columns {}
      foreach label {derated plain} {
        set times {}
        foreach {name time} [dict get $found [list $sink $edge $arrival]] {
          if {$name eq $label} {
            lappend times $time
          }
        }
        lappend columns [tcl::mathfunc::min {*}$times] \
          [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
      }
      puts $report [format "%-11s %6d %-5s %-8s %8.1f %8.1f %8.1f   %8.1f %8.1f %8.1f" \
        $sink [llength $times] $edge $arrival {*}$columns]

      # Earliest early and latest late sink without derates, over all sinks
      set side [expr {$arrival eq "early" ? "min" : "max"}]
      set figure [lindex $columns [expr {$side eq "min" ? 3 : 5}]]
      if {[dict exists $model $side $edge]} {
        set figure [tcl::mathfunc::$side $figure [dict get $model $side $edge]]
      }
      dict set model $side $edge $figure
    }
  }
}
puts $report ""
foreach {side sink} {min "earliest early" max "latest late"} {
  puts $report [format "Timing model %s_clock_tree_path at 0 ps slew: rise %.1f, fall %.1f (the %s sink without derates)" \
    $side [dict get $model $side rise] [dict get $model $side fall] $sink]
}
puts $report ""
puts $report "With the derates of the constraints:"
puts $report $summary
close $report
puts "clock_insertion: $corner written to $::env(INSERTION_REPORT)"
