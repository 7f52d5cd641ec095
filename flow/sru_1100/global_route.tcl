# Port budgets at each corner from the SDC's figures
source [file join [file dirname [info script]] .. port_modes.tcl]
set ::clock_tree_built 1
read_port_modes $::env(SRU_LAYOUT_SDC) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
check_port_reference global_routes $::env(SRU_PORT_TOLERANCE_ESTIMATE)

# Slew and hold on the global routes, then the global routes again
# Hold is padded only at the ends that miss the margin.
source $::env(SRU_REPAIR_OPTIONS)
set ::sru_grt_hold_options $::sru_bound_hold_options
source [file join [file dirname [info script]] .. sru slew_repair.tcl]
# The full route goes by congestion alone. At 909 ps, routed by slack as
# well, it ended 1 track short on two M2 edges at the west mouth of the
# strip, where the root's copies to the west tiles cross.
puts "full global route of the repaired placement"
global_route -congestion_iterations 200 -verbose -critical_nets_percentage 0 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
