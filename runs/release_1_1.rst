Release 1.1
===========

Release 1.1 is commit d75a6ad. It recovers the area and part of the power
that the flow's repairs spent at 1.0, fixes hold at the top at its cause,
brings the flow's extraction and timer level with the sign-off's, and keeps
every shape inside the outline. It was built and judged once, from a clean
checkout, on a machine with 15 threads, with the flow's thread counts
pinned (six for the tile's layout, four for the top's, the sign-off on every
thread). The build folder started empty, and nothing was reused from
earlier runs.

Commands
--------

.. code-block:: text

   git clone <main> repo && cd repo          # commit d75a6ad
   make signoff
   signoff run signoff/sru_tile.toml --release -j 15
   signoff run signoff/sru.toml --release -j 15
   make handoff

==========================================  ==========  ====================================
step                                        time        result
==========================================  ==========  ====================================
``make signoff``, all of it                 1,413 s     15 steps passed, 0 failed, 2 open
of which the tile to GDS and its sign-off   491 s       SIGNOFF PASS ``sru_tile``, 27 checks
of which the tile's views                   7 s         passed
of which the top to GDS                     199 s       passed
of which the top's sign-off                 634 s       SIGNOFF PASS ``sru``, 29 checks
of which the own checks                     82 s        all passed, two listed items open
``signoff --release`` on the tile           311 s       SIGNOFF PASS ``sru_tile``, 27 checks
``signoff --release`` on the top            671 s       SIGNOFF PASS ``sru``, 29 checks
``make handoff``                            37 s        both folders built
all                                         2,432 s
==========================================  ==========  ====================================

The own checks in ``make signoff`` were flat timing in both modes at SS
and FF, the tile's views against flat timing, the flow's routed slack
against the sign-off's, the release targets, the four-state run on the RTL
and the final netlists, the Vt mix, the scan shift of both levels, the
floorplan checks of both levels and the top's loop report. Two of them
reported a miss that ``signoff/pending`` lists, and so passed as open::

   OPEN slack-agreement, listed in signoff/pending: top at FF: 8 of the worst
        100 setup endpoints, all scan_out ports, read up to 24.1 ps lower ...
   OPEN power of the top's own cells: 5.151 mW (at most 4.75 mW), listed as
        top-own-power: ...
   pass cells added by hold repair after routing: 100 (at most 150)

The sign-off's ``lock`` check had nothing to judge in this checkout, which
has no locked limits beside it; ``signoff lock`` passed in the project's
own checkout, and CI runs it. That is why each level counts one check fewer
than at 1.0.

Figures against the record
--------------------------

The record (``runs/signoff.csv``) was written by the sign-offs of the
builds of commits f01571a (tile) and 80f4797 (top). The release run
rebuilt both levels from nothing and gave the same layouts (equal DEF
files), so every recorded figure came out equal, and the sign-off's own
``record`` check passed at both levels.

Release 1.0 against 1.1
-----------------------

Both columns come from the release runs. Cells and power by class come
from ``make cell-report`` on each release build and its sign-off reports
(``runs/cells_and_power.rst`` for 1.0).

Cells of the top by class:

===========================  ===========  ===========
class                        1.0          1.1
===========================  ===========  ===========
synthesis                    14,951       14,924
repair in placement          8,208        0
repair of limits (resize)    36           752
setup repair                 770          810
hold before routing          2,074        663
hold on the global routes    \-           675
hold after routing           1,487        100
clock tree, balance, trunk   394          453
port buffers and ties        329          338
all                          28,249       18,715
===========================  ===========  ===========

Power on the workload (mW), estimates as noted in the README:

===========================  ===========  ===========
part                         1.0          1.1
===========================  ===========  ===========
top: clock tree              1.089        1.191
top: clock balance           0.258        0.241
top: trunk and clock gates   0.363        0.347
top: registers               1.605        1.743
top: combinational           2.269        1.629
top's own cells              5.584        5.151
eight tiles                  14.06        13.57
SRAMs, Liberty views         19.82        19.82
SRAMs, specification         30.00        30.00
all                          69.46        68.55
===========================  ===========  ===========

Layout and timing:

===========================  ===========  ===========
figure                       1.0          1.1
===========================  ===========  ===========
top wire length              256,810 um   250,180 um
tile wire length             46,082 um    45,333 um
top cell area                3,838.5 um2  3,087.0 um2
tile cell area               1,522.4 um2  1,512.1 um2
top setup slack              +41.1 ps     +32.1 ps
top hold slack               +18.8 ps     +11.2 ps
tile setup slack             +35.0 ps     +33.4 ps
tile hold slack              +9.9 ps      +9.3 ps
flat timing, setup / hold    +30.2 /      +32.0 /
                             +9.9 ps      +8.3 ps
tile views against flat      1.8 ps       4.6 ps
loop report, tile / top      +71.8 /      +50.2 /
                             +67.5 ps     +68.3 ps
SLVT, tile / top             13.7 / 5.1%  13.5 / 7.8%
static drop, top VDD         1.69%        1.69%
static drop, tile            0.43%        0.45%
tile cells                   10,277       10,223
===========================  ===========  ===========

Each tile's power fell from 1.757 mW to 1.697 mW, within its goal. The top
lost 9,534 cells, nearly all of them the repairs' buffers, and its
combinational power fell by 0.64 mW, but its registers now drive the wires
that those buffers drove, and the clock tree grew with the gates placed at
the centre of their registers, so its own power fell only to 5.15 mW.
Setup margins at sign-off stayed above the 20 ps and hold above the 5 ps
that release 1.1 asks.

What was not run
----------------

CI was run in a fresh clone with an empty home folder on commit d75a6ad,
side by side with the release run (15 steps passed, 0 failed, in 8.8
minutes), and again alone on commit 9a58d2d, which holds this record but
for this paragraph (15 passed, 7.4 minutes). No second seed of the mutants and no other thread count were
tried.
