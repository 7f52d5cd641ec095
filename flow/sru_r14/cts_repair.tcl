# SRAM clocks and balance of the tree, then port budgets and repair
source [file join [file dirname [info script]] .. sru clock_balance.tcl]
source [file join [file dirname [info script]] .. port_modes.tcl]

# Spacing rule on the rest of the tree
# The nets below the taps and gate roots, leaves included, otherwise route
# at the least spacing, and the bound's late coupling on them delays the
# capturing clock of every hold path.
if { $::env(SRU_LEAF_SPACING) > 0 } {
  create_ndr -name clock_leaf_spacing -spacing *$::env(SRU_LEAF_SPACING)
  set spaced 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL" } {
      assign_ndr -ndr clock_leaf_spacing -net [$net getName]
      incr spaced
    }
  }
  puts "clock tree: $spaced nets under clock_leaf_spacing"
}

# Port budgets at each corner from the 1.4 SDC's figures
set ::clock_tree_built 1
read_port_modes $::env(SRU_LAYOUT_SDC) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
check_port_reference tree $::env(SRU_PORT_TOLERANCE_ESTIMATE)

# Setup and hold at both corners
# Hold is padded only at the ends that miss the margin. By default the
# repair also pads ends that meet it, and on release 1.4's first layouts
# that took over 1,200 cells on the global routes where five ends missed.
source $::env(SRU_REPAIR_OPTIONS)
repair_timing_helper {*}$::sru_bound_hold_options
if { $::env(SRU_RECOVER_POWER) > 0 } {
  repair_timing -recover_power $::env(SRU_RECOVER_POWER) -setup_margin $::env(SETUP_SLACK_MARGIN)
}
detailed_placement
check_placement -verbose
