# Spare cell groups of the top, placed ahead of the clock tree
source [file join [file dirname [info script]] .. .. eco spares.tcl]
set spare_label "top spares"
source $::env(SRU_OUTLINE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Masters, all found before the first cell goes in
set group_size 0
foreach { kind master_name count } $spare_mix {
  spare_master $master_name
  incr group_size $count
}
foreach master_name [list $spare_tie_low $spare_tie_low $spare_tie_high] {
  spare_master $master_name
  incr group_size
}

# Areas kept free
# No new cell goes in the 6 um band round the keep-out, where the wires
# between the two halves of the die pass, nor in the centre channel within
# 12 um of the strip under the keep-out, whose mouths are the die's most
# crowded gcells on the global routes. The channel between T1S and T2S
# is the most crowded one and takes a group only for registers that have no
# other place within the radius.
lassign $sru_keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
lassign $sru_tile_size tile_width tile_height
set south_y [lindex $sru_tile_slot(0) 2]
set band_margin 6.0
set band [lmap value [list [expr { $keepout_x0 - $band_margin }] [expr { $keepout_y0 - $band_margin }] \
  [expr { $keepout_x1 + $band_margin }] [expr { $keepout_y1 + $band_margin }]] { expr { round($value * $dbu) } }]
set north_y [lindex $sru_tile_slot(7) 2]
set mouths_margin 12.0
set mouths [lmap value [list [expr { $keepout_x0 - $mouths_margin }] [expr { $south_y + $tile_height }] \
  [expr { $keepout_x1 + $mouths_margin }] $north_y] { expr { round($value * $dbu) } }]
set channel [lmap value [list [expr { [lindex $sru_tile_slot(1) 1] + $tile_width }] $south_y \
  [lindex $sru_tile_slot(2) 1] [expr { $south_y + $tile_height }]] { expr { round($value * $dbu) } }]

proc spare_inside { point area } {
  lassign $point x y
  lassign $area x0 y0 x1 y1
  expr { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 }
}

# Registers
set registers {}
set allowed {}
set fallback {}
foreach inst [$block getInsts] {
  if { ![spare_is_register $inst] } {
    continue
  }
  set point [spare_centre $inst]
  lappend registers $point
  if { [spare_inside $point $band] || [spare_inside $point $mouths] } {
    continue
  } elseif { [spare_inside $point $channel] } {
    lappend fallback $point
  } else {
    lappend allowed $point
  }
}
if { ![llength $registers] } {
  error "top spares: the placement holds no register"
}

# Group count
# The tree, its repair and the hold fixes add 15 to 25% to the cells placed
# here (release 1.1 went from 16,247 at placement to 18,715 routed). The
# least count keeps the spares at 1% with 25% added, and the most at 2%
# with 15% added.
set placed [spare_placed_cells]
set growth_low 1.15
set growth_high 1.25
set least [expr { int(ceil(0.01 / 0.99 * $placed * $growth_high / $group_size)) }]
set most [expr { int(floor(0.02 / 0.98 * $placed * $growth_low / $group_size)) }]

# Places
# SPARES_RADIUS (um) is read as the ECO steps read it, and the top's 40 um
# stands without it. The groups aim at the radius less 4 um, since their
# cells spread that far once legalized.
set radius [expr { [info exists ::env(SPARES_RADIUS)] ? $::env(SPARES_RADIUS) : 40.0 }]
set aim [expr { ($radius - 4.0) * $dbu }]
set places [spare_places $registers $allowed $fallback $aim $least]
puts "top spares: [llength $places] places for [llength $registers] registers, $least to $most groups allowed"
if { [llength $places] > $most } {
  error "top spares: [llength $places] groups are needed within $radius um, more than the $most that 2% of the cells allow"
}

# Blockages while the groups are legalized
# The channel is open for 8 um above and below each group placed in it.
set blocked [list $band $mouths]
lassign $channel channel_x0 channel_y0 channel_x1 channel_y1
set window [expr { round(8.0 * $dbu) }]
set open_y0 $channel_y0
foreach place [lsort -real -index 1 $places] {
  if { [spare_inside $place $channel] } {
    set y [expr { round([lindex $place 1]) }]
    if { $y - $window > $open_y0 } {
      lappend blocked [list $channel_x0 $open_y0 $channel_x1 [expr { $y - $window }]]
    }
    set open_y0 [expr { $y + $window }]
  }
}
if { $open_y0 < $channel_y1 } {
  lappend blocked [list $channel_x0 $open_y0 $channel_x1 $channel_y1]
}
set blockages [lmap area $blocked { odb::dbBlockage_create $block {*}$area }]

# Groups
set new_cells {}
set clock_gates {}
set index 0
foreach place $places {
  lassign [spare_group $index {*}$place] cells clock_gate
  lappend new_cells {*}$cells
  lappend clock_gates $clock_gate
  incr index
}

# A group placed in a region joins that region's group, so that
# legalization keeps it where it was placed
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  foreach box [$region getBoundaries] {
    foreach inst $new_cells {
      lassign [$inst getLocation] x y
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] \
           && [$inst getGroup] eq "NULL" } {
        $group addInst $inst
      }
    }
  }
}
set farthest [spare_legalize $new_cells]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts [format "top spares: legalized, no other cell moved, the farthest new cell %.1f um from its place" \
  [expr { double($farthest) / $dbu }]]

# Clock gates on the clock port's net
# The trunk script takes every sink of this net to a tap and builds a tree
# behind each clock gate, so the spare flops are clocked like the design's
# gated registers.
set clock_net [[$block findBTerm clk] getNet]
foreach clock_gate $clock_gates {
  spare_connect $clock_gate CLK $clock_net
}

# dont_touch
# The clock gates, their flops and the nets between them stay free of it.
# The trunk moves each gate's CLK to a tap, the tree and the balance put
# buffers ahead of the flops, and the database refuses to disconnect a pin
# of a dont_touch cell (ODB-0370). They can take it once the tree is
# balanced.
foreach inst $new_cells {
  if { [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] } {
    continue
  }
  $inst setDoNotTouch 1
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && [string match spare_* [$net getName]] } {
      $net setDoNotTouch 1
    }
  }
}
global_connect

set total [expr { $placed + [llength $new_cells] }]
puts [format "top spares: %d groups, %d cells, %.2f%% of %d placed cells" [llength $places] [llength $new_cells] \
  [expr { 100.0 * [llength $new_cells] / $total }] $total]
puts [format "top spares: %.2f to %.2f%% once the tree and repair add %.0f to %.0f%%" \
  [expr { 100.0 * [llength $new_cells] / ($placed * $growth_high + [llength $new_cells]) }] \
  [expr { 100.0 * [llength $new_cells] / ($placed * $growth_low + [llength $new_cells]) }] \
  [expr { 100.0 * ($growth_low - 1.0) }] [expr { 100.0 * ($growth_high - 1.0) }]]
