# Latest clock arrival in the routed tile, over every register and over its
# functional registers alone (spare flops left out), at one corner
foreach library $::env(LATEST_LIBS) {
  read_liberty $library
}
read_verilog $::env(LATEST_NETLIST)
link_design sru_tile
source $::env(SRU_LAYOUT_SETTINGS)
read_spef $::env(LATEST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LATEST_SDC)
set_propagated_clock [all_clocks]

set latest(all) -1e9
set latest(functional) -1e9
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name [get_property $pin instance]]
  foreach kind {all functional} {
    if { $kind eq "functional" && [string match spare_* $name] } {
      continue
    }
    if { $arrival > $latest($kind) } {
      set latest($kind) $arrival
      set register($kind) $name
    }
  }
}
if { $latest(functional) < 0 } {
  puts "Error: latest register: no register clocked"
  exit 1
}
puts [format "latest register: %s at %.1f ps, latest of all %s at %.1f ps, offset %.1f ps" \
  $register(functional) $latest(functional) $register(all) $latest(all) [expr { $latest(functional) - $latest(all) }]]
