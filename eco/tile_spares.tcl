# Spare cell groups in the routed tile
source [file join [file dirname [info script]] fill.tcl]
source [file join [file dirname [info script]] spares.tcl]
set spare_label "tile spares"
read_db $::env(SPARES_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill comes out so that the free sites are free, and the routing step puts
# it back where no spare stands
set fillers [eco_fill_take_out $::env(SPARES_FILL_LIST)]
puts "tile spares: $fillers fill cells taken out"

# Places
# The radius is the specification's less 4 um, which a group's cells spread
# over once legalized. The count also gives spares of at least 1% of the
# placed cells.
set registers {}
foreach inst [$block getInsts] {
  if { [spare_is_register $inst] } {
    lappend registers [spare_centre $inst]
  }
}
set placed [spare_placed_cells]
set least [spare_least_groups $placed]
set aim [expr { ($::env(SPARES_RADIUS) - 4.0) * $dbu }]
set places [spare_places $registers $registers {} $aim $least]
puts "tile spares: [llength $places] groups for [llength $registers] registers"

set new_cells [spare_build $places clk]
puts [format "tile spares: %d groups, %d cells, %.2f%% of %d placed cells" [llength $places] [llength $new_cells] \
  [expr { 100.0 * [llength $new_cells] / ($placed + [llength $new_cells]) }] [expr { $placed + [llength $new_cells] }]]
write_db $::env(SPARES_OUT)
