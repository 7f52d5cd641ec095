# Hold on the routed layout
# On the routed wires the clock reaches the output buffer's gated registers
# later than any estimate before routing showed, and a few scan hops into
# them missed hold at FF in the sign-off (-8.4 ps). The routed layout is
# therefore extracted, hold is repaired with 15 ps in hand, since the
# sign-off's extraction reads such paths up to 8 ps worse than ours, and
# only the nets that the repair touched are routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
write_spef $spef
read_spef $spef

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -hold -hold_margin 15 -verbose

# Only new and resized cells may move while they are legalized
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on the pins of those cells lose their wires and are routed again
set nets {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets } {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if { [llength $changed] } {
  detailed_route {*}$::all_args
}
puts "route hold: [llength $changed] cells added or resized, [llength $nets] nets routed again"
