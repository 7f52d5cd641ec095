Hold at the top, at its cause
=============================

Release 1.0 closed hold at the top with 2,074 delay buffers from the repair
after the tree and 1,487 more after detailed routing, with 15 ps in hand
(``top_hold.rst``). Nearly half of the buffers before routing and most of
those after it drove the scan inputs (SI) of flops whose chain neighbour sat
on another branch of the tree, and most of the rest sat between the result
registers and the output buffer's ``collected`` registers. This record
covers how the tree and the chains were changed so that such paths need
little repair, and where the repair now runs.

Figures named after a run come from the builds listed in the table at the
end. The clock arrivals are timed in the flow on the routed top with the
sign-off's extraction, at FF in the functional mode; those of 1.1 come from
the build of commit 80f4797, which release 1.1 rebuilt.

Cause
-----

The tree builder gets the trees behind the 62 clock gates in a pass of
their own and then the six taps' trees. At release 1.0 the registers behind
the gates reached from 180 to 226 ps at FF, group means, against 180 to
190 ps for most of them:

==========================================  ========  ========
branch (FF, mean of its registers, ps)      1.0       1.1
==========================================  ========  ========
output buffer's collect gate (224 flops)    226.1     170.7
result gate (224 flops)                     208.2     173.5
root's select gate (31 flops)               180.3     161.8
root's data gate of tile 5 (143 flops)      191.4     179.6
branch means, earliest to latest            180.1 to  155.6 to
                                            226.1     188.2
all top registers, earliest to latest       179.6 to  155.1 to
                                            231.0     194.5
==========================================  ========  ========

The collect gate's registers, 34.7 ps behind the root's data gate of tile
5 at 1.0, now come 8.9 ps ahead of it.

Three things made the spread:

- The placer puts a clock gate beside the logic of its enable. The
  collect and result gates stood 41 and 50 um from the mean place of their
  registers, which span 164 and 177 um of the east channel, and their trees
  came a level deeper than the others (52 and 63 ps from gate to flop at
  FF, against 10 to 30 ps).
- The balance script delayed each tap as a whole, by the mean of all its
  registers, so a gate's registers kept whatever offset they had within the
  tap.
- Scan chains were stitched by place alone, so about 1,250 hops joined
  flops on different gates. At 46 ps of spread, each needed delay cells on
  its SI pin.

Changes
-------

``flow/sru/clock_trunk.tcl`` moves every clock gate to the mean place of
its registers before the trees are built. The flow's legalization after the
tree finds it a site.

``flow/sru/clock_balance.tcl`` now balances, at the slow corner on the
placement's estimates, each side's trunk stage ahead of its taps, each tap,
each tile and SRAM clock pin, each clock gate and each leaf of a tap that
drives ungated flops. The target is the latest tap, tile or SRAM, which is
the tiles' registers behind their pins. A stage or tap counts by the latest
of the leaves and gates behind it, since its delay moves them all, and each
leaf and gate then gets delay cells until it meets the target. A delay cell
is kept where it brings the group nearer the target, on either side.

Where the delay goes decides its power, since every cell ahead of a gate
switches on each cycle. The first version put it ahead of the gates and on
the flops of each leaf, in cells up to BUFx12f, and the balance took
0.67 mW on the workload (0.26 mW at 1.0), with 0.13 mW more in the flops,
whose clock edges came slower. The bulk of the delay now goes in at each
side's trunk stage, a gate's share behind the gate, where it switches only
while the gate is open, and a leaf's share ahead of the buffer that drives
it, all in cells from BUFx2 to BUFx6f. The balance then took 0.27 mW.

``flow/sru/scan_stitch.tcl`` takes the flops of one clock gate together
within each chain's share of a run between two tiles. A hop then joins two
branches only where one gate's flops end and the next gate's begin.

The placement's estimates still read the trees behind some gates 16 ps
early at FF, against 7 ps on the global routes. Hold is therefore repaired
with 10 ps in hand after the tree (20 ps before), and again on the global
routes (``flow/sru/slew_repair.tcl``) with 12 ps in hand, ahead of detailed
routing. The global routes still read the trees of the three widest gates
(the result's, the collect gate's and the table row's, 704 flops) up to 9 ps
early, and their ``result_data`` and ``collected`` flops were most of what
the repair after routing took in runs 6 to 9, so those flops get 9 ps more
by a hold uncertainty on their clock pins for that repair alone. The repair
after detailed routing keeps 7 ps (``parasitics.rst``). Setup is repaired
on the global routes too, with 10 ps in hand and no Vt swap, because the
placement's estimates read the register read into the APB bridge up to
90 ps better than the global routes.

Two runs failed on the way, and both are kept here. Moving late gates up
their tap's tree, one buffer at a time (run 2), loaded the upper nets and
left the groups from 342 to 427 ps at SS, so it was dropped. Timing
``scan_en`` on ``apb_pclk`` as well, without cutting the launch on one clock
from the capture on the other, gave a scan path of -4 ns. The setup repair
after the tree, which keeps the worst slack where an end is out of reach,
then traded a fraction lane's carry chain for area and left it at
-1,069.7 ps (run 5). The flow SDC now drops setup between the two clocks
through ``scan_en`` and hold from ``apb_pclk`` into the core, with a comment
above the lines.

Runs
----

Runs 1 to 3 used the router's own extraction and timer. From run 4 on, the
routed layouts are extracted as the sign-off does, and the crosstalk cures
are off (``top_long_wires.rst``). Setup is at SS and hold at FF, from the
flow's final report; cells are the top's own.

====  ============================================  =======  ========  ========  =======  ======
run   change                                        hold     hold      setup     hold     cells
                                                    before   after     (ps)      (ps)
                                                    routing  routing
====  ============================================  =======  ========  ========  =======  ======
1.0   release 1.0 (9ef62fa)                         2,074    1,487     +31.6     +19.1    28,249
1     gates at the centre, per-gate delay, chains   1,627    1,327 *   +24.1     +18.2    27,078
      by gate
2     late gates moved up their tap                 \-       \-        \-        \-       \-
3     taps by their latest gate                     1,297    1,222 *   +7.8      +19.6    27,849
4     extraction and timer as the sign-off,         1,285    583       +3.9      +11.2    19,491
      cures off
5     scan_en on both clocks, no cut                \-       \-        -1,069.7  \-       \-
6     SDC fixed, tree margin 10, hold on the        750 +    137       +15.2     +11.1    19,249
      global routes                                 799
7     setup on the global routes, 20 ps, Vt swaps   \-       \-        \-        \-       \-
8     leaves balanced, setup on the global routes   750 +    133       +48.2     +11.6    19,235
      at 10 ps without Vt swaps                     787
9     hold on the global routes at 12 ps            750 +    118       +54.4     +11.8    19,210
                                                    777
10    with the tile's new views, hold margin 12     \-       196       +52.0     +12.7    18,880
      (whole sign-off: slack agreement, power)
14    delay in small cells, behind the gates,       \-       175       +54.9     +14.7    19,116
      at the trunk stages
16    9 ps more for the widest gates' flops         \-       121       +55.1     +14.1    19,275
17    placement without timing (80f4797)            663 +    100       +32.0     +11.2    18,715
                                                    675
====  ============================================  =======  ========  ========  =======  ======

A star marks cells added or resized, which the repair after routing did not
yet count apart. Run 2 was stopped after the balance, run 5 after the tree
and run 7 by the congestion check after global routing (2 edges of
overflow after 2,231 resized cells). Runs 10 to 17 use the tile of commit
f01571a and its views; in between, hold margins of 16 and 20 ps on the
global routes left 119 to 175 cells to the repair after routing, and a
power recovery on the global routes changed nothing, so neither was kept.
Run 17 is the layout of release 1.1, signed off with setup +32.1 ps and hold
+11.2 ps.

In run 6 the worst setup path was the register read of the APB bridge,
launched at 363 ps and captured at 302 ps at SS: its capture flops hung on a
leaf of the west channel's tap 37 ps ahead of the tap's gates, which the
per-tap balance could not see. Balancing each leaf (run 8) and repairing
setup on the global routes took it to +48 ps.

The cells that the repair after routing added in run 16 drive SI pins of
hops between gates, the SRAMs' address and data pins, and three
``result_data`` flops; the result and collect flops no longer stand out.
