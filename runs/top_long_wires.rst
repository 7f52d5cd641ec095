Buffers on long wires at the top
================================

In release 1.0 (build of commit 9ef62fa) the placed top held 24,652 cells
against the 15,009 that synthesis gave it. Global placement added 9,121
``rebuffer`` cells, the placement's resize 203 more (``max_length`` and
``load_slew``), and the repair after the tree left 8,917 rebuffers beside
2,074 hold buffers. The placer's own repair grew the cell area by 30%::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 817.617 um^2 (+30.31%)

Cause
-----

Every rebuffer was traced back to the cell that drives its chain. Most sit
behind weak outputs and far from any long wire:

====================================  ===========  =========
driver of the chain                   release 1.0  3f3f529
====================================  ===========  =========
FAx1 (SN, CON) of the fraction lanes  2,910        0
SDFHx1 (QN)                           1,975        592
INVx1                                 1,534        125
INVx2                                 436          195
OAI22x1                               452          116
tile outputs                          382          137
input port buffers                    490          558
others                                942          287
all                                   9,121        2,010
====================================  ===========  =========

The adders' nets are short. Placed without these buffers, the 3,440 nets
behind FAx1 outputs have a median length of 1.0 um, nine in ten are under
2.4 um, and the longest is 26 um. Neither slew nor length can ask for a
buffer there, and the slew and capacitance limits did not.

To split the buffers by reason, the top was placed without timing and
the repair run alone, once as in the flow and once with the router's crosstalk
cures turned off. The cures buffer weak drivers, tile inputs and wires over
the tiles against coupling noise, which no limit of the flow or check of the
sign-off asks for. Both runs found the same limit violations, which are
mostly the fanout of ``scan_en`` and the resets before they get a tree.

=========================================  ==========  ==========
repair after a placement without timing    cures on    cures off
=========================================  ==========  ==========
slew violations                            605         605
capacitance violations                     28          28
long wires                                 1,189       0
nets into or over the tiles                65          0
buffers inserted                           3,506       1,010
=========================================  ==========  ==========

In the flow's timing-driven placement the cures made up about 7,100 of the
9,121 rebuffers, so neither the adders nor setup were the cause. They also
cost time. With ideal clocks the placed top of release 1.0 missed the
flow's SDC by 124.9 ps on 1,259 endpoints (``scan_en`` into the tiles), and
without the cures it met with 27.0 ps to spare.

Fix
---

A repair hook before the first placement (commit 7bb527b) turned the cures
off. The setting stays in the database, so the tree's repair and the later
steps keep it. Since commit d3b51ba the setting stands in the settings file
of the tools, which each level's layer RC file reads in every step, so the
tile runs without the cures too.

That alone cost setup after the tree. The repair after the tree started from
``scan_en`` into the APB registers, 110.6 ps short in the flow's SDC (it
times ``scan_en`` as a core input with 500 ps of input delay). Going by that
end, its first pass was taken back whole, and the fraction lanes were left
at 5.6 ps against the 20 ps margin, 16.1 ps at global route. The hook now
has the repair close every end within reach. ``scan_en`` into the APB
registers stays 38.9 ps short in the flow's SDC after the tree (35.3 ps on
``scan_en`` into the tiles in release 1.0). The sign-off holds it at 0 in
the functional mode and gives it its own budget in shift mode.

Figures
-------

Global route, functional mode, setup at SS and hold at FF:

==========================  ===========  =========  ==============
figure                      release 1.0  7bb527b    3f3f529
                            (9ef62fa)    cures off  and ends within
                                                    reach
==========================  ===========  =========  ==============
cells                       26,762       19,822     19,591
synthesis cells             15,015       14,988     14,957
rebuffer                    8,917        2,010      1,797
port buffers                265          274        274
max_length, load_slew       36           71         50
slew                        0            18         2
remap                       61           0          17
clock tree and balance      394          448        448
hold                        2,074        2,013      2,046
cell area (um2)             3,969        3,345      3,356
overflow                    0            0          0
tightest area               126%         117%       122%
wire length (um)            307,253      300,769    296,248
setup WNS / TNS (ps)        0 / 0        0 / 0      0 / 0
worst setup (ps)            +27.7        +16.1      +34.6
worst hold at FF (ps)       -7.4         -5.9       -6.3
hold endpoints failing      12           1          1
==========================  ===========  =========  ==============

The placed top has 17,343 cells in both new runs (24,652 in release 1.0).
Routed, with the hold repair after routing, the top of 3f3f529 has 20,343
cells against 28,249, setup +33.2 ps against +31.6 ps, hold at FF +17.8 ps
against +19.1 ps, and the router leaves no marker. The hold repair after
routing added or resized 1,196 cells, against 2,503.

The sign-off's slack and electrical checks on the routed top of 3f3f529
(``--only slack,electrical``) passed::

   PASS  electrical   13 of 13 items passed, 112 s
   PASS  slack        36 of 36 items passed, 113 s
   figures: period_ns=1 setup_slack_ns=0.045438 hold_slack_ns=0.013491

Release 1.0 signed off at 41.1 ps of setup and 18.8 ps of hold, so hold
lost 5.3 ps of its margin.

The rebuffers of both placements are shown below, with every other cell
left out. The cures filled the centre channel on both sides of the keep-out,
where the fraction lanes are placed.

.. figure:: top_long_wires_9ef62fa.png

   Rebuffers of the placed top, release 1.0 (9ef62fa), 9,121 cells.

.. figure:: top_long_wires_3f3f529.png

   Rebuffers of the placed top, commit 3f3f529, 2,010 cells.

Not tried
---------

Once the cures were off, no buffer was placed for wire length alone (no
``max_length`` cell, against 180). The 285 placed nets over 100 um (105 of
them behind INVx4, most others behind BUFx3, BUFx4 and INVx2) meet their
slew and capacitance limits after the placement's resize, and the slew
repair on the global routes buffered two nets and left no load over its aim. Routing them on M5
to M7 would save no buffer, so it was not tried. For the same reason the adders
were not touched in synthesis, and the repeaters were not sized from the
wire's RC.

The ``const_copy`` registers of each tile stand 45.7 um from the tile's pins
at the median and up to 111 um (42.8 and 121 um in release 1.0), while the
``q_copy``, ``p_copy`` and ``round_copy`` registers stand within 6 um at the
median. They were not moved, since the constant row's own path would then
grow by as much and no buffer sits on them now.

The 2,046 hold buffers of the tree's repair were unchanged in these runs.
They were taken up next, in ``top_clock.rst``. The whole sign-off was not
run on these layouts; release 1.1 (``release_1_1.rst``) signs off their
successors.
