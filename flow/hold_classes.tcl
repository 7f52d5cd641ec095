# Hold of the top by endpoint class, with the tiles as views or flat
proc ps { seconds } {
  format %.2f [expr { 1e12 * $seconds }]
}

proc in_tile { name } {
  foreach prefix $::tile_prefixes {
    if { [string first $prefix $name] == 0 } {
      return 1
    }
  }
  return 0
}

set session $::env(HOLD_SESSION)
set parasitics $::env(HOLD_PARASITICS)
set title "hold classes $session $parasitics $::env(HOLD_LABEL)"
set report [open $::env(HOLD_REPORT) w]
proc say { line } {
  puts $::report $line
  puts "hold classes: $line"
}

# Libraries and layout
# With views, both corners are read in one session, as the repair after
# routing reads them. Flat, each corner has a session of its own, as in flat
# timing and the crosstalk bound.
if { $session eq "views" } {
  define_corners slow fast
  foreach library $::env(HOLD_SLOW_LIBS) {
    read_liberty -corner slow $library
  }
  foreach library $::env(HOLD_FAST_LIBS) {
    read_liberty -corner fast $library
  }
  if { [info exists ::env(HOLD_DB)] } {
    read_db $::env(HOLD_DB)
  } else {
    foreach lef $::env(HOLD_LEFS) {
      read_lef $lef
    }
    read_def $::env(HOLD_DEF)
  }
  source $::env(HOLD_LAYER_RC)
  if { [info exists ::env(HOLD_NETLIST_OUT)] } {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $::env(HOLD_NETLIST_OUT)
  }
} else {
  foreach library $::env(HOLD_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(HOLD_TILE_NETLIST)
  read_verilog $::env(HOLD_TOP_NETLIST)
  link_design sru
  source $::env(SRU_LAYOUT_SETTINGS)
}
set tiles [get_cells -filter "ref_name == sru_tile" *]
set srams [get_cells -filter "ref_name =~ fakeram*" *]
set tile_prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]

# Port figures of the 1.4 SDC
# An SDC with port_reference.tcl beside it gives the port delays as a figure
# for each corner. With views, its two corners then read the ports each in a
# mode of its own, and are reported by those scenes. Flat, the session's
# corner comes from PORT_CORNER.
set port_modes [expr { $session eq "views" \
  && [file exists [file join [file dirname $::env(HOLD_SDC)] port_reference.tcl]] }]
if { [info commands mean_clock_arrival] eq "" } {
  source /opt/signoff/sdc.tcl
}

proc read_parasitics {} {
  if { $::parasitics eq "global" } {
    estimate_parasitics -global_routing
    return
  }
  set top $::env(HOLD_SPEF)
  if { $::parasitics eq "bound" } {
    read_spef -max -coupling_reduction_factor 2 $top
    read_spef -min -coupling_reduction_factor 0 $top
  } else {
    read_spef $top
  }
  if { $::session eq "flat" } {
    foreach tile $::tiles {
      set path [get_full_name $tile]
      if { $::parasitics eq "bound" } {
        read_spef -max -coupling_reduction_factor 2 -path $path $::env(HOLD_TILE_SPEF)
        read_spef -min -coupling_reduction_factor 0 -path $path $::env(HOLD_TILE_SPEF)
      } else {
        read_spef -path $path $::env(HOLD_TILE_SPEF)
      }
    }
  }
}

proc read_constraints {} {
  set ::clock_tree_built 1
  if { $::port_modes } {
    source [file join [file dirname [info script]] port_modes.tcl]
    read_port_modes $::env(HOLD_SDC) $::env(HOLD_SLOW_LIBS) $::env(HOLD_FAST_LIBS)
    source $::env(HOLD_LAYER_RC)
    set modes {shared port_slow port_fast}
  } else {
    read_sdc $::env(HOLD_SDC)
    foreach clock [all_clocks] {
      if { ![$clock is_virtual] } {
        set_propagated_clock $clock
      }
    }
    set modes {}
  }
  if { $::session eq "views" || $::parasitics eq "bound" } {
    if { [llength $modes] } {
      foreach mode $modes {
        set_mode $mode
        set_operating_conditions -analysis_type on_chip_variation
      }
    } else {
      set_operating_conditions -analysis_type on_chip_variation
    }
  }
  if { $::parasitics eq "bound" } {
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
  }
}

proc reference_pin { { clock clk } } {
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  if { $at < 0 } {
    return "none"
  }
  get_full_name [lindex $words $at+1]
}

# Early and late arrival of the clock's rising edge at a pin, per corner
proc clock_arrival { name } {
  set pin [get_pins -quiet $name]
  if { ![llength $pin] } {
    return "absent"
  }
  set times {}
  foreach corner [timing_scenes] {
    with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
    set head "(clk ^) r "
    set at [string first $head $text]
    if { $at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2 } {
      lappend times "$corner $early/$late"
    } else {
      lappend times "$corner none"
    }
  }
  join $times ", "
}

proc mean_arrivals { { clock clk } } {
  set means {}
  foreach corner [timing_scenes] {
    if { [llength [timing_scenes]] > 1 } {
      lappend means "$corner [format %.2f [mean_clock_arrival $clock $corner]]"
    } else {
      lappend means "$corner [format %.2f [mean_clock_arrival $clock]]"
    }
  }
  join $means ", "
}

# Scenes that carry the clocks: with port modes, the shared mode's scenes
# time no path of their own
proc timing_scenes {} {
  if { $::port_modes } {
    return {port_slow port_fast}
  }
  lmap scene [sta::scenes] { $scene name }
}

# Figures that the 1.4 SDC counts the ports from, in this session's corner
proc port_figures { clock } {
  if { $::port_modes } {
    return "SS [dict get $::port_reference $clock SS], FF [dict get $::port_reference $clock FF]"
  }
  set corner [port_corner]
  return "$corner [dict get $::port_reference $clock $corner]"
}

# Constraints and parasitics
# The repair after routing reads the SDC before the extraction, and flat
# timing and the bound read it after, so the port reference register is
# picked on different timing. Each session keeps its tool's order.
say $title
say "layout $::env(HOLD_LAYOUT)"
say [expr { $parasitics eq "global" ? "parasitics from the global routes" : "spef $::env(HOLD_SPEF)" }]
say "sdc $::env(HOLD_SDC)"
if { $session eq "views" } {
  read_constraints
  if { ![info exists ::port_reference] } {
    set picked_before [reference_pin]
    say "reference before parasitics: $picked_before"
    say "  arrival $picked_before: [clock_arrival $picked_before]"
    say "  mean clock arrival: [mean_arrivals]"
  }
  read_parasitics
} else {
  if { $parasitics ne "none" } {
    read_parasitics
  }
  read_constraints
}
set state [expr { $parasitics eq "none" ? "without parasitics" : "after parasitics" }]
if { [info exists ::port_reference] } {
  foreach clock {clk apb_pclk} {
    say "port figures $clock: [port_figures $clock]"
    say "  mean clock arrival $state: [mean_arrivals $clock]"
  }
} else {
  set picked [reference_pin]
  say "reference $state: $picked"
  say "  arrival $picked: [clock_arrival $picked]"
  if { $session eq "views" && $picked ne $picked_before } {
    say "  arrival $picked_before: [clock_arrival $picked_before]"
  }
  say "  mean clock arrival: [mean_arrivals]"
  say "  APB reference: [reference_pin apb_pclk]"
}
if { [info exists ::env(HOLD_WATCH_PINS)] } {
  foreach name $::env(HOLD_WATCH_PINS) {
    say "  arrival $name: [clock_arrival $name]"
  }
}
if { $parasitics eq "none" } {
  close $report
  exit 0
}

# Start and end sets
set input_names [lmap port [all_inputs -no_clocks] { get_full_name $port }]
set port_stream [get_ports [lsearch -all -inline -glob $input_names in_*]]
set port_scan [get_ports [lsearch -all -inline -regexp $input_names {^scan_(in|en)}]]
set port_apb [get_ports [lsearch -all -inline -glob $input_names apb_*]]
set outputs [all_outputs]
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input && name != clk"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set macro_names [lmap cell [concat $tiles $srams] { get_full_name $cell }]

set top_core {}
set top_apb {}
set tile_registers {}
foreach { clock list } { clk top_core apb_pclk top_apb } {
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    if { $name in $macro_names } {
      continue
    }
    if { [in_tile $name] } {
      lappend tile_registers $cell
    } else {
      lappend $list $cell
    }
  }
}
set top_data {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if { ![in_tile $name] && [get_full_name [$pin instance]] ni $macro_names } {
    lappend top_data $pin
  }
}
set tile_starts [expr { $session eq "views" ? $tiles : $tile_registers }]
say "sets: [llength $port_stream] stream, [llength $port_scan] scan and [llength $port_apb] APB inputs,\
  [llength $top_core] core and [llength $top_apb] APB registers at the top, [llength $top_data] data pins,\
  [llength $tile_inputs] tile inputs, [llength $tile_outputs] tile outputs, [llength $sram_inputs] SRAM inputs"

# Worst hold slack of each class
# No path counts in two classes. Paths from ports go by their port, and a
# path from one tile into another counts as into a tile.
set classes [list \
  "input stream"    [list -from $port_stream] \
  "scan inputs"     [list -from $port_scan] \
  "APB"             [list -from [concat $port_apb $top_apb]] \
  "into a tile"     [list -from [concat $top_core $srams $tile_starts] -through $tile_inputs] \
  "out of a tile"   [list -from $tile_starts -through $tile_outputs -to [concat $top_data $sram_inputs $outputs]] \
  "SRAM to top"     [list -from $srams -to [concat $top_data $outputs]] \
  "top to SRAM"     [list -from $top_core -to $sram_inputs] \
  "to output ports" [list -from $top_core -to $outputs] \
  "internal"        [list -from $top_core -to $top_data]]

set scenes [timing_scenes]
say [format "%-16s %-6s %9s  %s" class corner "hold ps" "worst path"]
foreach { class filter } $classes {
  foreach corner $scenes {
    set options [list -path_delay min -group_path_count 1 -sort_by_slack]
    if { [llength $scenes] > 1 } {
      lappend options -scenes $corner
    }
    set paths [find_timing_paths {*}$filter {*}$options]
    if { ![llength $paths] } {
      say [format "%-16s %-6s %9s" $class $corner none]
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths { list [$path slack] $path }]] 0 1]
    say [format "%-16s %-6s %9s  %s -> %s" $class $corner [ps [$worst slack]] \
      [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
  }
}
foreach corner $scenes {
  set options [list -path_delay min -group_path_count 1 -sort_by_slack]
  if { [llength $scenes] > 1 } {
    lappend options -scenes $corner
  }
  set worst [lindex [lsort -real -index 0 [lmap path [find_timing_paths {*}$options] { list [$path slack] $path }]] 0 1]
  say [format "%-16s %-6s %9s  %s -> %s" "all" $corner [ps [$worst slack]] \
    [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
}

# Worst hold slack of each endpoint by class
if { [info exists ::env(HOLD_ENDPOINTS_OUT)] } {
  set table [open $::env(HOLD_ENDPOINTS_OUT) w]
  puts $table [join {class scene endpoint slack_ps} "\t"]
  foreach { class filter } $classes {
    foreach corner $scenes {
      set options [list -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
      if { [llength $scenes] > 1 } {
        lappend options -scenes $corner
      }
      set worst [dict create]
      foreach path [find_timing_paths {*}$filter {*}$options] {
        set end [get_full_name [$path endpoint]]
        set slack [$path slack]
        if { ![dict exists $worst $end] || $slack < [dict get $worst $end] } {
          dict set worst $end $slack
        }
      }
      dict for { end slack } $worst {
        puts $table [join [list $class $corner $end [ps $slack]] "\t"]
      }
    }
  }
  close $table
  say "endpoints written to $::env(HOLD_ENDPOINTS_OUT)"
}

# Ends of each hold cell
# A cell's output is followed through buffers, hold cells among them, to the
# pins that end the chain, and its worst hold path names its start.
if { [info exists ::env(HOLD_CELLS_OUT)] } {
  foreach { kind cells } [list tile $tiles sram $srams apb_register $top_apb register $top_core] {
    foreach cell $cells {
      set cell_kind([get_full_name $cell]) $kind
    }
  }

  proc pin_kind { pin } {
    if { [llength [get_ports -quiet $pin]] && [string first / $pin] < 0 } {
      return port
    }
    set cell [string range $pin 0 [string last / $pin]-1]
    if { [info exists ::cell_kind($cell)] } {
      return $::cell_kind($cell)
    }
    return logic
  }

  set block [ord::get_db_block]
  set table [open $::env(HOLD_CELLS_OUT) w]
  puts $table [join {cell master slack start start_kind end end_kind served beyond_logic} "\t"]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![regexp {^hold\d+$} $name] } {
      continue
    }
    set served {}
    set beyond {}
    set nets [list [[$inst findITerm Y] getNet]]
    while { [llength $nets] } {
      set next {}
      foreach net $nets {
        foreach term [$net getITerms] {
          if { ![$term isInputSignal] } {
            continue
          }
          set load [$term getInst]
          set master [[$load getMaster] getName]
          if { [string match BUF* $master] } {
            lappend next [[$load findITerm Y] getNet]
          } else {
            set pin [string map {\\ {}} "[$load getName]/[[$term getMTerm] getName]"]
            set kind [pin_kind $pin]
            lappend served "$kind:$pin"
            if { $kind eq "logic" } {
              foreach end [get_fanout -from [get_pins $pin] -endpoints_only] {
                dict incr beyond [pin_kind [get_full_name $end]]
              }
            }
          }
        }
        foreach port [$net getBTerms] {
          lappend served "port:[$port getName]"
        }
      }
      set nets $next
    }
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1 -sort_by_slack]
    if { [llength $paths] } {
      set worst [lindex [lsort -real -index 0 [lmap path $paths { list [$path slack] $path }]] 0 1]
      set start [get_full_name [$worst startpoint]]
      set end [get_full_name [$worst endpoint]]
      set row [list $name [[$inst getMaster] getName] [ps [$worst slack]] $start [pin_kind $start] $end [pin_kind $end]]
    } else {
      set starts [lsort -unique [lmap pin [get_fanin -to [get_pins $name/A] -startpoints_only] { pin_kind [get_full_name $pin] }]]
      set row [list $name [[$inst getMaster] getName] none - [join $starts ,] - -]
    }
    lappend row [join [lsort -unique $served] " "]
    lappend row [join [lmap { kind count } $beyond { string cat $kind = $count }] " "]
    puts $table [join $row "\t"]
  }
  close $table
  say "hold cells written to $::env(HOLD_CELLS_OUT)"
}
close $report
