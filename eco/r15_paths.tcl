# Worst setup and hold path through each net of an ECO (release 1.5's
# unless PATHS_NETS names others), at one corner, on a SPEF
foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_db $::env(PATHS_DB)
source $::env(SRU_LAYOUT_SETTINGS)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

set pattern eco15_*
set label "r15 paths"
if { [info exists ::env(PATHS_NETS)] } {
  set pattern $::env(PATHS_NETS)
  set label $::env(PATHS_LABEL)
}
set nets {}
foreach net [get_nets $pattern] {
  lappend nets [get_full_name $net]
}
set nets [lsort $nets]
if { [llength $nets] == 0 } {
  error "$label: no ECO net in the database"
}
foreach net $nets {
  foreach { delay check } { max setup min hold } {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $delay]
    if { [llength $paths] == 0 } {
      error "$label: no $check path through $net"
    }
    set path [lindex $paths 0]
    puts [format "%s: %-22s %-5s %7.1f ps  %s -> %s" $label $net $check [expr { 1e12 * [$path slack] }] \
      [get_full_name [[$path startpoint] pin]] [get_full_name [$path pin]]]
  }
}
if { [info exists ::env(PATHS_DETAIL)] } {
  report_checks -through [get_nets $::env(PATHS_DETAIL)] -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -through [get_nets $::env(PATHS_DETAIL)] -path_delay min -fields {slew cap fanout} -digits 1
}
