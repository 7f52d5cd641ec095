1.1 GHz grade: diagnosis and plan
=================================

The grade is the same unit closed at a core clock of 909 ps. Before any new
layout we timed release 1.5's routed tile and top at that period, on their
sign-off parasitics, with the 1.0 GHz SDCs and only the clock's period
changed (``make diagnosis-1100``, build/diag1100). Each level was timed
plain and in the crosstalk bound (couplings doubled on the late side and
removed on the early side), setup at SS and hold at SS and FF, each corner
in a session of its own. Every failing endpoint is put in a class by the
worst path into it, so an accumulator whose worst path starts at the
product stage counts as product stage.

Failing endpoints at 909 ps
---------------------------

Setup at SS. The Vt counts are the SLVT, LVT and RVT cells on the class's
worst path.

Plain extraction:

=====  ===============  =====  ==========  =========  =======
level  class            count  worst (ps)  TNS (ps)   SL/L/R
=====  ===============  =====  ==========  =========  =======
tile   accumulate loop  6      -43.6       -112.5     7/15/0
tile   product stage    81     -55.4       -2,232.7   7/16/0
tile   reducer          65     -56.0       -2,124.7   13/12/3
top    accumulate loop  80     -43.6       -1,220.7   7/15/0
top    product stage    616    -55.4       -17,303.7  7/16/0
top    reducer          480    -46.3       -12,850.9  13/12/3
=====  ===============  =====  ==========  =========  =======

Crosstalk bound (no tile loop end has its worst path inside the loop):

=====  ===============  =====  ==========  =========  =======
level  class            count  worst (ps)  TNS (ps)   SL/L/R
=====  ===============  =====  ==========  =========  =======
tile   product stage    116    -88.0       -5,939.9   3/16/0
tile   reducer          105    -83.0       -4,605.9   13/12/3
top    accumulate loop  72     -82.1       -2,830.6   7/15/0
top    product stage    839    -88.0       -43,902.8  3/16/0
top    reducer          672    -78.6       -30,900.4  4/17/1
top    broadcast        2      -64.6       -82.2      0/3/2
top    stream ports     63     -65.8       -3,157.3   12/0/2
top    clock gates      1      -36.9       -36.9      6/0/3
top    the rest         50     -70.5       -1,407.0   1/10/4
=====  ===============  =====  ==========  =========  =======

No SRAM read fails, and hold meets at 909 ps in every case (tile FF +9.3
plain, +2.6 bound; top FF +7.3 plain, +1.4 bound). Every plain miss at the
top lies inside a tile; the top's own logic misses only in the bound, on the
output FIFO behind ``out_ready`` (-65.8 ps), the copies of the constant
table's rows into the root (-64.6 ps) and the sequencer's credit counter
(-70.5 ps). The fraction lanes' loops at the top meet 909 ps with +59.1 ps
plain and +33.3 ps in the bound.

The worst paths are the ones the 1.0 GHz part already had. In the tile the
multiplier (``factor``/``select_const`` to ``product_low``/``product_high``)
takes -55.4 ps plain and -88.0 ps in the bound, and the Barrett estimate
(``u_modulus.barrett`` to ``u_reducer.estimate_high``) -56.0 and -83.0 ps.
The loop itself (``accumulator[26]`` to ``accumulator[58]``) misses by 43.6
ps plain. As expected the bound, not the plain figure, sets what the grade
must recover: about 88 ps on the product stage.

What the loop can reach
-----------------------

``make loop-floor-1100`` takes the 20 worst tile loop paths, the 20 worst
paths into the accumulators from elsewhere (product stage) and the 20 worst
fraction-loop paths at the top, puts every cell on them into SLVT and then
tries each larger drive of the same function, keeping a size only where it
helps. The changes stay in the session, so the widths that the larger cells
need are summed but not legalized.

=================  ========  ========  ========  =====================================
group              before    all SLVT  after     cells changed (SLVT, resized, width)
=================  ========  ========  ========  =====================================
tile loop, plain   -43.6     +29.0     +39.6     137 (112, 31, +3.6 um)
tile product, pl.  -41.6     +6.7      +20.3     same cells
tile loop, bound   -82.1     -12.5     +1.0      130 (106, 31, +5.6 um)
tile product, bd.  -84.6     -32.3     -18.2     same cells
top loop, plain    +59.1     +93.0     +94.8     52 (43, 18, +1.6 um)
top loop, bound    +33.3     +61.1     +63.9     67 (56, 25, +2.2 um)
=================  ========  ========  ========  =====================================

On release 1.5's netlist the loop itself clears 909 ps in the bound with all
of its cells in SLVT and resized, with 1 ps to spare. It is the adder's
depth that limits it: the worst remaining loop path has 22 cells, 675 ps in
cells and 11 ps in wires. The product stage stays 18 ps short in the bound,
behind ``product_first``, which clears both lanes' 59 accumulator muxes
(fanout up to 31) ahead of the same carry chain. Sizing on the existing
netlist therefore does not reach 909 ps for the paths into the loop. The
netlist itself has to change, which a new synthesis at 909 ps can do
without touching the RTL.

Plan by class
-------------

* Tile, every class (loop, product stage, reducer): a new synthesis at 909
  ps. At the default effort the netlist grows 3.9% in area (1,375.0 against
  1,323.7 um2), which would start the kept outline at 62.4%. At high effort
  it comes out at 1,309.1 um2, 1.1% below the 1.0 GHz netlist, with 17.5%
  SLVT. The floorplan, pins and port registers stay as at 1.0 GHz.
* Tile repairs: the flow's setup repair after placement and after the tree,
  with its 25 ps margin, may spend SLVT where the paths need it. A Vt
  recovery on the routed tile (``flow/vt_recovery.tcl``) then returns to
  LVT every SLVT cell whose paths keep +25 ps on the plain extraction and
  +3 ps in the bound, so the SLVT that stays sits on the paths that need it.
  The tile is given up to 25% of its cells in SLVT.
* Tile ports: a named reference register (below) in place of the register
  picked afresh in each session.
* Top, stream ports, broadcast, credits and the clock gate: the top's own
  logic misses only in the bound, so release 1.4's method is kept, with a
  synthesis at 909 ps and the repair after routing against the bound. The
  top may use SLVT up to 25% of its cells, and the same Vt recovery runs on
  the routed top.
* Fraction loops and SRAM reads: no change; they meet 909 ps as they stand.
* RTL: no change is planned. A third patch comes in only if a path outside
  the loops can't be closed.

Tile layout
-----------

The grade's tile (``flow/sru_tile_1100``) keeps the 1.0 GHz outline,
floorplan, pin sides and hooks. Its flow runs with 6 threads and each
trial below was judged on the routed tile and its sign-off. Unless noted,
figures are setup at SS and hold at FF on the flow's extraction of the
final tile.

=====================================================  ==============  ======================================================
trial                                                  result          what it showed
=====================================================  ==============  ======================================================
synthesis at 909 ps, default effort                    1,375.0 um2     3.9% over 1.0 GHz (1,323.7 um2), a 62.4% start
synthesis at high effort                               1,309.1 um2     routed +44.2 ps plain, SLVT 31.1% before recovery
Vt recovery on that layout                             SLVT 9.7%       sign-off setup +25.7, hold +11.2 ps; sdc check
                                                                       failed, the reference register 2.8 ps ahead of the
                                                                       mean at SS
named register, budgets 5 ps harder both ways          hold -23 ps     inputs' hold at the port registers; repair found no
                                                                       room for hold cells near the pins (65.7% after the
                                                                       setup repair sized 3,540 cells)
repair of failing paths' cells only, hold padded       hold -24 ps     the same: 324 hold cells, then no room
only where it misses
guard on the inputs' setup and outputs' hold alone     sdc FAIL (FF)   the register lay 2.5 ps behind the mean at FF
another register, picked 2.3 to 2.8 ps ahead           moved 9 ps      the next layout placed it 9.3 ps ahead at SS: a
                                                                       register's offset from the mean is not stable
mean as a figure in one-corner sessions                synthesis       1,336.0 um2 and one M4 edge over capacity on the
                                                       drew again      global route
the same, synthesis best of four seeds                 1,317.3 um2     routed +35.4 ps; after recovery +25.7 ps, hold
                                                                       +11.6 ps at FF, SLVT 12.8%; sign-off passes
=====================================================  ==============  ======================================================

A single register near the mean is a poor reference for the grade: its
offset from the mean moved by up to 9 ps between layouts, either way, and
the sign-off holds every port budget against the mean itself at every
corner. The tile's SDC therefore takes the mean as a figure wherever the
session has one corner (the sign-off, the flow's reports and every own
check), measured as the SDC is read, so it is 0 before the tree and in the
early run. Only the flow's repairs, which time two corners in one session,
fall back to the register nearest the mean.

The first layouts also showed that the grade's synthesis draws its cells
anew with any change of the SDC's text, between 1,309 and 1,336 um2.
Taking the best of four seeds by the synthesis estimate settles it at
1,317.3 um2, 0.5% below the 1.0 GHz netlist, so the scan netlist starts the
outline at about 59.8% (1.0 GHz: 60.1%).

Vt recovery
~~~~~~~~~~~

The repairs after placement and after the tree spend SLVT freely: the
routed tile held 2,422 SLVT cells before recovery. The recovery first
meets both margins by threshold swaps alone where an end misses, then
returns cells to LVT, the most slack first, and takes back the latest
returns until the plain scene keeps +25 ps and the bound +3 ps. Cells of
the clock network keep their Vt (30 in the tile). The first version also
returned 14 clock buffers and a clock gate, which the sign-off still
passed but which moved the tree after its repair.

=============================  ===========================================
tile, final layout             figure
=============================  ===========================================
SLVT returned to LVT           1,147 of 2,392 candidates, 303 taken back
SLVT left                      1,275 of 9,986 cells (12.8%)
worst setup after recovery     +0.48 ps against the margins (+25.7 plain)
=============================  ===========================================

Top layout
----------

The grade's top (``flow/sru_1100``) takes release 1.4's hooks with the
grade's synthesis, tile views and constraints. Each layout ran with 4
threads; trials T1 and T2 ran in checkouts of their own beside layout C,
from the same commit, with one setting changed on the make command line.

======  =============================================  ===============================================================
layout  change                                         result
======  =============================================  ===============================================================
A       first layout, port figures guessed from the    full global route after the repairs 1 track short on two M2
        tree and release 1.4's flat offsets            edges at the west mouth of the strip (140% of what detailed
                                                       routing can fill, 128 to 131% at release 1.4)
A2      cells kept out of the strip's first 2 um       the same route, to the um: the strip has no rows
A3      full route by congestion alone                 no overflow; routed plain +50.4 ps, 733 hold cells after
        (``-critical_nets_percentage 0``)              routing; its views mean at SS 262.7 ps, flat 256.3 ps
B       tile views of the final tile, figures from A   1 M2 edge short again; the repair after the tree added 2,191
                                                       buffers, chasing ``scan_en`` into the tiles (500 ps budget)
C       scan ports and ``scan_en`` at 455 ps           no overflow, 1,529 buffers after the tree; plain +56.6 ps,
                                                       bound at the route +8.5 / hold +1.9 ps; 775 hold cells after
                                                       routing; after the Vt recovery +35.9 ps, FF hold +7.1 ps;
                                                       flat bound setup +3.47 ps, FF hold -1.83 ps (scan hops out of
                                                       ``g_tile[7]`` and ``g_tile[6]``)
T1      C with a 2x spacing rule on the leaf clock     862 hold cells after routing
        nets (``G_TOP_LEAF_SPACING=2``)
T2      C with 20 ps of hold margin on the global      578 hold cells after routing, the route's bound setup -3.8 ps
        routes (``G_TOP_GRT_HOLD_MARGIN=20``)
======  =============================================  ===============================================================

Port figures. The tree of the final tile views moved the top's mean clock
arrival by about 13 ps at SS against layout A, and the apb_pclk tree's mean
moved from 72 to 84 to 98 ps at SS over A, B and C. The figures of the
release layout are C's means, widened by 3 ps on each side for clk and set
20 ps wide for apb_pclk, whose ports have 5 ns budgets.

Hold across the tiles' edges. On layout C the repair after routing read
the scan hops out of ``g_tile[7]`` and ``g_tile[6]`` with the tiles as
views 10.8 ps above flat timing in the bound at FF, so the release layout
gives the clock pins across the tiles' edges 12 ps more hold margin in that
repair, where release 1.4 gave 7.

Hold cells after routing. All three layouts that reached routing on the
final method (C, T1, T2) added far more than 150 cells after routing: the
leaf spacing rule made it worse, and 20 ps of margin before routing moved
about a quarter of the cells ahead of routing at the cost of the bound's
setup. The cells mend the bound's hold on the scan hops and the paths out
of the tiles, which no estimate before routing reads.

Release layout D takes C's means for its port figures and 12 ps of hold
margin across the tiles' edges. Its full global route after the repairs
had no overflow, and the repair after routing left the route's bound at
setup +10.1 ps and hold +0.8 ps, with 862 hold cells added. The Vt
recovery kept the 423 SLVT cells of the clock network, returned 1,651 of
1,775 other SLVT cells to LVT and cut the top's leakage at SS from 1.24 to
1.15 mW. On the flow's extraction the final top reads setup +32.1 ps, hold
+7.2 ps at FF, and the flat crosstalk bound setup +3.47 ps (a tile's own
path) and hold +0.75 ps at FF. Every port reference mean lay inside its
figures.

Sign-off before the release run
-------------------------------

Both levels were signed off with ``--record`` on these layouts, from the
working tree, before the release run: ``sru_tile_1100`` SIGNOFF PASS (27
checks) and ``sru_1100`` SIGNOFF PASS (30 checks, the frozen check
included).

===============================  ===============  ===============  ===============
figure                           1.5 (1.0 GHz)    1.5 x 1.1        1.6 (909 ps)
===============================  ===============  ===============  ===============
top, setup / hold                +106.6 / +7.4    \-               +32.0 / +7.3
tile, setup / hold               +35.0 / +9.3     \-               +25.8 / +11.6
top's own power (mW)             5.544            6.098            5.806
top clock (mW)                   1.939            2.133            2.107
top registers (mW)               1.866            2.053            2.004
top logic (mW)                   1.739            1.913            1.695
top leakage (mW)                 0.977            1.075            0.943
tile power (mW)                  1.715            1.887            1.714
tile clock (mW)                  0.288            0.317            0.237
tile registers (mW)              0.687            0.756            0.727
tile logic (mW)                  0.740            0.814            0.749
tile leakage (mW)                0.0228           0.0251           0.0248
===============================  ===============  ===============  ===============

The power groups are the sign-off's, on each level's workload at its own
clock; the top's groups also hold the SRAMs' leakage and internal power
that its own-power figure leaves out. No group of the grade rises faster
than the clock. The tile's leakage rises 9%, nearly with the clock, with
12.8% SLVT against 13.4% at 1.0 GHz; which cells carry it was not
measured. The top's logic and leakage fall, and the Vt recovery left 2.8%
SLVT where release 1.4's repair had left 17.5%. The tile's clock power
falls by 18%; its cause was not analysed.
