# Tiles and SRAMs
source $::env(SRU_OUTLINE_TCL)

proc place_fixed { inst location orient } {
  place_macro -macro_name [$inst getName] -location $location -orientation $orient
  $inst setPlacementStatus FIRM
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set master [[$inst getMaster] getName]
  set name [$inst getName]

  # Tile j goes to its slot. North tiles are flipped so that their inner
  # edge faces the centre channel, and T2S is mirrored to keep its pins
  # east of the keep-out.
  if { $master eq "sru_tile" } {
    regexp {g_tile\\?\[(\d+)} $name -> index
    lassign $sru_tile_slot($index) slot x y orient
    place_fixed $inst [list $x $y] $orient
    puts "tile $index: $slot at $x $y $orient"
  }

  # Input buffer, west strip, pins east
  if { [regexp {u_input_buffer\.g_ram\\?\[(\d+)} $name -> index] } {
    lassign $sru_ram_in($index) x y orient
    place_fixed $inst [list $x $y] $orient
  }

  # Output ring, east strip, pins west
  if { [regexp {u_output_buffer\.u_ring\.u_(even|odd)\.} $name -> side] } {
    lassign $sru_ram_out($side) x y orient
    place_fixed $inst [list $x $y] $orient
  }

  # Constant table, north of the keep-out, pins west
  if { [string match "u_const_table.*" $name] } {
    lassign $sru_table x y orient
    place_fixed $inst [list $x $y] $orient
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM" } {
    error "macro [$inst getName] has no place in the floorplan"
  }
}
