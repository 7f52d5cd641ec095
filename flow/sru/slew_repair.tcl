# Slew on the global routes
# The repair on global routes is left out, because its buffers overflow the
# strip under the keep-out. Its detours lengthen a few nets, though, and
# their loads then see too slow an edge. Here the drivers of those nets grow,
# or get a strong buffer behind them, with 10% of the cells' 320 ps limit in
# hand for what extraction adds.
set limit 320
set aim [expr { 0.9 * $limit }]
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set block [ord::get_db_block]

proc slow_pins {} {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return $pins
}

set_max_transition $aim [current_design]
estimate_parasitics -global_routing
global_route -start_incremental
set grown 0
set buffered 0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set pins [slow_pins]
  if { ![llength $pins] } {
    break
  }
  set done {}
  foreach name $pins {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if { $net in $done } {
      continue
    }
    lappend done $net
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" } {
      continue
    }
    set master [[$driver getMaster] getName]
    set step -1
    if { [regexp {^(BUFx\w+?)_(ASAP7_75t_\w+)$} $master -> size flavor] } {
      set step [lsearch $buffer_sizes $size]
    }
    if { $step >= 0 && $step < [llength $buffer_sizes] - 1 } {
      replace_cell [$driver getName] [lindex $buffer_sizes [expr { $step + 1 }]]_$flavor
      incr grown
    } else {
      lassign [$driver getLocation] x y
      insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_R \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name slew -net_name slew
      incr buffered
    }
  }
  estimate_parasitics -global_routing
}
set left [llength [slow_pins]]
set_max_transition $limit [current_design]

# Setup on the global routes
# The repair after the tree goes by the placement's estimates, which read a
# few long control paths, such as the register read into the APB bridge, up
# to 90 ps better than the global routes. Setup is repaired again here with
# 10 ps in hand, by sizes and buffers but not by Vt, ahead of hold. With Vt
# swaps and 20 ps it changed 2,231 cells and overflowed the strip.
repair_timing -setup -setup_margin 10 -skip_vt_swap -verbose

# Hold on the global routes
# Estimates on the placement read the trees behind some gates 16 ps early at
# FF, so hold is repaired again here, with 12 ps in hand, and little is left
# for the repair after detailed routing, which reroutes every net that it
# touches. The global routes still read the trees of the widest gates (the
# result's, the output buffer's collect and the table row's, 200 flops and
# more over up to 177 um) up to 9 ps early against the routed layout, and
# their flops were most of what that repair took. They get those 9 ps more
# by a hold uncertainty on their clock pins, for this repair alone.
proc gated_flops { net } {
  set flops {}
  set nets [list $net]
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if { [$term getIoType] ne "INPUT" } {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if { [string match SDFH* $master] } {
          lappend flops [$inst getName]/CLK
        } elseif { [regexp {^(BUF|INV)} $master] } {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $flops
}

set wide_pins {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set flops [gated_flops [[$inst findITerm GCLK] getNet]]
    if { [llength $flops] >= 200 } {
      lappend wide_pins {*}$flops
    }
  }
}
set wide_extra 9
if { [info exists ::env(SRU_GRT_WIDE_HOLD)] } {
  set wide_extra $::env(SRU_GRT_WIDE_HOLD)
}
set_clock_uncertainty -hold [expr { 8 + $wide_extra }] [get_pins $wide_pins]
set cells_before [llength [$block getInsts]]
set hold_margin 12
if { [info exists ::env(SRU_GRT_HOLD_MARGIN)] } {
  set hold_margin $::env(SRU_GRT_HOLD_MARGIN)
}
set hold_options {}
if { [info exists ::sru_grt_hold_options] } {
  set hold_options $::sru_grt_hold_options
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options -verbose
unset_clock_uncertainty -hold [get_pins $wide_pins]
set hold_cells [expr { [llength [$block getInsts]] - $cells_before }]

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "slew repair: $grown drivers grown, $buffered buffered, $left loads still over $aim ps"
puts "hold repair on the global routes: $hold_cells cells added, [llength $wide_pins] flops behind the widest gates with $wide_extra ps more"
