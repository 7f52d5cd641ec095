# Clock latency inside the tile, from its timing view
# The view gives max_clock_tree_path on clk as a table over the input slew, or
# as one value. tile_clock_latency reads it at a slew, both in ps.
# SRU_TILE_LATENCY_OFFSET (ps), where it is set, is added to the view's value,
# for a view whose latest clock path does not end at a functional register.
proc tile_clock_latency { view_file slew } {
  set offset 0.0
  if { [info exists ::env(SRU_TILE_LATENCY_OFFSET)] } {
    set offset $::env(SRU_TILE_LATENCY_OFFSET)
  }
  expr { [tile_view_latency $view_file $slew] + $offset }
}

proc tile_view_latency { view_file slew } {
  if { ![info exists ::tile_view_text($view_file)] } {
    set channel [open $view_file]
    set ::tile_view_text($view_file) [read $channel]
    close $channel
  }
  set text $::tile_view_text($view_file)
  if { ![regexp {pin\s*\(\s*"?clk"?\s*\)(.*?)timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} \
          $text -> before template values] } {
    error "tile latency: no max_clock_tree_path on clk in $view_file"
  }
  set values [split [string map { " " "" } $values] ,]
  if { $template eq "scalar" } {
    return [lindex $values 0]
  }
  set pattern [format {lu_table_template\(\s*%s\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $template]
  if { ![regexp $pattern $text -> index] } {
    error "tile latency: no template $template in $view_file"
  }
  set index [split [string map { " " "" } $index] ,]
  if { $slew <= [lindex $index 0] } {
    return [lindex $values 0]
  }
  for { set position 1 } { $position < [llength $index] } { incr position } {
    set low [lindex $index $position-1]
    set high [lindex $index $position]
    if { $slew <= $high || $position == [llength $index] - 1 } {
      set share [expr { double($slew - $low) / ($high - $low) }]
      return [expr { [lindex $values $position-1] + $share * ([lindex $values $position] - [lindex $values $position-1]) }]
    }
  }
}
