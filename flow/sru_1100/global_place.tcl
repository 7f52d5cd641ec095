# Density at the strip's mouths, and the regions of the lanes and the control
# before global placement, as at release 1.3, with the mouths reaching into
# the strip
source [file join [file dirname [info script]] .. sru strip_density.tcl]

# Mouths of the strip
# Every wire between the two halves of the centre channel passes the gcells
# at the ends of the strip under the keep-out. At 909 ps the top's full
# global route after the repairs ended 1 track short on two M2 edges at the
# west end (140% of what detailed routing can fill, 128 to 131% at release
# 1.4), with cells standing in the strip's first 2 um. No cell stands
# within 4 um outside either end or 2 um inside it, for the whole flow. The
# rows' end caps beside the keep-out stay where they are.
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

# Inside the strip's ends, under the keep-out
set strip_y1 [expr { round($keepout_y0 * $dbu) }]
foreach { x0 x1 } [list [expr { round($keepout_x0 * $dbu) }] [expr { round(($keepout_x0 + 2.0) * $dbu) }] \
                        [expr { round(($keepout_x1 - 2.0) * $dbu) }] [expr { round($keepout_x1 * $dbu) }]] {
  odb::dbBlockage_create $block $x0 $channel_y0 $x1 $strip_y1
  puts [format "strip mouths: no cell in x %.3f to %.3f, y %.3f to %.3f" [expr { double($x0) / $dbu }] \
    [expr { double($x1) / $dbu }] [expr { double($channel_y0) / $dbu }] [expr { double($strip_y1) / $dbu }]]
}

uplevel #0 [list source [file join [file dirname [info script]] .. sru_r13 place_groups.tcl]]
