# Supply pins and macros of a stage
set block [ord::get_db_block]

# Supply pins
# Cells that repair added since the grid was built are joined first.
global_connect
set open {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if { [$term getSigType] in { POWER GROUND } && [$term getNet] eq "NULL" } {
      lappend open "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
if { [llength $open] } {
  error "check layout: [llength $open] supply pins are open, such as [lindex $open 0]"
}
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    check_power_grid -net [$net getName]
  }
}

# Macros
# Each is placed and fixed, lies inside the core on the manufacturing grid,
# keeps an upright or mirrored orientation and overlaps no other macro.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
    error "check layout: macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "check layout: macro $name lies outside the core"
  }
  if { $x % $grid || $y % $grid } {
    error "check layout: macro $name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni { R0 MX MY R180 } } {
    error "check layout: macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      error "check layout: macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "check layout: every supply pin joined, [llength $macros] macros legal"
