# Vt recovery on a routed database
# Every SLVT cell whose paths keep their margins with its LVT twin goes back
# to LVT. The twin has the same footprint and pins, so the routes stay. Two
# scenes time setup at the slow corner, one on the plain extraction and one
# on the crosstalk bound, and each scene's margin is folded into its setup
# uncertainty, so that a slack of zero in either is the limit.
foreach file [concat $::env(VT_LIBS) [list $::env(VT_DB) $::env(VT_SDC) $::env(VT_SPEF) \
                $::env(VT_SPEF_LATE) $::env(VT_SPEF_EARLY)]] {
  if { ![file readable $file] } {
    puts "Error: vt recovery: can't read $file"
    exit 1
  }
}

foreach library $::env(VT_LIBS) {
  read_liberty $library
}
read_db $::env(VT_DB)
source $::env(SRU_LAYOUT_SETTINGS)
set ::clock_tree_built 1

# Scenes
set plain_margin $::env(VT_PLAIN_MARGIN)
set bound_margin $::env(VT_BOUND_MARGIN)
read_spef -name plain $::env(VT_SPEF)
read_spef -name late $::env(VT_SPEF_LATE)
read_spef -name early $::env(VT_SPEF_EARLY)

# The scenes stand before the SDC is read: an SDC that counts its ports
# from a measured tree must see a session with more than one scene
set_mode plain
define_scene plain -mode plain -liberty $::env(VT_LIBS) -spef plain
set_mode bound
define_scene bound -mode bound -liberty $::env(VT_LIBS) -spef_max late -spef_min early
foreach {mode margin} [list plain $plain_margin bound $bound_margin] {
  set_mode $mode
  read_sdc -mode $mode $::env(VT_SDC)
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup [expr { $::env(VT_SETUP_UNCERTAINTY) + $margin }] [all_clocks]
}

proc worst_setup {} {
  set worst 1e9
  foreach scene {plain bound} {
    set path [lindex [find_timing_paths -path_delay max -scenes $scene -group_path_count 1] 0]
    if { $path ne "" } {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
  }
  return $worst
}

proc pin_setup { pin } {
  set slack [get_property $pin slack_max]
  if { $slack eq "" || $slack eq "INF" } {
    return 1e9
  }
  return $slack
}

# Slack of the cell's own pins, at both scenes
proc cell_setup { inst } {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin direction] in {input output} } {
      set worst [expr { min($worst, [pin_setup $pin]) }]
    }
  }
  return $worst
}

# Leakage of the session's first scene (the slow corner), in mW
proc leakage_mw {} {
  with_output_to_variable text { report_power -scene plain }
  if { ![regexp {\nTotal\s+\S+\s+\S+\s+(\S+)} $text -> watts] } {
    puts "Error: vt recovery: no total in the power report"
    exit 1
  }
  expr { 1e3 * $watts }
}

set start_worst [worst_setup]
set start_leakage [leakage_mw]
puts [format "vt recovery: worst setup %.2f ps against the margins before" $start_worst]

# Ends that miss first take SLVT on their paths, by threshold swaps alone,
# which keep every footprint and so every route
proc masters {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [$inst getMaster]
  }
  return $found
}
if { $start_worst < 0 } {
  set before [masters]
  repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_last_gasp
  set swapped 0
  dict for {name master} [masters] {
    if { ![dict exists $before $name] } {
      puts "Error: vt recovery: the repair added $name"
      exit 1
    }
    set old [dict get $before $name]
    if { $old ne $master } {
      if { [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] } {
        puts "Error: vt recovery: the repair changed the footprint of $name"
        exit 1
      }
      incr swapped
    }
  }
  set start_worst [worst_setup]
  puts [format "vt recovery: %d cells swapped to meet the margins, worst setup %.2f ps against them" $swapped $start_worst]
}

# Candidates, the most slack first
# Cells of the clock network keep their Vt, so the tree's skew stays as
# built and hold keeps what the repairs gave it.
proc drives_clock { name } {
  foreach term [[[ord::get_db_block] findInst $name] getITerms] {
    if { [$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}
set candidates {}
set total 0
set clock_cells 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if { [regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavor] && ![regexp {^(TAPCELL|FILLER|DECAP)} $base] } {
    incr total
    if { $flavor eq "SL" && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_L]] } {
      if { [drives_clock [get_full_name $inst]] } {
        incr clock_cells
        continue
      }
      lappend candidates [list [cell_setup $inst] $inst $base]
    }
  }
}
puts "vt recovery: $clock_cells SLVT cells of the clock network kept as they are"
set slvt_before [llength $candidates]
set candidates [lsort -real -decreasing -index 0 $candidates]

# Returns, each kept only where the cell's pins keep the guard
set guard $::env(VT_GUARD)
set returned {}
foreach candidate $candidates {
  lassign $candidate slack inst base
  if { $slack < $guard } {
    continue
  }
  replace_cell $inst [lindex [get_lib_cells */${base}_ASAP7_75t_L] 0]
  if { [cell_setup $inst] < $guard } {
    replace_cell $inst [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
  } else {
    lappend returned [list $inst $base]
  }
}

# A pin's slack misses paths through a neighbour whose load changed, so the
# design is timed whole, and the latest returns are taken back until both
# scenes meet their margins
set taken_back 0
while { [worst_setup] < 0 && [llength $returned] } {
  lassign [lindex $returned end] inst base
  replace_cell $inst [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
  set returned [lrange $returned 0 end-1]
  incr taken_back
}

set end_worst [worst_setup]
set slvt_after [expr { $slvt_before + $clock_cells - [llength $returned] }]
puts [format "vt recovery: %d of %d SLVT cells returned to LVT (%d taken back), SLVT %d of %d cells (%.1f%%), worst setup %.2f ps against the margins" \
  [llength $returned] $slvt_before $taken_back $slvt_after $total [expr { 100.0 * $slvt_after / $total }] $end_worst]
puts [format "vt recovery: leakage at the slow corner %.4f mW before, %.4f mW after" $start_leakage [leakage_mw]]
if { $end_worst < 0 && $start_worst >= 0 } {
  puts "Error: vt recovery: the margins are missed after the returns"
  exit 1
}

set out [open $::env(VT_LIST) w]
foreach item $returned {
  puts $out "[get_full_name [lindex $item 0]] [lindex $item 1]"
}
close $out
write_db $::env(VT_OUT_DB)
