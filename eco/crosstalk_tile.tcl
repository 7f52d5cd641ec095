# Crosstalk repair of the routed tile: wider spacing around its clock port's net
read_db $::env(ECO_IN_DB)
source $::env(ECO_ROUTING_LAYERS)
source [file join [file dirname [info script]] fill.tcl]
source [file join [file dirname [info script]] wires.tcl]
set block [ord::get_db_block]
set lengths [eco_wire_lengths]

# The tree parts at the port, where pessimism removal ends, so nothing gives
# back the coupling of the port's net.
set port [$block findBTerm $::env(ECO_CLOCK_PORT)]
if { $port eq "NULL" || [$port getNet] eq "NULL" } {
  error "crosstalk tile: no net on port $::env(ECO_CLOCK_PORT)"
}
set net [$port getNet]
set old_rule [expr { [$net getNonDefaultRule] eq "NULL" ? "default" : [[$net getNonDefaultRule] getName] }]
create_ndr -name CROSSTALK_PORT -spacing $::env(ECO_CLOCK_SPACING)

eco_fill_take_out $::env(ECO_FILL_LIST)
global_route -start_incremental

# The net keeps its wire and its neighbours are routed again. Routed anew
# itself, it left M5 for M3 in part, came out up to 22% longer and 90% more
# resistive, and cost the tree more than the coupling gave back.
assign_ndr -ndr CROSSTALK_PORT -net [$net getName]
set neighbours [eco_neighbour_nets [dict create $net CROSSTALK_PORT]]
foreach neighbour $neighbours {
  odb::dbWire_destroy [$neighbour getWire]
}

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT)
set markers [eco_route_check [concat [list $net] $neighbours] $::env(ECO_DRC_REPORT)]

lassign [eco_fill_put_back $::env(ECO_FILL_LIST) $::env(ECO_FILL_CELLS)] kept dropped added
puts "crosstalk tile: $kept fill cells back in place, $dropped under new cells, $added new ones in the gaps"

# Legal placement and no antenna violations
check_placement
set antennas [check_antennas]
if { $antennas } {
  error "crosstalk tile: $antennas antenna violations"
}

# Record
set repairs [open $::env(ECO_REPAIR_LIST) w]
puts $repairs [format "%-28s %-10s %-15s %9s %9s" net "old rule" "new rule" "before um" "after um"]
puts $repairs [format "%-28s %-10s %-15s %9.2f %9.2f" [$net getName] $old_rule CROSSTALK_PORT \
  [expr { [dict get $lengths [$net getName]] / 1000.0 }] [expr { [[$net getWire] getLength] / 1000.0 }]]
puts $repairs ""
puts $repairs [format "%-28s %9s %9s" "neighbour routed again" "before um" "after um"]
foreach neighbour $neighbours {
  set name [$neighbour getName]
  puts $repairs [format "%-28s %9.2f %9.2f" $name [expr { [dict get $lengths $name] / 1000.0 }] \
    [expr { [[$neighbour getWire] getLength] / 1000.0 }]]
}
close $repairs
set moved [eco_moved_nets $lengths [concat [list $net] $neighbours]]
puts "crosstalk tile: [$net getName] respaced, [llength $neighbours] neighbours routed again,\
  $moved other nets with changed wire length, $markers route violations, $antennas antenna violations"
write_db $::env(ECO_OUT_DB)
