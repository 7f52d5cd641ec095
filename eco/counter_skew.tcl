# Clock skew between the output stream counters and the control's other
# registers, at one corner, on the routed top's extraction
foreach library $::env(SKEW_LIBS) {
  read_liberty $library
}
read_db $::env(SKEW_DB)
read_spef $::env(SKEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

proc spread { label values } {
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  format "%-26s %4d  mean %6.1f  min %6.1f  max %6.1f ps" $label [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set counters {}
set control {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name [$pin instance]]
  if { ![string match u_control.* $name] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { [string match u_control.u_counters.* $name] } {
    lappend counters $arrival
  } else {
    lappend control $arrival
  }
}
if { ![llength $counters] || ![llength $control] } {
  error "counter skew: counters [llength $counters], control registers [llength $control]"
}

set out [open $::env(SKEW_REPORT) w]
puts $out "clock arrival at $::env(SKEW_CORNER), clk registers of the control"
puts $out [spread "counters" $counters]
puts $out [spread "other control registers" $control]
set skew [expr { max([tcl::mathfunc::max {*}$counters] - [tcl::mathfunc::min {*}$control], \
                     [tcl::mathfunc::max {*}$control] - [tcl::mathfunc::min {*}$counters]) }]
puts $out [format "largest skew between a counter and a control register %.1f ps" $skew]
close $out
puts [format "counter skew: %.1f ps at %s" $skew $::env(SKEW_CORNER)]
