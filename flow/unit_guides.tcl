# ============================================================================
# unit_guides.tcl   placement region for the expected queues
# ============================================================================

# Each subchannel's expected queue is held to the outer edge of its half
# below the north band, beside the command pins and above the line
# classification that reads it. Left free, the placer put the queues in the
# north corners and the return FIFOs along the outer edges (run r13). A
# region for the FIFOs as well lengthened the placed wire by 38% (r20); with
# the queues held, the placer takes the FIFOs to the north corners by the
# fabric pins. The region is inclusive: the queue's cells must stay inside,
# other cells may share it. Members are the queue's registers and clock
# gates, found by instance name after the scan swap; their logic follows by
# wire length. A netlist with the units kept names the queue's logic too, and
# with it inside, the region filled to its edges (release 1.4's first run).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set north_band   [expr {round(50.0 * $dbu)}]
set queue_height [expr {round(45.0 * $dbu)}]
set queue_width  [expr {round(45.0 * $dbu)}]

# ============================================================================
# Centre line
# ============================================================================

# The macro columns stand back to back on it.
set column_left  [$core xMax]
set column_right [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_left  [expr {min($column_left, [$box xMin])}]
    set column_right [expr {max($column_right, [$box xMax])}]
  }
}
set centre [expr {($column_left + $column_right) / 2}]

# ============================================================================
# Regions
# ============================================================================

# Boxes of subchannel A as {x1 y1 x2 y2}; B's are mirrored about the centre.
set queue_top [expr {[$core yMax] - $north_band}]
set regions [list \
  expect_queue u_expect_queue [list \
    [list [$core xMin] [expr {$queue_top - $queue_height}] [expr {[$core xMin] + $queue_width}] $queue_top]]]

foreach {unit module boxes} $regions {
  foreach subchannel {a b} {
    set name guide_${unit}_${subchannel}
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$subchannel eq "b"} {
        lassign [list [expr {2 * $centre - $x2}] [expr {2 * $centre - $x1}]] x1 x2
      }
      odb::dbBox_create $region $x1 $y1 $x2 $y2
    }

    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      if {[string match "u_sub_${subchannel}.${module}.*" [$inst getName]] &&
          [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
        $group addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "unit_guides: no instance of u_sub_${subchannel}.${module}"
    }
    puts [format "unit_guides: %s holds %d instances" $name $members]
  }
}
