Top placement density and the strip under the keep-out
======================================================

The top was placed at a density of 0.40 so that the 5 um strip between the
keep-out and the south row, which carries every wire between the two pieces
of the centre channel, would not overflow in global routing. That setting
spreads every cell of the top for the sake of one strip. The top was taken from
the floorplan to global route twice more from commit 151d515, with the
platform's density of 0.60: once with soft blockages that hold only the
mouths of the strip at half that density, and once with 0.60 alone. Global
routing was the last step of each run. Both runs beat 0.40 on routing,
timing, cell count and wire length, and the first of them is kept.

Cause
-----

The top is mostly empty. The placer sees 3,566 um2 of cells (after its own
repair) on 19,554 um2 of free core, so any target density from 0.18 up can
be met, and the target only sets how tightly the logic may cluster. At 0.40
the logic spreads down the channels and over most of the top region. The
column of cells in the T1S to T2S channel runs up to the strip, where that
channel ends. The mouths of the strip were not kept sparse either. In the two
6 um squares beside the keep-out's south-west corner the cells fill 61% and
58% of the area after the clock tree, against 30% and 34% with the blockages
and 59% and 55% at 0.60 alone.

The spread costs wire and buffers. The global routes are a fifth longer than
at 0.60, and the top has 1,300 to 1,600 more cells after the tree. That extra
demand lands in the strip. A trial detailed route of the router, run outside
the flow on each clock-tree database, puts 1,212 of its 1,752 predicted faults
inside the strip at 0.40, against 17 and 8 at 0.60. The check is pessimistic
(the 0.40 layout later routed with no DRC marker), but it agrees with the
global routes that 0.40 is by far the worst of the three.

Fix
---

``PLACE_DENSITY`` is dropped from ``flow/sru/config.mk``, so the platform's
0.60 applies. ``flow/sru/strip_density.tcl`` runs before global placement and
adds a soft placement blockage with a density limit of 50% over each mouth
of the strip. The boxes come from the design: the keep-out by its M1
obstruction, the channel by the tile instances. They are one channel width
(11.916 um) at each end of the strip across the centre channel, and the top
channel width of the T1S to T2S channel, which opens into the strip from
below. The placer honours the limit. Its free area drops by 185 um2, a
little under half of the 425 um2 that the three boxes cover.

Two things about these blockages were found on the way:

- Detailed placement and the placement check treat a blockage with a density
  limit as a full blockage unless it is soft. The tap cells under it then
  fail the check. Ours are soft, and the global placer still reads their
  limit.
- The DEF of a soft blockage with a limit reads ``+ SOFT + PARTIAL``, which
  OpenROAD's DEF reader refuses, and the pictures are drawn from our DEF
  files by OpenROAD. The same script therefore runs again after global
  placement and removes the blockages, so no later database or DEF holds
  them.

Figures
-------

Each run goes from the floorplan to global route on four threads. Setup is
at SS in the functional mode, hold at SS and FF, on global-route parasitics,
from the stage report. Overflow is that of the first routes and after the
router's own rounds. The 0.40 figures are those of the top build at commit
a767735, whose top inputs are unchanged at 151d515 (the stage keys match).
Time is that of the make stages of floorplan, placement and tree, plus the
global route step. The machine was shared, so times are rough.

===========================  ==============  ==============  ==============
figure                       0.40            0.60 and        0.60 alone
                                             blockages
===========================  ==============  ==============  ==============
overflow, first routes       18,450          13,326          13,130
overflow, final              0               0               0
rounds to clear it           9               5               8
tightest area (of capacity)  141%            125%            126%
setup WNS / TNS (ps)         -91.7 / -91.7   0 / 0           -1.6 / -1.6
worst setup (ps)             -91.7           +34.8           -1.6
hold SS / FF (ps)            +19.4 / -23.7   +28.7 / +5.6    +20.1 / +4.7
failing hold endpoints (FF)  32              0               0
cells after placement        25,655          24,606          24,793
cells after tree             28,428          27,124          26,803
cell area (um2)              4,182           4,030           4,003
global route wire (um)       366,644         306,335         310,449
predicted faults (trial)     1,752           407             373
time                         66 s            49 s            66 s
===========================  ==============  ==============  ==============

The single setup miss at 0.40 and at 0.60 alone is the APB bridge's read
path (``access_address`` to ``response_rdata``). At 0.40 it closed after
detailed routing. The hold misses at 0.40 are scan inputs into the fraction
lane's shift paths at FF.

The placer's own figures:

=========================  ========  ============  ==========
figure                     0.40      0.60 and      0.60 alone
                                     blockages
=========================  ========  ============  ==========
target density             0.40      0.60          0.60
final density overflow     0.0995    0.0986        0.0994
free area (um2)            19,554    19,369        19,554
placed cell area (um2)     3,566     3,488         3,504
final HPWL (um)            280,236   235,597       236,564
=========================  ========  ============  ==========

The stage report of the kept run at global route::

   stage 5_1_grt, mode func, parasitics global_routing
   setup wns 0.0 ps, tns 0.0 ps (slow)
   worst setup 34.8 ps (slow)
   worst hold 28.7 ps (slow), 5.6 ps (fast)
   failing endpoints: setup 0, hold 0
   cells 27124 (fill and decap 0), cell area 4030 um2, utilization 57.8% with macros

and the congestion check::

   Total          5277456        468923            8.89%             0 /  0 /  0
   check congestion: no overflow

Most of the gain comes from the global density, as the run at 0.60 alone
shows. The blockages add half the mouth density, fewer rounds of the router,
no setup miss at global route and 1% less wire, for 321 more cells. With one
run of each, that difference can't be told from the spread between runs. The
blockages are kept because they hold the mouths sparse whatever the netlist
does.

What was not run
----------------

Detailed routing, the final stage and sign-off were not run on either new
placement, nor the floorplan check, the early sign-off and the loop report.
The shift mode was not timed at global route. Each setting was run once. The
tile was not rebuilt: at 151d515 the keys of the tile's synthesis and of the
top's tile abstract no longer match, because the Makefile and
``flow/sru/sru.mk`` were edited after those stages ran (CI targets, the
sign-off include and the thread setting of later top stages, none of which
changes what they make). Make was told to keep the tile (``-o
abstract-tile``).
