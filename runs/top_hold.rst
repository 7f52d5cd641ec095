Hold at the top after routing
=============================

With the platform's placement density and the tile's views written from the
sign-off's parasitics (commit 8d55f83), the top was built again and signed
off. It failed on hold alone::

   FAIL  slack        34 of 36 items passed, 304 s
         fail hold/func/FF: -0.008435 ns (at least 0), u_root.g_tile[5].const_copy[12]$_DFF_P_/QN
         to u_output_buffer.collected[2][51]$_DFF_P_/SI; 5 of 10782 endpoints miss, by 0.02232 ns in all

The flow's own report of the routed top read the same path at -1.2 ps, and
the global routes at -7.4 ps, while the clock tree's stage had +16.1 ps at
FF with the tree's repair holding 20 ps.

Cause
-----

All five misses are scan hops into the output buffer's ``collected``
registers, which sit behind their own clock gate in the east. The launch
register is clocked at 171 ps at FF, the capture register at 247 ps. Most of
that difference is the east channel's tap and the leaf of 28 registers
behind the gate (53 ps and 44 ps), whose routed wires are slower than the
estimates that the tree's hold repair used. The sign-off's extraction then
reads such a path about 7 ps worse than the flow's own.

Fix
---

A first try repaired hold on the global routes with 10 ps in hand. It added
1,217 delay buffers and still left +4.9 ps at FF after detailed routing,
which the sign-off would have read below zero, so it was dropped.

``flow/sru/route_hold.tcl`` now runs after detailed routing. It extracts
the routed layout, repairs hold with 15 ps in hand (the sign-off's extraction
reads these paths up to 8 ps worse), legalizes only the new cells with every
other cell locked, takes the wires off the nets on their pins and routes
only those again. It is a stage of the flow, so ``make`` repeats it.

Figures
-------

Top at commit 8d55f83 against 9ef62fa (the same layout up to detailed
routing), functional mode, the flow's stage reports and the whole sign-off.

=============================  ================  ================
figure                         8d55f83           9ef62fa
=============================  ================  ================
hold at FF, flow's final       -1.2 ps           +19.1 ps
setup at SS, flow's final      +31.6 ps          +31.6 ps
router markers                 0                 0
cells                          26,762            28,249
sign-off hold                  -8.4 ps (5 miss)  +18.8 ps
sign-off setup                 met               +41.1 ps
sign-off verdict               FAIL (slack)      PASS, 29 checks
=============================  ================  ================

The repair added 1,487 delay buffers and routed 3,963 nets again, in under
a minute. The top still has fewer cells than the layout at a density of
0.40 (28,428). The sign-off's hold figure is now the worst over every mode
and corner, as before.

Not run
-------

The failing run of 8d55f83 was stopped after its timing result. Its DRC,
mutant and power checks did not finish, and the own checks did not run on
it.
