# Worst setup and hold slack of every endpoint, at one corner, on a SPEF

foreach file [concat $::env(SLACK_LIBS) [list $::env(SLACK_DB) $::env(SLACK_SPEF) $::env(SLACK_SDC)]] {
  if { ![file readable $file] } {
    error "endpoint slack: cannot read $file"
  }
}

foreach library $::env(SLACK_LIBS) {
  read_liberty $library
}
read_db $::env(SLACK_DB)
source $::env(SRU_LAYOUT_SETTINGS)

# Parasitics come ahead of the SDC, which measures the clock arrival on them
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Every routed net must be in the SPEF. Unused outputs, whose nets have no
# wires, stay out of it.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
       $annotation -> missing missing_pins partial partial_pins] } {
  error "endpoint slack: cannot read the annotation report"
}
if { $partial > 0 } {
  error "endpoint slack: $partial nets only partly in $::env(SLACK_SPEF), such as [lindex $partial_pins 0]"
}
set block [ord::get_db_block]
foreach name $missing_pins {
  set pin [concat [get_pins -quiet $name] [get_ports -quiet $name]]
  if { [llength $pin] != 1 } {
    error "endpoint slack: cannot find the unannotated pin $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net ni { "" NULL } && [[$block findNet [get_full_name $net]] getWire] ne "NULL" } {
    error "endpoint slack: the routed net of $name is not in $::env(SLACK_SPEF)"
  }
}

# One row for each endpoint and check
set out [open $::env(SLACK_FILE) w]
puts $out "endpoint\tcheck\tslack_ns"
set count 0
foreach { delay check } { max setup min hold } {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    puts $out [format "%s\t%s\t%.6f" [get_full_name [$end pin]] $check [expr { 1e9 * [$end slack] }]]
    incr count
  }
}
close $out
if { $count == 0 } {
  error "endpoint slack: no timed endpoint"
}
puts "endpoint slack: $count rows in $::env(SLACK_FILE)"
