# Port budgets at each corner from the 1.4 SDC's figures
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
puts "full global route of the repaired placement"
global_route -congestion_iterations 200 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
