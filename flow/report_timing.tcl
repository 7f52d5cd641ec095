# Setup timing of a placed stage at the slow corner, in one sign-off mode
read_db $::env(REPORT_DB)
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set count [expr { [info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 10 }]
set out [open $::env(REPORT_FILE) w]
puts $out "mode [file rootname [file tail $::env(REPORT_SDC)]], slow corner, ideal clocks, placement parasitics"
puts $out [format "wns %.1f ps" [expr { 1e12 * min(0.0, [sta::worst_slack_cmd max]) }]]
puts $out [format "tns %.1f ps" [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]

# Worst endpoints, with the cells that each path passes through
puts $out ""
puts $out [format "%-9s %5s  %-50s %s" "slack_ps" "depth" "from" "to"]
foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
  set depth 0
  foreach point [lrange [$path points] 1 end] {
    set pin [$point pin]
    if { [$pin is_driver] && ![$pin is_top_level_port] } {
      incr depth
    }
  }
  puts $out [format "%-9.1f %5d  %-50s %s" [expr { 1e12 * [$path slack] }] $depth \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

# Threshold mix of the logic cells, taps aside
set counts [dict create SLVT 0 LVT 0 RVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if { [string match TAPCELL* $master] } {
    continue
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix] } {
    dict incr counts [dict get { SL SLVT L LVT R RVT } $suffix]
  }
}
set total 0
foreach value [dict values $counts] {
  incr total $value
}
puts $out ""
puts $out "cells $total"
dict for { kind value } $counts {
  puts $out [format "%-5s %6d %5.1f%%" $kind $value [expr { 100.0 * $value / max(1, $total) }]]
}
close $out
