# Timing view of the routed tile at one corner, and its LEF
# Each corner gets a session of its own, because with several corners loaded
# every view takes the slow clock-to-output.
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
source $::env(SRU_LAYOUT_SETTINGS)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The model takes in the tree's own latency, not the source's
set_clock_latency -source 0 [all_clocks]

set corner $::env(VIEWS_CORNER)
write_timing_model -library_name sru_tile_$corner -cell_name sru_tile \
  $::env(VIEWS_DIR)/sru_tile_$corner.lib
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/sru_tile_covered.lef
}
