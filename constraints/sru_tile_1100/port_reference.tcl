# Port reference of the 1.1 GHz tile
#
# The ports count from the mean clock arrival over the tile's registers. A
# session with one corner, as the sign-off and the flow's reports are,
# takes the mean itself as a figure, so that no register is picked and no
# tie between two registers a few ps apart can part the flow from the
# sign-off. The figure is measured as the SDC is read: 0 before the tree
# and in the sign-off's early run, whose clocks are ideal. The flow's
# repairs time two corners in one session, which one figure can't serve,
# and count from the register nearest the mean instead.
proc tile_reference { clock } {
  if { [catch { mean_clock_arrival $clock } mean] } {
    return [list [at_mean_arrival $clock] 0.0]
  }
  return [list [list -clock $clock] $mean]
}
