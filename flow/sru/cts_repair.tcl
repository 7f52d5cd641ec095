# SRAM clocks and balance of the tree, then port budgets and repair
source [file join [file dirname [info script]] clock_balance.tcl]

# The flow has dropped SDC_FILE by now, so the layout SDC comes under a name
# of our own. Read again with the tree built, it counts the port delays from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SRU_LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
