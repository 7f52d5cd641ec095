# Balance of the clk tree at the slow corner
# Each tap's tree is balanced in itself, but the taps serve areas of very
# different size, and the tree builder puts the tiles' clock pins near the
# top of their tap. Delay cells go in ahead of every group that arrives early
# (a tap's registers, a tile clock pin with the tile's own latency added, an
# SRAM clock pin) until each meets the latest group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                 BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set tolerance 5.0
set most_cells 12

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

# Tap behind a clock pin, through the tree and the clock gates
proc tap_of { net } {
  while { $net ne "NULL" } {
    set term [driver $net]
    if { $term eq "" } {
      return ""
    }
    set inst [$term getInst]
    if { [string match clk_tap_* [$inst getName]] } {
      return [$inst getName]
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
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

# Groups, by the pin where delay goes in
set groups [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if { ![string match SDFH* [get_property [$pin instance] ref_name]] } {
    continue
  }
  set tap [tap_of [[sta::sta_to_db_pin $pin] getNet]]
  if { $tap ne "" } {
    dict lappend groups $tap/A $pin
  }
}
foreach pin [get_pins -hierarchical */clk] {
  dict set groups [get_full_name $pin] [list $pin]
}

# Mean arrival of a group; a tile's registers see its own latency on top,
# which the slow view gives against the slew at its pin
proc latency { pins } {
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

proc latencies { groups } {
  estimate_parasitics -placement
  dict map { name pins } $groups {
    latency $pins
  }
}

proc report_groups { values label } {
  dict for { name value } $values {
    puts [format "clock balance: %-6s %-45s %6.1f ps" $label $name $value]
  }
}

set before [latencies $groups]
report_groups $before before
set target [tcl::mathfunc::max {*}[dict values $before]]

# One delay cell at a time ahead of the group's pin, of the size that comes
# nearest the target without passing it by more than the tolerance. Cells
# put in for one group load the tree of others, so a second pass follows.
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

set added 0
for { set pass 0 } { $pass < 2 } { incr pass } {
  estimate_parasitics -placement
  dict for { name pins } $groups {
    set value [latency $pins]
    for { set count 0 } { $target - $value > $tolerance && $count < $most_cells } { incr count } {
      lassign [location [sta::sta_to_db_pin [get_pins $name]] $dbu] x y
      set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $name] \
                  -location [list $x $y] -buffer_name clk_delay -net_name clk_delay]
      set best ""
      set best_value $value
      foreach master $delay_cells {
        replace_cell $cell $master
        estimate_parasitics -placement
        set trial [latency $pins]
        if { $trial <= $target + $tolerance && $trial > $best_value } {
          set best $master
          set best_value $trial
        }
      }
      if { $best eq "" } {
        take_out $cell
        estimate_parasitics -placement
        break
      }
      replace_cell $cell $best
      estimate_parasitics -placement
      set value [latency $pins]
      incr added
    }
  }
}

set after [latencies $groups]
report_groups $after after
set values [dict values $after]
puts [format "clock balance: %d delay cells, target %.1f ps, groups from %.1f to %.1f ps" $added $target \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
