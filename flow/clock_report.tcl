# Clock insertion and port register skew of the routed top, one corner
proc require { name } {
  if { ![file readable $name] } {
    puts "Error: clock report: can't read $name"
    exit 1
  }
}

proc fail { message } {
  puts "Error: clock report: $message"
  exit 1
}

# Libraries, database and parasitics
foreach name [concat $::env(CLOCK_LIBS) [list $::env(CLOCK_DB) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)]] {
  require $name
}
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)
source $::env(SRU_LAYOUT_SETTINGS)
read_spef $::env(CLOCK_SPEF)

# Drivers without parasitics. Outputs that drive nothing, such as an unused
# SRAM bit, are left out.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if { [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
    lappend unannotated $name
  }
}
if { [llength $unannotated] } {
  fail "[llength $unannotated] driven nets have no parasitics, such as [lindex $unannotated 0]"
}

# Port delays count from the built tree, as at sign-off, so the flag goes
# up before the SDC is read
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Early and late arrival of the rising edge at a pin, in ps
proc arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 } {
    fail "no clock arrives at [get_full_name $pin]"
  }
  list $early $late
}

# Clock tree latency inside the tile, from its timing view, at the slew of
# its clock pin. kind is min (earliest register, early derate) or max.
set view_file $::env(CLOCK_TILE_LIB)
set channel [open $view_file]
set view_text [read $channel]
close $channel

proc view_latency { kind slew } {
  set text $::view_text
  set pattern [format {pin\s*\(\s*"?clk"?\s*\).*?timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $kind]
  if { ![regexp $pattern $text -> template values] } {
    fail "no ${kind}_clock_tree_path on clk in $::view_file"
  }
  set values [split [string map { " " "" } $values] ,]
  if { $template eq "scalar" } {
    return [lindex $values 0]
  }
  if { ![regexp [format {lu_table_template\(\s*%s\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $template] $text -> index] } {
    fail "no template $template in $::view_file"
  }
  set index [split [string map { " " "" } $index] ,]
  set last [expr { [llength $index] - 1 }]
  set position 1
  while { $position < $last && $slew > [lindex $index $position] } {
    incr position
  }
  set low [lindex $index $position-1]
  set high [lindex $index $position]
  set share [expr { ($slew - $low) / double($high - $low) }]
  expr { [lindex $values $position-1] + $share * ([lindex $values $position] - [lindex $values $position-1]) }
}

# Sinks of each clock
# Top registers are the flops of the top, as the port budgets count them,
# and tiles and SRAMs are blocks. Each sink keeps its early and late arrival.
proc is_block { inst } {
  [[sta::sta_to_db_inst $inst] getMaster] isBlock
}

foreach clock { clk apb_pclk } {
  set sinks($clock) {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if { [is_block $inst] } {
      continue
    }
    set times [arrival $pin]
    lappend sinks($clock) $times
    set register([get_full_name $inst]) [list $clock {*}$times]
  }
}

set tiles [get_cells -filter "ref_name == sru_tile" *]
set sinks(tile_pins) {}
set sinks(tile_inside) {}
set sinks(tile_registers) {}
foreach tile $tiles {
  set pin [get_pins -of_objects $tile -filter "name == clk"]
  lassign [arrival $pin] early late
  set inside_early [view_latency min [get_property $pin slew_min_rise]]
  set inside_late [view_latency max [get_property $pin slew_max_rise]]
  lappend sinks(tile_pins) [list $early $late]
  lappend sinks(tile_inside) [list $inside_early $inside_late]
  lappend sinks(tile_registers) [list [expr { $early + $inside_early }] [expr { $late + $inside_late }]]
}

set sinks(srams) {}
foreach pin [get_pins -hierarchical */clk] {
  set inst [$pin instance]
  if { [is_block $inst] && [get_property $inst ref_name] ne "sru_tile" } {
    lappend sinks(srams) [arrival $pin]
  }
}

foreach { group least } { clk 1 apb_pclk 1 tile_pins 8 srams 7 } {
  if { [llength $sinks($group)] < $least } {
    fail "found [llength $sinks($group)] sinks in group $group, expected at least $least"
  }
}

# min, mean and max of the midpoints, and the earliest early and latest late
proc spread { sinks } {
  set middles [lmap times $sinks { expr { ([lindex $times 0] + [lindex $times 1]) / 2.0 } }]
  list [llength $sinks] \
    [tcl::mathfunc::min {*}[lmap times $sinks { lindex $times 0 }]] \
    [tcl::mathfunc::min {*}$middles] \
    [expr { [tcl::mathop::+ {*}$middles] / [llength $middles] }] \
    [tcl::mathfunc::max {*}$middles] \
    [tcl::mathfunc::max {*}[lmap times $sinks { lindex $times 1 }]]
}

set corner $::env(CLOCK_CORNER)
set out [open $::env(CLOCK_REPORT) w]
puts $out "clock insertion of the routed top, corner $corner, [file rootname [file tail $::env(CLOCK_SDC)]] mode"
puts $out ""
puts $out "database    $::env(CLOCK_DB)"
puts $out "parasitics  $::env(CLOCK_SPEF)"
puts $out "tile view   $view_file"
puts $out ""
puts $out "Times in ps from the clock's source edge. Each sink counts midway between its"
puts $out "early and late arrival. The early and late columns are the extremes, with the"
puts $out "derates of the SDC."
puts $out ""

set row "%-34s %6s %7s %7s %7s %7s %7s"
set figures "%-34s %6d %7.1f %7.1f %7.1f %7.1f %7.1f"
puts $out [format $row sinks count early min mean max late]
foreach { label group } {
  "clk, top registers" clk
  "clk, SRAM clock pins" srams
  "clk, tile clock pins" tile_pins
  "clk, tile latency in the view" tile_inside
  "clk, tile registers (pin + view)" tile_registers
  "apb_pclk, top registers" apb_pclk
} {
  set figure($group) [spread $sinks($group)]
  puts $out [format $figures $label {*}$figure($group)]
}

# Port registers
# Each interface's registers are found by timing paths, from its inputs and
# to its outputs. The clock pin and the reset carry no port budget. A clock
# gate's enable is a port endpoint too, and is listed on a row of its own,
# since its clock arrives ahead of the tree below it.
proc gate_clock { inst } {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if { [sta::is_clock $pin] } {
      return $pin
    }
  }
  fail "no clock pin on the clock gate [get_full_name $inst]"
}

set columns "%-18s %-9s %5s %7s %7s %7s %7s %9s"
set values "%-18s %-9s %5d %7.1f %7.1f %7.1f %7.1f %9.1f"
puts $out ""
puts $out "port registers against the mean arrival of the top registers of their clock"
puts $out [format $columns interface clock count min mean max spread "worst off"]
foreach { pattern clock } { in_* clk out_* clk apb_* apb_pclk } {
  set inputs [get_ports $pattern -filter "direction == input"]
  set inputs [lsearch -all -inline -not -regexp [lmap port $inputs { get_full_name $port }] {^(apb_pclk|apb_presetn)$}]
  set outputs [get_ports $pattern -filter "direction == output"]
  set ends {}
  if { [llength $inputs] } {
    foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1] {
      lappend ends [[$path endpoint] instance]
    }
  }
  if { [llength $outputs] } {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      lappend ends [[$path startpoint] instance]
    }
  }

  set names {}
  set gates {}
  foreach inst $ends {
    set name [get_full_name $inst]
    if { [get_property $inst is_clock_gate] } {
      dict set gates $name [arrival [gate_clock $inst]]
    } elseif { ![info exists register($name)] || [lindex $register($name) 0] ne $clock } {
      fail "$name lies behind $pattern but is no top register on $clock"
    } else {
      dict set names $name [lrange $register($name) 1 2]
    }
  }
  if { ![dict size $names] } {
    fail "no registers behind $pattern"
  }

  set reference [lindex $figure($clock) 3]
  foreach { label group } [list "$pattern" $names "$pattern clock gates" $gates] {
    if { ![dict size $group] } {
      continue
    }
    lassign [spread [dict values $group]] count early least mean most late
    set offset [expr { max(abs($least - $reference), abs($most - $reference)) }]
    puts $out [format $values $label $clock $count $least $mean $most [expr { $most - $least }] $offset]
  }
}
close $out

# The timer's own summary beside it, with the tiles' latency from the view
with_output_to_variable text { report_clock_latency -include_internal_latency -digits 1 }
set summary [open [file rootname $::env(CLOCK_REPORT)]_latency.txt w]
puts $summary $text
close $summary

lassign $figure(clk) count early least mean most late
lassign $figure(tile_registers) tile_count tile_early tile_least tile_mean tile_most tile_late
puts [format "clock report %s: clk top registers %.1f to %.1f ps (mean %.1f), tile registers %.1f to %.1f ps" \
  $corner $least $most $mean $tile_least $tile_most]
