Loop report
===========

The accumulate loops close on themselves every cycle and carry no timing
exception. These are the 20 worst register-to-register paths through them
on the routed databases at the slow corner (SS, 0.63 V, 100 C) with
extracted parasitics, 5% OCV and 30 ps setup uncertainty, with the Vt mix
of the cells on each path. Every path meets 1.0 GHz.

Tile lane accumulators (layout of commit 118f469, written by ``make
gds-tile`` with ``flow/loop_report.tcl``)::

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

Fraction lane accumulators of the top (layout of commit a767735, written by
``make loop-report-top``)::

   accumulate loops, 126 registers, corner SS, extracted parasitics
   slack_ps cells  SLVT   LVT   RVT  from                                     to
   70.3        29    20     9     0  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[62]
   84.9        29    20     9     0  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[61]
   110.1       28    18    10     0  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[60]
   132.5       25    12    11     2  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[54]
   134.8       25    12    10     3  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[47]
   137.2       26    16    10     0  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[59]
   150.2       24    12    10     2  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[46]
   159.0       24    12    10     2  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[43]
   160.9       24    12     9     3  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[50]
   161.0       24    12    10     2  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[55]
   163.8       24    12    10     2  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[45]
   165.2       24    12     9     3  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[39]
   167.6       24    12    11     1  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[53]
   173.3       24    12    10     2  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[42]
   177.5       23     9    12     2  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[26]
   178.2       24    11     9     4  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[35]
   179.6       23     9    12     2  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[27]
   183.7       18     4     5     9  g_lane[1].u_fraction.sum[29]     g_lane[1].u_fraction.sum[54]
   192.1       23    12    10     1  g_lane[0].u_fraction.sum[0]      g_lane[0].u_fraction.sum[44]
   195.7       20    10     3     7  g_lane[1].u_fraction.sum[29]     g_lane[1].u_fraction.sum[62]
