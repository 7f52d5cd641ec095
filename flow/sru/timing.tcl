# Setup timing of the placed top at the slow corner
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(TIMING_DB)
source $::env(SRU_LAYOUT_SETTINGS)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set count [expr { [info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 10 }]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc pin_place { pin } {
  if { [$pin is_top_level_port] } {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

set out [open $::env(TIMING_REPORT) w]
puts $out "mode [file rootname [file tail $::env(TIMING_SDC)]], slow corner, ideal clocks, placement parasitics, derates and uncertainty of the SDC"
puts $out [format "wns %.1f ps" [expr { 1e12 * min(0.0, [sta::worst_slack_cmd max]) }]]
puts $out [format "tns %.1f ps" [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]
puts $out "failing endpoints $failing"

# Worst endpoints, with the time in cells and in wires and the length of
# wire that each path runs
puts $out ""
puts $out [format "%-8s %-6s %-6s %-6s %5s %7s  %-6s %-45s %s" \
  slack_ps arr_ps cell_ps wire_ps cells wire_um cause from to]
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1]
set paths [lrange [lsort -command { apply {{ a b } { expr { [$a slack] < [$b slack] ? -1 : 1 } }} } $paths] 0 $count-1]
foreach path $paths {
  set cell 0.0
  set wire 0.0
  set cells 0
  set length 0.0
  set previous ""
  foreach point [$path points] {
    set pin [$point pin]
    set arrival [$point arrival]
    if { $previous eq "" } {
      set cell $arrival
      incr cells
    } else {
      lassign $previous last_pin last_arrival
      set step [expr { $arrival - $last_arrival }]
      if { [$pin is_driver] } {
        set cell [expr { $cell + $step }]
        incr cells
      } else {
        set wire [expr { $wire + $step }]
        lassign [pin_place $last_pin] x0 y0
        lassign [pin_place $pin] x1 y1
        set length [expr { $length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) }]
      }
    }
    set previous [list $pin $arrival]
  }
  set cause [expr { $wire > 0.35 * ($cell + $wire) || $length > 200.0 ? "wire" : "logic" }]
  puts $out [format "%-8.1f %-6.1f %-6.1f %-6.1f %5d %7.1f  %-6s %-45s %s" \
    [expr { 1e12 * [$path slack] }] [expr { 1e12 * ($cell + $wire) }] [expr { 1e12 * $cell }] \
    [expr { 1e12 * $wire }] $cells $length $cause \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

# Threshold mix of the top's own cells, taps aside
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
set total [tcl::mathop::+ {*}[dict values $counts]]
puts $out ""
puts $out "cells $total"
dict for { kind value } $counts {
  puts $out [format "%-5s %6d %5.1f%%" $kind $value [expr { 100.0 * $value / max(1, $total) }]]
}
close $out

report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -fields { fanout capacitance slew } -digits 1 > [file rootname $::env(TIMING_REPORT)]_paths.txt
