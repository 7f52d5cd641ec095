# Scan chains of the top, stitched by place
# Chains on clk run from scan_in[k] around the keep-out, clockwise from the
# south edge, through the top's own flops and through chain k of every tile in
# the order met, to scan_out[k]. The chains left over hold the apb_pclk flops.
# SDFH has only QN, so every flop inverts the shifted data.
source $::env(SRU_OUTLINE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $sru_keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set centre_x [expr { ($keepout_x0 + $keepout_x1) / 2.0 * $dbu }]
set centre_y [expr { ($keepout_y0 + $keepout_y1) / 2.0 * $dbu }]

proc port_net { block name } {
  set port [$block findBTerm $name]
  if { $port eq "NULL" } {
    error "scan stitch: no port $name"
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net { block inst } {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $term connect $net
  }
  return $net
}

# A pin leaves its tie cell, which goes once nothing else hangs on it
proc untie { term } {
  set net [$term getNet]
  if { $net eq "NULL" } {
    return
  }
  $term disconnect
  set ties {}
  set loads 0
  foreach other [$net getITerms] {
    if { [string match TIE* [[[$other getInst] getMaster] getName]] } {
      lappend ties [$other getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && ![llength [$net getBTerms]] } {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

proc driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set term [driver $net]
    if { $term eq "" } {
      return ""
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

proc centre { inst } {
  if { ![info exists ::scan_centre($inst)] } {
    set box [$inst getBBox]
    set ::scan_centre($inst) [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
                                   [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return $::scan_centre($inst)
}

# Position along the loop: degrees clockwise from due south of the keep-out
proc loop_angle { x y centre_x centre_y } {
  set degrees [expr { atan2($y - $centre_y, $x - $centre_x) * 180.0 / acos(-1) }]
  expr { fmod(-90.0 - $degrees + 720.0, 360.0) }
}

# Flops reached from a flop's output through at most two other cells
proc next_flops { inst } {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for { set depth 0 } { $depth < 3 } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net eq "NULL" } {
        continue
      }
      foreach term [$net getITerms] {
        if { ![$term isInputSignal] } {
          continue
        }
        set load [$term getInst]
        if { [string match SDFH* [[$load getMaster] getName]] } {
          if { [[$term getMTerm] getName] eq "D" && $load ne $inst } {
            lappend found $load
          }
        } elseif { ![[$load getMaster] isBlock] && [$load getFirstOutput] ne "NULL" } {
          lappend next [[$load getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }
  lsort -unique $found
}

# Chains: those that the tiles also carry shift on clk, the rest on apb_pclk
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sru_tile" } {
    lappend tiles $inst
  }
}
if { ![llength $tiles] } {
  error "scan stitch: no tiles"
}
set core_chains {}
set apb_chains {}
foreach port [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index] } {
    continue
  }
  if { [[lindex $tiles 0] findITerm "scan_in\[$index\]"] ne "NULL" } {
    lappend core_chains $index
  } else {
    lappend apb_chains $index
  }
}
set core_chains [lsort -integer $core_chains]
set apb_chains [lsort -integer $apb_chains]
if { ![llength $core_chains] || ![llength $apb_chains] } {
  error "scan stitch: chains on clk {$core_chains}, on apb_pclk {$apb_chains}"
}

# Flops by clock
set domain(clk) {}
set domain(apb_pclk) {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan stitch: [$inst getName] is not placed"
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if { ![info exists domain($source)] } {
    error "scan stitch: [$inst getName] is clocked from '$source'"
  }
  lappend domain($source) $inst
}

# Synchronizer pairs
# A first stage is stitched straight into its own second stage, so that it
# feeds nothing but that flop and no chain ends on it.
array set partner {}
foreach inst [concat $domain(clk) $domain(apb_pclk)] {
  if { ![string match *stage1* [$inst getName]] } {
    continue
  }
  set next [next_flops $inst]
  if { [llength $next] != 1 } {
    error "scan stitch: first stage [$inst getName] feeds [llength $next] flops"
  }
  set partner($inst) [lindex $next 0]
  set second([lindex $next 0]) 1
}

# Units in stitch order: a flop, or a first stage with its second
proc units { insts partners_name seconds_name } {
  upvar 1 $partners_name partners $seconds_name seconds
  set found {}
  foreach inst $insts {
    if { [info exists seconds($inst)] } {
      continue
    }
    if { [info exists partners($inst)] } {
      lappend found [list $inst $partners($inst)]
    } else {
      lappend found [list $inst]
    }
  }
  return $found
}

# Greedy path through units, from a start point
proc nearest_path { units x y } {
  set left $units
  set path {}
  while { [llength $left] } {
    set best 0
    set best_distance inf
    for { set index 0 } { $index < [llength $left] } { incr index } {
      lassign [centre [lindex [lindex $left $index] end]] unit_x unit_y
      set distance [expr { abs($unit_x - $x) + abs($unit_y - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    set unit [lindex $left $best]
    lappend path $unit
    lassign [centre [lindex $unit end]] x y
    set left [lreplace $left $best $best]
  }
  return $path
}

# First clock gate behind a flop's clock pin, or none
proc clock_gate { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" && ![llength [$net getBTerms]] } {
    set term [driver $net]
    if { $term eq "" } {
      return ""
    }
    set gate [$term getInst]
    if { [string match ICG* [[$gate getMaster] getName]] } {
      return [$gate getName]
    }
    set input [$gate findITerm A]
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Path that takes the flops of one clock gate together, so that a hop joins
# two branches of the tree only where one gate's flops end and the next
# gate's begin. Each gate's flops are run through nearest first, and the
# next gate is the one whose nearest flop lies closest.
proc branch_path { units x y } {
  set branches [dict create]
  foreach unit $units {
    dict lappend branches [clock_gate [lindex $unit end]] $unit
  }
  set path {}
  while { [dict size $branches] } {
    set best ""
    set best_distance inf
    dict for { gate members } $branches {
      foreach unit $members {
        lassign [centre [lindex $unit end]] unit_x unit_y
        set distance [expr { abs($unit_x - $x) + abs($unit_y - $y) }]
        if { $distance < $best_distance } {
          set best $gate
          set best_distance $distance
        }
      }
    }
    set run [nearest_path [dict get $branches $best] $x $y]
    lappend path {*}$run
    lassign [centre [lindex [lindex $run end] end]] x y
    dict unset branches $best
  }
  return $path
}

proc stitch_unit { block unit previous } {
  foreach inst $unit {
    set term [$inst findITerm SI]
    untie $term
    $term connect $previous
    set previous [output_net $block $inst]
  }
  return $previous
}

proc finish_chain { block index previous } {
  set port [$block findBTerm "scan_out\[$index\]"]
  if { $port eq "NULL" } {
    error "scan stitch: no port scan_out\[$index\]"
  }
  set tied [$port getNet]
  $port disconnect
  if { $tied ne "NULL" } {
    set ties {}
    foreach term [$tied getITerms] {
      if { [string match TIE* [[[$term getInst] getMaster] getName]] } {
        lappend ties [$term getInst]
      }
    }
    if { [llength $ties] == [llength [$tied getITerms]] && ![llength [$tied getBTerms]] } {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
}

# Stops on the loop: tiles, and the clk flops between them
set stops {}
foreach tile $tiles {
  lassign [centre $tile] x y
  lappend stops [list [loop_angle $x $y $centre_x $centre_y] tile $tile]
}
foreach unit [units $domain(clk) partner second] {
  lassign [centre [lindex $unit end]] x y
  lappend stops [list [loop_angle $x $y $centre_x $centre_y] unit $unit]
}
set stops [lsort -real -index 0 $stops]

# Each run of flops between two tiles is cut into as many pieces as there
# are chains, so that every chain takes an equal share of it
set route {}
set run {}
foreach stop $stops {
  lassign $stop angle kind item
  if { $kind eq "tile" } {
    lappend route [list run $run] [list tile $item]
    set run {}
  } else {
    lappend run $item
  }
}
lappend route [list run $run]

set count [llength $core_chains]
set die [$block getDieArea]
set start_x $centre_x
set start_y [$die yMin]
set lengths {}
foreach index $core_chains {
  set position [lsearch $core_chains $index]
  set previous [port_net $block "scan_in\[$index\]"]
  set x $start_x
  set y $start_y
  set flops 0
  foreach step $route {
    lassign $step kind item
    if { $kind eq "tile" } {
      set term [$item findITerm "scan_in\[$index\]"]
      untie $term
      $term connect $previous
      set previous [[$item findITerm "scan_out\[$index\]"] getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "scan_[$item getName]_$index"]
        [$item findITerm "scan_out\[$index\]"] connect $previous
      }
      lassign [centre $item] x y
      continue
    }
    set total [llength $item]
    set first [expr { $position * $total / $count }]
    set last [expr { ($position + 1) * $total / $count - 1 }]
    foreach unit [branch_path [lrange $item $first $last] $x $y] {
      set previous [stitch_unit $block $unit $previous]
      incr flops [llength $unit]
      lassign [centre [lindex $unit end]] x y
    }
  }
  finish_chain $block $index $previous
  lappend lengths $flops
}
set order {}
foreach step $route {
  if { [lindex $step 0] eq "tile" } {
    lappend order [[lindex $step 1] getName]
  }
}
puts "scan stitch: tiles in chain order [join $order {, }]"
puts "scan stitch: clk chains [join $core_chains {, }] hold [join $lengths {, }] top flops"

# apb_pclk chains, from the south edge
set units [branch_path [units $domain(apb_pclk) partner second] $start_x $start_y]
set count [llength $apb_chains]
set total [llength $units]
set lengths {}
foreach index $apb_chains {
  set position [lsearch $apb_chains $index]
  set previous [port_net $block "scan_in\[$index\]"]
  set flops 0
  foreach unit [lrange $units [expr { $position * $total / $count }] [expr { ($position + 1) * $total / $count - 1 }]] {
    set previous [stitch_unit $block $unit $previous]
    incr flops [llength $unit]
  }
  finish_chain $block $index $previous
  lappend lengths $flops
}
puts "scan stitch: apb_pclk chains [join $apb_chains {, }] hold [join $lengths {, }] flops"
puts "scan stitch: [array size partner] synchronizer first stages stitched into their second stage"
