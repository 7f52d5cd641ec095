# Crosstalk bound of one level, mode and corner
proc require { name } {
  if { ![file readable $name] } {
    puts "Error: crosstalk: can't read $name"
    exit 1
  }
}

proc ps { seconds } {
  format %.2f [expr { 1e12 * $seconds }]
}

set level $::env(CROSSTALK_LEVEL)
set checks $::env(CROSSTALK_CHECKS)
set title "crosstalk $level $::env(CROSSTALK_MODE) $::env(CROSSTALK_CORNER)"
foreach file [concat $::env(CROSSTALK_LIBS) [list $::env(CROSSTALK_SDC) $::env(CROSSTALK_TILE_NETLIST) \
                $::env(CROSSTALK_TILE_LATE) $::env(CROSSTALK_TILE_EARLY)]] {
  require $file
}
if { $level eq "top" } {
  foreach file [list $::env(CROSSTALK_TOP_NETLIST) $::env(CROSSTALK_TOP_LATE) $::env(CROSSTALK_TOP_EARLY)] {
    require $file
  }
}

# Libraries and netlists
foreach lib $::env(CROSSTALK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CROSSTALK_TILE_NETLIST)
if { $level eq "top" } {
  read_verilog $::env(CROSSTALK_TOP_NETLIST)
  link_design sru
} else {
  link_design sru_tile
}
source $::env(SRU_LAYOUT_SETTINGS)

# Parasitics
# Late arrivals take the late file and early ones the early file. At the top
# the top's pair goes first, then each tile copy's under its own instance.
if { $level eq "top" } {
  read_spef -max $::env(CROSSTALK_TOP_LATE)
  read_spef -min $::env(CROSSTALK_TOP_EARLY)
  set tiles [get_cells -filter "ref_name == sru_tile" *]
  if { ![llength $tiles] } {
    puts "Error: crosstalk: $::env(CROSSTALK_TOP_NETLIST) holds no tile"
    exit 1
  }
  foreach tile $tiles {
    read_spef -max -path [get_full_name $tile] $::env(CROSSTALK_TILE_LATE)
    read_spef -min -path [get_full_name $tile] $::env(CROSSTALK_TILE_EARLY)
  }
} else {
  read_spef -max $::env(CROSSTALK_TILE_LATE)
  read_spef -min $::env(CROSSTALK_TILE_EARLY)
}

# Driven nets without parasitics. Outputs that drive nothing, such as an
# unused carry or SRAM bit, are left out.
set faults {}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set net [get_nets -quiet -of_objects [concat [get_pins -quiet $name] [get_ports -quiet $name]]]
  if { [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
    incr unannotated
  }
}
if { $unannotated } {
  lappend faults "$unannotated driven nets have no parasitics"
}

# Constraints
# The port budgets count from the built tree, so the flag goes up before the
# SDC is read.
set ::clock_tree_built 1
read_sdc $::env(CROSSTALK_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Worst slack of each check
set count $::env(CROSSTALK_PATHS)
set report [open $::env(CROSSTALK_REPORT) w]
puts $report $title
puts $report ""
if { $level eq "top" } {
  puts $report "top   $::env(CROSSTALK_TOP_NETLIST)"
  puts $report "      late $::env(CROSSTALK_TOP_LATE)"
  puts $report "      early $::env(CROSSTALK_TOP_EARLY)"
}
puts $report "tile  $::env(CROSSTALK_TILE_NETLIST)"
puts $report "      late $::env(CROSSTALK_TILE_LATE)"
puts $report "      early $::env(CROSSTALK_TILE_EARLY)"
puts $report "sdc   $::env(CROSSTALK_SDC)"

set results {}
set worst_paths {}
foreach check $checks {
  set delay [dict get { setup max hold min } $check]
  set paths [find_timing_paths -path_delay $delay -group_path_count $count -sort_by_slack]
  if { ![llength $paths] } {
    lappend results "$check none"
    lappend faults "no $check paths"
    continue
  }
  set worst [ps [sta::worst_slack_cmd $delay]]
  lappend results "$check $worst"
  if { $worst < 0 } {
    lappend faults "$check misses by $worst ps"
  }

  # The worst paths of all groups together
  set ranked [lsort -real -index 0 [lmap path $paths { list [$path slack] $path }]]
  set paths [lmap pair [lrange $ranked 0 $count-1] { lindex $pair 1 }]
  lappend worst_paths $delay [lindex $paths 0]
  puts $report ""
  puts $report "worst $check paths"
  puts $report [format "%10s  %-50s %s" "slack (ps)" from to]
  foreach path $paths {
    puts $report [format "%10s  %-50s %s" [ps [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}
# Paths through named nets, such as an ECO's
if { $level eq "top" && [info exists ::env(CROSSTALK_THROUGH)] && $::env(CROSSTALK_THROUGH) ne "" } {
  set nets [get_nets -quiet $::env(CROSSTALK_THROUGH)]
  if { ![llength $nets] } {
    lappend faults "no net matches $::env(CROSSTALK_THROUGH)"
  }
  puts $report ""
  puts $report "worst paths through $::env(CROSSTALK_THROUGH)"
  puts $report [format "%-24s %-6s %10s  %-50s %s" net check "slack (ps)" from to]
  set through_worst {}
  foreach net [lsort [lmap net $nets { get_full_name $net }]] {
    foreach check $checks {
      set delay [dict get { setup max hold min } $check]
      set path [lindex [find_timing_paths -through [get_nets $net] -path_delay $delay] 0]
      if { $path eq "" } {
        lappend faults "no $check path through $net"
        continue
      }
      puts $report [format "%-24s %-6s %10s  %-50s %s" $net $check [ps [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
      if { ![dict exists $through_worst $check] || [$path slack] < [dict get $through_worst $check] } {
        dict set through_worst $check [$path slack]
      }
    }
  }
  dict for { check slack } $through_worst {
    puts "crosstalk through $::env(CROSSTALK_THROUGH): $check [ps $slack] ps"
  }
}
puts $report ""
close $report

foreach { delay path } $worst_paths {
  report_checks -path_delay $delay -to [$path endpoint] -format full_clock_expanded -fields {slew cap} -digits 2 \
    >> $::env(CROSSTALK_REPORT)
}

# Edge at each tile's clock pin, and the worst hold of the tile's own paths
# behind it
if { $level eq "top" && "hold" in $checks } {
  set report [open $::env(CROSSTALK_REPORT) a]
  puts $report ""
  puts $report "tile clock pins"
  puts $report [format "%-14s %8s %8s %8s %8s %10s  %s" tile "slew min" "slew max" "arr min" "arr max" "own hold" net]
  foreach tile [lsort [lmap cell [get_cells -filter "ref_name == sru_tile" *] { get_full_name $cell }]] {
    # The tile's first clock buffers stand right behind its pin. A tree
    # without a level-1 split (the 1.1 GHz tile's) is read at the loads of
    # the pin's own net.
    set loads [get_pins -quiet $tile/clkbuf_1_*/A]
    if { ![llength $loads] } {
      set loads [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"]
    }
    set values {}
    foreach property {slew_min_rise slew_max_rise arrival_min_rise arrival_max_rise} {
      lappend values [tcl::mathfunc::max {*}[lmap load $loads { get_property $load $property }]]
    }
    set cells [get_cells $tile/*]
    set path [lindex [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1] 0]
    set own [expr { $path eq "" ? "none" : [ps [$path slack]] }]
    puts $report [format "%-14s %8.2f %8.2f %8.2f %8.2f %10s  %s" $tile {*}$values $own \
      [get_full_name [get_nets -of_objects [get_pins $tile/clk]]]]
  }
  close $report
}

# Verdict
foreach fault $faults {
  puts "FAIL $fault"
}
set verdict [expr { [llength $faults] ? "fails" : "passes" }]
foreach result $results {
  puts "result $result"
}
puts "$title: [join $results {, }] ps, $verdict"
exit [expr { [llength $faults] ? 1 : 0 }]
