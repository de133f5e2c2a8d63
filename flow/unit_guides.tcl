# ============================================================================
# unit_guides.tcl   placement regions for the return FIFOs and queues
# ============================================================================

# Each subchannel's return FIFO goes to the north band by the fabric pins
# that it serves, and its expected queue to the outer edge below it, beside
# the command pins and the line classification that reads it. The regions
# are inclusive: the unit's cells must stay inside, other cells may share
# them. Members are found by instance name after the scan swap, which makes
# new instances, so only named registers and clock gates join. Their logic
# follows by wire length.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set fifo_height  [expr {round(50.0 * $dbu)}]
set queue_height [expr {round(45.0 * $dbu)}]
set queue_width  [expr {round(45.0 * $dbu)}]
set halo         [expr {round(2.0 * $dbu)}]
set channel      [expr {round(12.0 * $dbu)}]

# ============================================================================
# Macro columns
# ============================================================================

set column_left  [$core xMax]
set column_right [$core xMin]
set column_top   [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_left  [expr {min($column_left, [$box xMin])}]
    set column_right [expr {max($column_right, [$box xMax])}]
    set column_top   [expr {max($column_top, [$box yMax])}]
  }
}
set centre [expr {($column_left + $column_right) / 2}]

# ============================================================================
# Regions
# ============================================================================

# Boxes of subchannel A as {x1 y1 x2 y2}; B's are mirrored about the centre.
set fifo_top   [$core yMax]
set fifo_floor [expr {$fifo_top - $fifo_height}]
set queue_top  $fifo_floor
set regions [list \
  return_fifo u_return_fifo [list \
    [list [$core xMin] $fifo_floor [expr {$column_left - $channel}] $fifo_top] \
    [list [expr {$column_left - $channel}] [expr {$column_top + $halo}] $centre $fifo_top]] \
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
      if {[string match "u_sub_${subchannel}.${module}.*" [$inst getName]]} {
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
