# Release 1.7: in_ready gated by the synchronized core reset
# The port buffer's input moves onto an AO22 whose second term is tied low,
# so the port reads the ready register and not the core reset. The input
# buffer's own handshake keeps the ungated register, which the reset
# overrides in every register that it feeds.
set port_net [[$block findBTerm in_ready] getNet]
set port_buffer ""
foreach term [$port_net getITerms] {
  if { [$term isOutputSignal] } {
    set port_buffer [[$term getInst] getName]
  }
}
if { $port_buffer eq "" || [llength [$port_net getITerms]] != 1 } {
  error "$label: in_ready is not driven by a port buffer alone"
}

set gates [list \
  [list ready_gated AO22 [list A1 pin:$port_buffer/A A2 inverted:core_reset B1 low B2 low] $port_buffer/A] \
]
