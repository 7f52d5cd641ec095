# Clock arrival spread over the top's sinks in flat timing, one corner
proc require { name } {
  if { $name eq "" || ![file readable $name] } {
    puts "Error: clock spread: can't read '$name'"
    exit 1
  }
}

proc fail { message } {
  puts "Error: clock spread: $message"
  exit 1
}

foreach name [concat $::env(SPREAD_LIBS) [list $::env(SPREAD_TOP_NETLIST) $::env(SPREAD_TOP_SPEF) \
                $::env(SPREAD_TILE_NETLIST) $::env(SPREAD_TILE_SPEF) $::env(SPREAD_SDC)]] {
  require $name
}

# Libraries and netlists
foreach lib $::env(SPREAD_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SPREAD_TILE_NETLIST)
read_verilog $::env(SPREAD_TOP_NETLIST)
link_design sru
source $::env(SRU_LAYOUT_SETTINGS)

set tiles [get_cells -filter "ref_name == sru_tile" *]
if { [llength $tiles] != 8 } {
  fail "$::env(SPREAD_TOP_NETLIST) holds [llength $tiles] tiles, not 8"
}

# Parasitics, the top's and then the tile's under each copy
read_spef $::env(SPREAD_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(SPREAD_TILE_SPEF)
}

# Driven nets without parasitics. Outputs that drive nothing, such as an
# unused carry or SRAM bit, are left out.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if { [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
    lappend unannotated $name
  }
}
if { [llength $unannotated] } {
  fail "[llength $unannotated] driven nets have no parasitics, such as [lindex $unannotated 0]"
}

# Constraints
# The port budgets count from the built tree, so the flag goes up before the
# SDC is read.
set ::clock_tree_built 1
read_sdc $::env(SPREAD_SDC)
set_propagated_clock [all_clocks]

# Sinks by group
# Tile registers are found by the tile's instance name, and a flop named
# spare_* goes to the spare group of its level.
set groups {top_registers top_spares srams apb_registers}
foreach name $groups {
  set sinks($name) {}
}
set prefixes {}
foreach tile $tiles {
  set prefix [get_full_name $tile]/
  lappend prefixes $prefix
  set sinks($prefix) {}
  set sinks(${prefix}spare) {}
}

foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [get_full_name [$pin instance]]
  if { [string match fakeram* [get_property [$pin instance] ref_name]] } {
    continue
  }
  set group top_registers
  foreach prefix $prefixes {
    if { [string first $prefix $inst] == 0 } {
      set group $prefix
      break
    }
  }
  set leaf [expr { $group eq "top_registers" ? $inst : [string range $inst [string length $group] end] }]
  if { [string match spare_* $leaf] } {
    set group [expr { $group eq "top_registers" ? "top_spares" : "${group}spare" }]
  }
  lappend sinks($group) $pin
}
foreach pin [all_registers -clock apb_pclk -edge_triggered -clock_pins] {
  lappend sinks(apb_registers) $pin
}
foreach inst [get_cells -filter "ref_name =~ fakeram*" *] {
  lappend sinks(srams) {*}[get_pins -of_objects $inst -filter "name == clk"]
}

# Rising arrival at each pin, early and late, in ps
set order {}
foreach name [concat {top_registers top_spares srams} [lmap prefix $prefixes { list $prefix ${prefix}spare }] apb_registers] {
  lappend order {*}$name
}
foreach name $order {
  if { ![llength $sinks($name)] } {
    fail "no clock pins in group $name"
  }
  set early($name) {}
  set late($name) {}
  foreach pin $sinks($name) {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if { ![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e6 } {
      fail "no clock arrives at [get_full_name $pin]"
    }
    lappend early($name) $min
    lappend late($name) $max
  }
}

# Report
proc spread { values } {
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  format "%8.1f %8.1f %8.1f" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set corner $::env(SPREAD_CORNER)
set report [open $::env(SPREAD_REPORT) w]
puts $report "clock spread $corner, rising edge, ps"
puts $report ""
puts $report "top   $::env(SPREAD_TOP_NETLIST)"
puts $report "      $::env(SPREAD_TOP_SPEF)"
puts $report "tile  $::env(SPREAD_TILE_NETLIST)"
puts $report "      $::env(SPREAD_TILE_SPEF)"
puts $report "sdc   $::env(SPREAD_SDC)"
puts $report ""
puts $report [format "%-28s %6s %8s %8s %8s %8s %8s %8s" group pins "early" mean max "late" mean max]
foreach name $order {
  set line [format "%-28s %6d %s %s" [string trimright $name /] [llength $sinks($name)] \
              [spread $early($name)] [spread $late($name)]]
  puts $report $line
}

# All tiles together
set tile_early {}
set tile_late {}
set spare_early {}
set spare_late {}
foreach prefix $prefixes {
  lappend tile_early {*}$early($prefix)
  lappend tile_late {*}$late($prefix)
  lappend spare_early {*}$early(${prefix}spare)
  lappend spare_late {*}$late(${prefix}spare)
}
puts $report [format "%-28s %6d %s %s" "all tiles" [llength $tile_late] [spread $tile_early] [spread $tile_late]]
puts $report [format "%-28s %6d %s %s" "all tiles, spare" [llength $spare_late] [spread $spare_early] [spread $spare_late]]
close $report

puts "clock spread $corner: [llength $order] groups, top registers late [spread $late(top_registers)],\
 tiles late [spread $tile_late], SRAMs late [spread $late(srams)]"
