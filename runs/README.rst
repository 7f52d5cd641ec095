Runs
====

Each row is one run of the flow that decided something. Setup figures are at
the slow corner (SS) with 5% OCV and 30 ps uncertainty, hold at the corner
given. A dash is a figure the stage does not give yet. Records of the runs
are beside this table: ``sizing.rst`` (cell counts and the lane count) and
``placement.rst`` (first placement of both levels).

========  ========  ============  ========  ========  =========  ========  =====  ==========  =======
commit    level     stage         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    area (um2)  cells
========  ========  ============  ========  ========  =========  ========  =====  ==========  =======
02ca8e2   sru_tile  detailed pl.  0         0         +14 (SS)   \-        \-     2,342       9,791
02ca8e2   sru       detailed pl.  0         0         \-         \-        \-     49,390      23,849
========  ========  ============  ========  ========  =========  ========  =====  ==========  =======

Area is the die: 33.102 x 70.740 um for the tile and 272.214 x 181.440 um
for the top.
