# Final views of an ECO's routed database: DEF and netlist
read_db $::env(ECO_IN_DB)
if { [info exists ::env(ECO_OUT_DB)] } {
  write_db $::env(ECO_OUT_DB)
}
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_NETLIST)
