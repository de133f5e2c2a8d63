# ============================================================================
# io.tcl   port placement by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set ::die_left   [expr {double([$die xMin]) / $dbu}]
set ::die_bottom [expr {double([$die yMin]) / $dbu}]
set ::die_right  [expr {double([$die xMax]) / $dbu}]
set ::die_top    [expr {double([$die yMax]) / $dbu}]
set ::die_centre [expr {($::die_left + $::die_right) / 2.0}]

set ::port_names [lmap bterm [$block getBTerms] { $bterm getName }]

# Ports found by name pattern, in bit order
proc ports_matching {pattern} {
  set found {}
  foreach name [lsearch -all -inline -glob $::port_names $pattern] {
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    lappend found [list [regsub {\[\d+\]$} $name {}] $bit $name]
  }
  if {![llength $found]} {
    error "io: no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] { lindex $entry 2 }]
}

# Spreads ports evenly along one edge, from start to end (um along the edge).
proc place_along {ports edge start end} {
  set layer [dict get {south M5 north M5 west M4 east M4} $edge]
  set count [llength $ports]
  set step [expr {($end - $start) / double($count)}]
  set position [expr {$start + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      south { set location [list $position $::die_bottom] }
      north { set location [list $position $::die_top] }
      west  { set location [list $::die_left $position] }
      east  { set location [list $::die_right $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set margin 3.0

# ============================================================================
# South: DFI data
# ============================================================================

# By subchannel, then by nibble lane: the 32 read bits and 32 write bits that
# one x4 device carries over a cycle (beats 0 to 7) lie together.
foreach subchannel {a b} {
  set ports [ports_matching "dfi_${subchannel}_rddata_valid"]
  for {set lane 0} {$lane < 10} {incr lane} {
    foreach direction {rddata wrdata} {
      for {set beat 0} {$beat < 8} {incr beat} {
        for {set bit 0} {$bit < 4} {incr bit} {
          lappend ports [ports_matching "dfi_${subchannel}_${direction}\\\[[expr {40 * $beat + 4 * $lane + $bit}]\\\]"]
        }
      }
    }
  }
  lappend ports {*}[ports_matching "dfi_${subchannel}_wrdata_en"]
  if {$subchannel eq "a"} {
    place_along $ports south [expr {$::die_left + $margin}] $::die_centre
  } else {
    place_along $ports south $::die_centre [expr {$::die_right - $margin}]
  }
}

# ============================================================================
# North: fabric
# ============================================================================

# Handshakes first, then byte by byte: read data, write data and its enable.
foreach subchannel {a b} {
  set ports {}
  foreach pattern {rd_valid rd_ready rd_poison rd_last rd_tag* wr_valid wr_ready wr_half wr_slot*} {
    lappend ports {*}[ports_matching "fab_${subchannel}_${pattern}"]
  }
  for {set byte 0} {$byte < 32} {incr byte} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend ports [ports_matching "fab_${subchannel}_rd_data\\\[[expr {8 * $byte + $bit}]\\\]"]
    }
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend ports [ports_matching "fab_${subchannel}_wr_data\\\[[expr {8 * $byte + $bit}]\\\]"]
    }
    lappend ports [ports_matching "fab_${subchannel}_wr_be\\\[$byte\\\]"]
  }
  if {$subchannel eq "a"} {
    place_along $ports north [expr {$::die_left + $margin}] $::die_centre
  } else {
    place_along $ports north $::die_centre [expr {$::die_right - $margin}]
  }
}

# ============================================================================
# West: register port, clocks and resets, scheduler
# ============================================================================

set height [expr {$::die_top - $::die_bottom - 2 * $margin}]

set ports {}
foreach pattern {reg_req reg_ack reg_write reg_irq reg_addr* reg_wdata* reg_rdata*} {
  lappend ports {*}[ports_matching $pattern]
}
place_along $ports west [expr {$::die_bottom + $margin + 0.62 * $height}] [expr {$::die_top - $margin}]

# Clocks at mid-height, near the root of the core tree
place_along {rst_reg_n clk_reg clk_core rst_core_n} west \
  [expr {$::die_bottom + $margin + 0.46 * $height}] [expr {$::die_bottom + $margin + 0.54 * $height}]

set ports {}
foreach subchannel {b a} {
  foreach pattern {free_valid free_slot* cmd_ready cmd_valid cmd_op* cmd_tag* cmd_slot* cmd_rank* cmd_bg* cmd_bank* cmd_row* cmd_col*} {
    lappend ports {*}[ports_matching "sch_${subchannel}_${pattern}"]
  }
}
place_along $ports west [expr {$::die_bottom + $margin}] [expr {$::die_bottom + $margin + 0.38 * $height}]

# ============================================================================
# East: scan
# ============================================================================

# Chain i enters and leaves at the height of its own band of the die, chain 31
# (clk_reg) at the top. The controls sit at mid-height.
set ports {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend ports [ports_matching "scan_in\\\[$chain\\\]"] [ports_matching "scan_out\\\[$chain\\\]"]
  if {$chain == 15} {
    lappend ports {*}[ports_matching scan_en] {*}[ports_matching scan_mode]
  }
}
place_along $ports east [expr {$::die_bottom + $margin}] [expr {$::die_top - $margin}]
