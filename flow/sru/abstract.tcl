# Abstract of the placed tile for one corner
# Each corner gets a session of its own, because with several corners loaded
# every view takes the slow clock-to-output.
foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_db $::env(ABSTRACT_DB)
source $::env(SRU_LAYOUT_SETTINGS)

# The SDC has no set_driving_cell, since the model would count the driver
# into every arc of the clock port.
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(ABSTRACT_CORNER)
write_timing_model -library_name sru_tile_$corner -cell_name sru_tile \
  $::env(ABSTRACT_DIR)/sru_tile_$corner.lib
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/sru_tile_covered.lef
}
