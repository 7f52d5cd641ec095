# Wires of a routed database around an ECO

# Segments of a net's wire: {layer x_min y_min x_max y_max} each, vias left out
proc eco_wire_boxes { net } {
  set boxes {}
  if { [$net getWire] eq "NULL" } {
    return $boxes
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } {
    if { ![$shape isVia] } {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  return $boxes
}

# Other signal nets with a segment closer to one of the given nets than that
# net's rule allows on the layer (rules: a dict of net and rule name). A net
# that keeps its wire under a wider rule gets that spacing once these lose
# their wires and are routed again.
proc eco_neighbour_nets { rules } {
  set block [ord::get_db_block]
  set reach [dict create]
  dict for { net rule_name } $rules {
    set rule [$block findNonDefaultRule $rule_name]
    set spacing [dict create]
    foreach layer_rule [$rule getLayerRules] {
      dict set spacing [[$layer_rule getLayer] getName] [$layer_rule getSpacing]
    }
    foreach box [eco_wire_boxes $net] {
      lassign $box layer x_min y_min x_max y_max
      if { ![dict exists $spacing $layer] } {
        continue
      }
      set gap [dict get $spacing $layer]
      dict lappend reach $layer [list [expr { $x_min - $gap }] [expr { $y_min - $gap }] \
                                      [expr { $x_max + $gap }] [expr { $y_max + $gap }]]
    }
  }

  # Bounding box of each layer's reach, to skip most segments at once
  set bounds [dict create]
  dict for { layer boxes } $reach {
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    dict set bounds $layer [list $x_min $y_min $x_max $y_max]
  }

  set neighbours {}
  foreach net [$block getNets] {
    if { [dict exists $rules $net] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach box [eco_wire_boxes $net] {
      lassign $box layer x_min y_min x_max y_max
      if { ![dict exists $bounds $layer] } {
        continue
      }
      lassign [dict get $bounds $layer] left bottom right top
      if { $x_max <= $left || $x_min >= $right || $y_max <= $bottom || $y_min >= $top } {
        continue
      }
      set close 0
      foreach area [dict get $reach $layer] {
        lassign $area left bottom right top
        if { $x_max > $left && $x_min < $right && $y_max > $bottom && $y_min < $top } {
          set close 1
          break
        }
      }
      if { $close } {
        lappend neighbours $net
        break
      }
    }
  }
  return $neighbours
}

# Wire length of every routed net, by name
proc eco_wire_lengths { } {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] ne "NULL" } {
      dict set lengths [$net getName] [[$net getWire] getLength]
    }
  }
  return $lengths
}

# Nets outside the given ones whose wire length differs from before
proc eco_moved_nets { lengths changed } {
  set skip [dict create]
  foreach net $changed {
    dict set skip [$net getName] 1
  }
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if { [dict exists $skip $name] || [$net getWire] eq "NULL" || ![dict exists $lengths $name] } {
      continue
    }
    if { [[$net getWire] getLength] != [dict get $lengths $name] } {
      incr moved
    }
  }
  return $moved
}

# Stops unless every given net is routed and the router left no marker
proc eco_route_check { nets report } {
  set unrouted {}
  foreach net $nets {
    if { [$net getWire] eq "NULL" } {
      lappend unrouted [$net getName]
    }
  }
  if { [llength $unrouted] } {
    error "not routed: $unrouted"
  }
  set markers 0
  if { [file exists $report] } {
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  if { $markers } {
    error "$markers route violations left, see $report"
  }
  return $markers
}
