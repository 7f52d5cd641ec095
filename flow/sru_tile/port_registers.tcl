# Port registers beside their pins
# The top leaves the tile 35% of a cycle at each port, which holds only if
# every input is registered, and every output leaves a register, within about
# 10 um of its pin. Timing-driven placement pulls these registers towards
# their logic, so they are held in bands along the pin groups. Scan ports and
# the clock are left out.
set block [ord::get_db_block]
set micron [ord::microns_to_dbu 1.0]
set die [$block getDieArea]
set band_end [expr { [$die xMin] + int(0.4 * ([$die xMax] - [$die xMin])) }]

# The input band also takes the port buffers and the hold buffers that the
# fast corner needs at the input ports. At 8 um it was full before hold
# closed, and at 9 um below the outer row its deepest register lay 12.2 um
# from its pin. The output band holds far fewer registers, so it is
# shallower.
set input_depth [expr { int(8.5 * $micron) }]
set output_depth [expr { int(5 * $micron) }]

# The bands count from the outer rows, since the edge rows of the die carry
# no cells
set rows_low [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set rows_high [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] yMax }]]

proc repeater { inst } {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_register { inst } {
  string match SDF* [[$inst getMaster] getName]
}

# Registers that an input's net reaches, through buffers, inverters and at
# most one other gate (a synchronous reset)
proc input_registers { net { gates 1 } } {
  set found {}
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    set inst [$term getInst]
    set output [$inst getFirstOutput]
    if { [is_register $inst] } {
      if { [[$term getMTerm] getName] eq "D" } {
        lappend found $inst
      }
    } elseif { [repeater $inst] } {
      lappend found {*}[input_registers [$output getNet] $gates]
    } elseif { $gates > 0 && $output ne "NULL" } {
      lappend found {*}[input_registers [$output getNet] [expr { $gates - 1 }]]
    }
  }
  return $found
}

# The register that drives an output's net, through buffers and inverters
proc output_register { net } {
  foreach term [$net getITerms] {
    if { ![$term isOutputSignal] } {
      continue
    }
    set inst [$term getInst]
    if { [is_register $inst] } {
      return $inst
    }
    if { [repeater $inst] } {
      return [output_register [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

set inputs {}
set outputs {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(clk|scan_)} $name] } {
    continue
  }
  if { [$port getIoType] eq "INPUT" } {
    set found [input_registers $net]
    if { ![llength $found] } {
      error "port registers: input $name reaches no register"
    }
    lappend inputs {*}$found
  } elseif { [$port getIoType] eq "OUTPUT" } {
    set found [output_register $net]
    if { $found eq "" } {
      error "port registers: output $name does not leave a register"
    }
    lappend outputs $found
  }
}

# Bands along the pin groups
foreach { name insts y_low y_high } [list \
    inputs [lsort -unique $inputs] [expr { $rows_high - $input_depth }] $rows_high \
    outputs [lsort -unique $outputs] $rows_low [expr { $rows_low + $output_depth }]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$die xMin] $y_low $band_end $y_high
  foreach inst $insts {
    $region addInst $inst
  }
  puts "port registers: [llength $insts] $name registers held in the band of their pins"
}
