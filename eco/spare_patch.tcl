# Metal-only change on a routed top: spare gates take the new logic, named
# in ECO_GATES, and the sinks that it lists move onto it. No cell is added,
# removed, moved or resized.
read_db $::env(ECO_IN_DB)
source $::env(ECO_NETS_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set label $::env(ECO_LABEL)
set prefix $::env(ECO_PREFIX)

# What a group must keep of each kind, as the spare check counts it
set keep_least { NAND2 1 NOR2 1 AOI 1 OAI 1 AO22 1 INV 1 BUF 1 XOR 1 }
proc kind_of { master } {
  foreach { kind pattern } { NAND2 ^NAND2x NOR2 ^NOR2x AOI ^AOI OAI ^OAI AO22 ^AO22 INV ^INV BUF ^BUF XOR ^XOR2 } {
    if { [regexp $pattern $master] } {
      return $kind
    }
  }
  return ""
}

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

proc term_of { name } {
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr { $slash - 1 }]]]
  if { $inst eq "NULL" } {
    error "$::label: no cell [string range $name 0 [expr { $slash - 1 }]]"
  }
  set term [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
  if { $term eq "NULL" } {
    error "$::label: no pin $name"
  }
  return $term
}

proc driver_place { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [centre [$term getInst]]
    }
  }
  return {}
}

# New logic, in order: name, cell kind, inputs, sink. An input is an ECO
# gate, a net found by its function (true: or inverted:), the net that a
# pin holds now (pin:), or the group's tie (high, low). A sink is a cell
# pin that moves onto the gate's output.
source $::env(ECO_GATES)

# Free spare gates by group, and the kinds each group holds
set free [dict create]
set held [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^spare_(\d+)_} [$inst getName] -> group] } {
    continue
  }
  set kind [kind_of [[$inst getMaster] getName]]
  if { $kind eq "" } {
    continue
  }
  dict lappend free $group $inst
  dict incr held "$group $kind"
}
puts "$label: [dict size $free] spare groups"

# A function's net: of the nets that carry it, the one whose driver lies
# nearest, leaving out port and clock nets
proc function_net { polarity target point } {
  set names [set ::net_${polarity}($target)]
  set best ""
  set best_gap Inf
  foreach name $names {
    set net [$::block findNet $name]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set place [driver_place $net]
    if { $place eq "" } {
      continue
    }
    set gap 0
    if { $point ne "" } {
      set gap [expr { abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1]) }]
    }
    if { $gap < $best_gap } {
      set best $net
      set best_gap $gap
    }
  }
  if { $best eq "" } {
    error "$::label: no net found for $polarity $target"
  }
  return $best
}

# Every net whose pins change loses its wires, and is routed again
set touched [dict create]
set outputs [dict create]
set report {}

foreach entry $gates {
  lassign $entry name kind inputs sink
  set inputs [subst $inputs]

  # where the gate's pins lead: the drivers of its inputs and its sink
  set points {}
  foreach { pin source } $inputs {
    if { [dict exists $outputs $source] } {
      lappend points [centre [dict get $outputs $source inst]]
    } elseif { [regexp {^pin:(.*)$} $source -> pin_name] } {
      lappend points [driver_place [[term_of $pin_name] getNet]]
    } elseif { [regexp {^(true|inverted):(.*)$} $source -> polarity target] } {
      lappend points [driver_place [function_net $polarity $target {}]]
    }
  }
  # A gate that drives a register's D pin stands beside the register, and
  # the buffer before it drives the long wire
  if { $sink ne "" } {
    set points [list [centre [[term_of $sink] getInst]]]
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  set target [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]

  # nearest free cell of the kind whose group keeps its least count
  set best ""
  set best_gap Inf
  dict for { group cells } $free {
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      if { ![string match ${kind}x* $master] } {
        continue
      }
      set category [kind_of $master]
      if { [dict get $held "$group $category"] <= [dict get $keep_least $category] } {
        continue
      }
      set place [centre $inst]
      set gap [expr { abs([lindex $place 0] - [lindex $target 0]) + abs([lindex $place 1] - [lindex $target 1]) }]
      if { $gap < $best_gap } {
        set best $inst
        set best_gap $gap
        set best_group $group
      }
    }
  }
  if { $best eq "" } {
    error "$label: no spare $kind left for $name"
  }
  dict set free $best_group [lsearch -all -inline -not -exact [dict get $free $best_group] $best]
  dict incr held "$best_group [kind_of [[$best getMaster] getName]]" -1

  # Spare cells and their tie nets are kept from the flow's repairs; the
  # hold is lifted while they are rewired and put back
  $best setDoNotTouch 0

  # inputs off the ties
  foreach { pin source } $inputs {
    set term [$best findITerm $pin]
    if { $term eq "NULL" } {
      error "$label: [$best getName] has no pin $pin"
    }
    set tie [$term getNet]
    if { $source eq "low" && [string match *_low_* [$tie getName]] } {
      continue
    }
    dict set touched [$tie getName] 1
    set held_net [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    $term disconnect
    $tie setDoNotTouch $held_net
    if { $source eq "high" } {
      set net [$block findNet spare_${best_group}_high]
    } elseif { $source eq "low" } {
      set net [$block findNet spare_${best_group}_low_1]
    } elseif { [dict exists $outputs $source] } {
      set net [dict get $outputs $source net]
    } elseif { [regexp {^pin:(.*)$} $source -> pin_name] } {
      set net [[term_of $pin_name] getNet]
    } else {
      regexp {^(true|inverted):(.*)$} $source -> polarity function
      set net [function_net $polarity $function [centre $best]]
    }
    if { $net eq "NULL" } {
      error "$label: no tie net in group $best_group"
    }
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $held_net
    dict set touched [$net getName] 1
  }

  # output
  set net [odb::dbNet_create $block $prefix$name]
  [$best findITerm Y] connect $net
  dict set touched [$net getName] 1
  dict set outputs $name [dict create inst $best net $net]
  if { $sink ne "" } {
    set term [term_of $sink]
    set sink_inst [$term getInst]
    set held_inst [$sink_inst isDoNotTouch]
    $sink_inst setDoNotTouch 0
    dict set touched [[$term getNet] getName] 1
    $term disconnect
    $term connect $net
    $sink_inst setDoNotTouch $held_inst
  }
  $best setDoNotTouch 1
  set gap_um [expr { $best_gap / double($::dbu) }]
  lappend report [format "%-11s %-20s group %s, %.1f um from the centre of its pins" \
    $name [$best getName] $best_group $gap_um]
}

# Cells that took the new logic
foreach line $report {
  puts "$label: $line"
}

# Long wires that the change routes, new or old, take double spacing,
# which keeps their coupling down in the crosstalk bound. A wider wire is not
# asked for, since the router writes wide rules of this kit as taper.
create_ndr -name ${prefix}long -spacing *2
set long {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [llength [$net getITerms]] < 2 } {
    continue
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [centre [$term getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  if { $span > $::env(ECO_LONG_NET_UM) } {
    assign_ndr -ndr ${prefix}long -net [$net getName]
    lappend long [format "%s %.0f um" [$net getName] $span]
  }
}
puts "$label: [llength $long] nets with double spacing: [join $long {, }]"

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "$label: [llength $gates] spare cells take logic, [dict size $touched] nets change, $rerouted of them lose their wires"
puts "$label: nets [lsort [dict keys $touched]]"
set list [open $::env(ECO_CHANGED_NETS) w]
puts $list [join [lsort [dict keys $touched]] "\n"]
close $list
write_db $::env(ECO_OUT_DB)
write_def $::env(ECO_OUT_DEF)
