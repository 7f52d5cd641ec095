# Spare cell groups for metal-only fixes, shared by both levels

# Cells of one group, as kind, cell and count. The gates are LVT, as most
# cells of the accumulate loops are, because a metal-only fix cannot change
# a cell's Vt. The flops, the clock gate and the ties are RVT, as most of
# the design's own are.
set spare_mix {
  flop  SDFHx1_ASAP7_75t_R  4
  gate  ICGx1_ASAP7_75t_R   1
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   2
  nand  NAND2x1_ASAP7_75t_L 2
  nor   NOR2x1_ASAP7_75t_L  2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor   XOR2x1_ASAP7_75t_L  2
  ao22  AO22x1_ASAP7_75t_L  2
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# The level's script sets spare_label, which starts every line printed here
proc spare_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "$::spare_label: no cell $name"
  }
  return $master
}

proc spare_cell { name master_name x y } {
  set block [ord::get_db_block]
  if { [$block findInst $name] ne "NULL" } {
    error "$::spare_label: $name is already in the layout"
  }
  set inst [odb::dbInst_create $block [spare_master $master_name] $name]
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc spare_connect { inst pin net } {
  set term [$inst findITerm $pin]
  if { $term eq "NULL" } {
    error "$::spare_label: [$inst getName] has no pin $pin"
  }
  $term connect $net
}

# One group at (x, y) in database units, named spare_INDEX_*. Every input
# is tied and every output left open. The clock gate is held open (ENA on
# the tie-high cell, SE low) so that its flops are clocked and timed; its
# CLK is joined to the tree later. The flops take D, SI and SE from one
# tie-low cell and the gates from another, which keeps each tie net short.
proc spare_group { index x y } {
  set block [ord::get_db_block]
  set prefix [format spare_%02d $index]
  set cells {}

  set flop_low [spare_cell ${prefix}_tie_low_0 $::spare_tie_low $x $y]
  set gate_low [spare_cell ${prefix}_tie_low_1 $::spare_tie_low $x $y]
  set high [spare_cell ${prefix}_tie_high $::spare_tie_high $x $y]
  lappend cells $flop_low $gate_low $high
  set flop_low_net [odb::dbNet_create $block ${prefix}_low_0]
  set gate_low_net [odb::dbNet_create $block ${prefix}_low_1]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  set clock_net [odb::dbNet_create $block ${prefix}_clock]
  spare_connect $flop_low L $flop_low_net
  spare_connect $gate_low L $gate_low_net
  spare_connect $high H $high_net

  set clock_gate ""
  foreach { kind master_name count } $::spare_mix {
    for { set number 0 } { $number < $count } { incr number } {
      set inst [spare_cell ${prefix}_${kind}_$number $master_name $x $y]
      lappend cells $inst
      switch $kind {
        flop {
          foreach pin { D SI SE } {
            spare_connect $inst $pin $flop_low_net
          }
          spare_connect $inst CLK $clock_net
        }
        gate {
          spare_connect $inst ENA $high_net
          spare_connect $inst SE $flop_low_net
          spare_connect $inst GCLK $clock_net
          set clock_gate $inst
        }
        default {
          foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" } {
              $term connect $gate_low_net
            }
          }
        }
      }
    }
  }
  return [list $cells $clock_gate]
}

proc spare_centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

proc spare_distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc spare_is_register { inst } {
  regexp {^(SDFH|DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]
}

# Place search
proc spare_nearest { point candidates } {
  lassign $point x y
  set best ""
  set best_gap Inf
  foreach candidate $candidates {
    lassign $candidate cx cy
    set gap [expr { abs($x - $cx) + abs($y - $cy) }]
    if { $gap < $best_gap } {
      set best $candidate
      set best_gap $gap
    }
  }
  return $best
}

proc spare_gaps { points places } {
  set gaps {}
  foreach point $points {
    lassign $point x y
    set gap Inf
    foreach place $places {
      lassign $place px py
      set gap [expr { min($gap, abs($x - $px) + abs($y - $py)) }]
    }
    lappend gaps $gap
  }
  return $gaps
}

proc spare_worst { points gaps } {
  set worst 0
  set worst_gap -1
  set index 0
  foreach gap $gaps {
    if { $gap > $worst_gap } {
      set worst $index
      set worst_gap $gap
    }
    incr index
  }
  list [lindex $points $worst] $worst_gap
}

proc spare_add { points allowed fallback places gaps radius } {
  lassign [spare_worst $points $gaps] worst worst_gap
  set place [spare_nearest $worst $allowed]
  if { [spare_distance $worst $place] > $radius && [llength $fallback] } {
    set place [spare_nearest $worst $fallback]
  }
  if { $place in $places } {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    error [format "$::spare_label: the register at (%.1f, %.1f) um is %.1f um from every place that a group may have" \
      [expr { [lindex $worst 0] / $dbu }] [expr { [lindex $worst 1] / $dbu }] [expr { $worst_gap / $dbu }]]
  }
  lassign $place px py
  set next {}
  foreach point $points gap $gaps {
    lassign $point x y
    lappend next [expr { min($gap, abs($x - $px) + abs($y - $py)) }]
  }
  list [concat $places [list $place]] $next
}

# Rounds in which each place moves to the centre of its points' smallest
# enclosing diamond; returns the best places seen and their largest gap
proc spare_refine { points allowed fallback places } {
  set best $places
  set best_gap [tcl::mathfunc::max {*}[spare_gaps $points $places]]
  for { set round 0 } { $round < 6 } { incr round } {
    set members [dict create]
    foreach point $points {
      dict lappend members [spare_nearest $point $places] $point
    }
    set moved {}
    foreach place $places {
      if { ![dict exists $members $place] } {
        lappend moved $place
        continue
      }
      lassign {Inf -Inf Inf -Inf} sum_low sum_high difference_low difference_high
      foreach point [dict get $members $place] {
        lassign $point x y
        set sum_low [expr { min($sum_low, $x + $y) }]
        set sum_high [expr { max($sum_high, $x + $y) }]
        set difference_low [expr { min($difference_low, $x - $y) }]
        set difference_high [expr { max($difference_high, $x - $y) }]
      }
      set sum [expr { ($sum_low + $sum_high) / 2.0 }]
      set difference [expr { ($difference_low + $difference_high) / 2.0 }]
      set centre [list [expr { ($sum + $difference) / 2.0 }] [expr { ($sum - $difference) / 2.0 }]]
      set next [spare_nearest $centre [expr { $place in $fallback ? $fallback : $allowed }]]
      if { $next in $moved } {
        set next $place
      }
      lappend moved $next
    }
    set places $moved
    set gap [tcl::mathfunc::max {*}[spare_gaps $points $places]]
    if { $gap < $best_gap } {
      set best $places
      set best_gap $gap
    }
  }
  list $best $best_gap
}

# Places for the groups, chosen among the allowed points (registers' own
# places) so that no point lies further than the radius (Manhattan,
# database units) from one. A place is added at the point furthest from all
# until every point is covered, from the fallback points only where no
# allowed one is near enough. Then places are dropped one at a time while
# the others, moved to the centres of their points, still cover every
# point, and more are added at the furthest points up to the least count.
proc spare_places { points allowed fallback radius least } {
  set places {}
  set gaps [lrepeat [llength $points] Inf]
  while { [tcl::mathfunc::max {*}$gaps] > $radius } {
    lassign [spare_add $points $allowed $fallback $places $gaps $radius] places gaps
  }
  set places [lindex [spare_refine $points $allowed $fallback $places] 0]

  set fewer_found 1
  while { $fewer_found && [llength $places] > 1 } {
    set fewer_found 0
    foreach place $places {
      set fewer [lsearch -all -inline -not -exact $places $place]
      lassign [spare_refine $points $allowed $fallback $fewer] fewer gap
      if { $gap <= $radius } {
        set places $fewer
        set fewer_found 1
        break
      }
    }
  }

  set gaps [spare_gaps $points $places]
  while { [llength $places] < $least } {
    lassign [spare_add $points $allowed $fallback $places $gaps $radius] places gaps
  }
  return $places
}

# Leaves of the tree: nets that a buffer of the tree drives, that clock
# registers, and that come from the clock port through buffers, inverters
# and clock gates. A group's clock gate hangs on the leaf nearest to it,
# which may lie behind a functional gate: its flops then share the clock of
# the registers round them, which are also those that a fix near them is
# likely to change. A gate's own output, with no tree below it, is no leaf.
proc spare_from_port { net port } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return [expr { [[lindex [$net getBTerms] 0] getName] eq $port }]
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" } {
      return 0
    }
    set cell [[$driver getMaster] getName]
    if { [string match ICG* $cell] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $cell] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return 0
    }
    if { $net eq "NULL" } {
      return 0
    }
  }
  return 0
}

proc spare_leaves { port } {
  set block [ord::get_db_block]
  set leaves [dict create]
  set checked [dict create]
  foreach inst [$block getInsts] {
    if { ![spare_is_register $inst] || [string match spare_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net eq "NULL" || [dict exists $checked $net] } {
      continue
    }
    dict set checked $net 1
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [[$term getInst] getMaster]
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [$driver getName]] } {
      continue
    }
    if { [spare_from_port $net $port] } {
      set pins {}
      foreach term [$net getITerms] {
        lappend pins [spare_centre [$term getInst]]
      }
      dict set leaves $net $pins
    }
  }
  if { ![dict size $leaves] } {
    error "$::spare_label: no leaf of the tree comes from the port $port"
  }
  return $leaves
}

# The leaf with a pin nearest to the clock gate; returns the net and the gap
proc spare_nearest_leaf { leaves clock_gate } {
  set here [spare_centre $clock_gate]
  set best ""
  set best_gap 1e30
  dict for { net pins } $leaves {
    foreach pin $pins {
      set gap [spare_distance $here $pin]
      if { $gap < $best_gap } {
        set best $net
        set best_gap $gap
      }
    }
  }
  list $best $best_gap
}

# Legalization of the new cells alone: every other placed cell is locked,
# and afterwards checked to stand where it stood
proc spare_legalize { new_cells } {
  set block [ord::get_db_block]
  set is_new [dict create]
  foreach inst $new_cells {
    dict set is_new $inst 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if { ![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held [list $inst [$inst getLocation] [$inst getOrient]]
    }
  }
  set before [dict create]
  foreach inst $new_cells {
    dict set before $inst [spare_centre $inst]
  }
  detailed_placement
  set moved 0
  foreach item $held {
    lassign $item inst location orient
    if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
      incr moved
    }
    $inst setPlacementStatus PLACED
  }
  if { $moved } {
    error "$::spare_label: legalization moved $moved cells that were there"
  }
  set farthest 0
  foreach inst $new_cells {
    set farthest [expr { max($farthest, [spare_distance [dict get $before $inst] [spare_centre $inst]]) }]
  }
  return $farthest
}

# Count of the level's own placed cells, taps, fill and macros aside
proc spare_placed_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      continue
    }
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    incr count
  }
  return $count
}

# Least count of groups that gives spares of 1% of the placed cells
proc spare_least_groups { placed } {
  set group_size 3
  foreach { kind master_name count } $::spare_mix {
    incr group_size $count
  }
  expr { int(ceil(0.01 * $placed / $group_size)) }
}

# Every group, legalized around the cells that were there, its clock gate on
# the nearest leaf of the tree from the port, and held by dont_touch. A fix
# must clear dont_touch on the cells that it uses before it can connect
# them (ODB-0369). Returns the new cells.
proc spare_build { places port } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set new_cells {}
  set clock_gates {}
  set index 0
  foreach place $places {
    lassign [spare_group $index {*}$place] cells clock_gate
    lappend new_cells {*}$cells
    lappend clock_gates $clock_gate
    incr index
  }

  set farthest [spare_legalize $new_cells]
  puts [format "$::spare_label: legalized, the farthest new cell moved %.1f um" [expr { double($farthest) / $dbu }]]

  set leaves [spare_leaves $port]
  foreach clock_gate $clock_gates {
    lassign [spare_nearest_leaf $leaves $clock_gate] net gap
    spare_connect $clock_gate CLK $net
    puts [format "$::spare_label: %s on %s, %.1f um from its nearest pin" [$clock_gate getName] [$net getName] \
      [expr { double($gap) / $dbu }]]
  }

  foreach inst $new_cells {
    $inst setDoNotTouch 1
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net ne "NULL" && [string match spare_* [$net getName]] } {
        $net setDoNotTouch 1
      }
    }
  }
  global_connect
  return $new_cells
}
