# Clock trunk of release 1.3
source [file join [file dirname [info script]] .. sru clock_trunk.tcl]

# Spacing rule on the clock's upper nets
# The trunk's wide rule came out of the router as taper without its spacing,
# so these nets take a rule of spacing alone, which the router keeps on
# every segment.
if { $::env(SRU_CLOCK_SPACING) == 0 } {
  return
}
create_ndr -name clock_spacing -spacing *$::env(SRU_CLOCK_SPACING)
set spaced [concat [list $clock_net] [lmap stage [array names trunk_net] { set trunk_net($stage) }] \
  [lmap index [array names tile_net] { set tile_net($index) }]]
foreach name $tap_nets {
  lappend spaced [$block findNet $name]
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend spaced [[$inst findITerm GCLK] getNet]
  }
}
foreach net $spaced {
  assign_ndr -ndr clock_spacing -net [$net getName]
}
puts "clock trunk: [llength $spaced] nets under clock_spacing"

# Tile clock drivers
# Each tile's clock net runs tens of um along the centre channel beside the
# broadcast. With the trunk's branch buffer, the coupling on it slowed the
# edge at the tile's clock pin enough to part the tile's own branches in the
# bound, where pessimism removal gives nothing back. The driver takes the
# trunk's own size.
set tile_driver [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach index [lsort [array names tile_net]] {
  foreach term [$tile_net($index) getITerms] {
    if { [$term isOutputSignal] } {
      [$term getInst] swapMaster $tile_driver
    }
  }
}
puts "clock trunk: [llength [array names tile_net]] tile clock drivers on [$tile_driver getName]"
