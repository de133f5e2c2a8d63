# ============================================================================
# scan_stitch.tcl   scan chains stitched by location, one per scan_in bit
# ============================================================================

# The layout tool has no scan commands, so the chains are built on the
# database after a first placement: 31 chains in clk_core, in horizontal
# bands from the south edge up, and chain 31 in clk_reg. A synchronizer's
# first stage is always followed by its own second stage, so that its
# output reaches nothing else and never ends a chain.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_chains 31
set reg_chain   31

# ============================================================================
# First placement
# ============================================================================

global_placement -density [place_density_with_lb_addon] -skip_routability

# Spare cells, where the variant has them, join the chains below.
if {[info exists ::env(SPARE_CELLS_TCL)] && $::env(SPARE_CELLS_TCL) ne ""} {
  source $::env(SPARE_CELLS_TCL)
}

# ============================================================================
# Clock domains and synchronizers
# ============================================================================

# Port that clocks a net, through buffers, inverters and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flip-flops within a few gates behind a data net
proc flops_behind {net depth} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net level]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(SDFH|DFF)} [$master getName]]} {
        lappend found $inst
      } elseif {![$master isBlock] && $level < $depth} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet] [expr {$level + 1}]
          }
        }
      }
    }
  }
  return $found
}

# Flip-flops whose D lies within a few gates ahead of a net, and whether
# anything else (a port, a macro, another kind of pin) reads that cone
proc flops_ahead {net depth} {
  set flops {}
  set other 0
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net level]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      set other 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^SDFH} [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]] || $level >= $depth} {
        set other 1
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet] [expr {$level + 1}]
          }
        }
      }
    }
  }
  return [list [lsort -unique $flops] $other]
}

set domain [dict create]
set flops  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni {clk_core clk_reg}} {
    error "scan: [$inst getName] is clocked from '$source', not from clk_core or clk_reg"
  }
  dict set domain $inst $source
  lappend flops $inst
}

# A flip-flop that samples one of the other clock is a first stage. Where
# exactly one flip-flop reads it, as in a synchronizer, that second stage
# follows it in the chain. The others take qualified data, and only must not
# end a chain.
set follows      [dict create]
set first_stages [dict create]
foreach inst $flops {
  set crossing 0
  foreach source [flops_behind [[$inst findITerm D] getNet] 3] {
    if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
      set crossing 1
    }
  }
  if {!$crossing} {
    continue
  }
  dict set first_stages $inst 1
  lassign [flops_ahead [[$inst findITerm QN] getNet] 3] readers other
  if {[llength $readers] == 1 && !$other && [dict get $domain [lindex $readers 0]] eq [dict get $domain $inst]} {
    dict set follows $inst [lindex $readers 0]
  }
}
set second_stages [dict create]
foreach second [dict values $follows] {
  dict set second_stages $second 1
}

# ============================================================================
# Chains
# ============================================================================

# Units of one flop, or a first stage with its second, at the unit's place,
# with the clock net that the first member has before the tree: the domain's
# own net, or the output of the clock gate in front of it
set units {core {} reg {}}
foreach inst $flops {
  if {[dict exists $second_stages $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follows $inst]} {
    lappend members [dict get $follows $inst]
  }
  lassign [$inst getLocation] x y
  set key [dict get {clk_core core clk_reg reg} [dict get $domain $inst]]
  dict lappend units $key [list $x $y $members [[[$inst findITerm CLK] getNet] getName]]
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# The units of a half band in the order that a chain takes them: the flops
# behind one clock gate (or those on the domain's own net) one after the
# other, west to east, and the groups in the order of their mean x. Flops
# behind different gates hang on different branches of the tree, whose
# arrivals differ by up to the tree's skew; a chain that went by place alone
# crossed between branches at most steps, and in run r09 hold repair padded
# 4,890 scan inputs so.
proc by_clock_group {units decreasing} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [lindex $unit 3] $unit
  }
  set keyed {}
  dict for {clock members} $groups {
    set sum 0.0
    foreach unit $members {
      set sum [expr {$sum + [lindex $unit 0]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $clock [lsort -integer -index 0 $members]]
  }
  set ordered {}
  foreach group [lsort -real -index 0 $keyed] {
    lappend ordered {*}[lindex $group 2]
  }
  if {$decreasing} {
    set ordered [lreverse $ordered]
  }
  return $ordered
}

# Core bands of equal flop count from the south up. Each chain runs west along
# the lower half of its band from its east-edge pins and returns east along
# the upper half, group by group.
set chains [dict create]
set core_units [lsort -integer -index 1 [dict get $units core]]
set total [flop_count $core_units]
set taken 0
set band {}
set chain 0
foreach unit $core_units {
  lappend band $unit
  incr taken [llength [lindex $unit 2]]
  if {$taken >= ($chain + 1) * $total / double($core_chains) || $unit eq [lindex $core_units end]} {
    set half [expr {[llength $band] / 2}]
    set lower [by_clock_group [lrange $band 0 [expr {$half - 1}]] 1]
    set upper [by_clock_group [lrange $band $half end] 0]
    dict set chains $chain [concat $lower $upper]
    set band {}
    incr chain
  }
}
if {$chain != $core_chains} {
  error "scan: $chain core chains built, $core_chains wanted"
}

# The register chain by nearest neighbour from its scan_in pin
set here [[$block findBTerm "scan_in\[$reg_chain\]"] getBBox]
set x [$here xMin]
set y [$here yMin]
set remaining [dict get $units reg]
set ordered {}
while {[llength $remaining]} {
  set best 0
  set best_distance inf
  set index 0
  foreach unit $remaining {
    set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set unit [lindex $remaining $best]
  set remaining [lreplace $remaining $best $best]
  lappend ordered $unit
  lassign $unit x y
}
dict set chains $reg_chain $ordered

# A chain that would end on a first stage ends on its last other unit instead.
dict for {chain chain_units} $chains {
  for {set index [expr {[llength $chain_units] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [lindex $chain_units $index 2 end]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain $chain holds only first stages"
  }
  set unit [lindex $chain_units $index]
  dict set chains $chain [concat [lreplace $chain_units $index $index] [list $unit]]
}

# ============================================================================
# Stitching
# ============================================================================

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain chain_units} $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set length 0
  foreach unit $chain_units {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      puts $report "$chain $length [$inst getName]"
      incr length
    }
  }

  # The tie cell that held the output low goes with its net.
  set tied [$scan_out getNet]
  $scan_out connect $net
  if {$tied ne "NULL" && $tied ne $net} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  puts "scan: chain $chain of $length flip-flops"
}
close $report

puts "scan: [llength $flops] scan flip-flops, [dict size $first_stages] sample the other clock, [dict size $follows] synchronizer pairs kept together"
