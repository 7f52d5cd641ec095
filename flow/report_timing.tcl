# Timing of a stage at one corner, in one sign-off mode
read_db $::env(REPORT_DB)
source $::env(SRU_LAYOUT_SETTINGS)
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}

source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics: placement estimates, extraction of the routed wires, or a SPEF
# file. They come ahead of the SDC, which measures the clock arrival on them.
set parasitics [expr { [info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement" }]
switch -glob -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  extracted {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
  *.spef {
    read_spef $parasitics
  }
  default {
    error "report timing: unknown parasitics $parasitics"
  }
}

# Behind the tree the port delays count from the registers' mean clock arrival
set tree [expr { [info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE) }]
if { $tree } {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if { $tree } {
  set_propagated_clock [all_clocks]
}

set count [expr { [info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 10 }]
set corner [expr { [info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS" }]
set out [open $::env(REPORT_FILE) w]
puts $out "mode [file rootname [file tail $::env(REPORT_SDC)]], corner $corner,\
  [expr { $tree ? "propagated" : "ideal" }] clocks, parasitics [file tail $parasitics]"
puts $out [format "wns %.1f ps" [expr { 1e12 * min(0.0, [sta::worst_slack_cmd max]) }]]
puts $out [format "tns %.1f ps" [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]
puts $out [format "worst setup %.1f ps" [expr { 1e12 * [sta::worst_slack_cmd max] }]]
puts $out [format "worst hold %.1f ps" [expr { 1e12 * [sta::worst_slack_cmd min] }]]
puts $out [format "hold tns %.1f ps" [expr { 1e12 * [sta::total_negative_slack_cmd min] }]]

# Worst endpoints, with the cells that each path passes through
foreach { kind delay } { setup max hold min } {
  puts $out ""
  puts $out "worst $kind endpoints"
  puts $out [format "%-9s %5s  %-50s %s" "slack_ps" "depth" "from" "to"]
  foreach path [find_timing_paths -path_delay $delay -group_path_count $count -sort_by_slack] {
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
}

# Threshold mix and area of the logic cells, taps and fill aside
set counts [dict create SLVT 0 LVT 0 RVT 0]
set area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix] } {
    dict incr counts [dict get { SL SLVT L LVT R RVT } $suffix]
  }
}
set total 0
foreach value [dict values $counts] {
  incr total $value
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr { double([$core dx]) * [$core dy] }]
puts $out ""
puts $out "cells $total"
dict for { kind value } $counts {
  puts $out [format "%-5s %6d %5.1f%%" $kind $value [expr { 100.0 * $value / max(1, $total) }]]
}
puts $out [format "cell area %.1f um2, utilization %.1f%%" [expr { $area / $dbu / $dbu }] \
  [expr { 100.0 * $area / $core_area }]]
close $out
