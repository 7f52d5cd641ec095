# Netlists of a level's final database, without and with supply pins
read_db $::env(HANDOFF_DB)

# Fill, decap and tap cells have no signal pin. They stay out of the plain
# netlist but are kept in the one with supplies, which LVS reads.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr { [$pin getSigType] ni { POWER GROUND } }]
    }
    if { !$signals } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
puts "netlist: [llength $physical] physical masters left out of [file tail $::env(HANDOFF_NETLIST)]"
