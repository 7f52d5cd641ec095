# Accumulate loops on a routed level, at the slow corner
foreach library $::env(LOOP_LIBS) {
  read_liberty $library
}
read_db $::env(LOOP_DB)
source $::env(SRU_LAYOUT_SETTINGS)
read_spef $::env(LOOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]

# Loop registers: the tile lanes' accumulators unless the caller names others
set pattern {^lanes\[\d+\]\.u_lane\.accumulator\[}
if { [info exists ::env(LOOP_PATTERN)] } {
  set pattern $::env(LOOP_PATTERN)
}
set registers {}
foreach cell [all_registers -cells] {
  if { [regexp $pattern [get_full_name $cell]] } {
    lappend registers $cell
  }
}
if { ![llength $registers] } {
  error "loop report: no register matches $pattern"
}
set count [expr { [info exists ::env(LOOP_PATHS)] ? $::env(LOOP_PATHS) : 20 }]
set paths [find_timing_paths -path_delay max -from $registers -to $registers \
  -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if { ![llength $paths] } {
  error "loop report: no timed path from an accumulator to an accumulator"
}

set out [open $::env(LOOP_REPORT) w]
puts $out "accumulate loops, [llength $registers] registers, corner SS, extracted parasitics"
puts $out [format "%-8s %5s %5s %5s %5s  %-40s %s" slack_ps cells SLVT LVT RVT from to]
set late 0
foreach path $paths {
  if { [$path slack] < 0 } {
    incr late
  }
  set mix [dict create SL 0 L 0 R 0]
  set cells 0
  foreach point [$path points] {
    set pin [$point pin]
    if { ![$pin is_driver] || [$pin is_top_level_port] } {
      continue
    }
    incr cells
    if { [regexp {_ASAP7_75t_(SL|L|R)$} [get_property [$pin instance] ref_name] -> flavor] } {
      dict incr mix $flavor
    }
  }
  puts $out [format "%-8.1f %5d %5d %5d %5d  %-40s %s" [expr { 1e12 * [$path slack] }] $cells \
    [dict get $mix SL] [dict get $mix L] [dict get $mix R] \
    [get_full_name [[$path startpoint] instance]] [get_full_name [[$path endpoint] instance]]]
}
close $out

# Every loop path must meet the clock
if { $late } {
  error "loop report: $late of the [llength $paths] worst loop paths miss the clock,\
 worst [format %.1f [expr { 1e12 * [[lindex $paths 0] slack] }]] ps"
}
