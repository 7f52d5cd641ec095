Runs
====

Each row is one run of the flow that decided something. Setup figures are at
the slow corner (SS) with 5% OCV and 30 ps uncertainty, hold at the corner
given. A dash is a figure the stage does not give yet. Records of the runs
are beside this table: ``sizing.rst`` (cell counts and the lane count),
``placement.rst`` (first placement of both levels), ``tile_routing.rst``
(the tile from placement to sign-off), ``top_routing.rst`` (the top from
placement to sign-off), ``top_density.rst`` (the top's placement density),
``boundary_timing.rst`` (the tile's views against flat timing),
``top_hold.rst`` (hold at the top after routing), ``flow_closure.rst``
(pinned outlines, one tile LEF, rebuilds), ``own_checks.rst`` (each
own check on a bad input), ``top_long_wires.rst`` (buffers of the top's
repairs), ``loop_report.rst``, ``release_1_0.rst``, ``cells_and_power.rst``
(cells by stage and net group, power by part, at 1.0), ``parasitics.rst``
(the flow's extraction and timer against the sign-off's), ``top_clock.rst``
(hold at the top, at its cause), ``outline.rst`` (shapes past the outline),
``release_1_1.rst``, ``crosstalk.rst`` (the crosstalk bound of releases 1.1
and 1.2), ``spares.rst`` (the spare cells), ``release_1_2.rst``,
``crosstalk_diagnosis.rst`` (release 1.2's bound loss by net class),
``top_layout_1_3.rst`` (the trials of release 1.3's top), ``clock_1_3.rst``
(its clock against release 1.2's), ``release_1_3.rst``,
``diagnosis_1_3.rst`` (release 1.3's hold cells, port reference and power by
class), ``top_layout_1_4.rst`` (the trials of release 1.4's top),
``release_1_4.rst``, ``release_1_5.rst`` and ``slack_change_1_5.txt``
(every endpoint whose slack release 1.5's ECO lowered, written by ``make
slack-change-r15``), ``speed_grade_1100.rst`` (the 1.1 GHz grade's
diagnosis, plan, layouts and trials), ``release_1_6.rst`` and
``release_1_7.rst`` (the reset gate on both tops and its trials). ECO rows name
the level's ECO; their cells include the spares. Rows of ``top 1.3``,
``top 1.4``, ``top 1.5`` and ``top 1.7`` are those releases' tops, and
rows of ``tile 1.6``, ``top 1.6`` and ``1100 1.7`` the 1.1 GHz grade's
levels at 909 ps.

=======  ========  ============  ========  ========  ==========  ========  ===  ==========  ======
commit   level     stage         WNS (ps)  TNS (ps)  hold (ps)   overflow  DRC  area (um2)  cells
=======  ========  ============  ========  ========  ==========  ========  ===  ==========  ======
02ca8e2  sru_tile  detailed pl.  0         0         +14 (SS)    \-        \-   2,342       9,791
02ca8e2  sru       detailed pl.  0         0         \-          \-        \-   49,390      23,849
118f469  sru_tile  clock tree    0         0         +10 (FF)    \-        \-   2,342       10,263
118f469  sru_tile  routed        0         0         +10 (FF)    0         0    2,342       10,277
118f469  sru_tile  sign-off      0         0         +9.9 (FF)   0         0    2,342       10,277
a767735  sru       clock tree    0         0         +19.9 (FF)  \-        \-   49,390      28,428
a767735  sru       global route  -91.7     -91.7     -23.7 (FF)  0         \-   49,390      28,428
a767735  sru       routed        0         0         +5.2 (FF)   0         0    49,390      28,428
a767735  sru       sign-off      0         0         +1.3        0         0    49,390      28,428
151d515  sru       global route  0         0         +5.6 (FF)   0         \-   49,390      27,124
8d55f83  sru       routed        0         0         -1.2 (FF)   0         0    49,390      26,762
8d55f83  sru       sign-off      \-        \-        -8.4 (FF)   0         \-   49,390      26,762
9ef62fa  sru       clock tree    0         0         +16.1 (FF)  \-        \-   49,390      26,762
9ef62fa  sru       global route  0         0         -7.4 (FF)   0         \-   49,390      26,762
9ef62fa  sru       routed        0         0         +19.1 (FF)  0         0    49,390      28,249
9ef62fa  sru       sign-off      0         0         +18.8       0         0    49,390      28,249
5239c03  sru_tile  sign-off      0         0         +9.9 (FF)   0         0    2,342       10,277
5239c03  sru       sign-off      0         0         +18.8       0         0    49,390      28,249
7bb527b  sru       global route  0         0         -5.9 (FF)   0         \-   49,390      19,822
3f3f529  sru       global route  0         0         -6.3 (FF)   0         \-   49,390      19,591
3f3f529  sru       routed        0         0         +17.8 (FF)  0         0    49,390      20,343
f01571a  sru_tile  sign-off      0         0         +9.3 (FF)   0         0    2,342       10,223
80f4797  sru       clock tree    0         0         +10.2 (FF)  \-        \-   49,390      17,943
80f4797  sru       global route  0         0         +11.8 (FF)  0         \-   49,390      18,615
80f4797  sru       routed        0         0         +11.2 (FF)  0         0    49,390      18,715
80f4797  sru       sign-off      0         0         +11.2       0         0    49,390      18,715
d75a6ad  sru_tile  sign-off      0         0         +9.3 (FF)   0         0    2,342       10,223
d75a6ad  sru       sign-off      0         0         +11.2       0         0    49,390      18,715
6cb91f0  tile ECO  routed        0         0         +9.3 (FF)   0         0    2,342       10,343
6cb91f0  tile ECO  sign-off      0         0         +9.3 (FF)   0         0    2,342       10,343
fb8c2b7  top ECO   routed        0         0         +11.2 (FF)  0         0    49,390      19,187
ad7fedd  top ECO   routed        0         0         +11.2 (FF)  0         0    49,390      19,511
ad7fedd  top ECO   sign-off      0         0         +11.2       0         0    49,390      19,511
ab4152c  tile ECO  sign-off      0         0         +9.3 (FF)   0         0    2,342       10,343
ab4152c  top ECO   routed        0         0         +11.2 (FF)  0         0    49,390      19,569
ab4152c  top ECO   sign-off      0         0         +11.2       0         0    49,390      19,569
b4710c6  tile ECO  sign-off      0         0         +9.3 (FF)   0         0    2,342       10,343
b4710c6  top ECO   sign-off      0         0         +11.2       0         0    49,390      19,569
c49c346  top 1.3   routed        0         0         +14.1 (FF)  0         0    49,390      20,833
e5e58ee  top 1.3   sign-off      0         0         +14.1       0         0    49,390      20,833
14535e4  tile ECO  sign-off      0         0         +9.3 (FF)   0         0    2,342       10,343
14535e4  top 1.3   sign-off      0         0         +14.1       0         0    49,390      20,833
7e48c84  tile ECO  sign-off      0         0         +9.3 (FF)   0         0    2,342       10,343
7e48c84  top 1.4   routed        0         0         +7.3 (FF)   0         0    49,390      18,767
7e48c84  top 1.4   sign-off      0         0         +7.4        0         0    49,390      18,767
bc24067  top 1.5   routed        0         0         +7.3 (FF)   0         0    49,390      18,767
bc24067  top 1.5   sign-off      0         0         +7.4        0         0    49,390      18,767
0b8613f  tile 1.6  routed        0         0         +11.6 (FF)  0         0    2,342       9,986
0b8613f  tile 1.6  sign-off      0         0         +11.6       0         0    2,342       9,986
0b8613f  top 1.6   routed        0         0         +7.2 (FF)   0         0    49,390      19,717
0b8613f  top 1.6   sign-off      0         0         +7.3        0         0    49,390      19,717
417115a  top 1.7   routed        0         0         +7.3 (FF)   0         0    49,390      18,767
417115a  top 1.7   sign-off      0         0         +7.4        0         0    49,390      18,767
417115a  1100 1.7  routed        0         0         +7.2 (FF)   0         0    49,390      19,717
417115a  1100 1.7  sign-off      0         0         +7.3        0         0    49,390      19,717
=======  ========  ============  ========  ========  ==========  ========  ===  ==========  ======

Area is the die: 33.102 x 70.740 um for the tile and 272.214 x 181.440 um
for the top.

The top's setup and hold figures are estimates, since every top path
through an SRAM rests on the SRAMs' typical-only timing views and the top
is timed through the tiles' Liberty views, and its power and static drop
are estimates too, since they take the specification's SRAM power on top
of the SRAMs' own. The tile's figures rest on no such model.

A clean checkout of commit 09f82ac rebuilt both levels with ``make
signoff`` and repeated both verdicts (``sru_tile`` PASS with 27 checks,
``sru`` PASS with 30, the top's figures within 2% of ``runs/signoff.csv``),
with every own check passing: 9 steps passed, 0 failed, in 40 minutes.
Release 1.0 (commit 5239c03) was built the same way, and its run is
recorded in ``release_1_0.rst``; release 1.1 (commit d75a6ad) in
``release_1_1.rst``. Release 1.2 was built the same way, with both ECOs,
from a clean checkout of commit b4710c6 (23 steps passed, 0 failed), and
its run is recorded in ``release_1_2.rst`` with the earlier build of commit
ab4152c, whose top sign-off failed only its record.
