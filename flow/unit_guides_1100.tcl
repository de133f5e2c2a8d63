# ============================================================================
# unit_guides_1100.tcl   queue regions and pocket mouths of the grade
# ============================================================================

source [file join [file dirname [info script]] unit_guides.tcl]

# Each mask register file is narrower than the two memories above and below
# it, which leaves a pocket on its pin side that opens only toward the outer
# edge. Every wire into the pocket passes its mouth, beside the memories' own
# pin channels. On the grade's first layouts the placer packed the error
# logs there, and global routing left 46 gcell edges over their adjusted
# capacity, 27 of them in the two mouths (run g02). A partial blockage caps
# the cell density in each mouth. It keeps 3 um clear of the memories so
# that the fixed row-end cells stay outside it.
set mouth_width   [expr {round(14.0 * $dbu)}]
set mouth_gap     [expr {round(3.0 * $dbu)}]
set mouth_density 40

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set box [$inst getBBox]
  set y1 [$box yMin]
  set y2 [$box yMax]
  if {[$box xMin] < $centre} {
    set x2 [expr {$column_left - $mouth_gap}]
    set x1 [expr {$x2 - $mouth_width}]
  } else {
    set x1 [expr {$column_right + $mouth_gap}]
    set x2 [expr {$x1 + $mouth_width}]
  }
  set mouth [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $mouth setMaxDensity $mouth_density
  puts [format "unit_guides: mouth of %s at x %.2f to %.2f um, %d%% density" [$inst getName] \
    [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] $mouth_density]
}
