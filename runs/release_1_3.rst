Release 1.3
===========

Release 1.3 is the top laid out again on release 1.2's netlist and tile
ECO, with release 1.1's outline, ports and pins, so that crosstalk margin is
designed in rather than repaired on a frozen layout (Bohol-SRU
specification, section "Release 1.3"). The tile is release 1.2's tile ECO,
rebuilt in the same checkout from release 1.1's tile by the unchanged flow,
and its routed DEF has the sha256
``75700dcdc8577cc2ab0ffae981254233e9fc7f25573ab3110c57e979bd664632``, as
the clean-checkout build of commit 6580f0a gave. Release 1.1's routed DEFs
are rebuilt in the same run and equal ``eco/base_defs.sha256``; the top's
``[frozen]`` start is that rebuilt top. The trials that chose the layout
are in ``top_layout_1_3.rst``, and the split of release 1.2's bound loss by
net class in ``crosstalk_diagnosis.rst``.

The release run
---------------

One clean checkout of commit 14535e4, laid beside the locked limits and
testbench, with ``build/`` empty, ran ``make signoff SIGNOFF_ARGS=--release``
and then ``make handoff``:

===========================================  ==========  ==============================================
step                                         time        result
===========================================  ==========  ==============================================
``make signoff SIGNOFF_ARGS=--release``      3,274 s     22 steps passed, 0 failed
of which the tile, its sign-off and views    553 s       SIGNOFF PASS ``sru_tile`` (28 checks)
of which release 1.1's top to GDS            256 s       passed, and both DEFs equal release 1.1's
of which the tile ECO and its sign-off       629 s       SIGNOFF PASS ``sru_tile_eco``, 29 checks,
                                                         with ``--release``
of which release 1.3's top and its           1,529 s     SIGNOFF PASS ``sru_r13``, 31 checks, with
sign-off                                                 ``--release``
of which the own checks on release 1.3       229 s       all passed, five listed items open
``make handoff``                             46 s        both folders built, spare maps included
===========================================  ==========  ==============================================

The routed DEFs of the run have the sha256 of the layouts that chose them:
the tile ECO ``75700dcd...``, as stated above, and the top
``9adc8ce4972a191a0e7d8406dcde4f8a04ecfae4fa1d841f908b19818e723054``, the
DEF of trial T39 and of the ``--record`` run before it. Its ``[frozen]``
check held the ports, pins, pin order and outline to release 1.1's rebuilt
top.

The own checks were flat timing in both modes at SS and FF, the tile's
views against flat timing, the flow's routed slack against the sign-off's,
the release targets, the four-state run on the patched RTL and the final
netlists, the Vt mix, the scan shift of both levels, the floorplan checks,
the top's loop report, the spare check and the crosstalk bound. Five
reported a miss that ``signoff/pending`` lists, and so passed as open::

   OPEN boundary-timing, listed in signoff/pending: ...
   OPEN slack-agreement, listed in signoff/pending: ...
   OPEN power of the top's own cells: 5.524 mW (at most 4.75 mW), listed as top-own-power: ...
   OPEN cells added by hold repair after routing: 1115 (at most 150), listed as top-route-hold-cells: ...
   OPEN power of the top's own cells, this release: 5.524 mW (at most 5.25 mW), listed as release-own-power: ...
   OPEN crosstalk, listed in signoff/pending: ...

The verdict lines of both sign-offs are in ``signoff_sru_tile_eco.txt`` and
``signoff_sru_r13.txt``. Before the run, ``signoff run --record`` renewed
``runs/signoff.csv`` for ``sru_tile_eco`` (PASS, 28 checks) and
``sru_r13`` (PASS, 30 checks) on the same layouts.

After the run, commit f1e8a96 moved the two router options of the repair
after routing into the tools' settings, with the commands unchanged. The
top rebuilt from its route step on that commit (``make gds-r13``) gave the
same DEF sha256, ``9adc8ce4...``; its sign-off was not run again.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 17 of 17 steps
on commit 4b56a7c and on commit 561c420 (751 s).

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are those of its release run (commit b4710c6),
release 1.3's those of the release run above (the crosstalk rows and the
cells by class from the build of commit c49c346, whose DEF is the same). Power is on the workload
and, like every top figure that rests on the SRAMs' models, an estimate
(README).

Cells of the top, by their names in the final DEF:

===============================  ===========  ===========
class                            1.2          1.3
===============================  ===========  ===========
synthesis, scan and ECO cells    15,056       15,398
clock tree and balance           453          446
repair and port buffers          2,208        2,110
hold cells                       1,540        2,543
spare cells                      312          336
all                              19,569       20,833
hold cells after routing         219          1,115
===============================  ===========  ===========

Release 1.2's 219 hold cells after routing are release 1.1's 100 and the
ECO's 102 and 17. Release 1.3's 1,115 come from the repair against the
bound after routing (``route bound`` lines of the route step's log), which
the release targets now count from the DEFs before and after routing.

Power (mW):

===============================  ===========  ===========
part                             1.2          1.3
===============================  ===========  ===========
top: clock                       1.774        1.981
top: registers                   1.711        1.803
top: combinational               1.594        1.740
top's own cells                  5.079        5.524
one tile                         1.715        1.715
all                              68.62        69.12
===============================  ===========  ===========

Layout and timing:

===============================  ===========  ===========
figure                           1.2          1.3
===============================  ===========  ===========
top wire length                  258,019 um   306,526 um
setup slack, sign-off            +51.9 ps     +49.6 ps
hold slack, sign-off             +11.2 ps     +14.1 ps
clock skew, sign-off             64.5 ps      41.4 ps
SLVT share of the top            8.4%         8.6%
spare share, farthest register   1.59%,       1.61%,
                                 33.8 um      36.8 um
===============================  ===========  ===========

The crosstalk bound, flat, on the sign-off's parasitics (ps):

=====  =====  ======  ======  ========  ========  =======
level  mode   check   corner  1.2       1.3       plain,
                                                  1.3
=====  =====  ======  ======  ========  ========  =======
tile   func   setup   SS      +2.95     +2.95     +35.02
tile   func   hold    SS      +11.27    +11.27    +23.29
tile   func   hold    FF      +2.58     +2.58     +9.27
top    func   setup   SS      -95.97    +2.95     +35.64
top    func   hold    SS      +3.15     +7.87     +23.29
top    func   hold    FF      -7.89     -0.01     +9.27
top    shift  setup   SS      +315.04   +366.27   +527.59
top    shift  hold    FF      -7.89     -0.01     +9.27
=====  =====  ======  ======  ========  ========  =======

The top's bound is flat, so its worst setup path is the tile's own
(+2.95 ps), and its one failing hold path lies inside ``g_tile[4]``: the
tile's scan path from ``residue_hold[11]`` to ``pin_q[27]``, -0.01 ps at
FF, which the tile alone meets by 2.58 ps. The top sets the edge at the
tile's clock pin, and with it the split of the tile's first buffers. Every
path of the top's own, every port and every path across a tile's edge meets
the bound. ``signoff/pending`` lists the miss.

Clock-net coupling against ground by class, and the clock arrival spread
of the tiles' and the top's registers in flat timing, are in
``clock_1_3.rst``.

What stays open
---------------

``signoff/pending`` lists, with figures and causes:

- ``crosstalk``: the one path above, -0.01 ps. The scan inputs' hold at
  FF moved by up to 19 ps between two routes of one layout in the trials,
  so the bound at the ports is not settled.
- ``top-route-hold-cells``: 1,115 hold cells after routing against 150.
  The bound's hold came first.
- ``top-own-power`` and ``release-own-power``: 5.524 mW against 4.75 and
  5.25 mW. No attempt to lower it was made in this release.
- ``slack-agreement``: the flow's slack against the sign-off's at the
  top's ``scan_out`` ports and behind the tile's input ports.
- ``boundary-timing``: the paths from ``g_tile[2]``'s scan outputs to the
  top's ``scan_out`` ports, where the view session and flat timing count
  the ports' delays from different registers (up to 20.1 ps).

Not run
-------

The cell report by stage (``make cell-report``) was not run on release
1.3, whose tile has no stage history before its routed base. The spare
groups' flops, the tile's views and the hand-off were not exercised with a
metal-only change.
