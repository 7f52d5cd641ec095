Top from placement to sign-off
==============================

The top was taken from detailed placement through scan stitching, its own
clock trunk, routing, fill and the GDS merge with the routed tile
(commit a767735, ``make gds-top`` on four threads), and the whole sign-off
was run on it twice. The tile is read through its routed views.

Stages
------

Setup is at the slow corner (SS), in the functional mode, hold at SS and
the fast corner (FF). Placement is timed on the layout SDC, in which
``scan_en`` is a 1 GHz input, with ideal clocks.

==================  ==========  ==========  ==============  ========  ====  ======
stage               WNS (ps)    TNS (ps)    hold SS / FF    overflow  DRC   cells
==================  ==========  ==========  ==============  ========  ====  ======
detailed pl.        -432        -355,000    \-              \-        \-    25,655
clock tree          0 (+47.6)   0           +23.4 / +19.9   \-        \-    28,428
global route        -91.7       -91.7       +19.4 / -23.7   0         \-    28,428
final (SPEF)        0 (+22.5)   0           +13.6 / +5.2    0         0     28,428
sign-off            0 (+30.8)   0           +1.3            0         0     28,428
==================  ==========  ==========  ==============  ========  ====  ======

The placement figures come from ``scan_en`` paths to the tiles, which only
the layout SDC times at 1 GHz, and they close once the tree and repair are
in. The one global-route miss closed after detailed routing. Hold at
sign-off (+1.3 ps) is the worst over every mode and corner.

The trunk reaches the top's clk registers at 315 to 371 ps at SS (mean
345 ps), the tiles' registers at 350 to 366 ps counting the tiles' own
latency of about 220 ps, and the SRAM clock pins at 344 to 369 ps. The
SRAMs are on the register tree; 51 delay cells balance the groups.

What the first sign-off run showed
----------------------------------

===================================  ======================================  ===============================
item                                 cause                                   fix
===================================  ======================================  ===============================
lvs, drc: the tile "is not drawn     the stock GDS merge doubled every cell  each shared cell kept once,
as in its library"; 474 + 483 +      that both levels use, and merged a      the tile's via renamed
2,506 markers on M4.AUX.3, M4.S.1    grid via drawn with another M4
and M4.W.3                           enclosure at each level
electrical: slew 352 ps against      a net detoured to 238 um                drivers grown or buffered after
320 ps on ``rebuffer12452/A``                                                global route
equiv, rtl: 64 tile ``scan_in``      the tiles' scan inputs carry the top's  listed under ``[[inserted]]``
pins differ                          chains only in the layout
sdc: scan ports in the func mode     no limit names them                     half a period, listed in the
                                                                             configuration
===================================  ======================================  ===============================

The second run failed only on ``levels`` (the tile had not yet passed a
whole run on its routed GDS), ``record``, and the two configuration items
that the last rows of the table fix. Its figures: setup +30.8 ps, hold
+1.3 ps, static drop 1.69% on VDD and 1.57% on VSS (limit 2%), 55.9 mW on
the workload.

Routing beside the keep-out
---------------------------

The 5 um strip between the keep-out and the south row carries all traffic
between the two pieces of the centre channel, mostly the input words going
east (the case of DR-9). Global routing overflowed there until placement
was kept out of the strip, its rows cut, the layer reserve there dropped to
zero and placement density lowered to 0.40. The router's repair on global
routes added 3,480 buffers and overflowed the strip again, so it is off,
and a slew repair of the few long nets takes its place. The global density
of 0.40 was later replaced by a local measure at the strip's mouths, as
recorded in ``runs/top_density.rst``.

Third run
---------

With the tile's own whole run passing on its routed GDS, the tiles' scan
inputs held at 0 for the comparison with the RTL (they carry the top's
chains only in the layout, and the tiles read them only in shift), and the
scan ports' func-mode budget listed, the whole sign-off of the top gives
``SIGNOFF PASS`` with 29 checks (8 min 10 s on the machine's 15 cores).
Its figures, recorded in ``runs/signoff.csv``: setup slack +30.8 ps, hold
slack +1.3 ps, 70.0 mW on the workload with the tiles' own power, 14
exceptions, none of them on the accumulate loops.
