# One SDC file against a stage's database
# Before the chains are stitched the SI pins are open, so CHECK_ENDPOINTS=0
# leaves the endpoints out there.
read_db $::env(CHECK_DB)
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}

# Queries that find nothing stop the reading
# Each pattern is looked up by itself, so that one that finds nothing is not
# hidden by others of the same query that do.
foreach query { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename $query ::checked_$query
  proc $query { args } [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for { set index 0 } { $index < [llength $args] } { incr index } {
      set word [lindex $args $index]
      if { $word in { -filter -of_objects -hsc } } {
        lappend options $word [lindex $args [incr index]]
      } elseif { [string match -* $word] } {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if { "-quiet" ni $options } {
      foreach pattern $patterns {
        if { ![llength [::checked_QUERY {*}$options $pattern]] } {
          error "QUERY $pattern matches nothing"
        }
      }
    }
    return [::checked_QUERY {*}$args]
  }]
}
read_sdc $::env(CHECK_SDC)

# Endpoints
# check_setup also lists the first stages of reset synchronizers, which only a
# set_max_delay bounds. An endpoint counts as unconstrained if it has no
# setup slack at all.
if { $::env(CHECK_ENDPOINTS) } {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set open {}
  foreach line [split $report "\n"] {
    if { ![regexp {^\s+(\S+)\s*$} $line -> name] } {
      continue
    }
    set endpoint [get_pins -quiet $name]
    if { ![llength $endpoint] } {
      set endpoint [get_ports -quiet $name]
    }
    set slack [get_property $endpoint slack_max]
    if { $slack eq "INF" || abs($slack) > 1e20 } {
      lappend open $name
    }
  }
  if { [llength $open] } {
    puts [join $open "\n"]
    error "$::env(CHECK_SDC): [llength $open] unconstrained endpoints, such as [lindex $open 0]"
  }
  puts "check sdc: $::env(CHECK_SDC) matches the design, every endpoint constrained"
} else {
  puts "check sdc: $::env(CHECK_SDC) matches the design, endpoints not checked"
}
