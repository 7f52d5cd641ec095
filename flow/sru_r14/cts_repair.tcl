# SRAM clocks and balance of the tree, then port budgets and repair
source [file join [file dirname [info script]] .. sru clock_balance.tcl]
source [file join [file dirname [info script]] .. port_modes.tcl]

# Port budgets at each corner from the 1.4 SDC's figures
set ::clock_tree_built 1
read_port_modes $::env(SRU_LAYOUT_SDC) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
check_port_reference tree $::env(SRU_PORT_TOLERANCE_ESTIMATE)

# Setup and hold at both corners
repair_timing_helper
if { $::env(SRU_RECOVER_POWER) > 0 } {
  repair_timing -recover_power $::env(SRU_RECOVER_POWER) -setup_margin $::env(SETUP_SLACK_MARGIN)
}
detailed_placement
check_placement -verbose
