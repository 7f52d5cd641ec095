# Power grid of the top

# Edge rows
# The rows on the south and north edges go, with the taps and end caps that
# were placed in them. The outer rail of such a row is centred on the die
# edge, so that rail, the cells' own rails and every via that feeds them
# would pass the outline by 9 to 27 nm. Nothing may pass it, because the
# unit is abutted in the cluster.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] > [$die yMin] && [$box yMax] < [$die yMax] } {
    continue
  }
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if { [$inst isPlaced] && ![[$inst getMaster] isBlock] &&
         [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
         [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] } {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbRow_destroy $row
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M7 straps and the M8-M9 mesh
# The keep-out's M1-M7 obstructions cut the rails and M7 straps there, and
# only the M8 and M9 straps cross it. The M9 straps, which are the pins, end
# at the die edge. Left alone they would run to the core grown by half a
# rail width, 9 nm past the outline.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: the M7 straps land on their M6 supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {sru_tile} -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 and M6 straps from their M4 pins up to the M7 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} -halo 1.0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
