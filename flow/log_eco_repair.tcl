# ============================================================================
# log_eco_repair.tcl   timing and repair of the paths that the ECO changed
# ============================================================================

# Sourced by log_eco_edit.tcl, which times the changed paths on placement
# estimates once the new cells stand, and by log_eco_route.tcl, which times
# them on extracted wires after detailed routing. Only paths through the
# input pins of changed nets are timed, at every corner, against the flow's
# margins (SETUP_SLACK_MARGIN, HOLD_SLACK_MARGIN), and only their endpoints
# are repaired:
# - a hold miss gets hold cells in front of its endpoint's pin, each the
#   smallest that brings the endpoint to its margin, or else the largest
#   that keeps the endpoint's setup slack at its margin;
# - a setup miss resizes cells of its path, the ECO's own cells first: a
#   faster flavour of the same size, or a larger drive of the same function
#   where the larger cell fits the free sites beside it, its origin kept.
# No repair runs over the whole block. A round legalizes the cells that it
# added with every start cell and every earlier cell of the ECO locked, and
# returns the nets that it changed, whose wires the caller destroys. A
# repair that still misses after routing starts another round in
# log_eco_route.tcl.

set ::eco_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Nets whose pins a repair created or moved, which are timed on estimates
# until they are routed; a resized cell's nets keep their wires' figures
set ::eco_estimated_nets [dict create]

# ============================================================================
# Timing
# ============================================================================

# Input pins of the named nets, as timing pins
proc eco_changed_pins {names} {
  set pins {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins -quiet [$iterm getName]]
        if {[llength $pin]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

proc eco_margin {delay} {
  if {$delay eq "max"} {
    return $::env(SETUP_SLACK_MARGIN)
  }
  return $::env(HOLD_SLACK_MARGIN)
}

# Worst slack of the paths through the pins at each corner, printed; an
# error if a corner has no such path, since the check would then be empty.
proc eco_report_changed {pins label} {
  set worst [dict create]
  foreach corner [eco_corners] {
    foreach delay {max min} {
      set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner \
                   -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        error "eco: no $delay path through the changed pins at $corner"
      }
      set slack [get_property [lindex $paths 0] slack]
      puts [format "eco: %s, changed paths, %s %s slack %.2f ps, margin %s ps" \
              $label $corner $delay $slack [eco_margin $delay]]
      dict set worst $corner $delay $slack
    }
  }
  return $worst
}

proc eco_corners {} {
  return [lmap corner [sta::corners] {$corner name}]
}

# Endpoints of paths through the pins that miss a margin: a list of
# {delay corner slack endpoint_pin_name}, the worst first
proc eco_misses {pins} {
  set misses {}
  set seen [dict create]
  foreach corner [eco_corners] {
    foreach delay {max min} {
      set margin [eco_margin $delay]
      foreach path [find_timing_paths -through $pins -path_delay $delay -corner $corner \
                      -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
        set slack [get_property $path slack]
        if {$slack >= $margin} {
          continue
        }
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[dict exists $seen $delay $endpoint]} {
          continue
        }
        dict set seen $delay $endpoint 1
        lappend misses [list $delay $corner $slack $endpoint]
      }
    }
  }
  return [lsort -real -index 2 $misses]
}

# Worst slack at one endpoint pin over every corner
proc eco_endpoint_slack {endpoint delay} {
  set worst 1e30
  foreach corner [eco_corners] {
    foreach path [find_timing_paths -to [get_pins $endpoint] -path_delay $delay -corner $corner \
                    -group_path_count 1 -sort_by_slack] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Worst slack through one instance's pins over every corner
proc eco_instance_slack {inst delay} {
  set worst 1e30
  set pins [get_pins -quiet -of_objects [get_cells [$inst getName]]]
  if {![llength $pins]} {
    return $worst
  }
  foreach corner [eco_corners] {
    foreach path [find_timing_paths -through $pins -path_delay $delay -corner $corner \
                    -group_path_count 1 -sort_by_slack] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# ============================================================================
# Free sites
# ============================================================================

# The placed cells by row, and the cells taller than a row, for the test of
# a larger cell; made once a round, before any cell of the round is added.
# A resize keeps a cell in its row, so the index holds cells, not boxes.
proc eco_index_rows {} {
  set ::eco_rows [dict create]
  set ::eco_tall {}
  set height [[[lindex [$::block getRows] 0] getSite] getHeight]
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] - [$box yMin] > $height} {
      lappend ::eco_tall $inst
    } else {
      dict lappend ::eco_rows [$box yMin] $inst
    }
  }
}

# Does the instance, as it now stands, overlap no other cell and stay in
# the core?
proc eco_fits {inst} {
  set box [$inst getBBox]
  set core [$::block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    return 0
  }
  set others $::eco_tall
  if {[dict exists $::eco_rows [$box yMin]]} {
    lappend others {*}[dict get $::eco_rows [$box yMin]]
  }
  foreach other $others {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 0
    }
  }
  return 1
}

# ============================================================================
# Setup: resizing on the path
# ============================================================================

proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Masters to try for a cell: faster flavours of the same size first, then
# larger drives of the same function and flavour by width
proc eco_upsizes {master} {
  set name [$master getName]
  if {![regexp {^(.*?)x(\d+(?:p\d+)?)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive suffix flavour]} {
    return {}
  }
  set flavours [dict create R {L SL} L {SL} SL {}]
  set same {}
  foreach faster [dict get $flavours $flavour] {
    set other [$::db findMaster ${base}x${drive}${suffix}_ASAP7_75t_$faster]
    if {$other ne "NULL" && [$other getWidth] == [$master getWidth] && ![eco_dont_use [$other getName]]} {
      lappend same $other
    }
  }
  set larger {}
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {![regexp "^[string map {. \\.} $base]x(\\d+(?:p\\d+)?)f?_ASAP7_75t_${flavour}\$" $other_name -> other_drive]} {
        continue
      }
      set value [string map {p .} $other_drive]
      if {$value > [string map {p .} $drive] && ![eco_dont_use $other_name]} {
        lappend larger [list [$other getWidth] $value $other]
      }
    }
  }
  return [concat $same [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $larger]] {lindex $entry 2}]]
}

# Instances that drive the points of the worst path to an endpoint
proc eco_path_insts {endpoint corner} {
  set paths [find_timing_paths -to [get_pins $endpoint] -path_delay max -corner $corner \
               -group_path_count 1 -sort_by_slack]
  set insts {}
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      continue
    }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm isOutputSignal] && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

proc eco_fix_setup {endpoint corner changed_var} {
  upvar 1 $changed_var changed
  set margin [eco_margin max]
  set hold_margin [eco_margin min]
  set slack [eco_endpoint_slack $endpoint max]
  set own {}
  set start {}
  foreach inst [eco_path_insts $endpoint $corner] {
    if {[dict exists $::start_status [$inst getName]]} {
      lappend start $inst
    } else {
      lappend own $inst
    }
  }
  foreach inst [concat $own $start] {
    if {$slack >= $margin} {
      break
    }
    set hold_before [eco_instance_slack $inst min]
    set original [$inst getMaster]
    set best $original
    set best_slack $slack
    foreach candidate [eco_upsizes $original] {
      replace_cell [get_cells [$inst getName]] [$candidate getName]
      if {[eco_fits $inst]} {
        set trial [eco_endpoint_slack $endpoint max]
        set hold [eco_instance_slack $inst min]
        if {$trial > $best_slack + 0.1 && $hold >= min($hold_margin, $hold_before)} {
          set best $candidate
          set best_slack $trial
        }
      }
      replace_cell [get_cells [$inst getName]] [$original getName]
      if {$best_slack >= $margin} {
        break
      }
    }
    if {$best ne $original} {
      replace_cell [get_cells [$inst getName]] [$best getName]
      puts [format "eco: setup at %s: %s from %s to %s, slack %.2f to %.2f ps" $endpoint \
              [$inst getName] [$original getName] [$best getName] $slack $best_slack]
      set slack $best_slack
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set changed [$net getName] 1
        }
      }
    }
  }
  return $slack
}

# ============================================================================
# Hold: hold cells in front of the endpoint
# ============================================================================

# Takes a hold cell out again: its loads go back to its input net
proc eco_unbuffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc eco_fix_hold {endpoint changed_var} {
  upvar 1 $changed_var changed
  set margin [eco_margin min]
  set setup_margin [eco_margin max]
  set slack [eco_endpoint_slack $endpoint min]
  set setup_floor [expr {min($setup_margin, [eco_endpoint_slack $endpoint max])}]
  regexp {^(.*)/([^/]+)$} $endpoint -> inst_name pin_name
  set load [$::block findInst $inst_name]
  lassign [$load getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  for {set count 0} {$slack < $margin && $count < 3} {incr count} {
    set buffer [insert_buffer -buffer_cell [lindex $::eco_hold_cells 0] -load_pins [get_pins $endpoint] \
                  -location $location -buffer_name eco12_hold_ \
                  -net_name eco12_hold_net_]
    set name [get_full_name $buffer]
    set inst [$::block findInst $name]
    set kept ""
    foreach cell $::eco_hold_cells {
      replace_cell [get_cells $name] $cell
      set hold [eco_endpoint_slack $endpoint min]
      if {[eco_endpoint_slack $endpoint max] < $setup_floor} {
        break
      }
      set kept $cell
      if {$hold >= $margin} {
        break
      }
    }
    if {$kept eq ""} {
      puts [format "eco: hold at %s: no hold cell keeps setup at %.2f ps" $endpoint $setup_floor]
      eco_unbuffer $inst
      break
    }
    replace_cell [get_cells $name] $kept
    set before $slack
    set slack [eco_endpoint_slack $endpoint min]
    puts [format "eco: hold at %s: %s %s, slack %.2f to %.2f ps" $endpoint [$inst getName] $kept $before $slack]
    lappend ::eco_new_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed [$net getName] 1
        dict set ::eco_estimated_nets [$net getName] 1
      }
    }
    if {$slack <= $before} {
      break
    }
  }
  return $slack
}

# ============================================================================
# A round
# ============================================================================

# Repairs every miss of the pins' paths, legalizes the new cells with the
# start cells locked, and returns the nets that the round changed: those of
# resized and new cells, and of new cells that legalization moved.
proc eco_repair {pins} {
  set changed [dict create]
  set placed $::eco_new_insts
  eco_index_rows
  set misses [eco_misses $pins]
  foreach miss $misses {
    lassign $miss delay corner slack endpoint
    puts [format "eco: miss, %s at %s, %s slack %.2f ps" $endpoint $corner $delay $slack]
  }
  foreach miss $misses {
    lassign $miss delay corner slack endpoint
    if {![string match */* $endpoint]} {
      puts "eco: $endpoint is a port, which the ECO does not repair"
      continue
    }
    if {$delay eq "max"} {
      eco_fix_setup $endpoint $corner changed
    }
  }
  foreach miss $misses {
    lassign $miss delay corner slack endpoint
    if {$delay eq "min" && [string match */* $endpoint]} {
      eco_fix_hold $endpoint changed
    }
  }
  eco_legalize $placed changed
  return [dict keys $changed]
}

# Legalizes the cells that the round added, with every start cell and every
# cell that the ECO placed before locked, then gives those their status
# back. A cell that moves changes all its nets, its clock included.
proc eco_legalize {placed changed_var} {
  upvar 1 $changed_var changed
  set before [dict create]
  foreach inst $::eco_new_insts {
    dict set before [$inst getName] [$inst getLocation]
  }
  set held [dict create]
  foreach inst $placed {
    dict set held [$inst getName] [$inst getPlacementStatus]
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name] || [dict exists $held $name]} {
      $inst setPlacementStatus LOCKED
    } elseif {![$inst isPlaced]} {
      $inst setPlacementStatus PLACED
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    } elseif {[dict exists $held $name]} {
      $inst setPlacementStatus [dict get $held $name]
    }
  }
  foreach inst $::eco_new_insts {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] 1
          dict set ::eco_estimated_nets [$net getName] 1
        }
      }
    }
  }
}
