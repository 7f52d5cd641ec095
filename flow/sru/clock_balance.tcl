# Balance of the clk tree at the slow corner
# Each tap's tree is balanced in itself, but the taps serve areas of very
# different size, the tiles' registers lie a tile's tree behind their pins,
# and the trees behind the clock gates differ in depth. Delay cells go in
# ahead of every group that arrives early (a tap's own registers, a tile
# clock pin with the tile's own latency added, an SRAM clock pin, a gate's
# registers) until each meets the latest of the first three.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
# Small cells only: at 1 GHz a BUFx12f ahead of one pin took 6 uW, a BUFx2
# well under half of that.
set ::delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set ::tolerance 5.0
set ::most_cells 12

source [file join [file dirname [info script]] tile_latency.tcl]

proc driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return ""
}

proc location { term dbu } {
  lassign [$term getAvgXY] found x y
  list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]
}

# Tap and first clock gate behind a clock pin, through the tree
proc branch_of { net } {
  set gate ""
  while { $net ne "NULL" } {
    set term [driver $net]
    if { $term eq "" } {
      return ""
    }
    set inst [$term getInst]
    if { [string match clk_tap_* [$inst getName]] } {
      return [list [$inst getName] $gate]
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      if { $gate eq "" } {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return ""
}

# SRAM clock pins
# Each hangs on the trunk net that feeds the tap nearest to it, through a
# buffer of its own beside the tap, and is then balanced like the other
# groups.
set taps {}
foreach inst [$block getInsts] {
  if { [string match clk_tap_* [$inst getName]] } {
    lappend taps $inst
  }
}
foreach pin $::sru_ram_clocks {
  lassign $pin name term_name
  set term [[$block findInst $name] findITerm $term_name]
  lassign [location $term $dbu] x y
  set best ""
  set best_distance inf
  foreach tap $taps {
    lassign [location [$tap findITerm Y] $dbu] tap_x tap_y
    set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
    if { $distance < $best_distance } {
      set best $tap
      set best_distance $distance
    }
  }
  $term connect [[$best findITerm A] getNet]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $name/$term_name] \
    -location [location [$best findITerm A] $dbu] -buffer_name clk_ram -net_name clk_ram
  puts [format "clock balance: %s/%s on %s, %.1f um away" $name $term_name [$best getName] $best_distance]
}

# Groups, by the pin where delay goes in: a tap's input, a clock gate's clock
# pin, a tile's or an SRAM's clock pin, and the clock pins of the registers
# that one leaf of a tap's tree drives without a gate. Delay at a tap moves
# everything behind it, so a tap counts by the latest of its leaves and its
# gates, and each leaf and gate then catches up on its own.
set tap_members [dict create]
set gate_members [dict create]
set gate_tap [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if { ![string match SDFH* [get_property [$pin instance] ref_name]] } {
    continue
  }
  set branch [branch_of [[sta::sta_to_db_pin $pin] getNet]]
  if { $branch eq "" } {
    continue
  }
  lassign $branch tap gate
  if { $gate eq "" } {
    dict lappend tap_members $tap $pin
  } else {
    dict lappend gate_members $gate $pin
    dict set gate_tap $gate $tap
  }
}
set tap_leaves [dict create]
dict for { tap pins } $tap_members {
  set leaves [dict create]
  foreach pin $pins {
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  dict set tap_leaves $tap $leaves
}
set groups [dict create]
foreach tap [lsort -unique [concat [dict keys $tap_members] [dict values $gate_tap]]] {
  set parts [lmap gate [dict keys [dict filter $gate_tap value $tap]] { dict get $gate_members $gate }]
  if { [dict exists $tap_leaves $tap] } {
    lappend parts {*}[dict values [dict get $tap_leaves $tap]]
  }
  dict set groups $tap/A $parts
}
foreach pin [get_pins -hierarchical */clk] {
  dict set groups [get_full_name $pin] [list [list $pin]]
}

# A gate's delay goes in behind it, ahead of its tree, where it switches only
# while the gate is open. Ahead of the gates of the configuration registers,
# which open a few times in a run, each delay cell took 5 uW on every cycle.
set ::load_pins [dict create]
set gate_groups [dict create]
dict for { gate pins } $gate_members {
  set gated_net [get_nets -of_objects [get_pins $gate/GCLK]]
  dict set ::load_pins $gate/CLK [get_pins -of_objects $gated_net -filter "direction == input"]
  dict set gate_groups $gate/CLK [list $pins]
}

# Trunk stages
# Each side's stage ahead of its taps feeds every tap and SRAM of that side,
# but no tile. The bulk of the delay that the top's registers need to meet
# the tiles' goes in there, in a few cells, and the groups behind it then
# take only what is left.
set stage_groups [dict create]
dict for { name parts } $groups {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  while { [llength $net] } {
    set source [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { ![llength $source] } {
      break
    }
    set cell [get_cells -of_objects $source]
    if { [string match clk_trunk_*_top [get_full_name $cell]] } {
      set key [get_full_name $cell]/A
      dict set stage_groups $key [concat [expr { [dict exists $stage_groups $key] ? [dict get $stage_groups $key] : {} }] $parts]
      break
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if { [llength $inputs] != 1 } {
      break
    }
    set net [get_nets -quiet -of_objects $inputs]
  }
}

# A leaf's delay goes in ahead of the buffer that drives it, so that the
# flops keep the buffer's sharp edge and the delay cell drives one pin. On
# the flops themselves, delay cells with their slow edges raised the power
# of the top's clock and registers by 0.57 mW. Gates on the leaf move with
# it and count among its parts.
set leaf_groups [dict create]
dict for { tap leaves } $tap_leaves {
  dict for { net loads } $leaves {
    set parts [list $loads]
    set leaf_net [get_nets -of_objects [lindex $loads 0]]
    foreach term [get_pins -of_objects $leaf_net -filter "direction == input"] {
      set gate [get_full_name [$term instance]]
      if { [dict exists $gate_members $gate] } {
        lappend parts [dict get $gate_members $gate]
      }
    }
    set driver_pin [get_pins -of_objects $leaf_net -filter "direction == output"]
    set driver [get_cells -of_objects $driver_pin]
    set inputs [get_pins -of_objects $driver -filter "direction == input"]
    if { [llength $inputs] == 1 && ![string match clk_tap_* [get_full_name $driver]] } {
      dict set ::load_pins leaf:$net $inputs
    } else {
      dict set ::load_pins leaf:$net $loads
    }
    dict set leaf_groups leaf:$net $parts
  }
}

# Mean arrival of a set of pins; a tile's registers see its own latency on
# top, which the slow view gives against the slew at its pin. A group with
# several sets counts by its latest.
proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { [get_property [$pin instance] ref_name] eq "sru_tile" } {
      set arrival [expr { $arrival + [tile_clock_latency $::env(SRU_TILE_LIB_SS) [get_property $pin slew_max_rise]] }]
    }
    set total [expr { $total + $arrival }]
  }
  expr { $total / [llength $pins] }
}

proc latency { parts } {
  tcl::mathfunc::max {*}[lmap pins $parts { mean_arrival $pins }]
}

proc latencies { groups } {
  estimate_parasitics -placement
  dict map { name parts } $groups {
    latency $parts
  }
}

proc report_groups { values label } {
  dict for { name value } $values {
    puts [format "clock balance: %-6s %-45s %6.1f ps" $label $name $value]
  }
}

set before [latencies [dict merge $stage_groups $groups $leaf_groups $gate_groups]]
report_groups $before before
set target [tcl::mathfunc::max {*}[dict values [latencies $groups]]]

# One delay cell at a time ahead of a group's pin, of the size that comes
# nearest the target, on either side. Cells put in for one group load the
# tree of others, so a second pass follows.
proc take_out { cell } {
  set inst [sta::sta_to_db_inst $cell]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if { [$load getInst] ne $inst } {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc add_delay { name parts target } {
  set value [latency $parts]
  set added 0
  if { [dict exists $::load_pins $name] } {
    set loads [dict get $::load_pins $name]
  } else {
    set loads [get_pins $name]
  }
  for { set count 0 } { $target - $value > $::tolerance && $count < $::most_cells } { incr count } {
    lassign [location [sta::sta_to_db_pin [lindex $loads 0]] $::dbu] x y
    set cell [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins $loads \
                -location [list $x $y] -buffer_name clk_delay -net_name clk_delay]
    set best ""
    set best_error [expr { abs($target - $value) }]
    foreach master $::delay_cells {
      replace_cell $cell $master
      estimate_parasitics -placement
      set trial [latency $parts]
      if { abs($target - $trial) < $best_error } {
        set best $master
        set best_error [expr { abs($target - $trial) }]
      }
    }
    if { $best eq "" } {
      take_out $cell
      estimate_parasitics -placement
      break
    }
    replace_cell $cell $best
    estimate_parasitics -placement
    set value [latency $parts]
    incr added
  }
  return $added
}

set added 0
for { set pass 0 } { $pass < 2 } { incr pass } {
  estimate_parasitics -placement
  dict for { name parts } $stage_groups {
    incr added [add_delay $name $parts $target]
  }
  dict for { name parts } $groups {
    incr added [add_delay $name $parts $target]
  }
  dict for { name parts } $leaf_groups {
    incr added [add_delay $name $parts $target]
  }
  dict for { name parts } $gate_groups {
    incr added [add_delay $name $parts $target]
  }
}

set after [latencies [dict merge $stage_groups $groups $leaf_groups $gate_groups]]
report_groups $after after
set values [dict values $after]
puts [format "clock balance: %d delay cells, target %.1f ps, groups from %.1f to %.1f ps" $added $target \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
