# Hold on the routed layout
# On the routed wires the clock reaches some gated registers later than the
# estimates before routing showed. The routed layout is therefore extracted
# as the sign-off extracts it, from its DEF by OpenROAD with the platform's
# rules, and hold is repaired with 7 ps in hand: the 5 ps that the release
# keeps at sign-off, and 2 ps for the timer, which on this extraction reads
# no endpoint of release 1.0 more than 1.1 ps better than the sign-off.
# Only the nets that the repair touched are routed again.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set def $::env(RESULTS_DIR)/5_2_route_hold.def
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
write_def $def
set lefs [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $root/flow/extract.tcl >@ stdout 2>@ stderr
read_spef $spef

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -hold -hold_margin 7 -verbose

# Only new and resized cells may move while they are legalized
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on the pins of those cells lose their wires and are routed again
set nets {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets } {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if { [llength $changed] } {
  detailed_route {*}$::all_args
}
set added 0
foreach inst $changed {
  if { ![dict exists $masters [$inst getName]] } {
    incr added
  }
}
puts "route hold: $added cells added, [expr { [llength $changed] - $added }] resized,\
  [llength $nets] nets routed again"
