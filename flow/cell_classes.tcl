# Cell classes of one level, by the stage that added each cell
proc fail { message } {
  puts "Error: cell classes: $message"
  exit 1
}

foreach name { CELL_STAGES CELL_RESULTS CELL_TSV CELL_STAGE_TSV } {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}
set stages $::env(CELL_STAGES)
set results $::env(CELL_RESULTS)
foreach stage $stages {
  if { ![file readable $results/$stage.odb] } {
    fail "can't read $results/$stage.odb"
  }
}
if { [llength $stages] < 2 } {
  fail "CELL_STAGES names [llength $stages] stage, at least synthesis and the final one are needed"
}

proc physical { master } {
  expr { [$master getType] in { CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST } }
}

# Names in every stage
# A span is the stage that added a name and the stage that removed it, so a
# name that a stage takes out and a later one puts back gets two spans.
set counts {}
foreach stage $stages {
  ord::clear
  read_db $results/$stage.odb
  set block [ord::get_db_block]
  set present {}
  set total 0
  set physical 0
  foreach inst [$block getInsts] {
    set name [string map { \\ {} } [$inst getName]]
    set master [$inst getMaster]
    dict set present $name [$master getName]
    incr total
    if { [physical $master] } {
      incr physical
      set kind($name) physical
    } elseif { [$master isBlock] } {
      set kind($name) macro
    } elseif { [$master getType] in { CORE_TIEHIGH CORE_TIELOW } } {
      set kind($name) tie
    } else {
      set kind($name) cell
    }
    if { ![info exists first_seen($name)] } {
      set first_seen($name) $stage
      set master_of($name) [$master getName]
    }
  }
  foreach name [array names first_seen] {
    if { ![dict exists $present $name] } {
      lappend spans [list $name $master_of($name) $first_seen($name) $stage $kind($name)]
      unset first_seen($name)
    }
  }
  lappend counts [list $stage $total $physical]
  puts "cell classes: $stage, $total instances, $physical physical"
}
set final_stage [lindex $stages end]
set synthesis_stage [lindex $stages 0]

# Class by name and stage
# The first rule that matches wins. Stages are matched by the prefix of the
# database name (2 floorplan, 3 placement, 4 clock tree, 5 routing).
set class_rules {
  macro     *  *                   macro
  tie       *  spare_*             spare
  tie       *  *                   ties
  cell      *  spare_*             spare
  cell      *  input*              {port buffer}
  cell      *  output*             {port buffer}
  cell      *  clk_trunk*          trunk
  cell      *  clk_tap*            trunk
  cell      *  clk_tile*           trunk
  cell      *  clk_ram*            {clock balance}
  cell      *  clk_delay*          {clock balance}
  cell      *  clkbuf*             {clock tree}
  cell      *  clkload*            {clock tree}
  cell      *  max_length*         {long-wire repair}
  cell      *  load_slew*          {long-wire repair}
  cell      3_* wire*              {long-wire repair}
  cell      3_* rebuffer*          {placement repair}
  cell      3_* fanout*            {placement repair}
  cell      3_* max_cap*           {placement repair}
  cell      3_* split*             {placement repair}
  cell      4_* hold*              {hold repair before routing}
  cell      5_1* hold*             {hold repair at global route}
  cell      5_* hold*              {hold repair after routing}
  cell      6_* hold*              {hold repair after routing}
  cell      *  slew*               {slew repair}
  cell      4_* rebuffer*          {setup repair}
  cell      5_* rebuffer*          {setup repair}
  cell      *  remap*              {setup repair}
  cell      *  split*              {setup repair}
  cell      *  clone*              {setup repair}
  cell      *  *                   other
}

proc class_of { name kind stage } {
  if { $kind eq "cell" && $stage eq $::synthesis_stage } {
    return synthesis
  }
  set base [lindex [split $name .] end]
  foreach { rule_kind rule_stage pattern class } $::class_rules {
    if { $rule_kind eq $kind && [string match $rule_stage $stage] && [string match $pattern $base] } {
      return $class
    }
  }
  fail "no class for $name"
}

# Physical cells
# Taps, end caps and fillers are named by the step that placed them.
proc physical_class { name } {
  if { [string match FILLER* $name] } {
    return filler
  }
  return {tap and end cap}
}

# Netlist of the final stage, kept for the walk
ord::clear
read_db $results/$final_stage.odb
set block [ord::get_db_block]
interp recursionlimit {} 20000

# Register and port stems: the name without the bit index and the
# register suffix that synthesis gives (sum[3]$_DFF_P_ becomes sum)
proc stem { name } {
  set name [string map { \\ {} } $name]
  regsub {\$.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

proc sequential { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT" } {
      return 1
    }
  }
  return 0
}

proc master_kind { master } {
  set name [$master getName]
  if { ![info exists ::master_kind($name)] } {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in { POWER GROUND } } {
        continue
      }
      if { [$mterm getIoType] eq "INPUT" } {
        incr inputs
      } elseif { [$mterm getIoType] eq "OUTPUT" } {
        incr outputs
      }
    }
    if { [$master isBlock] } {
      set ::master_kind($name) macro
    } elseif { [$master getType] in { CORE_TIEHIGH CORE_TIELOW } } {
      set ::master_kind($name) tie
    } elseif { [sequential $master] && [$master findMTerm D] eq "NULL" } {
      set ::master_kind($name) {clock gate}
    } elseif { [sequential $master] } {
      set ::master_kind($name) register
    } elseif { $inputs == 1 && $outputs == 1 } {
      set ::master_kind($name) buffer
    } else {
      set ::master_kind($name) gate
    }
  }
  return $::master_kind($name)
}

proc macro_label { master } {
  if { [string match fakeram* [$master getName]] } {
    return sram
  }
  return [$master getName]
}

# Cells that the flow added, by final name
foreach name [array names first_seen] {
  if { $first_seen($name) ne $synthesis_stage } {
    set added_by_flow($name) 1
  }
}

proc flow_buffer { inst } {
  expr { [info exists ::added_by_flow([string map { \\ {} } [$inst getName]])]
         && [master_kind [$inst getMaster]] eq "buffer" }
}

proc driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  foreach port [$net getBTerms] {
    if { [$port getIoType] in { INPUT INOUT } } {
      return $port
    }
  }
  return ""
}

proc input_term { inst } {
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
      return $term
    }
  }
  return ""
}

proc output_nets { inst } {
  set nets {}
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] && [$term getNet] ne "NULL" } {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

# Root of a flow buffer: up through flow buffers to the first other driver
proc root { inst } {
  set seen {}
  while { 1 } {
    if { [info exists ::root($inst)] } {
      set found $::root($inst)
      break
    }
    lappend seen $inst
    set term [input_term $inst]
    if { $term eq "" } {
      set found [list unconnected - - unconnected NULL]
      break
    }
    set source [driver [$term getNet]]
    if { $source eq "" } {
      set found [list undriven - - undriven NULL]
      break
    }
    if { [string match *dbBTerm* $source] } {
      set found [list port:[$source getName] - - port [$source getNet]]
      break
    }
    set upstream [$source getInst]
    if { [flow_buffer $upstream] } {
      set inst $upstream
      continue
    }
    set master [$upstream getMaster]
    set found [list [string map { \\ {} } [$upstream getName]] [[$source getMTerm] getName] [$master getName] \
                 [master_kind $master] [$source getNet]]
    break
  }
  foreach step $seen {
    set ::root($step) $found
  }
  return $found
}

# Leaf loads below a net, through flow buffers. Each is a kind (reg.PIN,
# sram.PIN, the tile's PIN, port or gate) and a stem, or the gate itself.
# Clock and scan pins of registers count as clock and scan, whatever the
# register.
set scan_pins { SI SE }
proc leaves { net } {
  set found {}
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    set inst [$term getInst]
    if { [flow_buffer $inst] } {
      foreach next [output_nets $inst] {
        lappend found {*}[leaves $next]
      }
      continue
    }
    set master [$inst getMaster]
    set pin [[$term getMTerm] getName]
    switch [master_kind $master] {
      register - {clock gate} {
        if { [[$term getMTerm] getSigType] eq "CLOCK" } {
          lappend found [list reg.$pin clock]
        } elseif { $pin in $::scan_pins } {
          lappend found [list reg.$pin scan]
        } else {
          lappend found [list reg.$pin [stem [$inst getName]]]
        }
      }
      macro {
        regsub {\[[0-9]+\]$} $pin {} pin
        lappend found [list [macro_label $master].$pin "[stem [$inst getName]]/$pin"]
      }
      default {
        lappend found [list gate $inst]
      }
    }
  }
  foreach port [$net getBTerms] {
    if { [$port getIoType] eq "OUTPUT" } {
      lappend found [list port port:[stem [$port getName]]]
    }
  }
  return $found
}

# Registers, macro pins and ports that the cone of a gate reaches, at most
# reach_limit of them, and a + when there are more
set reach_limit 16
proc reach { inst } {
  if { [info exists ::reach($inst)] } {
    return $::reach($inst)
  }
  set ::reach($inst) {}
  set stems {}
  foreach net [output_nets $inst] {
    foreach leaf [leaves $net] {
      lassign $leaf kind name
      if { $kind eq "gate" } {
        set more [reach $name]
      } else {
        set more [list $name]
      }
      foreach item $more {
        if { $item ni $stems } {
          lappend stems $item
        }
      }
      if { [llength $stems] > $::reach_limit } {
        break
      }
    }
    if { [llength $stems] > $::reach_limit } {
      break
    }
  }
  if { [llength $stems] > $::reach_limit } {
    set stems [lrange [lsort $stems] 0 $::reach_limit-1]
    lappend stems +
  }
  set ::reach($inst) $stems
  return $stems
}

proc summary { leaves } {
  set kinds {}
  set stems {}
  foreach leaf $leaves {
    lassign $leaf kind name
    dict incr kinds $kind
    if { $kind eq "gate" } {
      set more [reach $name]
    } else {
      set more [list $name]
    }
    foreach item $more {
      if { $item ni $stems && [llength $stems] <= $::reach_limit } {
        lappend stems $item
      }
    }
  }
  if { [llength $stems] > $::reach_limit } {
    set stems [lrange [lsort $stems] 0 $::reach_limit-1]
    lappend stems +
  }
  set text {}
  foreach kind [lsort [dict keys $kinds]] {
    lappend text $kind:[dict get $kinds $kind]
  }
  list [llength $leaves] [join $text ,] [join [lsort $stems] ,]
}

# Loads of a root: every leaf below its output net
proc root_loads { net } {
  if { ![info exists ::root_loads($net)] } {
    set ::root_loads($net) [summary [leaves $net]]
  }
  return $::root_loads($net)
}

# Cells of the final stage
set out [open $::env(CELL_TSV) w]
puts $out [join { name master function added removed kind class root root_pin root_master root_kind
                  sinks sink_kinds sink_reach root_sinks root_sink_kinds root_reach } \t]
foreach inst [$block getInsts] {
  set name [string map { \\ {} } [$inst getName]]
  set master [$inst getMaster]
  if { ![info exists first_seen($name)] } {
    fail "$name is in $final_stage but in no stage before it"
  }
  set added $first_seen($name)
  set class [expr { $kind($name) eq "physical" ? [physical_class $name] : [class_of $name $kind($name) $added] }]
  set walk [lrepeat 10 -]
  if { [flow_buffer $inst] } {
    lassign [root $inst] root_name root_pin root_master root_kind root_net
    set own {}
    foreach net [output_nets $inst] {
      lappend own {*}[leaves $net]
    }
    set walk [list $root_name $root_pin $root_master $root_kind {*}[summary $own]]
    if { $root_kind in { unconnected undriven } } {
      lappend walk - - -
    } else {
      lappend walk {*}[root_loads $root_net]
    }
  }
  set function [expr { $kind($name) eq "physical" ? "physical" : [master_kind $master] }]
  puts $out [join [list $name [$master getName] $function $added - $kind($name) $class {*}$walk] \t]
}

# Cells that a stage removed
foreach span $spans {
  lassign $span name master added removed span_kind
  set class [expr { $span_kind eq "physical" ? [physical_class $name] : [class_of $name $span_kind $added] }]
  set function [expr { $span_kind eq "physical" ? "physical" : [master_kind [[ord::get_db] findMaster $master]] }]
  puts $out [join [list $name $master $function $added $removed $span_kind $class {*}[lrepeat 10 -]] \t]
}
close $out

set out [open $::env(CELL_STAGE_TSV) w]
puts $out [join { stage instances physical } \t]
foreach count $counts {
  puts $out [join $count \t]
}
close $out
puts "cell classes: [llength [$block getInsts]] cells of $final_stage written to $::env(CELL_TSV)"
