# Port budgets against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(TILE_LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# At 909 ps the default repair sized some 3,500 cells on paths that met,
# and hold repair then found no room in the rows near the input pins. Setup
# repair here changes the failing paths' cells alone, and hold pads only
# the ends that miss.
source $::env(SRU_TILE_REPAIR_OPTIONS)
repair_timing_helper {*}$::sru_tile_repair_options
detailed_placement
check_placement -verbose
