Release 1.0
===========

Release 1.0 is commit 5239c03. It was built and judged once, from a clean
checkout, on a machine with 15 threads, with the flow's thread counts
pinned (six for the tile's layout, four for the top's, the sign-off on every
thread). The build folder started empty, and nothing was reused from
earlier runs.

Commands
--------

.. code-block:: text

   git clone <main> repo && cd repo          # commit 5239c03
   make signoff
   signoff run signoff/sru_tile.toml --release -j 15
   signoff run signoff/sru.toml --release -j 15
   make handoff

==========================================  ==========  ====================================
step                                        time        result
==========================================  ==========  ====================================
``make signoff``, all of it                 1,101 s     13 steps passed, 0 failed
of which the tile to GDS and its sign-off   372 s       SIGNOFF PASS ``sru_tile``, 28 checks
of which the tile's views                   6 s         passed
of which the top to GDS                     124 s       passed
of which the top's sign-off                 530 s       SIGNOFF PASS ``sru``, 30 checks
of which the own checks                     69 s        all passed (see below)
``signoff --release`` on the tile           240 s       SIGNOFF PASS ``sru_tile``, 28 checks
``signoff --release`` on the top            478 s       SIGNOFF PASS ``sru``, 30 checks
``make handoff``                            24 s        both folders built
all                                         1,843 s
==========================================  ==========  ====================================

The own checks in ``make signoff`` were flat timing in both modes at SS
and FF, the tile's views against flat timing, the four-state run on the
RTL and the final netlists, the Vt mix, the scan shift of both levels, the
floorplan checks of both levels and the top's loop report.

Figures against the record
--------------------------

The record (``runs/signoff.csv``) was written by the sign-off of the build
of commit 9ef62fa. The release run rebuilt both levels from nothing and
gave the same layouts, so every recorded figure came out equal, and the
sign-off's own ``record`` check passed at both levels.

=====================================  ==============  ==============
figure                                 record          release
=====================================  ==============  ==============
top setup slack                        +41.1 ps        +41.1 ps
top hold slack                         +18.8 ps        +18.8 ps
top power on the workload (estimate)   69.46 mW        69.46 mW
top wire length                        256,810 um      256,810 um
top cell area                          3,838.5 um2     3,838.5 um2
tile setup slack                       +35.0 ps        +35.0 ps
tile hold slack                        +9.9 ps         +9.9 ps
tile power on the workload             1.757 mW        1.757 mW
tile wire length                       46,082 um       46,082 um
throughput                             250 per us      250 per us
=====================================  ==============  ==============

Other figures of the run: static drop 1.69% on VDD and 1.57% on VSS at the
top (2% allowed) and 0.43% in the tile (1% allowed); 28,249 placed cells at
the top and 10,277 in each tile; flat timing +30.2 ps setup at SS and
+9.9 ps hold at FF (inside a tile); every path across a tile's edge within
1.8 ps of flat timing; SLVT 5.1% at the top and 13.7% in the tile; loop
paths at +67.5 ps (top) and +71.8 ps (tile), listed in
``runs/loop_report.rst``. The top's setup, hold, power and static drop are
estimates, because the SRAMs have only a typical timing view and the
analysis takes the specification's SRAM power on top of theirs.

What was not run
----------------

``make clock-report`` was run on the release build afterwards, and gave
the same figures as on the build of 9ef62fa that the integration notes
quote. CI was run in a fresh clone with an empty home folder on commit
0203108 (13 steps passed, 6.5 minutes) and on dfe144e, the commit that
adds this record, with the unit bench as its 14th step (14 passed, 6.0
minutes). No second seed of the mutants and no other thread count were
tried. The hand-off views were read back when ``make handoff`` was written
(LEF and Liberty in a fresh session, the SDC against the final database),
not again on the release build.
