# Functional patch of the routed top: the output stream counters
# The counters and their fan-in come from the changed RTL's synthesis, as
# eco/cone.py lists them. A select in front of the bridge's response
# registers and of STATUS.ERROR joins them to the existing read data and
# error decode, which stay as they are. Every cell that was there keeps its
# place; new cells are legalized around them.
source $::env(ECO_CONE_TCL)
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_IN_DB)
source $::env(ECO_LAYER_RC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set new_insts {}

proc master { name } {
  set found [$::db findMaster $name]
  if { $found eq "NULL" } {
    error "top patch: no cell $name"
  }
  return $found
}

proc existing { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    error "top patch: the base layout has no instance $name"
  }
  return $inst
}

proc pin_net { inst pin } {
  set term [$inst findITerm $pin]
  if { $term eq "NULL" } {
    error "top patch: [$inst getName] has no pin $pin"
  }
  set net [$term getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block "eco_[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# Brackets in a register's name are escaped, as the flow's netlist reader
# escapes them in the base's names; a DEF reader otherwise takes them for a
# bus index and the name no longer matches the netlist or the parasitics.
proc add_cell { name cell } {
  set name [string map {[ \\[ ] \\]} $name]
  if { [$::block findInst $name] ne "NULL" } {
    error "top patch: $name is already in the layout"
  }
  set inst [odb::dbInst_create $::block [master $cell] $name]
  lappend ::new_insts $inst
  return $inst
}

proc new_net { name } {
  odb::dbNet_create $::block $name
}

# Every net whose pins change loses its wires, and is routed again
set touched [dict create]

proc connect { inst pin net } {
  set term [$inst findITerm $pin]
  if { $term eq "NULL" } {
    error "top patch: [$inst getName] has no pin $pin"
  }
  $term connect $net
  dict set ::touched [$net getName] 1
}

proc disconnect { term } {
  dict set ::touched [[$term getNet] getName] 1
  $term disconnect
}

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

# Fill out, so that the free sites are free. The list keeps every fill
# cell, so that the routing step can put back those that nothing covers.
source [file join [file dirname [info script]] fill.tcl]
set fillers [eco_fill_take_out $::env(ECO_FILL_LIST)]
puts "top patch: $fillers fill cells taken out"

# Cells of the cone
# Plain flops become their scan twins, as the flow's scan swap does. Pins on
# the clock and scan enable ports wait until the cells are placed.
set nets [dict create]
set deferred {}
foreach entry $eco_cells {
  lassign $entry name cell pins
  if { [regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $cell -> drive flavor] } {
    set cell SDFHx${drive}_$flavor
  }
  # each new gate drives 32 registers with no tree below it
  if { [regexp {^ICGx1_(ASAP7_75t_\w+)$} $cell -> flavor] } {
    set cell ICGx5p33DC_$flavor
  }
  set inst [add_cell $name $cell]
  foreach pin_entry $pins {
    lassign $pin_entry pin kind target
    switch $kind {
      net {
        if { ![dict exists $nets $target] } {
          dict set nets $target [new_net $target]
        }
        connect $inst $pin [dict get $nets $target]
      }
      pin {
        set split [string last / $target]
        set driver [existing [string range $target 0 [expr { $split - 1 }]]]
        connect $inst $pin [pin_net $driver [string range $target [expr { $split + 1 }] end]]
      }
      port {
        if { $target in {clk scan_en} } {
          lappend deferred [list $inst $pin $target]
        } else {
          set port [$block findBTerm $target]
          if { $port eq "NULL" || [$port getNet] eq "NULL" } {
            error "top patch: no net on port $target"
          }
          # every input port has a buffer of its own: read its output
          set net [$port getNet]
          foreach term [$net getITerms] {
            if { [string match BUF* [[[$term getInst] getMaster] getName]] } {
              set net [pin_net [$term getInst] Y]
            }
          }
          connect $inst $pin $net
        }
      }
    }
  }
}
puts "top patch: [llength $new_insts] cells from the changed RTL's synthesis"

# Select in front of the response registers and STATUS.ERROR
# The registers give only QN. counter_select decodes word 0x22 or 0x23 of
# the captured address; bit 2 picks STALLCOUNT.
proc qn { name } {
  pin_net [existing $name] QN
}

set address {}
for { set bit 0 } { $bit < 12 } { incr bit } {
  lappend address [qn "u_control.u_bridge.access_address\[$bit\]\$_DFF_P_"]
}

proc gate { name cell inputs } {
  set inst [add_cell $name $cell]
  foreach { pin net } $inputs {
    connect $inst $pin $net
  }
  set output [new_net "${name}_y"]
  connect $inst Y $output
  return $output
}

set low_bits [gate eco_select_low AND5x1_ASAP7_75t_R [list A [lindex $address 11] B [lindex $address 10] \
  C [lindex $address 9] D [lindex $address 8] E [lindex $address 6]]]
set mid_bits [gate eco_select_mid AND4x1_ASAP7_75t_R [list A [lindex $address 5] B [lindex $address 4] \
  C [lindex $address 1] D [lindex $address 0]]]
set high_bits [gate eco_select_high NOR2x1_ASAP7_75t_R [list A [lindex $address 7] B [lindex $address 3]]]
set select [gate eco_select AND3x4_ASAP7_75t_R [list A $low_bits B $mid_bits C $high_bits]]
set select_n [gate eco_select_n INVx4_ASAP7_75t_R [list A $select]]
set word_n [gate eco_word_n BUFx4f_ASAP7_75t_R [list A [lindex $address 2]]]
set word [gate eco_word INVx4_ASAP7_75t_R [list A [lindex $address 2]]]

# one access at a counter offset, and the core's reset window
set access [gate eco_access INVx1_ASAP7_75t_R [list A [qn "u_control.u_bridge.access\$_DFF_P_"]]]
set hit [gate eco_hit AND2x2_ASAP7_75t_R [list A $access B $select]]
set hit_n [gate eco_hit_n INVx2_ASAP7_75t_R [list A $hit]]
set reset_n [qn "u_core_reset.reset\$_DFF_P_"]
set in_reset [gate eco_in_reset NAND3xp33_ASAP7_75t_R [list A $reset_n \
  B [qn "u_control.u_regs.reset_tail\[0\]\$_DFF_P_"] C [qn "u_control.u_regs.reset_tail\[1\]\$_DFF_P_"]]]
set reset [gate eco_reset INVx1_ASAP7_75t_R [list A $reset_n]]

# $(call front REGISTER, SELECT, SELECT_N, VALUE): the register's D takes
# VALUE while SELECT is high and its old input otherwise
proc front { register select select_n value name } {
  set inst [existing $register]
  set term [$inst findITerm D]
  set old [$term getNet]
  if { $old eq "NULL" } {
    error "top patch: $register has no input"
  }
  disconnect $term
  set mux [add_cell $name AO22x1_ASAP7_75t_R]
  dict set ::front_cells $mux 1
  connect $mux A1 $select
  connect $mux A2 $value
  connect $mux B1 $select_n
  connect $mux B2 $old
  set output [new_net "${name}_y"]
  connect $mux Y $output
  connect $inst D $output
  lappend ::front_registers $inst
}

set front_registers {}
set front_cells [dict create]
for { set bit 0 } { $bit < 32 } { incr bit } {
  set stall [qn "u_control.u_counters.stall_count\[$bit\]\$_DFF_P_"]
  set count [qn "u_control.u_counters.out_count\[$bit\]\$_DFF_P_"]
  set value [gate eco_counter_rdata_$bit AOI22xp5_ASAP7_75t_R [list A1 $word A2 $stall B1 $word_n B2 $count]]
  front "u_control.u_bridge.response_rdata\[$bit\]\$_DFF_P_" $select $select_n $value eco_response_rdata_$bit
}
front "u_control.u_bridge.response_error\$_DFF_P_" $hit $hit_n $in_reset eco_response_error
set status [qn "u_control.u_regs.status_error\$_DFFE_PP_"]
set status_keep [gate eco_status_keep NOR2x1_ASAP7_75t_R [list A $status B $reset]]
front "u_control.u_regs.status_error\$_DFFE_PP_" $hit $hit_n $status_keep eco_status_error
puts "top patch: [llength $new_insts] cells with the select"

# Places
# Each new cell starts at the mean place of the existing cells that it
# reads or feeds, then of its new neighbours, before legalization.
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new $inst 1
}
set anchors [dict create]
set neighbours [dict create]
# A select in front of a register stands at the register, so that the old
# driver keeps its own wire, now to the select, and the select drives only a
# short one. Placed at the old driver instead, it was pushed out of the
# keep-out's margin and its long output wire detoured (57 ps short).
foreach inst $new_insts {
  dict set anchors $inst {}
  dict set neighbours $inst {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    if { [dict exists $front_cells $inst] && [[$term getMTerm] getName] ne "Y" } {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if { $peer eq $inst } {
        continue
      }
      if { [dict exists $is_new $peer] } {
        dict lappend neighbours $inst $peer
      } elseif { [llength [$net getITerms]] < 40 } {
        dict lappend anchors $inst [centre $peer]
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      dict lappend anchors $inst [list [$box xMin] [$box yMin]]
    }
  }
}

set sum_x 0.0
set sum_y 0.0
set count 0
dict for { inst points } $anchors {
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
    incr count
  }
}
set place [dict create]
foreach inst $new_insts {
  dict set place $inst [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}
for { set round 0 } { $round < 30 } { incr round } {
  set next [dict create]
  foreach inst $new_insts {
    set points [dict get $anchors $inst]
    foreach peer [dict get $neighbours $inst] {
      lappend points [dict get $place $peer]
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr { $x + [lindex $point 0] }]
      set y [expr { $y + [lindex $point 1] }]
    }
    dict set next $inst [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
  }
  set place $next
}
foreach inst $new_insts {
  lassign [dict get $place $inst] x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# Clocks and scan enable
# The counters' gates and the beat register hang on the nearest leaf of the
# tree that clocks the control's own registers (not a gated one). Scan
# enable comes from the net of the nearest existing register.
# a clock net that reaches the clk port through buffers alone
proc ungated { net } {
  while { ![llength [$net getBTerms]] } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  expr { [[lindex [$net getBTerms] 0] getName] eq "clk" }
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if { ![string match u_control.* [$inst getName]] || [dict exists $is_new $inst] } {
    continue
  }
  if { ![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]] \
         && [ungated $net] } {
      dict set leaves $net [centre [$term getInst]]
    }
  }
}
if { ![dict size $leaves] } {
  error "top patch: no leaf of the tree clocks the control"
}

# every leaf of the taps that clock the control, by the tree's net names
set taps {}
foreach net [dict keys $leaves] {
  if { [regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tap] && $tap ni $taps } {
    lappend taps $tap
  }
}
foreach net [$block getNets] {
  foreach tap $taps {
    if { [string match "clknet_leaf_*_$tap" [$net getName]] && ![dict exists $leaves $net] && [ungated $net] } {
      foreach term [$net getITerms] {
        if { [$term isOutputSignal] } {
          dict set leaves $net [centre [$term getInst]]
        }
      }
    }
  }
}
puts "top patch: [dict size $leaves] leaves of the taps [join $taps {, }]"

set enables {}
foreach inst [$block getInsts] {
  if { [dict exists $is_new $inst] } {
    continue
  }
  set term [$inst findITerm SE]
  if { $term ne "NULL" && [$term getNet] ne "NULL" && [string match SDFH* [[$inst getMaster] getName]] } {
    lappend enables [list [centre $inst] [$term getNet]]
  }
}

foreach item $deferred {
  lassign $item inst pin target
  set here [centre $inst]
  set best ""
  set best_distance 1e30
  if { $target eq "clk" } {
    dict for { net point } $leaves {
      set gap [distance $here $point]
      if { $gap < $best_distance } {
        set best $net
        set best_distance $gap
      }
    }
  } else {
    foreach enable $enables {
      set gap [distance $here [lindex $enable 0]]
      if { $gap < $best_distance } {
        set best [lindex $enable 1]
        set best_distance $gap
      }
    }
  }
  connect $inst $pin $best
  puts [format "top patch: %s/%s on %s, %.1f um away" [$inst getName] $pin [$best getName] [expr { $best_distance / $dbu }]]
}

# New flops' scan enable, as the scan swap gives every flop
foreach inst $new_insts {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set here [centre $inst]
    set best ""
    set best_distance 1e30
    foreach enable $enables {
      set gap [distance $here [lindex $enable 0]]
      if { $gap < $best_distance } {
        set best [lindex $enable 1]
        set best_distance $gap
      }
    }
    connect $inst SE $best
  }
}

# Legalization with every cell that was there fixed
# The channels and the strip round the keep-out are the only ways between
# the two halves of the die, and routing fails there once new cells crowd
# them, so no new cell may stand within 6 um of the keep-out while it is
# legalized.
source $::env(SRU_OUTLINE_TCL)
lassign $sru_keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set margin 6.0
set band [odb::dbBlockage_create $block \
  [expr { int(($keepout_x0 - $margin) * $dbu) }] [expr { int(($keepout_y0 - $margin) * $dbu) }] \
  [expr { int(($keepout_x1 + $margin) * $dbu) }] [expr { int(($keepout_y1 + $margin) * $dbu) }]]
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
odb::dbBlockage_destroy $band
set moved 0.0
foreach inst $new_insts {
  lassign [dict get $place $inst] x y
  lassign [centre $inst] cx cy
  set moved [expr { max($moved, abs($cx - $x) + abs($cy - $y)) }]
}
puts [format "top patch: legalized, the farthest new cell moved %.1f um" [expr { $moved / $dbu }]]

# Scan: the new flops join the nearest clk chain as one stretch, gate by
# gate (beat register, OUTCOUNT, STALLCOUNT), each stretch in the order
# of its places
proc clock_source { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set cell [[$driver getMaster] getName]
    if { [string match ICG* $cell] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV)} $cell] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
}

set groups [dict create beat {} count {} stall {}]
foreach inst $new_insts {
  set name [$inst getName]
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [string match *beat* $name] } {
    dict lappend groups beat $inst
  } elseif { [string match *out_count* $name] } {
    dict lappend groups count $inst
  } elseif { [string match *stall_count* $name] } {
    dict lappend groups stall $inst
  } else {
    error "top patch: flop $name belongs to no counter"
  }
}

set stretch {}
set here ""
foreach group {beat count stall} {
  set left [dict get $groups $group]
  if { $here eq "" } {
    set here [centre [lindex $left 0]]
  }
  while { [llength $left] } {
    set best 0
    set best_distance 1e30
    for { set index 0 } { $index < [llength $left] } { incr index } {
      set gap [distance $here [centre [lindex $left $index]]]
      if { $gap < $best_distance } {
        set best $index
        set best_distance $gap
      }
    }
    set inst [lindex $left $best]
    lappend stretch $inst
    set here [centre $inst]
    set left [lreplace $left $best $best]
  }
}

# the link from one top flop to the next that costs least wire
set first [centre [lindex $stretch 0]]
set last [centre [lindex $stretch end]]
set best ""
set best_cost 1e30
foreach inst $held {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set input [[$inst findITerm SI] getNet]
  if { $input eq "NULL" || [clock_source [[$inst findITerm CLK] getNet]] ne "clk" } {
    continue
  }
  set previous ""
  foreach term [$input getITerms] {
    if { [$term isOutputSignal] && [[$term getMTerm] getName] eq "QN" } {
      set previous [$term getInst]
    }
  }
  if { $previous eq "" || ![string match SDFH* [[$previous getMaster] getName]] } {
    continue
  }
  set cost [expr { [distance [centre $previous] $first] + [distance $last [centre $inst]] \
                   - [distance [centre $previous] [centre $inst]] }]
  if { $cost < $best_cost } {
    set best [list $previous $inst]
    set best_cost $cost
  }
}
if { $best eq "" } {
  error "top patch: no clk chain link to join"
}
lassign $best previous next
set input [[$next findITerm SI] getNet]
disconnect [$next findITerm SI]
set chain_net $input
foreach inst $stretch {
  connect $inst SI $chain_net
  set chain_net [pin_net $inst QN]
}
connect $next SI $chain_net
puts [format "top patch: %d flops joined the chain between %s and %s (%.1f um more wire)" \
  [llength $stretch] [$previous getName] [$next getName] [expr { $best_cost / $dbu }]]

# The chain that they joined: back along SI to its scan_in port, through
# hold buffers and the tiles' own chains
set net [[$next findITerm SI] getNet]
set chain ""
while { $chain eq "" } {
  if { [llength [$net getBTerms]] } {
    set chain [[lindex [$net getBTerms] 0] getName]
    break
  }
  set driver ""
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set driver $term
    }
  }
  if { $driver eq "" } {
    error "top patch: chain net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  if { $cell eq "sru_tile" } {
    regexp {\[(\d+)\]} [[$driver getMTerm] getName] -> index
    set net [[$inst findITerm "scan_in\[$index\]"] getNet]
  } elseif { [string match SDFH* $cell] } {
    set net [[$inst findITerm SI] getNet]
  } else {
    set net [[$inst findITerm A] getNet]
  }
}
regexp {\[(\d+)\]} $chain -> chain_index
puts "top patch: chain $chain_index gains [llength $stretch] flops"
set chain_file [open $::env(ECO_CHAIN_FILE) w]
puts $chain_file "$chain_index [llength $stretch]"
close $chain_file

# Timing of the new paths
# Synthesis builds the counters' adders as long chains, which the layout's
# repair rebuilds. Every cell that was there is held, so that only new cells
# are resized, rebuilt or buffered; then the new ones are legalized again.
foreach inst $held {
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
set open_nets [dict create]
foreach inst $new_insts {
  foreach term [$inst getITerms] {
    if { [$term getNet] ne "NULL" } {
      dict set open_nets [$term getNet] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { ![dict exists $open_nets $net] && [$net getSigType] ni {POWER GROUND} } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "top patch: before repair, setup [format %.1f [expr { 1e12 * [sta::worst_slack_cmd max] }]] ps"
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
puts [format "top patch: after repair, setup %.1f ps, hold %.1f ps" \
  [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::worst_slack_cmd min] }]]

# cells that the repair added, and the nets of every new cell; the names
# of the cells that were there go to a list for the repair after routing
set base [dict create]
set base_list [open $::env(ECO_BASE_LIST) w]
foreach inst $held {
  dict set base $inst 1
  puts $base_list [$inst getName]
}
close $base_list
set added 0
foreach inst [$block getInsts] {
  if { [dict exists $base $inst] || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  if { ![dict exists $is_new $inst] } {
    dict set is_new $inst 1
    lappend new_insts $inst
    incr added
  }
  foreach term [$inst getITerms] {
    if { [$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND} } {
      dict set touched [[$term getNet] getName] 1
    }
  }
}
puts "top patch: the repair added $added cells"

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "top patch: $rerouted routed nets lose their wires"

global_connect
puts "top patch: [llength $new_insts] cells added, [llength $front_registers] registers with a select in front"
write_db $::env(ECO_OUT_DB)
