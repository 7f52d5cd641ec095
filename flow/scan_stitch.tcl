# Scan chains, stitched by place
# The flops are cut into as many strips, west to east, as there are scan_in
# ports, with equal counts, and each chain runs north to south through its
# strip: scan_in[k] -> SI ... QN -> SI ... QN -> scan_out[k]. SDFH has only
# QN, so every flop inverts the shifted data.
set block [ord::get_db_block]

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

# Chains
set chains {}
foreach port [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$port getName] -> index] } {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if { ![llength $chains] } {
  error "scan stitch: the design has no scan_in ports"
}

# Flops by place
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
                      [expr { ([$box yMin] + [$box yMax]) / 2 }] $inst]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if { $total < [llength $chains] } {
  error "scan stitch: $total scan flops for [llength $chains] chains"
}

# Stitch
set lengths {}
foreach index $chains {
  set position [lsearch $chains $index]
  set first [expr { $position * $total / [llength $chains] }]
  set last [expr { ($position + 1) * $total / [llength $chains] - 1 }]
  set strip [lsort -integer -decreasing -index 1 [lrange $flops $first $last]]

  set previous [port_net $block "scan_in\[$index\]"]
  foreach flop $strip {
    set inst [lindex $flop 2]
    set term [$inst findITerm SI]
    if { [$term getNet] ne "NULL" } {
      $term disconnect
    }
    $term connect $previous
    set previous [output_net $block $inst]
  }

  # The port leaves its tie cell for the last flop of the chain
  set port [$block findBTerm "scan_out\[$index\]"]
  if { $port eq "NULL" } {
    error "scan stitch: no port scan_out\[$index\]"
  }
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if { $tied ne "NULL" } {
    foreach term [$tied getITerms] {
      set inst [$term getInst]
      if { [string match TIE* [[$inst getMaster] getName]] } {
        odb::dbInst_destroy $inst
      }
    }
    if { ![llength [$tied getITerms]] && ![llength [$tied getBTerms]] } {
      odb::dbNet_destroy $tied
    }
  }
  lappend lengths [llength $strip]
}
puts "scan stitch: [llength $chains] chains of [join $lengths {, }] flops"
