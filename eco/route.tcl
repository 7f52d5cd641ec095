# Routing after an ECO: nets that lost their wires, or never had any, are
# routed; sound wires stay where they are.
read_db $::env(ECO_IN_DB)
source $::env(ECO_ROUTING_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]

global_route -congestion_iterations 200
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT)
puts "eco route: [check_wiring] wiring faults, [check_antennas] antenna violations"

# Fill: the base's own cells go back where no new cell stands, and the gaps
# left get new ones
foreach inst [$block getInsts] {
  if { [string match FILLER_* [$inst getName]] } {
    odb::dbInst_destroy $inst
  }
}
set taken {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  lappend taken [list [$box yMin] [$box xMin] [$box xMax]]
}
set rows [dict create]
foreach item $taken {
  dict lappend rows [lindex $item 0] [lrange $item 1 2]
}

set kept 0
set dropped 0
set list [open $::env(ECO_FILL_LIST)]
while { [gets $list line] >= 0 } {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set x_end [expr { $x + [$master getWidth] }]
  set covered 0
  if { [dict exists $rows $y] } {
    foreach span [dict get $rows $y] {
      if { [lindex $span 0] < $x_end && [lindex $span 1] > $x } {
        set covered 1
        break
      }
    }
  }
  if { $covered } {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
close $list
filler_placement -prefix ECO_FILLER_ $::env(ECO_FILL_CELLS)
set added 0
foreach inst [$block getInsts] {
  if { [string match ECO_FILLER_* [$inst getName]] } {
    incr added
  }
}
puts "eco route: $kept fill cells back in place, $dropped under new cells, $added new ones in the gaps"

global_connect
write_db $::env(ECO_OUT_DB)
