# ============================================================================
# cts_repair.tcl   memories onto the register tree, then timing repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Memory clock pins
# ============================================================================

# Each pin takes the place of one more leaf beside the nearest flip-flop that
# shared its clock net before the tree: a copy of that flop's leaf buffer,
# driven from the same net, drives the memory alone. A memory clock pin
# loads 25 fF, so on a leaf net of its own it would slow every flop there.
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name peers
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest ""
  set best 0
  foreach peer $peers {
    lassign [[$block findInst $peer] getLocation] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $peer
      set best $distance
    }
  }

  # Leaf buffer of that flop, and the net that drives it
  set leaf [[[$block findInst $nearest] findITerm CLK] getNet]
  set leaf_buffer ""
  foreach pin [$leaf getITerms] {
    if {[$pin isOutputSignal]} {
      set leaf_buffer [$pin getInst]
    }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "cts_repair: [$leaf getName] is not driven by a buffer"
  }
  set parent [[$leaf_buffer findITerm A] getNet]

  # A leaf buffer of four drive or less gave a memory clock pin 102 ps of
  # slew on run r19, so the copy is at least BUFx8 of the leaf's flavour.
  set master [[$leaf_buffer getMaster] getName]
  if {[regexp {^BUFx([0-9]+)[a-z]*_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour] && $drive < 8} {
    set master BUFx8_$flavour
  }

  $iterm connect $parent
  set name [string map {. _ / _ \\ {} [ _ ] _} $inst_name]_$pin_name
  insert_buffer -buffer_cell $master -load_pins [list $inst_name/$pin_name] \
    -buffer_name clkbuf_$name -net_name clknet_$name
  puts [format "cts_repair: %s/%s behind %s on %s (leaf of %s, %.1f um)" $inst_name $pin_name \
    $master [$parent getName] $nearest [expr {double($best) / $dbu}]]
}

# ============================================================================
# Small clocks
# ============================================================================

# The tree builder may leave a clock of few registers bare. Such a port then
# gets one buffer, so that its registers hang on a tree like the others.
foreach port {clk_core clk_reg} {
  set net [[$block findBTerm $port] getNet]
  set bare 0
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [[$load getMTerm] getSigType] eq "CLOCK"} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L \
      -buffer_name ${port}_root -net_name ${port}_root
    puts "cts_repair: $port had no tree, buffered by ${port}_root"
  }
}

# ============================================================================
# Timing repair behind the tree
# ============================================================================

# Hold repair may use the platform's delay cells (HB1xp67 to HB4xp67), which
# its bar on every *xp* cell keeps out. In run r09 it padded 5,690 ends, most
# of them scan inputs fed straight from the previous flop's output, with
# 9,611 two- and four-drive buffers. The ECO stage and global routing free
# them too (flow/global_route.tcl).
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# Port delays follow the mean arrival at the registers once the tree stands,
# so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
repair_timing_helper {*}$::env(HOLD_REPAIR_OPTIONS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
