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

# Timing at SS in the crosstalk bound, on the base's own extraction with
# every coupling doubled on the late side and removed on the early side
foreach library $::env(ECO_TIMING_LIBS) {
  read_liberty $library
}
source $::env(SRU_LAYOUT_SETTINGS)
read_spef -name late $::env(ECO_TIMING_SPEF_LATE)
read_spef -name early $::env(ECO_TIMING_SPEF_EARLY)
set_mode bound
define_scene bound -mode bound -liberty $::env(ECO_TIMING_LIBS) -spef_max late -spef_min early
set ::clock_tree_built 1
read_sdc -mode bound $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]

# The reset's source: of the nets that carry the core reset or its inverse,
# the one whose driver's arrival plus a wire allowance to the port buffer is
# least. The reset tree's far leaves take over 400 ps at SS, and a wire from
# its root east of the keep-out had to run round the crowded band at the
# keep-out's edge (304 um for a 130 um span), so the allowance is 2 ps/um.
# The tapped net is routed again, with twice the spacing where it is long.
# On the grade's top that cost its own paths 6.5 ps in the crosstalk bound
# (24 ps without the spacing), so a net whose paths keep less than
# ECO_TAP_MARGIN ps there is passed over.
set allowance $::env(ECO_ALLOWANCE)
set best_cost Inf
foreach polarity { true inverted } {
  foreach name [set net_${polarity}(core_reset)] {
    set net [$block findNet $name]
    set path [lindex [find_timing_paths -through [get_nets $name] -path_delay max] 0]
    set margin [expr { $path eq "" ? Inf : 1e12 * [$path slack] }]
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
      set taken [expr { $margin >= $::env(ECO_TAP_MARGIN) }]
      puts [format "%s: candidate %-10s %-8s arrival %6.1f ps, %5.1f um, cost %6.1f, own paths %6.1f ps%s" \
        $label $name $polarity $arrival $distance $cost $margin [expr { $taken ? "" : ", passed over" }]]
      if { $taken && $cost < $best_cost } {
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
