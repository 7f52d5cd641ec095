# Abstract of the routed top, and the keep-out and supply straps that its LEF is cut to
read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set supply_layers $::env(HANDOFF_SUPPLY_LAYERS)
set shapes [open $::env(HANDOFF_SHAPES) w]

# Keep-out, as the floorplan obstructed it
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend keepout $layer $corners
  puts $shapes "keepout $layer [lmap value $corners { expr { double($value) / $dbu } }]"
}
if { ![dict size $keepout] } {
  error "abstract: the database holds no routing obstruction for the keep-out"
}

# The LEF leaves the keep-out open, so nothing of the top may lie in it
proc overlaps { boxes x0 y0 x1 y1 } {
  foreach box $boxes {
    lassign $box left bottom right top
    if { $x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom } {
      return 1
    }
  }
  return 0
}
set every_box [concat {*}[dict values $keepout]]
set faults {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [overlaps $every_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
    lappend faults "instance [$inst getName]"
  }
}

# Signal wiring stays off the supply layers and out of the keep-out
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  $iterator begin $wire
  while { [$iterator next $shape] } {
    set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if { [$shape isVia] } {
      if { [overlaps $every_box {*}$corners] } {
        lappend faults "via of [$net getName]"
      }
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if { $layer in $supply_layers } {
      lappend faults "wire of [$net getName] on $layer"
    } elseif { [dict exists $keepout $layer] && [overlaps [dict get $keepout $layer] {*}$corners] } {
      lappend faults "wire of [$net getName] on $layer"
    }
  }
}

# Supply straps on the layers where the cluster's grid lands, cut to the die
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] ni { POWER GROUND } } {
    if { [llength [$net getSWires]] } {
      lappend faults "special wiring of $name"
    }
    continue
  }
  if { [$block findBTerm $name] eq "NULL" } {
    error "abstract: supply net $name has no port"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [dict exists $keepout $layer] && [overlaps [dict get $keepout $layer] {*}$corners] } {
        lappend faults "$name on $layer"
      }
      if { [$box isVia] || $layer ni $supply_layers } {
        continue
      }
      set x0 [expr { max([$box xMin], [$die xMin]) / double($dbu) }]
      set y0 [expr { max([$box yMin], [$die yMin]) / double($dbu) }]
      set x1 [expr { min([$box xMax], [$die xMax]) / double($dbu) }]
      set y1 [expr { min([$box yMax], [$die yMax]) / double($dbu) }]
      puts $shapes "supply $name $layer $x0 $y0 $x1 $y1"
    }
  }
}
close $shapes

if { [llength $faults] } {
  puts "abstract: [llength $faults] shapes the LEF would misstate, first [lrange $faults 0 9]"
  error "abstract: the keep-out or the supply layers are not clear"
}
puts "abstract: keep-out on [dict keys $keepout] is clear, supply straps on $supply_layers"
