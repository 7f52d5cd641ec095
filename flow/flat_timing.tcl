# Flat timing of the top with every tile copy in place, one mode and corner
proc require { name } {
  if { ![file readable $name] } {
    puts "Error: flat timing: can't read $name"
    exit 1
  }
}

proc figure { args } {
  with_output_to_variable text $args
  lindex $text end
}

# Libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
require $::env(FLAT_TILE_NETLIST)
require $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sru
source $::env(SRU_LAYOUT_SETTINGS)

set tiles [get_cells -filter "ref_name == sru_tile" *]
if { ![llength $tiles] } {
  puts "Error: flat timing: $::env(FLAT_TOP_NETLIST) holds no tile"
  exit 1
}

# Parasitics, the top's first and then each copy of the tile under its own
# instance
set faults {}
if { $::env(FLAT_TOP_SPEF) eq "" } {
  lappend faults "the top was read without parasitics"
} else {
  require $::env(FLAT_TOP_SPEF)
  read_spef $::env(FLAT_TOP_SPEF)
}
require $::env(FLAT_TILE_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# Drivers without parasitics. Outputs that drive nothing, such as an unused
# carry or SRAM bit, are left out.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if { [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
    incr unannotated
  }
}
if { $unannotated } {
  lappend faults "$unannotated driven nets have no parasitics"
}

# Constraints
# The port budgets count from the built tree, as at sign-off, so the flag
# goes up before the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Figures
set setup_wns [figure report_worst_slack -max -digits 2]
set setup_tns [figure report_tns -max -digits 2]
set hold_wns [figure report_worst_slack -min -digits 2]
set hold_tns [figure report_tns -min -digits 2]
if { $setup_wns < 0 } {
  lappend faults "setup misses by $setup_wns ps"
}
if { $hold_wns < 0 } {
  lappend faults "hold misses by $hold_wns ps"
}

# Worst slack at the registers inside the tiles, to hold against the tile's
# own sign-off
set prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]
set tile_registers {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  foreach prefix $prefixes {
    if { [string first $prefix $name] == 0 } {
      lappend tile_registers $pin
      break
    }
  }
}
foreach { check delay } { setup max hold min } {
  set end [lindex [find_timing_paths -to $tile_registers -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  set inside($check) [format %.2f [get_property $end slack]]
}

# Report
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input && name != clk"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set count $::env(FLAT_PATHS)
set title "flat timing $::env(FLAT_MODE) $::env(FLAT_CORNER)"
set report [open $::env(FLAT_REPORT) w]
puts $report $title
puts $report ""
puts $report "top   $::env(FLAT_TOP_NETLIST)"
puts $report "      [expr { $::env(FLAT_TOP_SPEF) eq {} ? {no parasitics} : $::env(FLAT_TOP_SPEF) }]"
puts $report "tile  $::env(FLAT_TILE_NETLIST), [llength $tiles] copies"
puts $report "      $::env(FLAT_TILE_SPEF)"
puts $report "sdc   $::env(FLAT_SDC)"
puts $report ""
puts $report [format "%-6s %10s %12s %14s" check "WNS (ps)" "TNS (ps)" "in tiles (ps)"]
puts $report [format "%-6s %10s %12s %14s" setup $setup_wns $setup_tns $inside(setup)]
puts $report [format "%-6s %10s %12s %14s" hold $hold_wns $hold_tns $inside(hold)]
puts $report ""

# Paths across a tile's edge, into the tiles and out of them
foreach { side pins } [list "into a tile" $tile_inputs "out of a tile" $tile_outputs] {
  foreach { check delay } { setup max hold min } {
    puts $report "$check, $side"
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count $count -sort_by_slack]
    foreach end $ends {
      puts $report [format "  %9.2f  %s -> %s" [get_property $end slack] \
                      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    puts $report ""
  }
}
close $report

foreach delay { max min } {
  report_checks -through [concat $tile_inputs $tile_outputs] -path_delay $delay -format full_clock_expanded \
    -fields {slew cap} -digits 2 >> $::env(FLAT_REPORT)
}

# Worst paths of the whole design
foreach delay { max min } {
  report_checks -path_delay $delay -group_path_count 5 -format end >> $::env(FLAT_REPORT)
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 2 >> $::env(FLAT_REPORT)
}

# Verdict
foreach fault $faults {
  puts "FAIL $fault"
}
set verdict [expr { [llength $faults] ? "fails" : "passes" }]
puts "$title: setup WNS $setup_wns TNS $setup_tns, hold WNS $hold_wns TNS $hold_tns ps\
 (in tiles $inside(setup) and $inside(hold)), $verdict"
exit [expr { [llength $faults] ? 1 : 0 }]
