Tile from placement to sign-off
===============================

The tile was taken from detailed placement through the clock tree, routing,
fill and the GDS merge, its views for the top were written from the routed
database, and the whole sign-off was run on it (``make signoff-tile``, about
75 s of layout on six threads and 465 s of sign-off). The verdict is
``SIGNOFF OPEN``: 25 checks pass and only ``gatesim`` is open.

Stages
------

Setup is at the slow corner, hold at the corner given, in the functional
mode. Placement is timed with ideal clocks, the tree on placement estimates,
the routed tile on extracted wires, and the final tile on its own SPEF.
Global route figures are the flow's own, on global-route estimates. The
time is that of the step alone, for placement that of the whole stage. With
their DEF files, checks and reports the make stages of the tree, routing and
final took 12 s, 13 s and 14 s. Cells leave out taps and fill, and
utilization is their area over the core.

==============  =====  ========  ========  ==========  =============  ========  ===  ======  =====  =====
stage           time   WNS (ps)  TNS (ps)  worst (ps)  hold SS / FF   overflow  DRC  cells   SLVT   util.
==============  =====  ========  ========  ==========  =============  ========  ===  ======  =====  =====
detailed pl.    16 s   0         0         +57.2       +15.3 / \-     \-        \-   9,744   16.7%  62.7%
clock tree      7 s    0         0         +35.7       +27.5 / +10.3  \-        \-   10,263  15.1%  64.9%
global route    4 s    0         0         +19.9       no misses      0         \-   10,277  13.7%  65.0%
detailed route  3 s    0         0         +67.7       +14.7 / +0.2   \-        0    10,277  13.7%  65.0%
final           6 s    0         0         +27.4       +24.2 / +10.0  \-        0    10,277  13.7%  65.0%
sign-off        465 s  0         0         +35.0       +24.0 / +9.9   \-        0    10,277  13.7%  65.8%
==============  =====  ========  ========  ==========  =============  ========  ===  ======  =====  =====

The tree has 66 buffers for 1,145 scan flops and four clock gates, with
248 to 252 ps of latency at the slow corner and 4 ps of skew. Sign-off
reads 12 ps of skew, 8 ps at the port registers and 32 ps of clock slew at
the typical corner. The static drop is 0.43% against the tile's 1%.

Overflow at the input band
--------------------------

The first global routes left overflow on M3 along the lower edge of the
band that holds the input registers beside their pins. Cutting the reserve
on the upper layers from 25% to 10%, and on M3 to 20%, only moved it. The
cause was the port buffers, which the placer adds after our band is made:
most of the 180 input buffers sat below the full band, so every input ran
down out of it and back up to its register. The buffers now join the band
of their port, and the route has no overflow.

With the buffers inside, the 8 um band was 97% full and hold repair at the
fast corner stopped 12.5 ps short on the input ports, for lack of room. A
9 um band closed hold and keeps every input register within 10.4 um of its
pin.

==========================================  ==================  ==================
change                                      before              after
==========================================  ==================  ==================
upper layers keep 10% reserve, M3 20%       overflow 16 edges   overflow 3 to 4
port buffers join the band of their port    overflow 3 to 4     overflow 0
input band 8 um to 9 um                     hold -12.5 ps (FF)  hold +10.3 ps (FF)
==========================================  ==================  ==================

Accumulate loops
----------------

The 20 worst paths through the lanes' accumulators (``flow/loop_report.tcl``,
routed tile, slow corner) all meet 1.0 GHz with no exception. The worst
five::

   slack_ps cells  SLVT   LVT   RVT  from                                     to
   71.8        22     9    13     0  lanes[1].u_lane.accumulator[26]          lanes[1].u_lane.accumulator[58]
   79.2        23     7    15     1  lanes[0].u_lane.accumulator[16]          lanes[0].u_lane.accumulator[47]
   85.6        26    14    12     0  lanes[0].u_lane.accumulator[0]           lanes[0].u_lane.accumulator[58]
   87.5        19     3    16     0  lanes[1].u_lane.accumulator[26]          lanes[1].u_lane.accumulator[47]
   87.7        23    10    12     1  lanes[0].u_lane.accumulator[16]          lanes[0].u_lane.accumulator[57]

The worst paths of the tile are elsewhere: the Barrett estimate of the
reducer and the lanes' product stage from ``select_const``, 27 to 30 ps on
the final SPEF.

What is open
------------

``gatesim`` fails from two of its three random starts on the synthesized
netlist as on the final one, so the layout is not its cause. The top's
checks ``results_agree`` and ``credits_in_range`` fail 2 ns into the run.
They are disabled only by ``core_reset``, the output of a synchronizer that
powers up at random, so they are armed before the reset has reached the
tile registers. The row stands in ``signoff/pending`` until the top's RTL
checks wait for a first reset.
