# Worst setup path through each SLVT cell of the top, at one corner, on a SPEF

foreach file [concat $::env(VT_LIBS) [list $::env(VT_DB) $::env(VT_SPEF) $::env(VT_SDC)]] {
  if { ![file readable $file] } {
    error "vt paths: cannot read $file"
  }
}

foreach library $::env(VT_LIBS) {
  read_liberty $library
}
read_db $::env(VT_DB)
source $::env(SRU_LAYOUT_SETTINGS)

# As in the endpoint slack session, the parasitics come ahead of the SDC,
# which measures the clock arrival on them
read_spef $::env(VT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VT_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

proc ps { seconds } {
  format %.1f [expr { 1e12 * $seconds }]
}

# Worst setup endpoint, as a check of the session against the sign-off
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts "vt paths: worst setup [ps [$worst slack]] ps at [get_full_name [$worst endpoint]]"

# SLVT cells
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {_ASAP7_75t_SL$} $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    lappend cells [list [$inst getName] $master]
  }
}
if { ![llength $cells] } {
  error "vt paths: no SLVT cell in $::env(VT_DB)"
}

# A cell on no constrained path is put down as on the clock network, as
# constant (the scan enable tree under the functional mode's case analysis,
# spare cells) or as unconstrained (the scan chains in the functional mode).
proc untimed_reason { outputs } {
  foreach pin $outputs {
    if { [sta::is_clock $pin] } {
      return "clock network"
    }
  }
  foreach pin $outputs {
    if { [sta::pin_sim_logic_value $pin] in {0 1} } {
      return constant
    }
  }
  return unconstrained
}

set out [open $::env(VT_FILE) w]
puts $out [join {cell master slack_ps startpoint endpoint timing} "\t"]
set untimed [dict create]
foreach entry $cells {
  lassign $entry name master
  set cell [get_cells -quiet $name]
  if { ![llength $cell] } {
    error "vt paths: no cell $name in the timer"
  }
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set paths {}
  if { [llength $outputs] } {
    set paths [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -sort_by_slack]
  }
  if { [llength $paths] } {
    set path [lindex $paths 0]
    puts $out [join [list $name $master [ps [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] timed] "\t"]
  } else {
    set reason [untimed_reason $outputs]
    puts $out [join [list $name $master none - - $reason] "\t"]
    dict incr untimed $reason
  }
}
close $out
puts "vt paths: [llength $cells] SLVT cells written to $::env(VT_FILE)"
dict for { reason count } $untimed {
  puts "vt paths: $count on no timed path, $reason"
}
