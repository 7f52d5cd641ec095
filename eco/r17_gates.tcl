# Release 1.7: in_ready gated by the synchronized core reset
# A spare gate before the in_ready port buffer takes the ready register and
# the core reset, so the port reads the ready register while the reset is
# low. The input buffer's own handshake keeps the ungated register, which
# the reset overrides in every register that it feeds.
set port_net [[$block findBTerm in_ready] getNet]
set port_buffer ""
foreach term [$port_net getITerms] {
  if { [$term isOutputSignal] } {
    set port_buffer [$term getInst]
  }
}
if { $port_buffer eq "" || [llength [$port_net getITerms]] != 1 } {
  error "$label: in_ready is not driven by a port buffer alone"
}
lassign [centre $port_buffer] port_x port_y

# Timing at SS on the base's own extraction
foreach library $::env(ECO_TIMING_LIBS) {
  read_liberty $library
}
source $::env(SRU_LAYOUT_SETTINGS)
read_spef $::env(ECO_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

# The reset's source: of the nets that carry the core reset or its inverse,
# the one whose driver's arrival plus a wire allowance to the port buffer is
# least. The reset tree's far leaves take over 400 ps at SS, and a wire from
# its root east of the keep-out had to run round the crowded band at the
# keep-out's edge (304 um for a 130 um span), so the allowance is 2 ps/um.
set allowance 2.0
set best_cost Inf
foreach polarity { true inverted } {
  foreach name [set net_${polarity}(core_reset)] {
    set net [$block findNet $name]
    foreach term [$net getITerms] {
      if { ![$term isOutputSignal] } {
        continue
      }
      set driver "[[$term getInst] getName]/[[$term getMTerm] getName]"
      set pin [get_pins -quiet $driver]
      set arrival [expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
      lassign [centre [$term getInst]] x y
      set distance [expr { (abs($x - $port_x) + abs($y - $port_y)) / double($dbu) }]
      set cost [expr { $arrival + $allowance * $distance }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set reset_driver $driver
        set reset_polarity $polarity
        set reset_distance $distance
        set reset_arrival $arrival
      }
    }
  }
}
if { $best_cost == Inf } {
  error "$label: no driver of the core reset"
}
puts [format "%s: core reset from %s (%s), %.1f ps at SS, %.1f um from the port buffer" \
  $label $reset_driver $reset_polarity $reset_arrival $reset_distance]

# A long branch starts at a spare buffer beside its driver
set escape { $ \\$ [ \\[ ] \\] }
set reset_source pin:[string map $escape $reset_driver]
set gates {}
if { $reset_distance > $::env(ECO_LONG_NET_UM) } {
  lappend gates [list reset_out BUF [list A $reset_source] {}]
  set reset_source reset_out
}
set sink [string map $escape [$port_buffer getName]]/A
if { $reset_polarity eq "inverted" } {
  lappend gates [list ready_gated AO22 [list A1 pin:$sink A2 $reset_source B1 low B2 low] $sink]
} else {
  lappend gates [list ready_gated NOR2 [list A inverted:ready B $reset_source] $sink]
}
