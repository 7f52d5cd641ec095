Spare cells of release 1.2
==========================

Release 1.2 adds groups of spare cells to both levels by ECO on the routed
layouts of release 1.1, with no placed cell moved. This record covers the
tile's ECO from its spares to its sign-off, the trial of the top's spares
on the routed top of release 1.1, and our own check of the spares.

Tile
----

``make eco-tile-spares eco-tile-route eco-tile-finish`` on the routed tile
of release 1.1 (its DEF has the sha256
``2516941a434036a14fc1d0bcd6a47216eef054859c0d6fe6626677aa6f8bd1e9``), then
the whole sign-off of ``signoff/sru_tile_eco.toml``. The place search put 5
groups where 1,145 registers stand, and legalization moved no new cell
further than 5.8 um. Each group's clock gate found a leaf pin within 1.1 um,
three of them on leaves behind the datapath gate, one behind the lane gate
and one on a free-running leaf. The router ended with 0 violations.

::

  tile spares: 5 groups, 120 cells, 1.16% of 10343 placed cells
  eco route: 8776 fill cells back in place, 167 under new cells, 40 new ones in the gaps
  PASS  frozen       7 of 7 items passed
          note: clock_tree: frozen.except allows 25 changes

====================================  ===============  ===============
figure                                release 1.1      release 1.2 ECO
====================================  ===============  ===============
placed cells                          10,223           10,343
cell area (um2)                       1,512.1          1,530.1
wire length (um)                      45,333           45,457
setup slack, SS (ps)                  33.4             33.4
hold slack, FF (ps)                   9.3              9.3
power on the workload (mW)            1.6965           1.7132
clock pins in the tree                1,145            1,165
clock skew (ps)                       7.0              44.6
clock-pin slew, TT (ps)               30.3             33.8
route violations                      0                0
====================================  ===============  ===============

The frozen figures are 120 cells added and none removed, resized or moved,
and 35 nets routed again: the 20 nets of the groups, the 5 leaves that took
a clock gate, and 10 neighbouring nets whose wires the router changed. The
spares cost 16.7 uW (1.0%) on the workload, almost all of it in the open
gates (clock power +7.0 uW) and the flops behind them (+9.6 uW). The skew
figure now spans the spare flops, which sit one clock gate below the
registers of their leaf. At SS their clocks arrive at 250.7 to 259.9 ps
against 208.8 to 217.2 ps for the design's flops, and they have no timed
path, since their inputs are tied.

Top
---

A trial of ``eco/top_spares.tcl`` on the routed top of release 1.1 (DEF
sha256 ``27dc48a9e553fb2eff0d081f3966cf2019e7a59c6ba0f56581910db9bff0e228``),
then ``eco/route.tcl`` and ``eco/finish.tcl``, outside the top's ECO. The
search put 13 groups where 4,326 top registers stand. One of them stands
in the channel between T1S and T2S, because 170 registers of fraction lane
0 sit there at mid-height, over 40 um from any place outside the channel
and the keep-out's band. Legalization moved no new cell further than
9.9 um, and the router ended with 0 violations.

::

  top spares: 13 groups, 312 cells, 1.64% of 19027 placed cells
  spares: 4326 registers, the farthest 33.8 um from group 1 (result_data[10]$_DFF_P_), limit 40 um

Timed in one session a corner on our own extraction, the top's worst setup
at SS went from 32.0 to 31.5 ps, and hold (29.3 ps at SS, 11.3 ps at FF)
and the largest clock-pin slew did not change.

The same script on a copy of the top ECO's patched database (``7_1_patch``,
which holds no fill) gave the same 13 groups, 312 cells (1.60% of 19,450
placed cells) and farthest register (33.8 um), and the ECO's routing step
then ended with 0 violations. The counters of the patch stand in the same
channel, and their gates drive their registers with no tree below, so the
search takes only nets that a tree buffer drives as leaves. The top's
sign-off of the spares comes with its ECO.

Own check
---------

``eco/check_spares.py`` holds a level's final DEF to the rules of the
specification: the mix of every group, every register within the radius
of a group's centre, and spares of 1 to 2% of the placed cells. It failed
on both bad inputs that it was given.

==========================================  ====================================================  ====
input                                       message                                               exit
==========================================  ====================================================  ====
tile of release 1.1, no spares              ``FAIL the DEF holds no spare group``                 1
tile ECO, radius 15 um asked for            ``FAIL register lanes[0].u_lane.product_low[27]$_DF   1
                                            F_P_: nearest group 4 is 20.2 um away``, and 235
                                            more registers
tile ECO, both XORs of group 2 renamed to   ``FAIL group 2: 0 XOR cells, at least 1 needed``      1
NAND2x1 in a copy of its DEF
top of release 1.1, no spares               ``FAIL the DEF holds no spare group``                 1
top trial, radius 30 um asked for           ``FAIL register result_data[10]$_DFF_P_: nearest      1
                                            group 1 is 33.8 um away``, and 35 more registers
missing DEF                                 ``FAIL [Errno 2] No such file or directory``          1
==========================================  ====================================================  ====

Crosstalk
---------

``make crosstalk-tile`` on the tile ECO's sign-off netlist and SPEFs gives
the bound of release 1.1 within 0.1 ps in func and on hold, so the spares
add nothing to the crosstalk misses, which stay open. Setup in shift reads
6.4 ps lower, with 4.7 ns still in hand. All figures in ps.

=====  ======  ======  ========  ===============  =======
mode   check   corner  bound     release 1.1      plain
=====  ======  ======  ========  ===============  =======
func   setup   SS      -26.59    -26.57           33.34
func   hold    SS      -21.06    -21.03           23.28
func   hold    FF      -7.08     -7.07            9.27
shift  setup   SS      4712.31   4718.73          4762.85
shift  hold    SS      -21.06    -21.03           23.28
shift  hold    FF      -7.08     -7.07            9.27
=====  ======  ======  ========  ===============  =======

What was not run
----------------

The top's spares were not signed off here: that is part of the top's ECO.

Release build
-------------

In the release run of commit b4710c6 (as in the build of ab4152c), ``make
check-spares`` gave the tile 5 groups (120 cells, 1.16% of 10,343) with
every register within 20.2 um of one, and the top 13 groups (312 cells,
1.59% of 19,569) with every register within 33.8 um. The top's spares were
signed off there with the top's ECO, and the tile's crosstalk step left its
bound met with the spares in place.

Use by connectivity (release 1.5)
---------------------------------

Release 1.5 took 16 of the top's spare cells into logic, and a metal-only
change keeps their names, so the spare check, the hand-off's spare map and
the scan shift now decide use by connectivity. A cell is logic when its
output drives a load outside its group's own wiring, or when an input has
left its group's tie nets or gated clock. The check counts only free cells,
lists each used one, and takes a group that no longer holds the mix out of
the radius rule. The map lists only free cells. The scan shift excuses only
free spare cells from the chain and scan enable checks.

On release 1.4's DEF the figures stay as they were (top 14 groups, 336
cells, 1.79%, 35.5 um; tile 5 groups, 120 cells, 1.16%, 20.2 um). On the
1.5 top ``make check-spares-r15`` gives 320 free cells (1.71%), 16 used, no
group depleted and every register within 35.5 um of a group that holds the
mix. Each check was seen failing on a bad input. ``make
check-spares-wired`` chains all 16 gates of group 10, the only group within
40 um of 416 registers, in front of a register, and the check then reports
the group used and depleted and fails the radius rule on exactly those 416
registers. ``make scan-shift-used-spare`` makes the top's first spare flop
drive a scan flop's D pin with its SI and SE still tied, and the shift then
fails with that flop in no chain and its SE not following ``scan_en``.
