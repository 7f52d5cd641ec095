# Port constraints by corner in a session that holds the slow and the fast
# corner
#
# The 1.4 SDC gives the ports' budgets from a figure for each corner, which
# one mode can't hold for two corners. The corners of the session keep a
# shared mode in which the ports are unconstrained, and two more scenes time
# the ports, each in a mode of its own. Internal paths are timed twice over,
# with equal results.
proc read_port_modes { sdc slow_libraries fast_libraries } {
  set_mode shared
  set ::port_corner {}
  read_sdc -mode shared $sdc
  foreach {mode corner libraries} [list port_slow SS $slow_libraries port_fast FF $fast_libraries] {
    set ::port_corner $corner
    read_sdc -mode $mode $sdc
    define_scene $mode -mode $mode -liberty $libraries
  }
  unset ::port_corner
  foreach mode {shared port_slow port_fast} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Mean clock arrival of each port clock in each port scene against the
# figures that the SDC counts from. Fails where a mean lies outside its pair
# by more than the tolerance (ps).
proc check_port_reference { label tolerance } {
  source /opt/signoff/sdc.tcl
  set failed 0
  foreach {scene corner} {port_slow SS port_fast FF} {
    dict for {clock figures} $::port_reference {
      lassign [dict get $figures $corner] early late
      set mean [mean_clock_arrival $clock $scene]
      set outside [expr { max($early - $mean, $mean - $late, 0.0) }]
      set verdict [expr { $outside > $tolerance ? "FAIL" : "ok" }]
      if { $verdict eq "FAIL" } {
        set failed 1
      }
      puts [format "port reference %s %s %s: mean %.2f, figures %.1f to %.1f, outside by %.2f ps, %s" \
        $label $corner $clock $mean $early $late $outside $verdict]
    }
  }
  return $failed
}
