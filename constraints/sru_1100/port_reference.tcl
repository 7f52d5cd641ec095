# Port reference of the top, 1.1 GHz grade (ps)
#
# The ports' budgets count from the block's mean clock arrival, given here as
# a figure for each clock and corner in place of a reference register. Each
# pair spans the mean over the top's registers alone, as a session with the
# tiles as timing views finds it, and the mean over every register with the
# tiles' own, as flat timing finds it, the lower first. Each check takes the
# one of the two that reads harder: the later for input setup and output
# hold, the earlier for input hold and output setup. Before the clock tree
# is built the clocks are ideal and every figure is 0.
#
# The repairs size the registers for the port budgets, which moves their
# mean clock arrival by a few ps, so the figures feed back into the layout
# that they are measured on. The clk pairs span what the grade's layout on
# its final tile views measured, widened by 3 ps on each side so that the
# layout built with them measures inside. The apb_pclk tree's mean moved by
# up to 14 ps from one layout to the next (72, 84 and 98 ps at SS), which
# the APB ports' 5 ns budgets don't feel, so its pairs are 20 ps wide.
#
# A run that times the clocks ideal, as the sign-off's early run does, reads
# the SDC with the tree taken as built but measures every mean as 0. The
# figures would then shift every port by the tree's delay, so such a run
# gets none.
set ::port_reference {
  clk      {SS {273.2 281.5} TT {206.6 213.2} FF {168.1 176.7}}
  apb_pclk {SS {85.0 115.0}  TT {62.0 82.0}   FF {47.0 67.0}}
}

# A session names its corner by PORT_CORNER in its environment. One that
# holds two corners reads this file once a corner, each time into a mode of
# its own with port_corner set. Where its corners share a mode
# as well, that mode is read with port_corner empty and leaves the ports
# unconstrained.
proc port_corner {} {
  if { [info exists ::port_corner] } {
    return $::port_corner
  }
  foreach name {PORT_CORNER SIGNOFF_CORNER} {
    if { [info exists ::env($name)] } {
      return $::env($name)
    }
  }
  error "port reference: no corner named for this session (port_corner, PORT_CORNER or SIGNOFF_CORNER)"
}

proc tree_built {} {
  expr { [info exists ::clock_tree_built] && $::clock_tree_built }
}

source /opt/signoff/sdc.tcl
unset -nocomplain ::port_clock_measured

# A session with several corners can't name one mean and has a tree
proc clock_measured { clock } {
  if { ![info exists ::port_clock_measured($clock)] } {
    if { [catch { mean_clock_arrival $clock } mean] } {
      set ::port_clock_measured($clock) 1
    } else {
      set ::port_clock_measured($clock) [expr { $mean != 0.0 }]
    }
  }
  return $::port_clock_measured($clock)
}

proc port_mean { clock side } {
  if { ![tree_built] || ![clock_measured $clock] } {
    return 0.0
  }
  set index [expr { $side eq "early" ? 0 : 1 }]
  lindex [dict get $::port_reference $clock [port_corner]] $index
}

# Input budgets: data leaves the neighbour's register at the mean arrival
proc port_input { clock max_budget min_budget ports args } {
  if { [tree_built] && [port_corner] eq "" } {
    return
  }
  set_input_delay -clock $clock -max [expr { [port_mean $clock late] + $max_budget }] {*}$args $ports
  set_input_delay -clock $clock -min [expr { [port_mean $clock early] + $min_budget }] {*}$args $ports
}

# Output budgets: the neighbour's register captures at the mean arrival
proc port_output { clock max_budget min_budget ports } {
  if { [tree_built] && [port_corner] eq "" } {
    return
  }
  set_output_delay -clock $clock -max [expr { $max_budget - [port_mean $clock early] }] $ports
  set_output_delay -clock $clock -min [expr { $min_budget - [port_mean $clock late] }] $ports
}
