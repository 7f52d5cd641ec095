# Power grid of the tile

# Edge rows
# The rows on the south and north edges go, with the taps and end caps that
# were placed in them. The outer rail of such a row is centred on the die
# edge, so that rail, the cells' own rails and every via that feeds them
# would pass the outline by 9 to 23 nm. Nothing may pass it, because the
# tile is a hard macro of the top.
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

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, stripes and pins
# The M6 stripes are the block pins, so the top straps them from M7 wherever
# a tile lands. Both stripe layers repeat every 20 rows (5.4 um).
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
