# Crosstalk repair of the routed top: larger drivers in place on the paths
# that the bound fails, and delay on the input ports whose hold it fails
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_IN_DB)
source $::env(ECO_ROUTING_LAYERS)
source $::env(SRU_LAYOUT_SETTINGS)
source [file join [file dirname [info script]] fill.tcl]
source [file join [file dirname [info script]] wires.tcl]
set block [ord::get_db_block]
set lengths [eco_wire_lengths]

# Bound on this layout
# The layout is extracted as the sign-off extracts it, and the timer reads
# the extraction late with every coupling doubled and early with none, as
# make crosstalk does.
set root [file normalize [file join [file dirname [info script]] ..]]
set def [file rootname $::env(ECO_OUT_DB)]_start.def
set spef [file rootname $::env(ECO_OUT_DB)]_start.spef
write_def $def
exec env EXTRACT_LEFS=$::env(ECO_LEFS) EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -threads [ord::thread_count] -exit $root/flow/extract.tcl >@ stdout 2>@ stderr
read_spef -max -coupling_reduction_factor 2 $spef
read_spef -min -coupling_reduction_factor 0 $spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

proc ps { seconds } {
  format %.2f [expr { 1e12 * $seconds }]
}
set setup_start [sta::worst_slack_cmd max]
set hold_start [sta::worst_slack_cmd min]
puts "crosstalk top: bound at the start, setup [ps $setup_start] ps, hold [ps $hold_start] ps"

eco_fill_take_out $::env(ECO_FILL_LIST)
global_route -start_incremental
set repairs [open $::env(ECO_REPAIR_LIST) w]

# Room beside each cell
# Fill is out, so a cell may grow to the right up to its neighbour, a
# blockage or the end of its row. Its origin stays, so nothing moves.
set obstacles [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set obstacles [$box yMin] [list [list [$box xMax] [expr { [$box xMax] + 1 }]]]
  set row_height [$box dy]
}
proc add_obstacle { x_min y_min x_max y_max } {
  global obstacles row_height
  if { $y_max - $y_min == $row_height && [dict exists $obstacles $y_min] } {
    dict lappend obstacles $y_min [list $x_min $x_max]
    return
  }
  dict for { y spans } $obstacles {
    if { $y >= $y_min && $y < $y_max } {
      dict lappend obstacles $y [list $x_min $x_max]
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc room_right { inst } {
  global obstacles
  set box [$inst getBBox]
  set room 1e12
  foreach span [dict get $obstacles [$box yMin]] {
    if { [lindex $span 0] >= [$box xMax] } {
      set room [expr { min($room, [lindex $span 0] - [$box xMax]) }]
    }
  }
  return $room
}

# Larger drivers
# Each round takes the worst endpoint that the bound fails, tries every cell
# of its data path in each drive and Vt of its own family, and keeps the one
# change that gains that endpoint most. An endpoint that no change helps is
# passed over. Registers, clock cells and the tiles stay as they are, SLVT
# stays within the specification's quarter of the cells, and no change may
# lower the worst setup slack, or take the worst hold slack below the lower
# of zero and its value before.
set db [ord::get_db]
set families [dict create]
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  if { [regexp {^(.+?)x(\d+f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive vt] && [$db findMaster $name] ne "NULL" } {
    dict lappend families $base $name
  }
}
dict for { base names } $families {
  dict set families $base [lsort -unique $names]
}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" } {
    incr cells
    if { [string match *_SL [[$inst getMaster] getName]] } {
      incr slvt
    }
  }
}

proc data_cells { path_end } {
  global block
  set found {}
  set launched 0
  foreach pin [lreverse [[$path_end path] pins]] {
    if { ![$pin is_driver] || [$pin is_top_level_port] } {
      continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    if { $inst eq "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    if { [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]] } {
      set launched 1
      continue
    }
    set net [[$inst findITerm [get_name [$pin port]]] getNet]
    if { $launched && ![$inst isDoNotTouch] && $net ne "NULL" && [$net getSigType] ne "CLOCK" } {
      lappend found $inst
    }
  }
  return $found
}

proc endpoint_slack { pin } {
  [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0] slack
}

set resized [dict create]
set skipped {}
set rounds 0
while { $rounds < $::env(ECO_SIZING_ROUNDS) } {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
    if { [get_full_name [$path_end endpoint]] ni $skipped } {
      set worst $path_end
      break
    }
  }
  if { $worst eq "" } {
    break
  }
  incr rounds
  set endpoint [get_full_name [$worst endpoint]]
  set pin [$worst endpoint]
  set before [endpoint_slack $pin]
  set worst_before [sta::worst_slack_cmd max]
  set hold_before [sta::worst_slack_cmd min]
  set best ""
  set best_gain 0.3e-12
  foreach inst [data_cells $worst] {
    set name [$inst getName]
    set master [$inst getMaster]
    if { ![regexp {^(.+?)x(\d+f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base] } {
      continue
    }
    foreach candidate [dict get $families $base] {
      set other [$db findMaster $candidate]
      if { $candidate eq [$master getName] || [$other getWidth] - [$master getWidth] > [room_right $inst] } {
        continue
      }
      if { [string match *_SL $candidate] && ![string match *_SL [$master getName]] && $slvt + 1 > 0.25 * $cells } {
        continue
      }
      replace_cell $name $candidate
      set gain [expr { [endpoint_slack $pin] - $before }]
      set others [sta::worst_slack_cmd max]
      set hold [sta::worst_slack_cmd min]
      replace_cell $name [$master getName]
      if { $gain > $best_gain && $others >= $worst_before && $hold >= min($hold_before, 0) } {
        set best [list $inst $candidate]
        set best_gain $gain
      }
    }
  }
  if { $best eq "" } {
    lappend skipped $endpoint
    continue
  }
  lassign $best inst candidate
  set old [[$inst getMaster] getName]
  set growth [expr { [[$db findMaster $candidate] getWidth] - [[$inst getMaster] getWidth] }]
  replace_cell [$inst getName] $candidate
  if { [string match *_SL $candidate] && ![string match *_SL $old] } {
    incr slvt
  }
  if { $growth > 0 } {
    set box [$inst getBBox]
    add_obstacle [expr { [$box xMax] - $growth }] [$box yMin] [$box xMax] [$box yMax]
  }
  if { ![dict exists $resized $inst] } {
    dict set resized $inst $old
  }
  puts $repairs [format "resize %-36s %-24s %-24s %+7.2f ps  worst %s" [$inst getName] $old $candidate \
    [ps $best_gain] $endpoint]
}
puts "crosstalk top: after $rounds rounds of sizing, setup [ps [sta::worst_slack_cmd max]] ps,\
  hold [ps [sta::worst_slack_cmd min]] ps, [dict size $resized] cells resized"

# Delay on input ports
# Their input delay counts from a register's clock, which shares no clock
# cell with the capture register, so the bound's whole early and late shift
# falls on hold. Each listed port gets its count of delay cells in a chain
# in front of its load. The counts come from the flat bound at FF, which a
# session of the top alone can't give: the tiles' registers move the mean
# clock arrival that the port delays count from.
proc port_slack { port delay } {
  [lindex [find_timing_paths -from $port -path_delay $delay -group_path_count 1] 0] slack
}

set added {}
set list [open $::env(ECO_HOLD_DELAYS)]
while { [gets $list line] >= 0 } {
  if { [string trim $line] eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign $line port_name count cell
  set port [get_ports $port_name]
  if { [llength $port] != 1 } {
    error "crosstalk top: no port $port_name"
  }
  set hold_before [ps [port_slack $port min]]
  set setup_before [ps [port_slack $port max]]
  for { set index 0 } { $index < $count } { incr index } {
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    set load [$block findInst [get_full_name [[lindex $loads 0] instance]]]
    set location [lmap value [$load getLocation] { expr { $value / 1000.0 } }]
    set name [string map { [ _ ] "" } crosstalk_hold_${port_name}_$index]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net]
    lappend added [$block findInst [get_full_name $buffer]]
  }
  puts $repairs [format "delay  %-36s %d x %-20s SS hold %s to %s ps, setup %s to %s ps" $port_name $count $cell \
    $hold_before [ps [port_slack $port min]] $setup_before [ps [port_slack $port max]]]
}
close $list
puts "crosstalk top: [llength $added] delay cells added, setup [ps [sta::worst_slack_cmd max]] ps,\
  hold [ps [sta::worst_slack_cmd min]] ps"

# Only the new cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if { $inst ni $added && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of every new or resized cell are routed again. A cell that only
# changed its Vt keeps its wires, since the Vt twins have the same pins.
set moved_pins $added
dict for { inst old } $resized {
  regexp {^(.+)_ASAP7_75t_} $old -> old_size
  regexp {^(.+)_ASAP7_75t_} [[$inst getMaster] getName] -> new_size
  if { $old_size ne $new_size } {
    lappend moved_pins $inst
  }
}
set nets {}
foreach inst $moved_pins {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets } {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT)
set markers [eco_route_check $nets $::env(ECO_DRC_REPORT)]

lassign [eco_fill_put_back $::env(ECO_FILL_LIST) $::env(ECO_FILL_CELLS)] kept dropped added_fill
puts "crosstalk top: $kept fill cells back in place, $dropped under new or larger cells, $added_fill new ones in the gaps"

# Legal placement and no antenna violations
check_placement
set antennas [check_antennas]
if { $antennas } {
  error "crosstalk top: $antennas antenna violations"
}

puts $repairs ""
foreach net $nets {
  set name [$net getName]
  set before [expr { [dict exists $lengths $name] ? [dict get $lengths $name] / 1000.0 : 0 }]
  puts $repairs [format "route  %-36s %9.2f to %9.2f um" $name $before [expr { [[$net getWire] getLength] / 1000.0 }]]
}
close $repairs
set moved [eco_moved_nets $lengths $nets]
puts "crosstalk top: [dict size $resized] cells resized, [llength $added] cells added, [llength $nets] nets routed again,\
  $moved other nets with changed wire length, $markers route violations, $antennas antenna violations"
write_db $::env(ECO_OUT_DB)
