# Timing, clock and size figures of a top stage in one mode
# Setup comes from the slow corner, hold from both.
define_corners slow fast
foreach library $::env(REPORT_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(REPORT_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(REPORT_DB)
source $::env(REPORT_LAYER_RC)

# Parasitics come ahead of the SDC, which measures the clock arrival on them
set parasitics $::env(REPORT_PARASITICS)
proc read_parasitics { parasitics } {
  switch -glob -- $parasitics {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    *.spef {
      read_spef $parasitics
    }
    default {
      error "stage report: unknown parasitics $parasitics"
    }
  }
}
read_parasitics $parasitics
set ::clock_tree_built 1
set slow slow
set fast fast
if { [info exists ::env(REPORT_PORT_MODES)] } {
  # The ports of the 1.4 SDC are timed in scenes of their own
  source [file join [file dirname [info script]] .. port_modes.tcl]
  read_port_modes $::env(REPORT_SDC) $::env(REPORT_SLOW_LIBS) $::env(REPORT_FAST_LIBS)
  source $::env(REPORT_LAYER_RC)
  read_parasitics $parasitics
  set slow port_slow
  set fast port_fast
} else {
  read_sdc $::env(REPORT_SDC)
  set_propagated_clock [all_clocks]
}

set out [open $::env(REPORT_FILE) w]
set block [ord::get_db_block]
puts $out "stage [file rootname [file tail $::env(REPORT_DB)]], mode [file rootname [file tail $::env(REPORT_SDC)]],\
  parasitics [file tail $parasitics]"

proc worst { delay corner } {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if { $path eq "" } {
    return inf
  }
  expr { 1e12 * [$path slack] }
}

# Slack
puts $out [format "setup wns %.1f ps, tns %.1f ps (slow)" \
  [expr { min(0.0, [worst max $slow]) }] [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]
puts $out [format "worst setup %.1f ps (slow)" [worst max $slow]]
puts $out [format "worst hold %.1f ps (slow), %.1f ps (fast)" [worst min $slow] [worst min $fast]]
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]
set failing_hold [llength [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0]]
puts $out "failing endpoints: setup $failing, hold $failing_hold"

# Size
set cells 0
set area 0
set fill 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box_area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $box_area }]
  } elseif { [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
    if { ![string match TAPCELL* [$master getName]] } {
      incr fill
    } else {
      set area [expr { $area + $box_area }]
    }
  } else {
    incr cells
    set area [expr { $area + $box_area }]
  }
}
set micron2 [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
puts $out [format "cells %d (fill and decap %d), cell area %.0f um2, utilization %.1f%% with macros" \
  $cells $fill [expr { $area / $micron2 }] [expr { 100.0 * ($area + $macro_area) / $core_area }]]

# Clock arrival at the slow corner: registers of each clock, the tiles'
# registers by their clock pin and the tile's own latency, and the SRAMs'
# clock pins
source [file join [file dirname [info script]] tile_latency.tcl]
proc spread { label values } {
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  format "%-30s %5d  mean %6.1f  min %6.1f  max %6.1f ps" $label [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
puts $out ""
puts $out "clock arrival, slow corner"
foreach clock { clk apb_pclk } {
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if { [string match SDFH* [get_property [$pin instance] ref_name]] } {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  puts $out [spread "$clock registers" $values]
}
set tiles {}
set rams {}
foreach pin [get_pins -hierarchical */clk] {
  if { [get_property [$pin instance] ref_name] eq "sru_tile" } {
    lappend tiles [expr { [get_property $pin arrival_max_rise] + \
      [tile_clock_latency $::env(REPORT_TILE_LIB_SS) [get_property $pin slew_max_rise]] }]
  } else {
    lappend rams [get_property $pin arrival_max_rise]
  }
}
puts $out [spread "tile registers (pin + latency)" $tiles]
puts $out [spread "SRAM clock pins" $rams]
with_output_to_variable skew { report_clock_skew -include_internal_latency -digits 1 }
puts $out $skew

# Worst paths
foreach { kind delay corner } [list setup max $slow hold min $fast] {
  puts $out ""
  puts $out "worst $kind endpoints ($corner)"
  puts $out [format "%-9s  %-55s %s" "slack_ps" "from" "to"]
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10 -sort_by_slack] {
    puts $out [format "%-9.1f  %-55s %s" [expr { 1e12 * [$path slack] }] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}
close $out

report_checks -path_delay max -corner $slow -group_path_count 5 -sort_by_slack -fields { fanout capacitance slew } \
  -digits 1 > [file rootname $::env(REPORT_FILE)]_paths.txt
