Loop report
===========

The accumulate loops close on themselves every cycle and carry no timing
exception. These are the 20 worst register-to-register paths through them
on the routed databases at the slow corner (SS, 0.63 V, 100 C) with
extracted parasitics, 5% OCV and 30 ps setup uncertainty, with the Vt mix
of the cells on each path. Every path meets 1.0 GHz, and the report fails
if one does not.

Both reports come from ``make signoff`` run from a clean checkout of
commit d75a6ad, the release 1.1 run recorded in ``runs/release_1_1.rst``.
The flip-flops' ``$_DFF_P_`` suffix is left out of the names.

Tile lane accumulators (written by ``make gds-tile`` with
``flow/loop_report.tcl``)::

   accumulate loops, 118 registers, corner SS, extracted parasitics
   slack_ps cells  SLVT   LVT   RVT  from                                     to
   50.2        22     7    15     0  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[58]
   70.8        23     6    16     1  lanes[0].u_lane.accumulator[18]  lanes[0].u_lane.accumulator[47]
   71.2        19     2    16     1  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[47]
   74.1        21     7    14     0  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[57]
   81.3        20     3    16     1  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[39]
   84.1        23    10    12     1  lanes[0].u_lane.accumulator[18]  lanes[0].u_lane.accumulator[57]
   84.3        24    11    12     1  lanes[0].u_lane.accumulator[18]  lanes[0].u_lane.accumulator[58]
   84.6        19     2    16     1  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[46]
   85.3        23     6    16     1  lanes[0].u_lane.accumulator[18]  lanes[0].u_lane.accumulator[46]
   88.7        21     7    14     0  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[56]
   99.0        23    10    12     1  lanes[0].u_lane.accumulator[18]  lanes[0].u_lane.accumulator[56]
   105.2       23     6    16     1  lanes[0].u_lane.accumulator[18]  lanes[0].u_lane.accumulator[45]
   110.8       19     2    16     1  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[45]
   112.8       20     2    16     2  lanes[0].u_lane.accumulator[18]  lanes[0].u_lane.accumulator[39]
   112.9       20     7    12     1  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[55]
   116.7       19     2    15     2  lanes[0].u_lane.accumulator[18]  lanes[0].u_lane.accumulator[38]
   118.5       19     3    16     0  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[38]
   130.6       19     3    16     0  lanes[1].u_lane.accumulator[26]  lanes[1].u_lane.accumulator[37]
   134.2       20     3    10     7  lanes[0].u_lane.accumulator[18]  lanes[0].u_lane.accumulator[31]
   135.2       19     1    12     6  lanes[1].u_lane.accumulator[16]  lanes[1].u_lane.accumulator[30]

Fraction lane accumulators of the top (written by ``make
loop-report-top``)::

   accumulate loops, 126 registers, corner SS, extracted parasitics
   slack_ps cells  SLVT   LVT   RVT  from                                     to
   68.3        23     7    14     2  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[62]
   70.7        19     2     9     8  g_lane[1].u_fraction.sum[25]     g_lane[1].u_fraction.sum[62]
   76.0        22     7    13     2  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[61]
   78.1        16     1     3    12  g_lane[1].u_fraction.sum[25]     g_lane[1].u_fraction.sum[54]
   90.7        19     2     9     8  g_lane[1].u_fraction.sum[25]     g_lane[1].u_fraction.sum[60]
   91.0        22     6    14     2  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[60]
   96.0        21     6    12     3  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[54]
   96.7        18     2     8     8  g_lane[1].u_fraction.sum[25]     g_lane[1].u_fraction.sum[61]
   107.2       15     1     1    13  g_lane[1].u_fraction.sum[25]     g_lane[1].u_fraction.sum[55]
   110.5       15     1     2    12  g_lane[1].u_fraction.sum[25]     g_lane[1].u_fraction.sum[53]
   112.8       20     6    11     3  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[53]
   118.1       20     6    10     4  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[55]
   118.4       17     2     6     9  g_lane[1].u_fraction.sum[25]     g_lane[1].u_fraction.sum[59]
   119.8       19     6     9     4  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[50]
   126.0       20     6    10     4  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[49]
   130.2       19     5     9     5  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[47]
   136.4       19     6    10     3  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[52]
   142.2       20     6    12     2  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[59]
   147.2       14     1     1    12  g_lane[1].u_fraction.sum[25]     g_lane[1].u_fraction.sum[52]
   147.4       14     1     1    12  g_lane[1].u_fraction.sum[25]     g_lane[1].u_fraction.sum[50]

At release 1.0 the worst loop paths had +71.8 ps in the tile and +67.5 ps
at the top. In release 1.1 the tile's worst is +50.2 ps: the tile was laid
out again with the flow's timer and estimates set as the sign-off's, which
no longer read its paths pessimistic, and its setup repair keeps 25 ps in
hand for the whole level rather than more on these paths. The top's worst
is +68.3 ps. The worst paths run from the low bits of the sum to its top
bits through the carry chain. Up to two fifths of their cells are
SLVT, which the level's overall share of 25% at most leaves room for
(13.5% in the tile, 7.8% at the top).

Release 1.3
-----------

``make r13-check-loop-report-top`` on release 1.3's top (the build of
commit c49c346, which the release run repeats): the worst of the 20 loop
paths keeps +112.3 ps (``g_lane[0].u_fraction.sum[18]`` to ``sum[60]``, 18
cells), with no exception, against +70.6 ps at release 1.2. The tile is
release 1.2's (+47.4 ps).
