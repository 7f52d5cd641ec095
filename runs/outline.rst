Shapes inside the outline
=========================

Both levels are hard macros. The tile is placed eight times in the top, and
the top is abutted sixteen times in the cluster, so no shape of either may
pass its outline (272.214 x 181.440 um for the top, 33.102 x 70.740 um for
the tile). The 1.0 layouts did, on the north and south edges.

What passed the outline
-----------------------

Every shape of the final DEF of the 1.0 build of each level was read, with
the bounding box of the top cell of its GDS on each layer (KLayout). On
every routing and cut layer the two agree. The GDS adds the shapes of the
cells themselves.

==============  ========  =========  ===============================================
layer           top (nm)  tile (nm)  shapes past the edge
==============  ========  =========  ===============================================
M5, M6          27        23 (M5)    54 nm patches of the via stacks (top), VIA45
                                     landing and the M5 stripes drawn over it (tile)
M7              27        \-         landing of the stack, 32 nm cuts with 11 nm of
                                     enclosure, and the VSS straps drawn over it
M3              17        17         VIA34 landing (top), 34 nm patch (tile)
V5, V6          16        \-         32 nm cuts
M4, V3, V4      12        12         VIA34 and VIA45 arrays
M1, M2, V1, V2  9         9          the 18 nm edge rails and their vias
M9              9         \-         straps and supply pins
gate cut        22        22         cells in the edge rows (GDS only)
V0, LIG, gate   9, 8, 5   9, 8, 5    cells in the edge rows (GDS only)
==============  ========  =========  ===============================================

The first and last rows lie on the die edge, so their outer rail (VSS on
both edges of both levels) is centred on it and passes by half its width.
The grid joins this rail to every strap that crosses it. At the top that is
a stack from M2 to M7 under each of the 43 M7 straps, and every via of the
stack is centred on the edge too. On M5 and M6 the stack carries patches
54 nm wide, and its M7 landing reaches 16 + 11 nm, which gives the 27 nm.
In the tile the stacks end on the M5 stripes, whose VIA45 landing reaches
23 nm. The top's M9 straps pass by 9 nm for a reason of their own: the grid
runs them to the core grown by half the width of the follow-pin rails.

Fix
---

Trimming the grid cannot mend this. A via that feeds a rail on the edge is
centred on the edge and passes by at least half its cut, and a rail left
without vias is cut off from the grid, which the grid check fails. So the
two edge rows go. Both ``pdn.tcl`` scripts now remove the rows on the south
and north edges before the grid is built, with the taps and end caps that
were placed in them (23 at the top, 6 in the tile). The top's M9 straps
take ``-extend_to_boundary``, which ends them on the die edge. The die, the
core area, the slots and every other row stay where they were, but the
cells are placed again on the rows that are left.

The floorplan checks of both levels now read every shape of the DEF that
they are given and fail on any past the die. On the placed DEFs of 1.0
(``make check-tile-floorplan`` and ``check-top-floorplan`` take those)::

   FAIL 69 shapes on M7 pass the outline by up to 27 nm (south 27, north 27),
        the farthest special net VSS, wire of width 0.544 from (261.2 -0.027)
        to (261.2 181.467), box 260.928 -0.027 261.472 181.467 (line 71577)
   FAIL shapes: 21 shapes on M5 pass the outline by up to 23 nm (south 23,
        north 23), the farthest special net VSS, wire of width 0.12 from
        (32.7 -0.023) to (32.7 70.763), box 32.64 -0.023 32.76 70.763 (line 15897)

After the fix the top's check passes with ``all 185280 shapes inside the
die`` and the tile's reads ``30917 shapes held to the die`` with no shape
fault. A statement that the reader does not know fails the check, with its
line. A copy of the placed tile with a stray word on one rail gave
``line 11730: a point, RECT, VIRTUAL or a known via expected, found TRIM``
and exit 1. The check takes 1 to 2 s on a placed DEF and up to 8 s on the
routed top.

Figures
-------

The 1.0 build against the builds of commit 7e42f32 (top, laid out with the
1.0 tile) and 326f96b (tile). Timing is the flow's final report in the
functional mode, the grid and the static drop are the sign-off's own
checks.

==================================  ===============  ===============
figure                              1.0              after
==================================  ===============  ===============
top, farthest past the outline      27 nm (M5-M7)    none
top, GDS top cell                   0 -0.027 to      0 0 to
                                    272.214 181.467  272.214 181.440
top rows                            672              670
top cells (no fill)                 28,249           28,329
top setup at SS                     +31.6 ps         +13.2 ps
top hold at FF                      +19.1 ps         +19.8 ps
top router markers                  0                0
top grid                            pass             pass, 7 of 7
top static drop, VDD and VSS        1.69%, 1.57%     1.69%, 1.57%
tile, farthest past the outline     23 nm (M5)       none
tile, GDS top cell                  0 -0.023 to      0 0 to
                                    33.102 70.763    33.102 70.740
tile rows                           262              260
tile placed utilization             63.5%            64.3%
tile setup at SS                    +27.4 ps         +31.9 ps
tile hold at FF                     +10.0 ps         +11.6 ps
tile accumulate loop at SS          +71.8 ps         +69.1 ps
tile port register, farthest        10.4 um          12.2 um
tile grid                           pass             pass, 7 of 7
tile static drop, VDD and VSS       0.43% (worst)    0.43%, 0.38%
==================================  ===============  ===============

The top's drop is read at the same two SRAMs of the output buffer as
before (11.8 mV on VDD, 11 mV on VSS, 2% allowed), the tile's at a clock
buffer near its north edge (3.0 mV on VDD, 1% allowed).

What failed or was not run
--------------------------

The tile's floorplan check then failed on one port: ``bc_const[11]`` was
registered 12.2 um from its pin, over the 12 um that the check allows. The
input band of the port registers was 9 um deep from the die edge and had
lost its top row. With the band 9 um below the top row, another register
(``bc_q[39]``) came 12.2 um from its pin in a later build. The band is now
8.5 um deep below the top row (commit f01571a), and the farthest port
register stands 9.9 um from its pin.

Once the tile changes, the top is synthesized again against the new placed
tile's abstract. In that build (commits 7e42f32 and 326f96b together)
detailed routing left one short on M4 at (83.905, 83.856) um, beside the
west edge of the keep-out, and the flow stopped at the extraction after
the hold repair, which keeps no parasitics for a layout with a short. The
top's figures above are therefore from a build with the 1.0 tile.

The tile's views were not renewed in these builds, because that needs the
tile's sign-off, so the top's GDS still held the 1.0 tile. Of the sign-off
only the grid and IR checks ran, on each level alone. The later builds with
every change of release 1.1 passed the whole sign-off at both levels
(``release_1_1.rst``), and the short on M4 did not return there. The
shapes of the cells themselves are seen only in the GDS, which was checked
by hand.
