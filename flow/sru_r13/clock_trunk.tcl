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
