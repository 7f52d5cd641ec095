# Fill around an ECO. Fill cells come out before new cells are legalized,
# and afterwards each goes back to its own place unless a new cell stands
# there; the gaps that are left get new fill cells.

proc eco_fill_take_out { list_file } {
  set block [ord::get_db_block]
  set count 0
  set list [open $list_file w]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" || [string match *FILLER_* [$inst getName]] } {
      puts $list [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      incr count
    }
  }
  close $list
  return $count
}

proc eco_fill_put_back { list_file fill_cells } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set kept 0
  set dropped 0
  set list [open $list_file]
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
  set before [llength [$block getInsts]]
  filler_placement -prefix ECO_FILLER_ $fill_cells
  set added [expr { [llength [$block getInsts]] - $before }]
  global_connect
  return [list $kept $dropped $added]
}
