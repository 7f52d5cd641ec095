# Routing after a metal-only ECO. Every wire but those of the changed nets
# comes in fixed, so that the router routes the changed nets alone and moves
# no other wire to make room for them.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_IN_DEF)
source $::env(ECO_ROUTING_LAYERS)

global_route -congestion_iterations 200
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT)
source $::env(SRU_ROUTE_CHECK)
puts "$::env(ECO_LABEL): [eco_wiring_faults] wiring faults, [check_antennas] antenna violations"
write_def $::env(ECO_OUT_DEF)
