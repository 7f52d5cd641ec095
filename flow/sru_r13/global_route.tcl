# Slew and hold on the global routes, as release 1.1, then the global
# routes again
# The incremental routes of the repairs left one or two gcell edges over
# capacity at the mouths of the strip under the keep-out. A full global
# route of the repaired placement clears them, and detailed routing starts
# from it.
source [file join [file dirname [info script]] .. sru slew_repair.tcl]
puts "full global route of the repaired placement"
global_route -congestion_iterations 200 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
