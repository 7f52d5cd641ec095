# Spare cell groups in the routed top
source [file join [file dirname [info script]] fill.tcl]
source [file join [file dirname [info script]] spares.tcl]
set spare_label "top spares"
read_db $::env(SPARES_IN)
source $::env(SRU_OUTLINE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill that is still in the database (none after the patch step) comes out
# to SPARES_FILL_LIST, from which the routing step puts it back
set fill_present 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" || [string match *FILLER_* [$inst getName]] } {
    set fill_present 1
    break
  }
}
if { $fill_present } {
  set fillers [eco_fill_take_out $::env(SPARES_FILL_LIST)]
  puts "top spares: $fillers fill cells taken out"
}

# Areas kept free
# The 6 um band round the keep-out carries the wires between the two
# halves of the die and fails to route once new cells crowd it, so no new
# cell stands there. The channel between T1S and T2S is the most crowded
# one, and a group stands in it only where its registers have no place
# outside within the radius.
lassign $sru_keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
lassign $sru_tile_size tile_width tile_height
set south_y [lindex $sru_tile_slot(0) 2]
set margin 6.0
set band [lmap value [list [expr { $keepout_x0 - $margin }] [expr { $keepout_y0 - $margin }] \
  [expr { $keepout_x1 + $margin }] [expr { $keepout_y1 + $margin }]] { expr { round($value * $dbu) } }]
set channel [lmap value [list [expr { [lindex $sru_tile_slot(1) 1] + $tile_width }] $south_y \
  [lindex $sru_tile_slot(2) 1] [expr { $south_y + $tile_height }]] { expr { round($value * $dbu) } }]

proc inside { point area } {
  lassign $point x y
  lassign $area x0 y0 x1 y1
  expr { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 }
}

# Places
# Registers inside the tiles are the tile's own groups' concern. The radius
# is the specification's less 4 um, which a group's cells spread over once
# legalized, and the count gives spares of at least 1% of the placed cells.
set registers {}
set allowed {}
set fallback {}
foreach inst [$block getInsts] {
  if { [spare_is_register $inst] } {
    set point [spare_centre $inst]
    lappend registers $point
    if { [inside $point $band] } {
      continue
    } elseif { [inside $point $channel] } {
      lappend fallback $point
    } else {
      lappend allowed $point
    }
  }
}
set placed [spare_placed_cells]
set least [spare_least_groups $placed]
set aim [expr { ($::env(SPARES_RADIUS) - 4.0) * $dbu }]
set places [spare_places $registers $allowed $fallback $aim $least]
puts "top spares: [llength $places] groups for [llength $registers] registers"

# Groups, with the kept areas blocked while they are legalized. The
# channel stays open for 8 um above and below each group placed in it.
set blocked [list $band]
lassign $channel channel_x0 channel_y0 channel_x1 channel_y1
set open_y0 $channel_y0
foreach place [lsort -real -index 1 $places] {
  if { [inside $place $channel] } {
    set window [expr { round(8.0 * $dbu) }]
    set y [lindex $place 1]
    if { $y - $window > $open_y0 } {
      lappend blocked [list $channel_x0 $open_y0 $channel_x1 [expr { round($y - $window) }]]
    }
    set open_y0 [expr { round($y + $window) }]
  }
}
if { $open_y0 < $channel_y1 } {
  lappend blocked [list $channel_x0 $open_y0 $channel_x1 $channel_y1]
}
set blockages {}
foreach area $blocked {
  lappend blockages [odb::dbBlockage_create $block {*}$area]
}
set new_cells [spare_build $places clk]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts [format "top spares: %d groups, %d cells, %.2f%% of %d placed cells" [llength $places] [llength $new_cells] \
  [expr { 100.0 * [llength $new_cells] / ($placed + [llength $new_cells]) }] [expr { $placed + [llength $new_cells] }]]
write_db $::env(SPARES_OUT)
