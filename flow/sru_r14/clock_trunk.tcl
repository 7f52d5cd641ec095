# Clock trunk of release 1.4
source [file join [file dirname [info script]] .. sru_r13 clock_trunk.tcl]

# Tile clock drivers at the tile pins
# Release 1.3's drivers stand where the trunk meets the centre channel, so
# the net to each tile pin runs tens of um beside the broadcast. Its
# coupling parts the early and late edge at the pin, and the tile's own hold
# paths lost up to 2.6 ps in the bound behind it. Each driver moves next to
# its tile's clock pin, so that the long wire lies ahead of the buffer and
# the net at the pin is a few um long.
set offset [expr { round(1.5 * $dbu) }]
set tile_driver [[ord::get_db] findMaster $::env(SRU_TILE_DRIVER)]
foreach index [lsort [array names tile_net]] {
  set driver ""
  set pin ""
  foreach term [$tile_net($index) getITerms] {
    if { [$term isOutputSignal] } {
      set driver [$term getInst]
    } elseif { [[[$term getInst] getMaster] isBlock] } {
      set pin $term
    }
  }
  set box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found x y
  set gaps [list [expr { $x - [$box xMin] }] west [expr { [$box xMax] - $x }] east \
                 [expr { $y - [$box yMin] }] south [expr { [$box yMax] - $y }] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  set width [[$driver getMaster] getWidth]
  set height [[$driver getMaster] getHeight]
  switch $side {
    west { set x [expr { [$box xMin] - $offset - $width }] }
    east { set x [expr { [$box xMax] + $offset }] }
    south { set y [expr { [$box yMin] - $offset - $height }] }
    north { set y [expr { [$box yMax] + $offset }] }
  }
  $driver swapMaster $tile_driver
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts [format "clock trunk: %s (%s) at the %s edge of %s" [$driver getName] [$tile_driver getName] $side \
    [[$pin getInst] getName]]
}
