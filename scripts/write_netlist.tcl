# ============================================================================
# write_netlist.tcl   gate netlist of a layout database, physical cells left out
# ============================================================================

read_db $::env(ODB_FILE)

# Taps, fill and decaps have no signal pins and no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
