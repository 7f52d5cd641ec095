# Failing endpoints of one level and corner at the 1.1 GHz period
proc require { name } {
  if { ![file readable $name] } {
    error "diagnosis: can't read $name"
  }
}

proc ps { seconds } {
  format %.2f [expr { 1e12 * $seconds }]
}

set level $::env(DIAG_LEVEL)
set checks $::env(DIAG_CHECKS)
foreach file [concat $::env(DIAG_LIBS) [list $::env(DIAG_SDC) $::env(DIAG_TILE_NETLIST) \
                $::env(DIAG_TILE_LATE) $::env(DIAG_TILE_EARLY)]] {
  require $file
}
if { $level eq "top" } {
  foreach file [list $::env(DIAG_TOP_NETLIST) $::env(DIAG_TOP_LATE) $::env(DIAG_TOP_EARLY)] {
    require $file
  }
}

# Libraries and netlists
foreach lib $::env(DIAG_LIBS) {
  read_liberty $lib
}
read_verilog $::env(DIAG_TILE_NETLIST)
if { $level eq "top" } {
  read_verilog $::env(DIAG_TOP_NETLIST)
  link_design sru
} else {
  link_design sru_tile
}
source $::env(SRU_LAYOUT_SETTINGS)

# Parasitics
if { $level eq "top" } {
  read_spef -max $::env(DIAG_TOP_LATE)
  read_spef -min $::env(DIAG_TOP_EARLY)
  set tiles [get_cells -filter "ref_name == sru_tile" *]
  if { [llength $tiles] != 8 } {
    error "diagnosis: [llength $tiles] tiles in $::env(DIAG_TOP_NETLIST), not 8"
  }
  foreach tile $tiles {
    read_spef -max -path [get_full_name $tile] $::env(DIAG_TILE_LATE)
    read_spef -min -path [get_full_name $tile] $::env(DIAG_TILE_EARLY)
  }
} else {
  read_spef -max $::env(DIAG_TILE_LATE)
  read_spef -min $::env(DIAG_TILE_EARLY)
}

# Driven nets without parasitics
# Outputs that drive nothing, such as an unused carry, are left out.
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
  error "diagnosis: $unannotated driven nets have no parasitics"
}

# Constraints
set ::clock_tree_built 1
read_sdc $::env(DIAG_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

set period [get_property [get_clocks clk] period]
if { abs($period - 909.0) > 0.01 && abs($period - 909e-12) > 1e-15 } {
  error "diagnosis: clk has period $period, not 909 ps"
}

# Failing endpoints
set table [open $::env(DIAG_TABLE) w]
puts $table [join {check endpoint end_cell slack_ps startpoint start_cell cells slvt lvt rvt} "\t"]
foreach check $checks {
  set delay [dict get { setup max hold min } $check]
  set worst [sta::worst_slack_cmd $delay]
  if { $worst eq "" || $worst > 1e-6 } {
    error "diagnosis: no $check slack found"
  }
  set tns [sta::total_negative_slack_cmd $delay]
  set paths [find_timing_paths -path_delay $delay -slack_max 0 -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  if { $worst < 0 && ![llength $paths] } {
    error "diagnosis: $check misses by [ps $worst] ps, but no failing path came back"
  }

  # An endpoint in two path groups comes back once a group
  set seen {}
  set sum 0.0
  foreach path $paths {
    set end [$path endpoint]
    set name [get_full_name $end]
    if { [dict exists $seen $name] } {
      continue
    }
    dict set seen $name 1
    set mix [dict create SL 0 L 0 R 0]
    set cells 0
    foreach point [$path points] {
      set pin [$point pin]
      if { ![$pin is_driver] || [$pin is_top_level_port] } {
        continue
      }
      incr cells
      set ref [get_property [$pin instance] ref_name]
      if { [regexp {_ASAP7_75t_(SL|L|R)$} $ref -> flavor] } {
        dict incr mix $flavor
      } elseif { ![string match fakeram* $ref] } {
        error "diagnosis: no Vt in cell $ref"
      }
    }
    set start [$path startpoint]
    set start_cell [expr { [$start is_top_level_port] ? "port" : [get_property [$start instance] ref_name] }]
    set end_cell [expr { [$end is_top_level_port] ? "port" : [get_property [$end instance] ref_name] }]
    puts $table [join [list $check $name $end_cell [ps [$path slack]] \
      [get_full_name $start] $start_cell $cells [dict get $mix SL] [dict get $mix L] [dict get $mix R]] "\t"]
    set sum [expr { $sum + [$path slack] }]
  }

  # The sum over the endpoints must give the tool's own total
  if { abs($sum - $tns) > 1e-12 + 1e-4 * abs($tns) } {
    error "diagnosis: $check endpoints add up to [ps $sum] ps, the total negative slack is [ps $tns] ps"
  }
  puts "result $check [dict size $seen] endpoints, worst [ps $worst] ps, total [ps $tns] ps"
}
close $table
