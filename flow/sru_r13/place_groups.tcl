# Regions of the fraction lanes and the control
# Each group holds its registers and their fan-in logic back to the next
# register, port or macro. Nets of wide fanout (scan enable, resets, the
# broadcast selects) end the search, because their drivers serve the whole
# die. Boxes are in um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set widest_fanout 24

proc is_boundary { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 1
  }
  foreach term [$inst getITerms] {
    if { [[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] in {CLK CK} } {
      return 1
    }
  }
  expr { [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] }
}

proc fanin_cone { seeds taken } {
  upvar $taken owner
  set cone {}
  set queue $seeds
  while { [llength $queue] } {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$inst getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set net [$term getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::widest_fanout + 1 } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set source [$driver getInst]
        if { [info exists owner($source)] || [is_boundary $source] } {
          continue
        }
        set owner($source) 1
        lappend cone $source
        lappend queue $source
      }
    }
  }
  return $cone
}

set groups [list \
  lane0 {^g_lane\[0\]\.} {{59.0 92.0 78.0 133.0}} \
  lane1 {^g_lane\[1\]\.} {{59.0 134.0 78.0 176.0}} \
  control {^u_control\.u_(regs|bridge|counters)\.} {{90.0 139.7 114.0 180.0}}]

array set owner {}
foreach { name pattern boxes } $groups {
  set registers {}
  foreach inst [$block getInsts] {
    if { [regexp $pattern [string map {\\ {}} [$inst getName]]] && [is_boundary $inst] && ![[$inst getMaster] isBlock] } {
      lappend registers $inst
      set owner($inst) 1
    }
  }
  set members [concat $registers [fanin_cone $registers owner]]
  set area 0.0
  foreach inst $members {
    set area [expr { $area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu) }]
  }
  set region [odb::dbRegion_create $block $name]
  set room 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
      [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
    set room [expr { $room + ($x1 - $x0) * ($y1 - $y0) }]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "place groups: %s, %d registers and %d cells of their logic, %.0f um2 in %.0f um2" \
    $name [llength $registers] [expr { [llength $members] - [llength $registers] }] $area $room]
}
