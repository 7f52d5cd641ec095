Release 1.4
===========

Release 1.4 keeps release 1.3's layout method, netlist and tile ECO, and
changes how the top's ports are timed and how much hold its repairs keep in
hand (Bohol-SRU specification, section "Release 1.4"). The ports' delays
count from a figure for each clock and corner, the same in every session
that times them; each hold repair pads only the ends that miss a margin
measured for it; and each tile's clock driver stands beside the tile's
pin. The diagnosis of release 1.3 that led there is in
``diagnosis_1_3.rst``, and the trials in ``top_layout_1_4.rst``.

The release run
---------------

One clean checkout of commit 7e48c84, laid beside the locked limits and
testbench, with ``build/`` empty, ran ``make signoff SIGNOFF_ARGS=--release``
and then ``make handoff``:

===========================================  ==========  ==============================================
step                                         time        result
===========================================  ==========  ==============================================
``make signoff SIGNOFF_ARGS=--release``      3,344 s     23 steps passed, 0 failed
of which the tile, its sign-off and views    591 s       SIGNOFF PASS ``sru_tile`` (28 checks)
of which release 1.1's top to GDS            286 s       passed, and both DEFs equal release 1.1's
of which the tile ECO and its sign-off       604 s       SIGNOFF PASS ``sru_tile_eco``, 29 checks,
                                                         with ``--release``
of which release 1.4's top and its           1,573 s     SIGNOFF PASS ``sru_r14``, 31 checks, with
sign-off                                                 ``--release``
of which the own checks on release 1.4       290 s       all passed, five listed items open
``make handoff``                             52 s        both folders built, spare maps included,
                                                         the top's SDC once a corner
===========================================  ==========  ==============================================

The tile ECO's routed DEF has the sha256
``75700dcdc8577cc2ab0ffae981254233e9fc7f25573ab3110c57e979bd664632``, as in
releases 1.2 and 1.3, and the top's
``756f3802419f02f6e3cc3d765f862560401aaee0a7366167fe965e7eee5ad536``, the
DEF of trial U15 and of the ``--record`` run before the release run. The
top's ``[frozen]`` check held the ports, pins, pin order and outline to
release 1.1's rebuilt top.

The own checks were flat timing in both modes at SS and FF, the tile's
views against flat timing, the flow's routed slack against the sign-off's,
the release targets, the four-state run, the Vt mix, the scan shift of both
levels, the floorplan checks, the top's loop report, the spare check, the
crosstalk bound and the ports' reference. Two reported misses that
``signoff/pending`` lists (five items), and so passed as open::

   OPEN slack-agreement, listed in signoff/pending: tile at SS, release 1.4: ...
   OPEN power of the top's own cells: 5.455 mW (at most 4.75 mW), listed as top-own-power: ...
   OPEN cells added by hold repair after routing: 688 (at most 150), listed as top-route-hold-cells: ...
   OPEN power of the top's own cells, this release: 5.455 mW (at most 5.079 mW), listed as release-own-power: ...
   OPEN power of the top's own cells, ceiling: 5.455 mW (at most 5.25 mW), listed as own-power-ceiling: ...

and the rest passed outright, among them ``pass hold cells in the top,
every step: 1015 (at most 1540)``, the crosstalk bound of both levels and
``port reference: passed``. The verdict lines of both sign-offs are in
``signoff_sru_tile_eco.txt`` and ``signoff_sru_r14.txt``. Before the run,
``signoff run --record`` renewed ``runs/signoff.csv`` for ``sru_r14`` (new
rows; SIGNOFF PASS, 30 checks) and ``sru_tile_eco`` (rows unchanged; SIGNOFF
PASS, 28 checks) on the same layouts. The commits after 7e48c84 change
records and documents only. CI (``.ci/run`` in a fresh clone with an empty
HOME) passed 17 of 17 steps on commit 36bcfb0, in about 13 minutes.

The release targets check was seen failing on a bad input: on trial U8's
layout, with at most 1,000 hold cells in all, it gave ``FAIL hold cells in
the top, every step: 1059 (at most 1000)``. The port reference check was
seen failing on figures 3 ps off at FF (``flat FF clk: mean 165.33, figures
168.7 to 176.5, outside by 3.37 ps, FAIL``, trial U1).

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are those of its release run (commit 14535e4) and of
the diagnosis on its release build, release 1.4's those of the release run
above, whose top DEF is that of the trial U15 and of the ``--record`` run,
on which the cell, hold-class and power-class tables were made (``make
cell-report-r13`` and ``make power-classes-r13`` with the 1.4 top's
results and sign-off, ``make hold-classes-r14``). Power is on the workload
and an estimate (README).

Cells of the top, by class (``make cell-report-r13`` on each top):

===============================  ===========  ===========
class                            1.3          1.4
===============================  ===========  ===========
synthesis                        15,270       14,906
ties                             64           64
long-wire repair                 1,018        1,024
setup repair                     818          683
slew repair                      64           37
port buffers                     274          274
clock tree, balance and trunk    446          428
spare cells                      336          336
hold cells                       2,543        1,015
all                              20,833       18,767
===============================  ===========  ===========

Hold cells by step, as counted in the DEFs of each step, with the margin
that each step kept (ps):

========================  ==============  =====  =============  =====
step                      margin 1.3      1.3    margin 1.4     1.4
========================  ==============  =====  =============  =====
after the tree            10              498    0              241
global routes             15, +9 on the   930    7              86
                          widest gates
after routing, bound      10, +20 on the  1,115  2, +7 across   688
                          port registers         tiles' edges
plain step                7               0      7              0
all                                       2,543                 1,015
========================  ==============  =====  =============  =====

Hold cells by endpoint class (``make hold-classes-r13`` and
``make hold-classes-r14``):

================  =====  =====
class             1.3    1.4
================  =====  =====
input stream      450    337
scan inputs       28     8
APB               205    45
out of a tile     624    403
SRAM pins         402    83
output ports      1      0
internal          833    139
all               2,543  1,015
================  =====  =====

Power of the top's own cells by part and class (mW), from the sign-off's
power report:

=============  ======================  =====  =====
part           class                   1.3    1.4
=============  ======================  =====  =====
clock          trunk and taps          0.161  0.167
clock          tile clock drivers      0.082  0.052
clock          clock gates, spare      0.189  0.190
               gates included
clock          gate roots, leaves,     1.548  1.515
               inner and balance,
               ``apb_pclk``
sequential     flops                   1.803  1.830
combinational  hold cells              0.124  0.050
combinational  repair and port         0.654  0.612
               buffers
combinational  rest of the logic       0.961  1.038
all                                    5.524  5.455
=============  ======================  =====  =====

Wire length, slack and hold at sign-off:

===============================  ===========  ===========
figure                           1.3          1.4
===============================  ===========  ===========
top wire length                  306,526 um   299,973 um
setup slack, sign-off            +49.6 ps     +108.0 ps
hold slack, sign-off             +14.1 ps     +7.4 ps
clock skew, sign-off             41.4 ps      39.3 ps
clock slew, sign-off             37.1 ps      36.7 ps
SLVT share of the top            8.6%         17.5%
spare share, farthest register   1.61%,       1.79%,
                                 36.8 um      35.5 um
loop report, top                 +112.3 ps    +150.1 ps
===============================  ===========  ===========

Clock-net coupling by class, from the SS extraction (``flow/net_classes.py
--clock-drivers``; 1.3 from ``clock_1_3.rst``):

==========  ===========  ===========  ===========  ===========
class       ground 1.3   ground 1.4   coupling     coupling
            (fF)         (fF)         1.3 (fF)     1.4 (fF)
==========  ===========  ===========  ===========  ===========
trunk       46.13        61.46        16.04        20.94
taps        17.08        18.01        9.89         8.78
tiles       22.24        1.28         14.97        0.49
gate roots  43.25        42.73        18.34        17.69
leaves      685.43       686.71       404.10       404.20
other       424.30       410.17       179.66       190.90
==========  ===========  ===========  ===========  ===========

The tile clock nets are now a few um each, from the driver beside the pin;
the long wire has moved onto the trunk net that feeds the drivers.

The edge at each tile's clock pin, in the top's crosstalk bound at FF
(slew at the tile's first clock buffers, early and late, ps), and the worst
hold of the tile's own paths behind it:

==========  =======================  ===========  =======================  ===========
tile        1.3 slew                 1.3 own      1.4 slew                 1.4 own
                                     hold                                  hold
==========  =======================  ===========  =======================  ===========
g_tile[0]   21.37 / 23.52            +5.25        21.62 / 23.75            +5.25
g_tile[1]   21.29 / 23.36            +5.25        21.31 / 23.37            +5.25
g_tile[2]   21.36 / 23.37            +5.25        21.22 / 23.79            +5.25
g_tile[3]   21.46 / 23.50            +5.25        21.36 / 23.96            +5.25
g_tile[4]   37.26 / 53.32            -0.01        21.61 / 24.25            +5.25
g_tile[5]   42.26 / 57.33            +0.21        21.48 / 24.13            +5.25
g_tile[6]   21.51 / 23.58            +5.25        21.37 / 23.98            +5.25
g_tile[7]   21.29 / 23.45            +5.25        21.31 / 23.35            +5.25
==========  =======================  ===========  =======================  ===========

Every tile's own hold now reads +5.25 ps in the top's bound, 2.67 ps above
the tile ECO alone (+2.58 ps).

The ports' reference at each corner (ps): the SDC's pair of figures, and
the mean clock arrival of the release layout in each reading
(``make port-reference-r14``). Release 1.3's ports counted from a register
that each session picked (``diagnosis_1_3.rst``).

============  ===============  =================  ==========  =========
clock         corner           figures            tiles as    flat
                                                  views
============  ===============  =================  ==========  =========
``clk``       SS               273.9 to 282.0     281.08      277.09
``clk``       TT               203.6 to 214.8     214.05      206.17
``clk``       FF               163.7 to 177.1     176.41      165.85
``apb_pclk``  SS               84.8 to 84.9       84.69       84.69
``apb_pclk``  TT               61.9 to 62.0       61.88       61.88
``apb_pclk``  FF               49.7 to 49.8       49.65       49.65
============  ===============  =================  ==========  =========

``apb_pclk``'s means lie up to 0.11 ps outside their pair, within the
check's 1 ps tolerance on extracted parasitics.

The crosstalk bound, flat, on the signed-off parasitics for the release
route, and on the flow's extraction for a second route of the same layout
with another seed of the router (ps):

=====  =====  ======  ======  =======  ========  ========  ========
level  mode   check   corner  1.3      1.4       1.4       1.4
                                                 second    plain
                                                 route
=====  =====  ======  ======  =======  ========  ========  ========
tile   func   setup   SS      +2.95    +2.95     \-        +35.02
tile   func   hold    FF      +2.58    +2.58     \-        +9.27
top    func   setup   SS      +2.95    +2.95     +2.95     +35.64
top    func   hold    SS      +7.87    +10.85    +11.59    +20.63
top    func   hold    FF      -0.01    +2.00     +2.05     +7.32
top    shift  setup   SS      +366.27  +345.61   +365.28   +527.90
top    shift  hold    FF      -0.01    +2.00     +2.05     +7.32
=====  =====  ======  ======  =======  ========  ========  ========

The top's worst setup in the bound is the tile's own path, as in the tile
ECO alone. The two routes of the 1.4 layout part by 0.05 ps of hold at FF
and 0.74 ps at SS, with 678 and 688 hold cells after routing.

Hold slack before the repair after routing, by class, on the release
layout (FF, ps), in the repair's own session and flat, plain and in the
bound; the bound's two readings now differ only across the tiles' edges:

================  =======  =======  ========  ========
class             views    flat     views     flat
                  plain    plain    bound     bound
================  =======  =======  ========  ========
input stream      1.57     1.57     -10.85    -10.85
scan inputs       9.01     9.01     -22.99    -22.99
APB               7.96     7.96     1.02      1.02
into a tile       55.52    57.45    38.80     36.38
out of a tile     3.29     2.01     -28.89    -32.88
top to SRAM       6.79     6.79     -11.32    -11.32
output ports      38.34    38.34    25.48     25.48
internal          5.86     5.86     -32.01    -32.01
================  =======  =======  ========  ========

From the global routes to detailed routing, the worst drop of an end that
was under 30 ps on the global routes was 8.8 ps (an internal path at FF)
on this layout, against the 6.1 ps that set the 7 ps margin on the first
trial. The plain step after routing keeps 7 ps and met it without a cell.

What stays open
---------------

``signoff/pending`` lists, with figures and causes:

- ``top-route-hold-cells``: 688 hold cells after routing against 150. The
  flat bound loses some 30 ps of hold at FF on the top's own paths and on
  the paths out of the tiles to the doubled coupling, which no repair
  before routing reads. The top's hold cells in all are 1,015 against
  1,540, which passes.
- ``top-own-power``, ``release-own-power`` and ``own-power-ceiling``:
  5.455 mW against 4.75, 5.079 and 5.25 mW, after the attempts of
  ``top_layout_1_4.rst``.
- ``slack-agreement``: the tile's 3.2 ps tie at SS, whose SDC stays as it
  is. The top, ports included, agrees within 0.34 ps.

Not run
-------

The tile's views and the hand-off were not exercised with a metal-only
change. A second route was laid and bounded on the flow's extraction, not
signed off.

SLVT cells of the top
---------------------

The top's own standard cells are 17.5% SLVT at release 1.4 (3,278 of
18,767) and 8.6% at release 1.3 (1,782 of 20,833), by
``python3 flow/check_vt_mix.py`` on each release's ``6_final.def``. Both
layouts build their clock tree on the same placed database, and the two
``3_place.def`` files are byte for byte equal. Synthesis leaves 139 SLVT
cells. Placement brings the count to 757 with the port buffers (173 input
and 101 output, all ``BUFx3_ASAP7_75t_SL``), 76 buffers of its slew repair
and 269 cells that the same repair sized or swapped into SLVT. The releases
part at the clock tree step.

The count of each step comes from comparing the DEFs of consecutive stages
instance by instance. A cell counts for a step when the step adds it as SLVT
or changes its master to an SLVT one. The repair after routing writes a DEF
as each round and the plain step begin, so ``5_2_route_round1.def`` holds
the detailed route and each later DEF holds the step before it.

=======================================  =====  ====  =====  =====  ====  =====
step                                     1.4                 1.3
---------------------------------------  ------------------  ------------------
\                                        in     out   after  in     out   after
=======================================  =====  ====  =====  =====  ====  =====
synthesis (``sru.v``)                                  139                 139
placement                                619    1     757    619    1     757
clock tree and the repair after it       2,964  455   3,266  1,195  499   1,453
repair on the global routes              0      0     3,266  0      1     1,452
detailed routing                         0      0     3,266  0      0     1,452
first round against the bound            8      1     3,273  344    14    1,782
later rounds before the plain step       0      0     3,273  1      3     1,780
plain slew and hold step                 5      0     3,278  2      0     1,782
rounds after the plain step              0      0     3,278  none   none  1,782
=======================================  =====  ====  =====  =====  ====  =====

The clock tree step brings in 423 SLVT cells on the clock network in both
releases: 345 tree buffers (``clkbuf_leaf_*`` and ``clkbuf_*``) and the 78
clock gates, which leave the step as ``ICGx5p33DC``, ``ICGx6p67DC`` and
``ICGx8DC`` SLVT cells. Every other SLVT cell of the step was chosen by the
repair after the tree (``flow/sru_r14/cts_repair.tcl`` at 1.4,
``flow/sru/cts_repair.tcl`` at 1.3). At release 1.4 that repair
made 2,541 cells SLVT, 2,056 of them by a Vt swap alone (1,676 from RVT
and 380 from LVT), 368 by a change of size and Vt, and 117 as new buffers
and rebuilt logic. At release 1.3 the same repair made 772 cells SLVT, 318
of them by a Vt swap alone. Its log (``4_1_cts.log``) shows the change:

.. code-block:: text

   1.4  [INFO RSZ-0051] Resized 7377 instances: 1511 up, 0 up match, 626 down, 5240 VT
   1.3  [INFO RSZ-0051] Resized 4525 instances: 867 up, 0 up match, 389 down, 3269 VT

Both repairs ran with ``-setup_margin 20 -repair_tns 100`` from a similar
start. Release 1.4's began at 3,102 failing ends with a WNS of -362.6 ps and
a TNS of -261,671.8 ps, and release 1.3's at 3,250 ends, -381.5 ps and
-312,033.9 ps. The first sizing pass of 1.4 changed 6,694 cells and left 35
ends failing, where that of 1.3 changed 4,474 and left 141. Release 1.3 then chose 341 of its final SLVT cells in its first
round against the crosstalk bound, in which ``5_2_route_bound.log`` shows
208 buffers added and 414 cells resized, 294 of them by Vt. Release 1.4's
first round resized 24 cells, 8 of them by Vt.

Each SLVT cell of the final layouts was then timed through its outputs at
SS in the functional mode, on the sign-off's extraction, and classed by the
end of its worst setup path. The fraction lanes' product paths run from the
operand registers through the compressor tree to ``product_sum`` and
``product_carry``. The accumulate loop ends at ``sum``, and the other lane
paths at ``round`` and the operand clock gate.

==================================  =====  =====  ==========  ==========  =====  ==========
path class                          1.4                                   1.3
----------------------------------  ------------------------------------  -----------------
\                                   SLVT   tree   worst (ps)  sign-off    SLVT   worst (ps)
                                           step               (ps)
==================================  =====  =====  ==========  ==========  =====  ==========
fraction lanes, product             1,742  1,680  114.1       114.1       308    49.6
fraction lanes, accumulate loop     296    279    112.5       112.4       74     105.8
fraction lanes, other               41     39     143.6       143.6       36     133.1
control and APB                     240    207    216.5       216.6       124    204.6
tile feed registers                 169    21     258.2       258.1       211    275.3
SRAM inputs                         80     49     183.2       183.4       107    150.5
from input ports                    24     17     108.2       108.0       146    91.3
to output ports                     4      3      271.1       271.3       5      194.5
tile inputs                         1      0      514.0       513.9       1      636.8
other registers                     25     14     175.6       175.8       36     159.7
clock network, not timed            423    423                            423
``scan_en`` tree, constant          233    232                            311
all                                 3,278  2,964                          1,782
==================================  =====  =====  ==========  ==========  =====  ==========

The column "worst" gives the worst setup slack through the class's SLVT
cells in this session, and "sign-off" gives the sign-off's own worst setup
slack at the same endpoints (``build/signoff/sru_r14/timing/func/SS/sta.tsv``).
The two agree within 0.2 ps, and the session reads 108.2 ps where the sign-off reads
108.0 ps at the layout's worst end (``out_ready`` to
``u_output_buffer.u_fifo.out_data[37]``), which is also the worst path
through an SLVT cell. The ``scan_en`` tree is constant in both sign-off
modes (case analysis 0 in the functional mode and 1 in shift), so its SLVT
cells are timed only by the flow SDC, which gives ``scan_en`` 500 ps of
``clk``.

The SLVT share of 1.4 was thus set by the repair after the clock tree, and
most of it sits on the fraction lanes' product paths, which close at SS
with 114.1 ps. At release 1.3 the same product ends closed at 49.6 ps with
308 SLVT cells. Of the 1,742 cells in that class at 1.4, 180 are SLVT in
1.3's final layout as well, 1,124 are LVT, 431 are RVT and 7 are not there.

The figures of 1.4 come from ``make vt-steps-r14``, which runs
``flow/vt_paths.tcl`` on ``6_final.odb`` with
``build/signoff/sru_r14/parasitics/SS.spef`` and
``constraints/sru_1_4/func.sdc``, and then ``flow/vt_steps.py`` on the
stage DEFs, and writes ``steps.txt``, ``paths.tsv`` and ``origins.tsv``
under ``build/checks/r14/vt_steps``. The figures of 1.3 come from the same
two scripts on release 1.3's own build (``make gds-r13`` and
``make signoff-r13``), with the 1.3 DEFs of each step and the 1.3 sign-off's
``SS.spef`` and ``sta.tsv`` in place of 1.4's, ``constraints/sru/func.sdc``
as the SDC and the stages ``synthesis``, ``placement``, ``tree``,
``global_routes``, ``detailed_route`` (``5_2_route_round1.def``),
``bound_round1`` to ``bound_round3`` and ``plain_step``
(``5_2_route_end.def``) named as above.

Which setting of the 1.4 repair after the tree led its sizing pass to SLVT
was not isolated, because the tree step was not run again. Its hook differs
from 1.3's in two ways. The ports are read into modes of their own per
corner (``flow/port_modes.tcl``), and hold is repaired at 0 ps with
``-hold_missed_only`` where 1.3 used 10 ps. The 1.4 trunk script also puts
the tile clock drivers beside the tile pins. The FF corner and hold through
the SLVT cells were not looked at.
