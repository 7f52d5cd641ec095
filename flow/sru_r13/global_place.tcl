# Density at the strip's mouths, and the regions of the lanes and the control
# before global placement
source [file join [file dirname [info script]] .. sru strip_density.tcl]

# Mouths of the strip
# Every wire between the two halves of the centre channel passes the gcells
# at the ends of the strip under the keep-out, and the global routes left
# them over capacity with cells standing beside them. No cell stands within
# 4 um of either end, for the whole flow. The rows' end caps beside the
# keep-out stay where they are.
source $::env(SRU_OUTLINE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $sru_keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set channel_y0 [expr { round(([lindex $sru_tile_slot(0) 2] + [lindex $sru_tile_size 1]) * $dbu) }]
set channel_y1 [expr { round([lindex $sru_tile_slot(7) 2] * $dbu) }]
set west_x0 [expr { round(($keepout_x0 - 4.0) * $dbu) }]
set west_x1 [expr { round($keepout_x0 * $dbu) }]
set east_x0 [expr { round($keepout_x1 * $dbu) }]
set east_x1 [expr { round(($keepout_x1 + 4.0) * $dbu) }]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] <= $channel_y0 || [$box yMin] >= $channel_y1 } {
    continue
  }
  if { [$box xMax] > $west_x0 && [$box xMin] < $west_x1 } {
    set west_x1 [expr { min($west_x1, [$box xMin]) }]
  }
  if { [$box xMax] > $east_x0 && [$box xMin] < $east_x1 } {
    set east_x0 [expr { max($east_x0, [$box xMax]) }]
  }
}
foreach { x0 x1 } [list $west_x0 $west_x1 $east_x0 $east_x1] {
  odb::dbBlockage_create $block $x0 $channel_y0 $x1 $channel_y1
  puts [format "strip mouths: no cell in x %.3f to %.3f, y %.3f to %.3f" [expr { double($x0) / $dbu }] \
    [expr { double($x1) / $dbu }] [expr { double($channel_y0) / $dbu }] [expr { double($channel_y1) / $dbu }]]
}

uplevel #0 [list source [file join [file dirname [info script]] place_groups.tcl]]
