# Repair of the routed top against the crosstalk bound, release 1.4
# The layout is extracted as the sign-off extracts it, and the timer reads
# the extraction late with every coupling doubled and early with none, as
# the crosstalk bound does, in the functional mode. Setup and hold are
# repaired on that reading with the flow's own list of cells left out. Only
# the cells that the repair adds or changes are legalized, and the nets on
# their pins are routed again.
define_corners slow fast
foreach library $::env(BOUND_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(BOUND_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(BOUND_IN_DB)
source $::env(BOUND_ROUTING_LAYERS)
source $::env(BOUND_LAYER_RC)
source $::env(BOUND_REPAIR_OPTIONS)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. port_modes.tcl]
read_port_modes $::env(BOUND_SDC) $::env(BOUND_SLOW_LIBS) $::env(BOUND_FAST_LIBS)
source $::env(BOUND_LAYER_RC)
set_operating_conditions -analysis_type on_chip_variation
set block [ord::get_db_block]
set root [file normalize [file join [file dirname [info script]] .. ..]]

proc slack_ps { delay } {
  format %.1f [expr { 1e12 * [sta::worst_slack_cmd $delay] }]
}

proc read_bound { name } {
  set def [file rootname $::env(BOUND_OUT_DB)]_$name.def
  set spef [file rootname $::env(BOUND_OUT_DB)]_$name.spef
  write_def $def
  exec env EXTRACT_LEFS=$::env(BOUND_LEFS) EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -threads [ord::thread_count] -exit $::root/flow/extract.tcl >@ stdout 2>@ stderr
  read_spef -max -coupling_reduction_factor 2 $spef
  read_spef -min -coupling_reduction_factor 0 $spef
  return $spef
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# Legalizes the cells that a repair added or changed, every other cell held,
# and routes the nets on their pins again. Returns the count of cells added,
# of hold cells among them, of cells changed and of nets routed.
proc route_changes { before } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set added 0
  set hold_added 0
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      incr added
      if { [regexp {^hold\d+$} $name] } {
        incr hold_added
      }
      lappend changed $inst
    } elseif { [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
      lappend changed $inst
    }
  }
  set nets {}
  foreach inst $changed {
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
    -output_drc $::env(BOUND_DRC_REPORT) -droute_end_iter 64 -verbose 1
  set markers 0
  if { [file exists $::env(BOUND_DRC_REPORT)] } {
    set report [open $::env(BOUND_DRC_REPORT)]
    set markers [regexp -all -line {violation type} [read $report]]
    close $report
  }
  if { $markers > 0 } {
    error "route bound: $markers route markers left, see $::env(BOUND_DRC_REPORT)"
  }
  list $added $hold_added [expr { [llength $changed] - $added }] [llength $nets]
}

# Tile edges
# With the tiles as views, this session reads hold across a tile's edge up
# to 7.0 ps kinder than the flat bound, and every other path alike. The
# registers that tile outputs reach, and the tiles' clock pins, at which
# their input checks are timed, take that much more hold uncertainty here.
set edge_pins [get_pins -of_objects [get_cells -filter "ref_name == sru_tile" *] -filter "name == clk"]
foreach endpoint [get_fanout -from [get_pins -of_objects [get_cells -filter "ref_name == sru_tile" *] \
                    -filter "direction == output"] -endpoints_only] {
  set inst [$endpoint instance]
  if { $inst ne "NULL" && ![get_property $inst is_macro] } {
    lappend edge_pins {*}[get_pins -quiet -of_objects $inst -filter "is_clock"]
  }
}
set edge_pins [get_pins [lsort -unique [lmap pin $edge_pins { get_full_name $pin }]]]
proc set_edge_uncertainty { pins extra } {
  foreach mode {shared port_slow port_fast} {
    set_mode $mode
    if { $extra > 0 } {
      set_clock_uncertainty -hold [expr { 8 + $extra }] $pins
    } else {
      unset_clock_uncertainty -hold $pins
    }
  }
}
set_edge_uncertainty $edge_pins $::env(BOUND_TILE_HOLD_MARGIN)
puts "route bound: [llength $edge_pins] clock pins across the tiles' edges with $::env(BOUND_TILE_HOLD_MARGIN) ps more hold"

# Rounds against the bound
# Each round repairs the ends that miss the bound or its margin, and only
# those, on the extraction of the round before.
proc bound_rounds { first last } {
  for { set round $first } { $round <= $last } { incr round } {
    read_bound round$round
    if { $round == 1 } {
      check_port_reference bound $::env(BOUND_PORT_TOLERANCE)
    }
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts "route bound: round $round, bound setup [slack_ps max] ps, hold [slack_ps min] ps"
    if { $setup >= 0 && $hold >= 0 } {
      return 1
    }
    set before [cell_state]
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(BOUND_SETUP_MARGIN) {*}$::sru_bound_setup_options -verbose
    repair_timing -hold -hold_margin $::env(BOUND_HOLD_MARGIN) {*}$::sru_bound_hold_options -verbose
    puts "route bound: round $round, on the old wires, bound setup [slack_ps max] ps, hold [slack_ps min] ps"
    lassign [route_changes $before] added hold_added changed nets
    incr ::hold_cells $hold_added
    puts "route bound: round $round, $added cells added ($hold_added for hold), $changed resized or moved,\
      $nets nets routed again"
  }
  return 0
}
set ::hold_cells 0
bound_rounds 1 $::env(BOUND_ROUNDS)

set_edge_uncertainty $edge_pins 0

# Slew and hold on the plain extraction
# Slew keeps 10% of the cells' 320 ps limit in hand, as on the global
# routes, and hold the margin of the flow's own repair.
set spef [read_bound plain]
read_spef $spef
check_port_reference routed $::env(BOUND_PORT_TOLERANCE)
puts "route bound: plain setup [slack_ps max] ps, hold [slack_ps min] ps"
foreach mode {shared port_slow port_fast} {
  set_mode $mode
  set_max_transition 288 [current_design]
}
set before [cell_state]
global_route -start_incremental
repair_design
if { [sta::worst_slack_cmd min] < 1e-12 * $::env(BOUND_PLAIN_HOLD_MARGIN) } {
  repair_timing -hold -hold_margin $::env(BOUND_PLAIN_HOLD_MARGIN) {*}$::sru_bound_hold_options -verbose
}
lassign [route_changes $before] added hold_added changed nets
incr ::hold_cells $hold_added
puts "route bound: plain slew and hold, $added cells added ($hold_added for hold), $changed resized or moved,\
  $nets nets routed again"

# Rounds after the plain step
# The plain step's reroutes can move the bound again, so the bound is read
# once more and repaired as before where it fails.
set_edge_uncertainty $edge_pins $::env(BOUND_TILE_HOLD_MARGIN)
set last [expr { $::env(BOUND_ROUNDS) + $::env(BOUND_FINAL_ROUNDS) }]
bound_rounds [expr { $::env(BOUND_ROUNDS) + 1 }] $last
set_edge_uncertainty $edge_pins 0

# Both readings of the result
set spef [read_bound end]
puts "route bound: routed, bound setup [slack_ps max] ps, hold [slack_ps min] ps"
read_spef $spef
puts "route bound: routed, plain setup [slack_ps max] ps, hold [slack_ps min] ps"
puts "route bound: $::hold_cells hold cells added after routing"

# Pin shapes of release 1.1
# Release 1.1's pin placer drew some pins one nm narrower than a pin placed
# at the same spot now, so every signal pin takes its shape from release
# 1.1's layout.
set reshaped 0
set shapes [open $::env(BOUND_PIN_SHAPES)]
while { [gets $shapes line] >= 0 } {
  lassign $line name layer_name x0 y0 x1 y1
  set port [$block findBTerm $name]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if { $port eq "NULL" || $layer eq "NULL" || [llength [$port getBPins]] != 1 } {
    error "route bound: no single pin $name on $layer_name"
  }
  set pin [lindex [$port getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  if { [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $layer_name $x0 $y0 $x1 $y1] } {
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    $pin setPlacementStatus $status
    incr reshaped
  }
}
close $shapes
puts "route bound: $reshaped pins reshaped to release 1.1's"

# The placement regions end here, so that the final layout carries none
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
write_db $::env(BOUND_OUT_DB)
