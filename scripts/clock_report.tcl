# ============================================================================
# clock_report.tcl   clock skew and insertion delay at the registers
# ============================================================================

# Runs in the flow's environment on a final database, once for each corner
# (CORNERS names one). Arrivals are late arrivals at the register clock
# pins, with the final parasitics and the derates of the functional
# constraints (CLOCK_SDC). Port registers start or end a path at a data port
# of their clock. The check fails where one of them lies further than 5% of
# the period from the mean arrival of its clock, or where scan_en drives
# more than 64 pins without a buffer tree.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set report [open $::env(REPORTS_DIR)/clock_report_$corner.txt w]
set faults {}

proc say {text} {
  upvar report report
  puts $text
  puts $report $text
}

# ============================================================================
# Port registers
# ============================================================================

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core clk_reg}} {
    lappend data_inputs $port
  }
}

set port_registers [dict create]
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# ============================================================================
# Arrivals by clock
# ============================================================================

say [format "Clock arrivals at %s, late, ps" $corner]
say ""
say [format "%-9s %-14s %7s %8s %8s %8s %8s %8s" Clock Registers Count Least Mean Most Spread "Off mean"]
foreach clock {clk_core clk_reg} {
  set period [get_property [get_clocks $clock] period]
  set arrivals {}
  set port_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_arrivals $arrival
    }
  }
  set count [llength $arrivals]
  set mean  [expr {[tcl::mathop::+ {*}$arrivals] / $count}]

  foreach {kind values} [list all $arrivals ports $port_arrivals] {
    if {![llength $values]} {
      continue
    }
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    set off   [expr {max($most - $mean, $mean - $least)}]
    say [format "%-9s %-14s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $kind [llength $values] \
      $least [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $most [expr {$most - $least}] $off]
    if {$kind eq "ports" && $off > 0.05 * $period} {
      lappend faults [format "%s port registers lie %.1f ps from the mean, over 5%% of %.0f ps" $clock $off $period]
    }
  }
}

# ============================================================================
# Scan enable tree
# ============================================================================

# Direct loads of scan_en and of each buffer or inverter behind it
set widest 0
set buffers 0
set depth 0
set level [list [[ord::get_db_block] findNet scan_en]]
while {[llength $level]} {
  set next {}
  foreach net $level {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  if {[llength $next]} {
    incr depth
  }
  set level $next
}
say ""
say [format "scan_en: %d buffers and inverters in %d levels, at most %d loads on a net" $buffers $depth $widest]
if {$widest > 64} {
  lappend faults "scan_en drives $widest pins on one net"
}

close $report
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  error "clock_report: [llength $faults] faults"
}
puts "clock_report: $corner passes"
