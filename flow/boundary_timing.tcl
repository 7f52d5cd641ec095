# Paths across the tiles' edges, timed through the tile's Liberty view and flat, at one corner
proc require { name } {
  if { ![file readable $name] } {
    puts "Error: boundary timing: can't read $name"
    exit 1
  }
}

# Nets that drive an input pin and have no parasitics
proc unannotated_nets {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set count 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string match Found* $name] } {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if { [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
      incr count
    }
  }
  return $count
}

proc constrain {} {
  set ::clock_tree_built 1
  read_sdc $::env(BOUNDARY_SDC)
  set_propagated_clock [all_clocks]
}

proc in_tile { name } {
  foreach prefix $::prefixes {
    if { [string first $prefix $name] == 0 } {
      return 1
    }
  }
  return 0
}

# What a path starts and ends on, in words
proc start_kind { pin } {
  set name [get_full_name $pin]
  if { [get_property $pin is_port] } {
    return "input port $name"
  }
  if { [in_tile $name] } {
    set base [regsub {\[\d+\]$} [get_property $pin name] ""]
    return [expr { [get_property [get_property $pin instance] is_macro] ? "tile $base" : "tile register" }]
  }
  if { [get_property [get_property $pin instance] is_memory] } {
    return "SRAM"
  }
  return "top register"
}

proc end_kind { pin } {
  if { [get_property $pin is_port] } {
    return "output port"
  }
  set cell [get_property $pin instance]
  if { [in_tile [get_full_name $pin]] } {
    set base [regsub {\[\d+\]$} [get_property $pin name] ""]
    return [expr { [get_property $cell is_macro] ? "tile $base" : "tile register" }]
  }
  if { [get_property $cell is_memory] } {
    return "SRAM"
  }
  if { [get_property $cell is_clock_gate] } {
    return "top clock gate"
  }
  return "top register [get_property $pin name]"
}

proc path_class { end } {
  return "[start_kind [get_property $end startpoint]] to [end_kind [get_property $end endpoint]]"
}

# The worst paths over every path group
proc worst_paths { count args } {
  set ends [find_timing_paths {*}$args -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
  lmap item [lrange $ranked 0 $count-1] { lindex $item 1 }
}

set corner $::env(BOUNDARY_CORNER)
set count $::env(BOUNDARY_PATHS)
set tolerance $::env(BOUNDARY_TOLERANCE)
set judged $::env(BOUNDARY_JUDGED)
set faults {}

# Top through the tile's view
foreach lib [concat $::env(BOUNDARY_LIBS) $::env(BOUNDARY_TILE_LIB)] {
  require $lib
  read_liberty $lib
}
require $::env(BOUNDARY_TOP_NETLIST)
read_verilog $::env(BOUNDARY_TOP_NETLIST)
link_design sru
source $::env(SRU_LAYOUT_SETTINGS)

set tiles [get_cells -filter "ref_name == sru_tile" *]
if { ![llength $tiles] } {
  puts "Error: boundary timing: $::env(BOUNDARY_TOP_NETLIST) holds no tile"
  exit 1
}
set prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]

require $::env(BOUNDARY_TOP_SPEF)
read_spef $::env(BOUNDARY_TOP_SPEF)
set unannotated [unannotated_nets]
if { $unannotated } {
  lappend faults "view: $unannotated driven nets have no parasitics"
}
constrain

set view_worst(setup) [get_property [lindex [worst_paths 1 -path_delay max] 0] slack]
set view_worst(hold) [get_property [lindex [worst_paths 1 -path_delay min] 0] slack]

set tile_inputs [get_pins -of_objects $tiles -filter "direction == input && name != clk"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]

# Worst paths into each tile's input pins and out of its output pins. A path
# into a tile ends at the view's check on the pin; one out of it starts at
# the output pin.
set boundary {}
foreach { check delay } { hold min setup max } {
  foreach end [worst_paths $count -to $tile_inputs -path_delay $delay] {
    lappend boundary [dict create check $check delay $delay side into slack [get_property $end slack] \
      start [get_full_name [get_property $end startpoint]] port [get_property [get_property $end startpoint] is_port] \
      tile_pin [get_full_name [get_property $end endpoint]] end "" class [path_class $end]]
  }
  foreach end [worst_paths $count -through $tile_outputs -path_delay $delay] {
    set tile_pin ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { [in_tile [get_full_name $pin]] } {
        set tile_pin [get_full_name $pin]
      }
    }
    lappend boundary [dict create check $check delay $delay side "out of" slack [get_property $end slack] \
      start "" port 0 tile_pin $tile_pin end [get_full_name [get_property $end endpoint]] class [path_class $end]]
  }
}

set overall {}
foreach end [worst_paths $count -path_delay min] {
  lappend overall [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [path_class $end]]
}

set view_paths {}
foreach { delay side pins } [list min into $tile_inputs min "out of" $tile_outputs max into $tile_inputs max "out of" $tile_outputs] {
  set through [expr { $side eq "into" ? "-to" : "-through" }]
  with_output_to_variable text {
    report_checks $through $pins -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 2
  }
  lappend view_paths $text
}

# Flat, with each copy of the tile's netlist and parasitics under its instance
require $::env(BOUNDARY_TILE_NETLIST)
read_verilog $::env(BOUNDARY_TILE_NETLIST)
link_design sru
source $::env(SRU_LAYOUT_SETTINGS)

set tiles [get_cells -filter "ref_name == sru_tile" *]
foreach tile $tiles {
  if { ![get_property $tile is_hierarchical] } {
    puts "Error: boundary timing: [get_full_name $tile] is still the view after the tile's netlist was read"
    exit 1
  }
}
if { [llength $tiles] != [llength $prefixes] } {
  puts "Error: boundary timing: [llength $tiles] tiles flat against [llength $prefixes] through the view"
  exit 1
}

read_spef $::env(BOUNDARY_TOP_SPEF)
require $::env(BOUNDARY_TILE_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(BOUNDARY_TILE_SPEF)
}
set unannotated [unannotated_nets]
if { $unannotated } {
  lappend faults "flat: $unannotated driven nets have no parasitics"
}
constrain

set flat_worst(setup) [get_property [lindex [worst_paths 1 -path_delay max] 0] slack]
set flat_worst(hold) [get_property [lindex [worst_paths 1 -path_delay min] 0] slack]

# The same path flat: from the same start through the same tile pin to the
# worst register behind it, or from the tile register behind the output pin
# to the same end
set compared {}
foreach path $boundary {
  set pin [get_pins -quiet [dict get $path tile_pin]]
  if { [dict get $path side] eq "into" } {
    set name [dict get $path start]
    if { [dict get $path port] } {
      set from [get_ports -quiet $name]
    } else {
      set from [get_cells -quiet -of_objects [get_pins -quiet $name]]
    }
    set ends {}
    if { [llength $pin] && [llength $from] } {
      set ends [worst_paths 1 -from $from -through $pin -path_delay [dict get $path delay]]
    }
    set end [lindex $ends 0]
    set matched [expr { [llength $ends] && [in_tile [get_full_name [get_property $end endpoint]]] }]
  } else {
    set to [get_pins -quiet [dict get $path end]]
    if { ![llength $to] } {
      set to [get_ports -quiet [dict get $path end]]
    }
    set ends {}
    if { [llength $pin] && [llength $to] } {
      set ends [worst_paths 1 -through $pin -to $to -path_delay [dict get $path delay]]
    }
    set end [lindex $ends 0]
    set matched [expr { [llength $ends] && [in_tile [get_full_name [get_property $end startpoint]]] }]
  }
  if { !$matched } {
    lappend faults "no flat path for [dict get $path check] [dict get $path side] [dict get $path tile_pin]"
    continue
  }
  dict set path flat [get_property $end slack]
  dict set path flat_start [get_full_name [get_property $end startpoint]]
  dict set path flat_end [get_full_name [get_property $end endpoint]]
  dict set path difference [expr { [get_property $end slack] - [dict get $path slack] }]
  lappend compared $path
}

set flat_paths {}
foreach { delay side pins } [list min into $tile_inputs min "out of" $tile_outputs max into $tile_inputs max "out of" $tile_outputs] {
  with_output_to_variable text {
    report_checks -through $pins -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 2
  }
  lappend flat_paths $text
}

# Differences beyond the tolerance, in the checks that are judged
set largest 0.0
foreach check { hold setup } {
  foreach side { into "out of" } {
    set over 0
    set paths 0
    set worst_difference 0.0
    foreach path $compared {
      if { [dict get $path check] ne $check || [dict get $path side] ne $side } {
        continue
      }
      incr paths
      set difference [dict get $path difference]
      if { abs($difference) > abs($worst_difference) } {
        set worst_difference $difference
      }
      if { abs($difference) > $tolerance } {
        incr over
      }
    }
    set summary($check,$side) $worst_difference
    if { !$paths } {
      lappend faults "$check $side a tile: no path compared"
    }
    if { $check in $judged } {
      if { abs($worst_difference) > abs($largest) } {
        set largest $worst_difference
      }
      if { $over } {
        lappend faults [format "%s %s a tile: %d of %d paths differ by more than %.1f ps, up to %+.2f ps" \
          $check $side $over $paths $tolerance $worst_difference]
      }
    }
  }
}

# Report
set title "boundary timing func $corner"
set report [open $::env(BOUNDARY_REPORT) w]
puts $report $title
puts $report ""
puts $report "view  $::env(BOUNDARY_TILE_LIB)"
puts $report "top   $::env(BOUNDARY_TOP_NETLIST)"
puts $report "      $::env(BOUNDARY_TOP_SPEF)"
puts $report "tile  $::env(BOUNDARY_TILE_NETLIST), [llength $tiles] copies"
puts $report "      $::env(BOUNDARY_TILE_SPEF)"
puts $report "sdc   $::env(BOUNDARY_SDC)"
puts $report [format "tolerance %.1f ps on %s" $tolerance [join $judged " and "]]
puts $report ""
puts $report [format "%-6s %10s %10s" check "view (ps)" "flat (ps)"]
foreach check { setup hold } {
  puts $report [format "%-6s %10.2f %10.2f" $check $view_worst($check) $flat_worst($check)]
}
puts $report ""

foreach check { hold setup } {
  foreach side { into "out of" } {
    puts $report "$check, $side a tile (slack in ps; difference is flat minus view)"
    puts $report [format "  %8s %8s %8s  %-34s %s" view flat diff "tile pin" "path"]
    foreach path $compared {
      if { [dict get $path check] ne $check || [dict get $path side] ne $side } {
        continue
      }
      puts $report [format "  %8.2f %8.2f %+8.2f  %-34s %s -> %s" [dict get $path slack] [dict get $path flat] \
        [dict get $path difference] [dict get $path tile_pin] [dict get $path flat_start] [dict get $path flat_end]]
      puts $report [format "  %26s  %s" "" [dict get $path class]]
    }
    puts $report ""
  }
}

puts $report "hold, worst paths through the view"
foreach item $overall {
  lassign $item slack start end class
  puts $report [format "  %8.2f  %s -> %s" $slack $start $end]
  puts $report [format "  %8s  %s" "" $class]
}
puts $report ""

puts $report "worst paths through the view"
puts $report [join $view_paths "\n"]
puts $report "worst paths flat"
puts $report [join $flat_paths "\n"]
close $report

# Verdict
foreach fault $faults {
  puts "FAIL $fault"
}
set verdict [expr { [llength $faults] ? "fails" : "passes" }]
puts [format "%s: hold into %+.2f out of %+.2f, setup into %+.2f out of %+.2f ps flat against the view,\
 largest judged %+.2f ps, %s" $title $summary(hold,into) $summary(hold,out\ of) $summary(setup,into) \
  $summary(setup,out\ of) $largest $verdict]
exit [expr { [llength $faults] ? 1 : 0 }]
