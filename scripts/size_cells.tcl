# ============================================================================
# size_cells.tcl   cell list and hold chains of one database
# ============================================================================

# Reads SIZE_ODB and writes SIZE_CELLS, one line a cell: name, master, and
# "clock" where an output drives a clock net. With SIZE_HOLD set, each hold
# cell is traced and written there with its endpoint class (see
# scripts/size_breakdown.py for the rule).

read_db $::env(SIZE_ODB)
set block [ord::get_db_block]

# ============================================================================
# Cells
# ============================================================================

set cells [open $::env(SIZE_CELLS) w]
foreach inst [$block getInsts] {
  set clock -
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock clock
    }
  }
  puts $cells "[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]\t$clock"
}
close $cells

if {![info exists ::env(SIZE_HOLD)] || $::env(SIZE_HOLD) eq ""} {
  exit
}

# ============================================================================
# Hold chains
# ============================================================================

# Hold cells, buffers and inverters pass a chain on
proc passes {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Driver of the chain: a top-level input port or the first other cell
proc chain_source {inst} {
  set seen [dict create]
  while {[passes $inst] && ![dict exists $seen $inst]} {
    dict set seen $inst 1
    set net [pin_net $inst 0]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst $driver
  }
  return cell
}

# Sink pins of the chain, each as "pin class"
proc chain_ends {inst source} {
  set ends {}
  set pending [list $inst]
  set seen [dict create $inst 1]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    set net [pin_net $cell 1]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ends "[$bterm getName] port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[passes $load]} {
        if {![dict exists $seen $load]} {
          dict set seen $load 1
          lappend pending $load
        }
        continue
      }
      set pin [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend ends "$pin scan"
      } elseif {[$master isBlock]} {
        lappend ends "$pin memory"
      } elseif {$source eq "port"} {
        lappend ends "$pin port"
      } else {
        lappend ends "$pin register"
      }
    }
  }
  return $ends
}

set hold [open $::env(SIZE_HOLD) w]
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  set source [chain_source $inst]
  set ends [chain_ends $inst $source]
  puts $hold "cell\t[$inst getName]\t[[$inst getMaster] getName]\t$source\t[llength $ends]"
  foreach end $ends {
    puts $hold "end\t[join $end \t]"
  }
}
close $hold
