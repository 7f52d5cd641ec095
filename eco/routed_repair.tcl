# Timing repair of an ECO's new paths on the routed database
# Slack comes from the extraction of the routed layout. Every cell that the
# base layout has stays as it is and where it is; only new cells are
# resized, rebuilt or buffered, and the nets that change are routed again.
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_IN_DB)
source $::env(ECO_ROUTING_LAYERS)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set base [dict create]
set list [open $::env(ECO_BASE_LIST)]
while { [gets $list name] >= 0 } {
  dict set base $name 1
}
close $list

# spare groups stay where they were placed, and keep their dont_touch
set held {}
set spares {}
set open_nets [dict create]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend spares $inst
  } elseif { [dict exists $base [$inst getName]] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } elseif { ![string match *FILLER_* [$inst getName]] } {
    foreach term [$inst getITerms] {
      if { [$term getNet] ne "NULL" } {
        dict set open_nets [$term getNet] 1
      }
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

proc slack { delay } {
  format %.1f [expr { 1e12 * [sta::worst_slack_cmd $delay] }]
}
puts "eco repair: before, setup [slack max] ps, hold [slack min] ps"

set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
source [file join [file dirname [info script]] fill.tcl]
eco_fill_take_out $::env(ECO_FILL_LIST)
global_route -start_incremental

# The router also moves wires of nets that the ECO did not touch, and a
# longer detour can break a slew limit (release 1.2: apb_prdata[17], 33 fF
# against 16). Such nets take a new buffer; their drivers stay as they are.
foreach net $held_nets {
  if { [$net getSigType] ne "CLOCK" } {
    $net setDoNotTouch 0
  }
}
repair_design
foreach net $held_nets {
  $net setDoNotTouch 1
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# fillers give way to the new cells, which are legalized around the rest,
# with no new cell within 6 um of the keep-out, as in the patch
source $::env(SRU_OUTLINE_TCL)
lassign $sru_keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set dbu [$block getDbUnitsPerMicron]
set margin 6.0
set band [odb::dbBlockage_create $block \
  [expr { int(($keepout_x0 - $margin) * $dbu) }] [expr { int(($keepout_y0 - $margin) * $dbu) }] \
  [expr { int(($keepout_x1 + $margin) * $dbu) }] [expr { int(($keepout_y1 + $margin) * $dbu) }]]
detailed_placement
odb::dbBlockage_destroy $band
foreach inst $held {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $spares {
  $inst setPlacementStatus PLACED
}

# cells added, resized or moved by legalization: their nets are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] \
       || [dict get $places $name] ne [$inst getLocation] } {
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
  -output_drc $::env(ECO_DRC_REPORT)
lassign [eco_fill_put_back $::env(ECO_FILL_LIST) $::env(ECO_FILL_CELLS)] kept dropped added
puts "eco repair: $kept fill cells back in place, $dropped under new cells, $added new ones in the gaps"
puts "eco repair: [llength $changed] cells added, resized or moved, [llength $nets] nets routed again"
write_db $::env(ECO_OUT_DB)
