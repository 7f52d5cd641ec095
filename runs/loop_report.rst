Loop report
===========

The accumulate loops close on themselves every cycle and carry no timing
exception. These are the 20 worst register-to-register paths through them
on the routed databases at the slow corner (SS, 0.63 V, 100 C) with
extracted parasitics, 5% OCV and 30 ps setup uncertainty, with the Vt mix
of the cells on each path. Every path meets 1.0 GHz, and the report fails
if one does not.

Both reports come from ``make signoff`` run from a clean checkout of
commit 5239c03, the release 1.0 run recorded in ``runs/release_1_0.rst``.
The flip-flops' ``$_DFF_P_`` suffix is left out of the names.

Tile lane accumulators (written by ``make gds-tile`` with
``flow/loop_report.tcl``)::

   accumulate loops, 118 registers, corner SS, extracted parasitics
   slack_ps cells  SLVT   LVT   RVT  from                                     to
   71.8        22     9    13     0  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[58]
   79.2        23     7    15     1  lanes[0].u_lane.accumulator[16]  lanes[0].u_lane.accumulator[47]
   85.6        26    14    12     0  lanes[0].u_lane.accumulator[0]   lanes[0].u_lane.accumulator[58]
   87.5        19     3    16     0  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[47]
   87.7        23    10    12     1  lanes[0].u_lane.accumulator[16]  lanes[0].u_lane.accumulator[57]
   90.3        20     3    17     0  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[39]
   92.2        23     7    15     1  lanes[0].u_lane.accumulator[16]  lanes[0].u_lane.accumulator[46]
   94.6        21     9    12     0  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[57]
   97.6        20     3    15     2  lanes[0].u_lane.accumulator[16]  lanes[0].u_lane.accumulator[39]
   99.3        19     3    15     1  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[38]
   100.5       19     3    16     0  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[46]
   101.0       23    10    12     1  lanes[0].u_lane.accumulator[16]  lanes[0].u_lane.accumulator[56]
   107.9       21     9    12     0  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[56]
   113.8       23     7    15     1  lanes[0].u_lane.accumulator[16]  lanes[0].u_lane.accumulator[45]
   118.1       22     6     9     7  lanes[0].u_lane.accumulator[0]   lanes[0].u_lane.accumulator[31]
   119.2       19     3    14     2  lanes[0].u_lane.accumulator[16]  lanes[0].u_lane.accumulator[38]
   126.4       19     3    16     0  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[37]
   127.0       19     3    16     0  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[45]
   129.8       23     3    14     6  lanes[0].u_lane.accumulator[0]   lanes[0].u_lane.accumulator[14]
   133.3       23     3    14     6  lanes[0].u_lane.accumulator[0]   lanes[0].u_lane.accumulator[15]

Fraction lane accumulators of the top (written by ``make
loop-report-top``)::

   accumulate loops, 126 registers, corner SS, extracted parasitics
   slack_ps cells  SLVT   LVT   RVT  from                                     to
   67.5        27     9    16     2  g_lane[1].u_fraction.sum[0]      g_lane[1].u_fraction.sum[60]
   79.3        26    10    15     1  g_lane[1].u_fraction.sum[0]      g_lane[1].u_fraction.sum[62]
   81.2        29    11    14     4  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[61]
   96.1        25     9    15     1  g_lane[1].u_fraction.sum[0]      g_lane[1].u_fraction.sum[61]
   96.3        28    12    12     4  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[62]
   112.4       28    11    13     4  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[60]
   125.7       24     8    13     3  g_lane[1].u_fraction.sum[0]      g_lane[1].u_fraction.sum[58]
   137.6       23     8    13     2  g_lane[1].u_fraction.sum[0]      g_lane[1].u_fraction.sum[59]
   140.7       23     7    10     6  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[54]
   145.2       21     5    12     4  g_lane[1].u_fraction.sum[0]      g_lane[1].u_fraction.sum[54]
   151.7       25    10    10     5  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[59]
   154.1       23     7    10     6  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[47]
   159.9       22     7     7     8  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[39]
   161.7       23     7    11     5  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[46]
   163.8       21     5    13     3  g_lane[1].u_fraction.sum[0]      g_lane[1].u_fraction.sum[47]
   163.9       22     7     9     6  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[42]
   164.9       21     5     7     9  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[26]
   166.0       23     7     8     8  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[35]
   169.1       20     5    11     4  g_lane[1].u_fraction.sum[0]      g_lane[1].u_fraction.sum[42]
   169.4       21     5    10     6  g_lane[1].u_fraction.sum[0]      g_lane[1].u_fraction.sum[35]

The worst tile loop path is unchanged from the first routed tile (+71.8 ps),
since the tile's layout is the same. The top's worst loop path is +67.5 ps,
against +70.3 ps on the layout placed at a density of 0.40. The worst paths
run from the low bits of the sum to its top bits through the carry chain.
A quarter to two fifths of their cells are SLVT, which the level's overall
share of 25% at most leaves room for (13.7% in the tile, 5.1% at the top).
