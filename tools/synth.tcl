# Synthesis of one level, from the SYNTH_ variables of the Makefile and tools.mk
proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set top     [setting SYNTH_TOP]
set results [setting SYNTH_RESULTS]
file mkdir $results
file delete -force $results/$top.v
set_thread_count [setting SYNTH_THREADS 1]

# Libraries, macros last
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS] {*}[setting SYNTH_MACRO_LIBS]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers
# Registers keep their names and polarity, and equal or constant ones stay, so
# that the sign-off RTL check and the scan swap can follow every register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Threshold mix
# gatesyn has no cap on a Vt share. Its only lever is the price of the leakiest
# twin of a cell, so SLVT is priced up here and the share is checked below.
set slvt_limit [setting SYNTH_SLVT_LIMIT 0.25]
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# Design
set rtl_options [list -top $top -ignore_assertions]
foreach module [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[setting SYNTH_SOURCES]
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium]

# Vt count, by the kit's name suffix (_SL, _L, _R); macros and black boxes aside
set counts [dict create SLVT 0 LVT 0 RVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix] } {
    dict incr counts [dict get {SL SLVT L LVT R RVT} $suffix]
  }
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set share [expr { $total ? double([dict get $counts SLVT]) / $total : 0.0 }]
set summary [open $results/synth_vt.txt w]
puts $summary "cells $total"
dict for { kind count } $counts {
  puts $summary [format "%s %d %.1f%%" $kind $count [expr { $total ? 100.0 * $count / $total : 0 }]]
}
close $summary

# Reports, then the netlist only if the Vt share holds
report_results > $results/synth_results.txt
report_cell_usage -flat > $results/synth_cells.txt
report_checks -path_count 20 > $results/synth_paths.txt
if { $share > $slvt_limit } {
  error [format "SLVT is %.1f%% of %d cells, over the limit of %.0f%%" \
    [expr { 100 * $share }] $total [expr { 100 * $slvt_limit }]]
}
write_register_record -flat $results/$top.registers.tsv
write_netlist -flat $results/$top.v
