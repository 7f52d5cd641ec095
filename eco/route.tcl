# Routing after an ECO: nets that lost their wires, or never had any, are
# routed; sound wires stay where they are.
read_db $::env(ECO_IN_DB)
source $::env(ECO_ROUTING_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]

global_route -congestion_iterations 200
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT)
source $::env(SRU_ROUTE_CHECK)
puts "eco route: [eco_wiring_faults] wiring faults, [check_antennas] antenna violations"

# Fill: the base's own cells go back where no new cell stands, and the gaps
# left get new ones
source [file join [file dirname [info script]] fill.tcl]
lassign [eco_fill_put_back $::env(ECO_FILL_LIST) $::env(ECO_FILL_CELLS)] kept dropped added
puts "eco route: $kept fill cells back in place, $dropped under new cells, $added new ones in the gaps"

write_db $::env(ECO_OUT_DB)
