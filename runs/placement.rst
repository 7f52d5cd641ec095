First placement of both levels
==============================

Both levels were taken through detailed placement at 1.0 GHz from the
committed files (commit 02ca8e2, ``make check-top-floorplan``, about one
minute from an empty build). Timing was read at the slow corner (SS) with
scan flops, clock gates, 5% OCV and 30 ps setup uncertainty, with ideal
clocks and placement parasitics. The top is timed against the placed
tile's abstract, so its figures are estimates until the tile is routed.

=========  ============  ========  ========  ==========  ======  ============
level      stage         WNS (ps)  TNS (ps)  worst (ps)  cells   SLVT share
=========  ============  ========  ========  ==========  ======  ============
sru_tile   detailed pl.  0         0         +54.8       9,791   16.1%
sru        detailed pl.  0         0         +26.8       23,849  4.2%
=========  ============  ========  ========  ==========  ======  ============

Worst paths
-----------

Tile (``report_timing.tcl``, func mode)::

   slack_ps  depth  from                                to
   54.8         24  select_const[16]                    lanes[0].u_lane.product_high[37]
   57.0         25  select_const[16]                    lanes[0].u_lane.product_high[33]
   61.2         28  select_const[4]                     lanes[1].u_lane.product_low[29]
   61.5         29  u_modulus.barrett[18]               u_reducer.estimate_high[25]

The worst tile paths are the product stage of the lanes. One
``select_const`` register feeds the four 28 x 14 partial products of both
lanes, so placement buffers it. The accumulate loop (``product_first`` to
``accumulator``) had 73 ps in the flow engineer's earlier run of the same
RTL.

Top (layout SDC, with ``scan_en`` timed as a core input)::

   slack_ps  cells  wire_um  cause  from                         to
   26.8          7    217.6  wire   scan_en                      g_tile[5].u_tile/scan_en
   53.5         24    111.4  logic  g_lane[1].u_fraction.product_first   g_lane[1].u_fraction.sum[62]
   58.3         23    230.8  wire   u_control.u_bridge.access_address[3] u_control.u_bridge.response_rdata[15]

The ``scan_en`` paths exist only in the layout SDC, which times the enable
at 1 GHz so that shift paths get hold repair. In shift mode they have a
10 ns period. The fraction lanes' accumulate loop is the worst functional
path, and about 130 ps of it is the clear flag fanning out to 63 bits.

What was changed
----------------

=====================================================  =================================================  ===================
change                                                 before                                             after
=====================================================  =================================================  ===================
top: macro halo 10 um to 1.08 um                       WNS -215 ps, TNS -2,723 ps, 27 failing endpoints   WNS 0, TNS 0
tile: input registers banded beside their pin groups   up to 61 um from the pin                           at most 9.5 um
tile: pins on M5 only                                  top floorplan stopped                              T2S placed on track
=====================================================  =================================================  ===================

The platform's 10 um halo soft-blocked both strips and every channel, so
the reset, ring write and root copies ran round them over 460 to 600 um. A
mirrored tile could not put M3 and M5 pins on track, so the tile's pins are
on M5 alone.

No RTL change was needed for placement timing. The margins suggest two
cheap RTL changes if routing or the clock tree eats the slack: a copy of
``select_const`` per lane in the tile, and a copy of the clear flag per
fraction lane at the top.
