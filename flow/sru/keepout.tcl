# Monitor keep-out
source $::env(SRU_OUTLINE_TCL)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $sru_keepout { expr { round($value * $dbu) } }] x0 y0 x1 y1

# Placement and M1 to M7 are blocked. M8 and M9 stay open for the power mesh.
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
}

# The strip between the keep-out and the south row is too low for the wires
# of any logic placed in it to leave, so placement is blocked there too and
# its tracks stay free for the nets that pass.
lassign $sru_tile_slot(0) slot slot_x south_y
lassign $sru_tile_size tile_width tile_height
set south_top [expr { round(($south_y + $tile_height) * $dbu) }]
if { $south_top < $y0 } {
  odb::dbBlockage_create $block $x0 $south_top $x1 $y0
}

# Rows under the keep-out and the strip below it are cut, because tap
# insertion only cuts them around macros and would leave taps and rails
# inside.
set cut_y0 [expr { min($south_top, $y0) }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $cut_y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1 } {
    continue
  }
  set site [$row getSite]
  set width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set west_sites [expr { ($x0 - $row_x) / $width }]
  set east_x [expr { $row_x + (($x1 - $row_x + $width - 1) / $width) * $width }]
  set east_sites [expr { ([$box xMax] - $east_x) / $width }]
  odb::dbRow_destroy $row
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient $direction $west_sites $width
  }
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient $direction $east_sites $width
  }
}
puts "keep-out: x [lindex $sru_keepout 0] to [lindex $sru_keepout 2], y [lindex $sru_keepout 1] to [lindex $sru_keepout 3]"
