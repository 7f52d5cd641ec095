# Clock trunk of clk
# The tree builder gets only the tap nets at the ends of the trunk, so it
# leaves the trunk itself as placed here.
source $::env(SRU_OUTLINE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

lassign $sru_tile_size tile_width tile_height
lassign $sru_keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
lassign $sru_tile_slot(0) slot slot0_x south_y
lassign $sru_tile_slot(1) slot slot1_x
lassign $sru_tile_slot(2) slot slot2_x
lassign $sru_tile_slot(3) slot slot3_x
lassign $sru_tile_slot(4) slot slot4_x
lassign $sru_tile_slot(7) slot slot7_x north_y

# Trunk geometry from the floorplan
set margin_y [expr { $south_y / 2.0 }]
set channel_bottom [expr { $south_y + $tile_height }]
set channel_y [expr { ($channel_bottom + $north_y) / 2.0 }]
set west_x [expr { ($slot0_x + $tile_width + $slot1_x) / 2.0 }]
set east_x [expr { ($slot2_x + $tile_width + $slot3_x) / 2.0 }]
set keepout_mid [expr { ($keepout_y0 + $keepout_y1) / 2.0 }]

set clock_port [$block findBTerm clk]
set clock_x [expr { ([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2.0 / $dbu }]

# Trunk stages: the root at the pin, a side buffer where each channel leaves
# the south margin, and one where it meets the centre channel
set stages [list \
  root [list $clock_x $margin_y] \
  west_side [list $west_x $margin_y] west_top [list $west_x [expr { $channel_bottom + 1.0 }]] \
  east_side [list $east_x $margin_y] east_top [list $east_x [expr { $channel_bottom + 1.0 }]]]

# Taps: the channel tops, which reach the tiles' clock pins, the strips at
# the trunk ends, and the climbs beside the keep-out into the top region
set taps [dict create \
  west_strip [list [expr { $slot0_x - 4.0 }] $channel_y west_top] \
  west_channel [list $west_x $channel_y west_top] \
  west_rise [list [expr { $keepout_x0 - 4.0 }] [expr { $keepout_y1 - 4.0 }] west_top] \
  east_rise [list [expr { $keepout_x1 + 4.0 }] $keepout_mid east_top] \
  east_channel [list $east_x $channel_y east_top] \
  east_strip [list [expr { $slot4_x + $tile_width + 4.0 }] $channel_y east_top]]

set trunk_cell [$db findMaster BUFx12f_ASAP7_75t_L]
set tap_cell [$db findMaster BUFx12f_ASAP7_75t_L]
set branch_cell [$db findMaster BUFx6f_ASAP7_75t_L]

proc trunk_buffer { block master name x y input dbu } {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Sinks on the port's net
set clock_net [$clock_port getNet]
set sinks {}
set ram_clocks {}
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  set master [$inst getMaster]
  if { [string match fakeram* [$master getName]] } {
    lappend ram_clocks [list [$inst getName] [[$term getMTerm] getName]]
  } elseif { [$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK" } {
    lappend sinks $term
  }
}

# SRAM clock pins
# They are taken off before the tree, which would give them a macro tree of
# their own that runs early against their registers, and go back on after
# it, balanced with the registers.
set ::sru_ram_clocks $ram_clocks
foreach pin $ram_clocks {
  lassign $pin name term
  [[$block findInst $name] findITerm $term] disconnect
}

# Trunk stages, then the taps
set trunk_net(root) [trunk_buffer $block $trunk_cell clk_trunk_root {*}[dict get $stages root] $clock_net $dbu]
foreach side { west east } {
  set input $trunk_net(root)
  foreach stage [list ${side}_side ${side}_top] {
    set trunk_net($stage) [trunk_buffer $block $trunk_cell clk_trunk_$stage {*}[dict get $stages $stage] $input $dbu]
    set input $trunk_net($stage)
  }
}
set tap_nets {}
dict for { name place } $taps {
  lassign $place x y stage
  set tap_net($name) [trunk_buffer $block $tap_cell clk_tap_$name $x $y $trunk_net($stage) $dbu]
  lappend tap_nets [$tap_net($name) getName]
}

# Tile clock pins
# The tiles' registers lie a whole tile tree behind their pins, so each pin
# gets a buffer of its own where the trunk meets the centre channel, fed one
# stage early from the net that climbs the channel.
set registers {}
foreach term $sinks {
  if { ![[[$term getInst] getMaster] isBlock] } {
    lappend registers $term
    continue
  }
  lassign [$term getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach side { west east } {
    lassign [dict get $stages ${side}_top] top_x top_y
    set distance [expr { abs($x / double($dbu) - $top_x) + abs($y / double($dbu) - $top_y) }]
    if { $distance < $best_distance } {
      set best $side
      set best_distance $distance
    }
  }
  set index [llength [array names tile_net]]
  set tile_net($index) [trunk_buffer $block $branch_cell clk_tile_$index {*}[dict get $stages ${best}_top] \
                          $trunk_net(${best}_side) $dbu]
  $term disconnect
  $term connect $tile_net($index)
  puts [format "clock trunk: %s on the %s trunk, %.1f um away" [[$term getInst] getName] $best $best_distance]
}

# Clock gates at the centre of their registers
# The placer puts a gate beside the logic of its enable, up to 70 um from the
# registers that it clocks, and the tree behind it then grows a level or two
# deeper than its neighbours' (52 and 63 ps at FF behind the output buffer's
# and the result's gates, against 10 to 30 ps elsewhere). Each gate moves to
# the mean place of its registers, and the flow's legalization after the
# tree finds it a site.
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach term [$gated_net getITerms] {
    if { [$term isInputSignal] } {
      lassign [$term getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  if { $count } {
    set box [$inst getBBox]
    set x [expr { round($sum_x / $count - ([$box xMax] - [$box xMin]) / 2.0) }]
    set y [expr { round($sum_y / $count - ([$box yMax] - [$box yMin]) / 2.0) }]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    puts [format "clock trunk: %s moved %.1f um to the centre of %d registers" [$inst getName] \
            [expr { (abs($x - $old_x) + abs($y - $old_y)) / double($dbu) }] $count]
  }
}

# Each register and clock gate goes to the nearest tap
set counts [dict create]
foreach term $registers {
  set box [[$term getInst] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set best ""
  set best_distance inf
  dict for { name place } $taps {
    lassign $place tap_x tap_y
    set distance [expr { abs($x - $tap_x) + abs($y - $tap_y) }]
    if { $distance < $best_distance } {
      set best $name
      set best_distance $distance
    }
  }
  $term disconnect
  $term connect $tap_net($best)
  dict incr counts $best
}
dict for { name count } $counts {
  puts "clock trunk: tap $name drives $count sinks"
}

# Trees behind the clock gates come first, in a pass of their own, so that
# the taps' trees are balanced against their latency. Only listed nets get a
# tree, and the flow's own pass then builds the taps' and the APB clock's.
set gated_nets {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets {*}$::env(CTS_ARGS)
set tree_nets [concat [list [[[$block findBTerm apb_pclk] getNet] getName]] $tap_nets]
set ::env(CTS_ARGS) [concat [list -clk_nets $tree_nets] $::env(CTS_ARGS)]

# Trunk nets keep double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat [list $clock_net] [lmap stage [array names trunk_net] { set trunk_net($stage) }]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach name $tap_nets {
  assign_ndr -ndr clock_trunk -net $name
}
foreach index [array names tile_net] {
  assign_ndr -ndr clock_trunk -net [$tile_net($index) getName]
}
