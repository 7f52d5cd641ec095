# Loop floor: the accumulate loops with every cell on them in SLVT and at its
# best drive, on a copy held in memory only
proc require { name } {
  if { ![file readable $name] } {
    error "loop floor: can't read $name"
  }
}

proc ps { seconds } {
  format %.2f [expr { 1e12 * $seconds }]
}

set level $::env(FLOOR_LEVEL)
set kind $::env(FLOOR_KIND)
set netlists [list $::env(FLOOR_TILE_NETLIST)]
set spefs [list $::env(FLOOR_TILE_LATE) $::env(FLOOR_TILE_EARLY)]
if { $level eq "top" } {
  lappend netlists $::env(FLOOR_TOP_NETLIST)
  lappend spefs $::env(FLOOR_TOP_LATE) $::env(FLOOR_TOP_EARLY)
}
foreach file [concat $::env(FLOOR_LIBS) $netlists $spefs [list $::env(FLOOR_SDC)]] {
  require $file
}

# Libraries and netlists
foreach lib $::env(FLOOR_LIBS) {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design [expr { $level eq "top" ? "sru" : "sru_tile" }]
source $::env(SRU_LAYOUT_SETTINGS)

# Parasitics
if { $level eq "top" } {
  read_spef -max $::env(FLOOR_TOP_LATE)
  read_spef -min $::env(FLOOR_TOP_EARLY)
  set tiles [get_cells -filter "ref_name == sru_tile" *]
  if { [llength $tiles] != 8 } {
    error "loop floor: [llength $tiles] tiles in $::env(FLOOR_TOP_NETLIST), not 8"
  }
  foreach tile $tiles {
    read_spef -max -path [get_full_name $tile] $::env(FLOOR_TILE_LATE)
    read_spef -min -path [get_full_name $tile] $::env(FLOOR_TILE_EARLY)
  }
} else {
  read_spef -max $::env(FLOOR_TILE_LATE)
  read_spef -min $::env(FLOOR_TILE_EARLY)
}

# Constraints
set ::clock_tree_built 1
read_sdc $::env(FLOOR_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# Loop registers
set pattern [expr { $level eq "top" ? {^g_lane\[\d+\]\.u_fraction\.sum\[} : {^lanes\[\d+\]\.u_lane\.accumulator\[} }]
set loop {}
set others {}
foreach cell [all_registers -cells] {
  if { [regexp $pattern [get_full_name $cell]] } {
    lappend loop $cell
  } else {
    lappend others $cell
  }
}
if { ![llength $loop] } {
  error "loop floor: no register matches $pattern"
}

# Path groups: from and to register lists
set groups [dict create loop [list $loop $loop]]
if { $level eq "tile" } {
  dict set groups product [list $others $loop]
}

proc group_paths { group count } {
  lassign [dict get $::groups $group] from to
  find_timing_paths -path_delay max -from $from -to $to -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack
}

proc group_worst { group } {
  set path [lindex [group_paths $group 1] 0]
  if { $path eq "" } {
    error "loop floor: no $group path"
  }
  $path slack
}

# Worst over the 20 endpoints taken at the start
proc target_worst { group } {
  lassign [dict get $::groups $group] from to
  set path [lindex [find_timing_paths -path_delay max -from $from -to [dict get $::ends_of $group] \
    -group_path_count 1] 0]
  $path slack
}

proc all_worst {} {
  tcl::mathfunc::min {*}[lmap group [dict keys $::groups] { group_worst $group }]
}

proc path_cells { path } {
  set cells {}
  foreach point [$path points] {
    set pin [$point pin]
    if { [$pin is_driver] && ![$pin is_top_level_port] } {
      lappend cells [$pin instance]
    }
  }
  return $cells
}

# Cell widths in um, from the area at the 0.27 um row height
proc width { lib_cell } {
  expr { [get_property [lindex [get_lib_cells */$lib_cell] 0] area] / 0.27 }
}

# Worst path: wire against cell delay, depth and fanout
proc describe { path } {
  set wire 0.0
  set gate 0.0
  set depth 0
  set fanout 0
  set previous ""
  set launch [[lindex [$path points] 0] arrival]
  foreach point [$path points] {
    set pin [$point pin]
    set arrival [$point arrival]
    if { $previous ne "" } {
      if { [$pin is_driver] } {
        set gate [expr { $gate + $arrival - $previous }]
      } else {
        set wire [expr { $wire + $arrival - $previous }]
      }
    }
    if { [$pin is_driver] && ![$pin is_top_level_port] } {
      incr depth
      set net [get_nets -quiet -of_objects $pin]
      if { [llength $net] } {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        set fanout [expr { max($fanout, $loads) }]
      }
    }
    set previous $arrival
  }
  format "%s -> %s, slack %s ps, arrival %s ps: launch clock %s ps, cells %s ps, wires %s ps, %d cells, fanout up to %d" \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] [ps [$path slack]] \
    [ps [$path data_arrival_time]] [ps $launch] [ps $gate] [ps $wire] $depth $fanout
}

set report [open $::env(FLOOR_REPORT) w]
puts $report "loop floor, $level, SS, $kind parasitics, clk [get_property [get_clocks clk] period]"

# Target cells
set count 20
set targets {}
dict for { group ends } $groups {
  set paths [group_paths $group $count]
  if { [llength $paths] < $count } {
    error "loop floor: [llength $paths] $group paths, not $count"
  }
  dict set ends_of $group [lmap path $paths { $path endpoint }]
  dict set before $group [group_worst $group]
  puts $report "before $group: worst [ps [dict get $before $group]] ps, 20th [ps [[lindex $paths end] slack]] ps"
  puts $report "  [describe [lindex $paths 0]]"
  foreach path $paths {
    foreach cell [path_cells $path] {
      set name [get_full_name $cell]
      if { ![dict exists $targets $name] } {
        dict set targets $name [get_property $cell ref_name]
      }
    }
  }
}
puts $report "[dict size $targets] cells on the paths"

# SLVT twins
set swapped 0
dict for { name ref } $targets {
  if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $ref -> stem] } {
    if { ![llength [get_lib_cells -quiet */${stem}SL]] } {
      error "loop floor: $ref has no SLVT twin"
    }
    replace_cell [get_cells $name] ${stem}SL
    incr swapped
  }
}
dict for { group ends } $groups {
  dict set slvt $group [group_worst $group]
  puts $report "slvt $group: worst [ps [dict get $slvt $group]] ps"
}
puts $report "$swapped cells swapped to SLVT"

# Drive strengths of each SLVT function, leaving out what the layout's repair
# may not use
set strengths {}
foreach lib_cell [get_lib_cells */*_ASAP7_75t_SL] {
  set name [get_name $lib_cell]
  if { [string match *x1p* $name] || [string match *xp* $name] || [string match DFF* $name] } {
    continue
  }
  if { [regexp {^(.+)x(\d+)(?:p(\d+))?([A-Z]*)_ASAP7_75t_SL$} $name -> base whole part tail] } {
    set drive [expr { $whole + ($part eq "" ? 0 : "0.$part") }]
    dict lappend strengths $base/$tail [list $drive $name]
  }
}

# Larger drives, worst paths' cells first
# A size is kept if it helps the cell's own worst path and costs the groups'
# worst slack no more than 0.05 ps, since a larger input pin loads the driver
# before it.
set resized 0
set grown 0.0
set tolerance 0.05e-12
set span [list -to $loop]
if { $level eq "top" } {
  lappend span -from $loop
}
dict for { name ref } $targets {
  set cell [get_cells $name]
  set current [get_property $cell ref_name]
  if { ![regexp {^(.+)x(\d+)(?:p(\d+))?([A-Z]*)_ASAP7_75t_SL$} $current -> base whole part tail] } {
    continue
  }
  set drive [expr { $whole + ($part eq "" ? 0 : "0.$part") }]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set through [lindex [find_timing_paths -path_delay max {*}$span -through $outputs -group_path_count 1] 0]
  if { $through eq "" } {
    continue
  }
  set best_own [$through slack]
  set best_all [all_worst]
  set floor $best_all
  set best $current
  foreach candidate [lsort -real -index 0 [dict get $strengths $base/$tail]] {
    lassign $candidate size lib_cell
    if { $size <= $drive } {
      continue
    }
    if { [catch { replace_cell $cell $lib_cell }] } {
      continue
    }
    set own [[lindex [find_timing_paths -path_delay max {*}$span -through $outputs -group_path_count 1] 0] slack]
    set all [all_worst]
    if { $own > $best_own + $tolerance && $all >= $floor - $tolerance } {
      set best_own $own
      set best $lib_cell
    }
  }
  replace_cell $cell $best
  if { $best ne $current } {
    incr resized
    set grown [expr { $grown + [width $best] - [width $current] }]
    puts $report [format "  %-60s %-26s -> %-26s %+.3f um" $name $current $best [expr { [width $best] - [width $current] }]]
  }
}
puts $report "$resized cells resized, [format %.3f $grown] um wider in all"

# After
set changed 0
dict for { name ref } $targets {
  if { [get_property [get_cells $name] ref_name] ne $ref } {
    incr changed
  }
}
puts $report "$changed cells changed of [dict size $targets]"
dict for { group ends } $groups {
  set worst [group_worst $group]
  set target [target_worst $group]
  puts $report "after $group: worst [ps $worst] ps, on the 20 endpoints [ps $target] ps"
  puts $report "  [describe [lindex [group_paths $group 1] 0]]"
  puts "floor $level $kind $group: before [ps [dict get $before $group]] ps, slvt [ps [dict get $slvt $group]] ps,\
 after [ps $worst] ps (20 endpoints [ps $target] ps), [dict size $targets] cells, $swapped to SLVT, $resized resized, $changed changed,\
 [format %+.3f $grown] um"
}
close $report

dict for { group ends } $groups {
  lassign $ends from_cells to_cells
  report_checks -path_delay max -from $from_cells -to $to_cells -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 >> $::env(FLOOR_REPORT)
}
