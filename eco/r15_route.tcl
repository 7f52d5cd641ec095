# Routing after the metal-only ECO: the nets that lost their wires are
# routed again, and every other wire stays
read_db $::env(ECO_IN_DB)
source $::env(ECO_ROUTING_LAYERS)

global_route -congestion_iterations 200
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT)
source $::env(SRU_ROUTE_CHECK)
puts "r15 route: [eco_wiring_faults] wiring faults, [check_antennas] antenna violations"
write_db $::env(ECO_OUT_DB)
