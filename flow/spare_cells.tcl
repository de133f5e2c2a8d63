# ============================================================================
# spare_cells.tcl   spare cell groups for metal-only ECOs
# ============================================================================

# Sourced by scan_stitch.tcl after its first placement, so that the spare
# flip-flops join the chains by place like every other flop. The groups'
# places come from scripts/spare_places.py: the first five stand at the
# register port, the error logs and the expected queues as placed here, and
# the others are spread over the free sites. Every cell is FIRM, so that the
# placer and the legalizer work around it.

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

# ============================================================================
# Unit places
# ============================================================================

set spare_units {
  registers     {u_regs.* u_reg_cdc.*}
  error_log_a   {u_sub_a.u_error_log.*}
  error_log_b   {u_sub_b.u_error_log.*}
  queue_a       {u_sub_a.u_expect_queue.*}
  queue_b       {u_sub_b.u_expect_queue.*}
}
set spare_seeds {}
foreach {unit patterns} $spare_units {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$spare_block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spare: no instance of $unit"
  }
  set x [expr {$sum_x / $count / $spare_dbu}]
  set y [expr {$sum_y / $count / $spare_dbu}]
  lappend spare_seeds [format "%.3f,%.3f" $x $y]
  puts [format "spare: %s placed about %.2f %.2f um (%d cells)" $unit $x $y $count]
}

# ============================================================================
# Group places
# ============================================================================

# The pocket mouths' partial blockages bar fixed cells too. The groups keep
# clear of them and of the macros' edges, where every wire into a pocket or
# along a column passes: groups in the 3 um gaps beside the mouths stood in
# the worst gcells of the first global route (run s06). They also keep out
# of the soft channels beside the macro columns, which are there for the
# routing: with groups in them the first global route left 13 edges over
# capacity, against 6 without (runs s07 and s08).
set spare_blockages {}
set spare_channels  {}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  set words [format "%.3f,%.3f,%.3f,%.3f" \
    [expr {double([$box xMin]) / $spare_dbu}] [expr {double([$box yMin]) / $spare_dbu}] \
    [expr {double([$box xMax]) / $spare_dbu}] [expr {double([$box yMax]) / $spare_dbu}]]
  if {[$blockage isSoft]} {
    lappend spare_channels $words
  } else {
    lappend spare_blockages $words
  }
}

set spare_places $::env(REPORTS_DIR)/spare_places.txt
set spare_lefs {}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  lappend spare_lefs --lef $lef
}
puts [exec python3 $::env(SPARE_PLACES_SCRIPT) --def $::env(RESULTS_DIR)/2_floorplan.def \
  --plan $::env(SPARE_PLAN) {*}$spare_lefs --seeds $spare_seeds --blockages $spare_blockages \
  --channels $spare_channels --clearance $::env(SPARE_CLEARANCE) --out $spare_places]

# ============================================================================
# Cells and ties
# ============================================================================

# Gates: inputs on their group's tie net, outputs open, dont_touch.
# Flip-flops: D tied, SE on scan_en, CLK on the domain's own clock net ahead
# of every clock gate, and QN on a net of its own for the chain. They are not
# dont_touch, since the tree builder stops on such a sink.
set scan_enable [[$spare_block findBTerm scan_en] getNet]
set spare_clock(flop)          [[$spare_block findBTerm clk_core] getNet]
set spare_clock(register_flop) [[$spare_block findBTerm clk_reg] getNet]

set spare_count 0
set handle [open $spare_places]
while {[gets $handle line] >= 0} {
  lassign $line group kind index master_name x y orient
  set master [$spare_db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no cell $master_name"
  }
  set inst [odb::dbInst_create $spare_block $master "spare_g${group}_${kind}${index}"]
  $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr spare_count

  if {$kind eq "tie"} {
    set tie_net [odb::dbNet_create $spare_block "spare_g${group}_tie"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    set spare_tie($group) $tie_net
    continue
  }
  lappend spare_members($group) [list $kind $inst]
}
close $handle

foreach group [lsort [array names spare_members]] {
  foreach member $spare_members($group) {
    lassign $member kind inst
    if {$kind in {flop register_flop}} {
      [$inst findITerm D] connect $spare_tie($group)
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $spare_clock($kind)
      set qn [odb::dbNet_create $spare_block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $qn
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $spare_tie($group)
      }
    }
    $inst setDoNotTouch 1
  }
}

foreach group [array names spare_tie] {
  $spare_tie($group) setDoNotTouch 1
}

puts "spare: $spare_count spare cells in [array size spare_tie] groups"
