# Verilog netlist of a stage's database
# Ports named in NETLIST_REMOVE_PORTS are taken off the copy, and their nets
# stay behind as wires. The database on disk is not changed.
read_db $::env(NETLIST_DB)

set block [ord::get_db_block]
set removed 0
if { [info exists ::env(NETLIST_REMOVE_PORTS)] && [llength $::env(NETLIST_REMOVE_PORTS)] } {
  foreach name $::env(NETLIST_REMOVE_PORTS) {
    foreach port [$block getBTerms] {
      set port_name [$port getName]
      if { $port_name eq $name || [string match "$name\\\[*\\\]" $port_name] } {
        odb::dbBTerm_destroy $port
        incr removed
      }
    }
  }
  if { !$removed } {
    error "write netlist: no port matches $::env(NETLIST_REMOVE_PORTS)"
  }
}

write_verilog $::env(NETLIST_FILE)
puts "write netlist: $::env(NETLIST_FILE), $removed ports removed"
