# Flat netlist of the top, tiles included, for the scan shift simulation

# With the LEF read, the design is linked flat, and the tiles' cells become
# cells of the top.
foreach lef $::env(SHIFT_LEFS) {
  read_lef $lef
}
foreach lib $::env(SHIFT_LIBS) {
  read_liberty $lib
}
foreach netlist [list $::env(SHIFT_TILE_NETLIST) $::env(SHIFT_TOP_NETLIST)] {
  if { ![file readable $netlist] } {
    puts "Error: shift netlist: can't read $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design sru

# Both clocks shift at 100 MHz, but the testbench drives clk alone. The loads
# of apb_pclk move onto clk, and its port is taken off this copy.
set block [ord::get_db_block]
set port [$block findBTerm apb_pclk]
set net [$port getNet]
set clock [[$block findBTerm clk] getNet]
set moved 0
foreach term [$net getITerms] {
  $term disconnect
  $term connect $clock
  incr moved
}
odb::dbBTerm_destroy $port
odb::dbNet_destroy $net

write_verilog $::env(SHIFT_NETLIST)
puts "shift netlist: [llength [$block getInsts]] cells, $moved apb_pclk loads moved onto clk"
