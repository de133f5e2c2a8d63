# ============================================================================
# floorplan.tcl   write-buffer macro columns at the die's centre line
# ============================================================================

# The die and core come from outline.mk. Each subchannel's write buffer is a
# column of three macros standing on the south band: u_wbuf_lo at the bottom,
# u_wbuf_mask in the middle (its mask bits serve both halves) and u_wbuf_hi on
# top. A's column has its pins facing west, B's is mirrored to face east, and
# the two stand back to back on the vertical centre line.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set site_width  0.054
set row_height  0.27
set south_band  25.0
set north_band  8.0
set halo        2.0

# Each data macro has 520 signal pins on one edge, one per M4 track over 25 um.
# A 10 um channel on that side gives their wires about 200 M5 and 270 M3
# tracks to spread on, and room for the hold buffers on the memory inputs.
# It is a soft blockage: global placement keeps the logic out of it, and
# repair and legalizing may still put buffers there.
set channel 10.0

# ============================================================================
# Macros by instance name
# ============================================================================

set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach subchannel {a b} {
    foreach unit {lo hi mask} {
      if {[string match "*u_sub_${subchannel}.*u_wbuf_${unit}*" $name]} {
        if {[dict exists $macros $subchannel $unit]} {
          error "floorplan: two macros match u_sub_${subchannel} u_wbuf_${unit}"
        }
        dict set macros $subchannel $unit $inst
      }
    }
  }
}
foreach subchannel {a b} {
  foreach unit {lo hi mask} {
    if {![dict exists $macros $subchannel $unit]} {
      error "floorplan: no macro for u_sub_${subchannel} u_wbuf_${unit}"
    }
  }
}
if {[dict size [dict get $macros a]] + [dict size [dict get $macros b]] != [llength [find_macros]]} {
  error "floorplan: the design holds macros outside the write buffers"
}

# ============================================================================
# Columns
# ============================================================================

set centre [expr {round(($core_left + $core_right) / 2.0 / $site_width) * $site_width}]
set bottom [expr {ceil(($core_bottom + $south_band) / $row_height) * $row_height}]

set top $bottom
foreach unit {lo mask hi} {
  set master [[dict get $macros a $unit] getMaster]
  set top [expr {$top + double([$master getHeight]) / $dbu}]
}
if {$top + $halo > $core_top - $north_band} {
  error "floorplan: the macro columns reach [format %.2f $top] um, into the north band below [format %.2f [expr {$core_top - $north_band}]] um"
}

set y $bottom
foreach unit {lo mask hi} {
  set west  [dict get $macros a $unit]
  set east  [dict get $macros b $unit]
  set width [expr {double([[$west getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$west getMaster] getHeight]) / $dbu}]

  place_macro -macro_name [$west getName] -location [list [expr {$centre - $width}] $y] -orientation R0
  place_macro -macro_name [$east getName] -location [list $centre $y] -orientation MY
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM

  # Pin-side channels. place_macro puts the pins on their tracks, so the
  # boxes are read back.
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel_west [odb::dbBlockage_create $block \
    [expr {[$west_box xMin] - round(($halo + $channel) * $dbu)}] [$west_box yMin] \
    [expr {[$west_box xMin] - round($halo * $dbu)}] [$west_box yMax]]
  set channel_east [odb::dbBlockage_create $block \
    [expr {[$east_box xMax] + round($halo * $dbu)}] [$east_box yMin] \
    [expr {[$east_box xMax] + round(($halo + $channel) * $dbu)}] [$east_box yMax]]
  $channel_west setSoft
  $channel_east setSoft

  puts [format "floorplan: %-4s A %s R0, B %s MY, at y %.3f um" $unit [$west getName] [$east getName] \
    [expr {double([$west_box yMin]) / $dbu}]]
  set y [expr {double([$west_box yMax]) / $dbu}]
}

# ============================================================================
# Router settings kept in the database
# ============================================================================

# Settings of the router that steps after this one read from the database
# come from the tool settings.
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)] && $::env(LAYOUT_TOOL_SETTINGS) ne ""} {
  source $::env(LAYOUT_TOOL_SETTINGS)
}
