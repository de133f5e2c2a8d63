# ============================================================================
# log_eco_edit.tcl   error log change edited into the routed database
# ============================================================================

# Reads the final database of the eco variant (release 1.1), applies the edit
# list that scripts/eco_patch.py wrote from the patched RTL's netlist,
# stitches the new registers into their chains, places the new cells in free
# sites with every start cell locked, and routes the changed nets globally.
# The result goes to LOG_ECO_RESULTS as 6_eco_edit.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set out   $::env(LOG_ECO_RESULTS)
file mkdir $out

# Start cells and their placement status
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ============================================================================
# Netlist edit
# ============================================================================

source $::env(LOG_ECO_EDIT)

set changed_nets [dict create]

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::changed_nets $name 1
  return $net
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc connect_pin {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
}

# New gates
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    connect_pin $inst $pin $net
  }
  lappend new_insts $inst
}

# New registers, as scan flops
set new_registers {}
foreach register $eco_registers {
  lassign $register name master pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "eco: no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}] $name]
  foreach {pin net} $pins {
    if {$pin ne "CLK"} {
      connect_pin $inst $pin $net
    }
  }
  lappend new_insts $inst
  lappend new_registers $inst
}

# Pins moved to new nets
foreach rewire $eco_rewires {
  lassign $rewire name pin net
  connect_pin [eco_inst $name] $pin $net
}

# Gates left without loads
set removed {}
foreach name $eco_removed {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] 1
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}
puts "eco: [llength $new_insts] cells added, [llength $removed] removed"

# ============================================================================
# Clock and scan of the new registers
# ============================================================================

# Registers behind a clock gate, through the tree's buffers
proc gated_registers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend sinks $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[gated_registers [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

# Each new register joins its log's clock-gate branch on the leaf of a
# register of that branch, and enters the chain between two registers of
# the branch, so that neither hop crosses clock gates.
set scan_order {}
foreach inst $new_registers {
  set name [$inst getName]
  set gate_name [regsub {log_overflow\$.*$} $name {u_log_gate.u_icg}]
  set gate [eco_inst $gate_name]
  set branch [gated_registers [[$gate findITerm GCLK] getNet]]
  set names [lmap register $branch {$register getName}]

  set previous ""
  set next ""
  foreach register [lsort -command {apply {{a b} {
      expr {[string match *log_valid* [$b getName]] - [string match *log_valid* [$a getName]]}}}} $branch] {
    set output [[$register findITerm QN] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"
          && [lsearch -exact $names [[$iterm getInst] getName]] >= 0} {
        set previous $register
        set next [$iterm getInst]
        break
      }
    }
    if {$previous ne ""} {
      break
    }
  }
  if {$previous eq ""} {
    error "eco: no scan hop inside the branch of $gate_name ([llength $branch] registers)"
  }

  connect_pin $inst CLK [[[$previous findITerm CLK] getNet] getName]
  connect_pin $inst SE [[[$previous findITerm SE] getNet] getName]
  connect_pin $inst SI [[[$previous findITerm QN] getNet] getName]
  connect_pin $next SI [[[$inst findITerm QN] getNet] getName]
  lappend scan_order [list [$previous getName] $name]
  puts "eco: $name clocked by [[[$previous findITerm CLK] getNet] getName], scan after [$previous getName], before [$next getName]"
}

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the mean of the cells that it connects to, then is
# legalized with every start cell locked.
foreach pass {1 2} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ![$peer isPlaced]} {
          continue
        }
        lassign [$peer getLocation] px py
        incr x $px
        incr y $py
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "eco: %-48s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
          [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ============================================================================
# Global route of the changed nets
# ============================================================================

# The wires of every net whose pins changed go, so that the router builds
# them again from the new pins.
proc eco_destroy_changed_wires {} {
  foreach name [dict keys $::changed_nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      dict unset ::changed_nets $name
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
eco_destroy_changed_wires
global_route -end_incremental

# ============================================================================
# Repair of the changed paths
# ============================================================================

# The paths through the changed nets are timed at every corner once they
# are routed globally, and repaired where they miss the flow's margins, in
# up to three rounds (log_eco_repair.tcl). Timing comes after the global
# route, since the router reads the timing session's parasitics and would
# route otherwise. The changed nets are timed on placement estimates,
# and every other net on the start layout's extracted wires, since
# estimates of the routed nets read some 40 ps worse on paths that
# routing then met.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir log_eco_repair.tcl]
set eco_new_insts $new_insts

# The nets that the edit changed, and those whose pins a repair created or
# moved, are timed on estimates; a resized cell's nets keep the start
# layout's figures, since the cell keeps its origin.
proc eco_placement_parasitics {} {
  estimate_parasitics -placement
  set list $::env(REPORTS_DIR)/log_eco_placed_nets.txt
  set handle [open $list w]
  puts $handle [join [lsort -unique [concat $::eco_edit_nets [dict keys $::eco_estimated_nets]]] \n]
  close $handle
  puts [exec python3 [file join $::flow_dir .. scripts spef_drop_nets.py] \
          --spef $::env(RESULTS_DIR)/6_final.spef --nets $list \
          --out $::env(REPORTS_DIR)/log_eco_start.spef]
  read_spef $::env(REPORTS_DIR)/log_eco_start.spef
}

set eco_edit_nets [dict keys $changed_nets]
eco_placement_parasitics
set pins [eco_changed_pins [dict keys $changed_nets]]
eco_report_changed $pins placement
for {set round 1} {[llength [eco_misses $pins]]} {incr round} {
  if {$round > 3} {
    error "eco: changed paths miss the margins after three repair rounds on placement estimates"
  }
  global_route -start_incremental
  foreach name [eco_repair $pins] {
    dict set changed_nets $name 1
  }
  eco_destroy_changed_wires
  global_route -end_incremental
  eco_placement_parasitics
  set pins [eco_changed_pins [dict keys $changed_nets]]
  eco_report_changed $pins "placement, round $round"
}

puts "eco: [dict size $changed_nets] nets changed"

set report [open $out/changed_nets.txt w]
puts $report [join [lsort [dict keys $changed_nets]] \n]
close $report
set report [open $out/eco_cells.txt w]
puts $report [join [lsort [lmap inst $eco_new_insts {$inst getName}]] \n]
close $report
# Stitch record of the base with each new register after its neighbour
set record [open $::env(LOG_ECO_SCAN_BASE)]
set lines [split [string trim [read $record]] \n]
close $record
set positions [dict create]
set report [open $out/scan_chains.txt w]
foreach line $lines {
  regexp {^(\S+) (\S+) (.*)$} $line -> chain position name
  dict incr positions $chain 0
  puts $report "$chain [dict get $positions $chain] $name"
  dict incr positions $chain
  foreach pair $scan_order {
    if {[lindex $pair 0] eq $name} {
      puts $report "$chain [dict get $positions $chain] [lindex $pair 1]"
      dict incr positions $chain
    }
  }
}
close $report

write_db $out/6_eco_edit.odb
write_sdc -no_timestamp $out/6_eco_edit.sdc
