# Placement density at the mouths of the strip under the keep-out
set block [ord::get_db_block]

# This script runs before and after global placement, and the second call
# takes the blockages out again. Detailed placement ignores soft blockages,
# but the DEF of a soft blockage with a density limit reads "+ SOFT + PARTIAL",
# which OpenROAD's DEF reader refuses.
set partial {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] && [$blockage getMaxDensity] > 0 } {
    lappend partial $blockage
  }
}
if { [llength $partial] > 0 } {
  foreach blockage $partial {
    odb::dbBlockage_destroy $blockage
  }
  puts "strip density: [llength $partial] blockages removed after global placement"
  return
}

# Keep-out, by its M1 obstruction
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "M1" } {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { $keepout eq {} } {
  error "strip density: no keep-out obstruction on M1"
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Tile rows and the centre channel between them
set south_tiles {}
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sru_tile" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] <= $keepout_y0 } {
    lappend south_tiles [list [$box xMin] [$box xMax]]
    set south_top [expr { max($south_top, [$box yMax]) }]
  } else {
    set north_bottom [expr { min($north_bottom, [$box yMin]) }]
  }
}
if { [llength $south_tiles] < 2 || $south_top == 0 } {
  error "strip density: no row of tiles below the keep-out"
}
set south_tiles [lsort -integer -index 0 $south_tiles]
set gaps {}
foreach west [lrange $south_tiles 0 end-1] east [lrange $south_tiles 1 end] {
  lappend gaps [list [lindex $west 1] [lindex $east 0]]
}
set channel [tcl::mathfunc::min {*}[lmap gap $gaps { expr { [lindex $gap 1] - [lindex $gap 0] } }]]

# One channel width at each end of the strip, across the centre channel, and
# the last channel width of each channel that runs up into the strip
set boxes [list \
  [list [expr { $keepout_x0 - $channel }] $south_top $keepout_x0 $north_bottom] \
  [list $keepout_x1 $south_top [expr { $keepout_x1 + $channel }] $north_bottom]]
foreach gap $gaps {
  lassign $gap gap_x0 gap_x1
  if { $gap_x0 < $keepout_x1 && $gap_x1 > $keepout_x0 } {
    lappend boxes [list $gap_x0 [expr { $south_top - $channel }] $gap_x1 $south_top]
  }
}

# Half the sites in each box are held free from the global placer, so the
# cells there spread at about half the target density. The blockages are
# soft, so detailed placement and the repairs may still use the room.
set max_density 50
set dbu [$block getDbUnitsPerMicron]
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $max_density
  $blockage setSoft
  puts [format "strip density: %d%% at most in x %.3f to %.3f, y %.3f to %.3f" \
    $max_density [expr { double($x0) / $dbu }] [expr { double($x1) / $dbu }] \
    [expr { double($y0) / $dbu }] [expr { double($y1) / $dbu }]]
}
