Release 1.2
===========

Release 1.2 adds two counters of the output stream (OUTCOUNT and
STALLCOUNT) as an ECO on release 1.1's routed top, spare cell groups at
both levels for later metal-only changes, and a bound on crosstalk with a
repair step in each ECO. The ECOs start from release 1.1's layouts, which
the unchanged flow rebuilds in the same checkout: both rebuilt DEFs have the
sha256 of the release build of commit d75a6ad (``eco/base_defs.sha256``,
checked by ``make eco-base``). Nothing that was placed in release 1.1
moved.

The release was built from a clean checkout of commit b4710c6 laid beside
the locked limits, on a machine with 15 threads and with the flow's thread
counts pinned, by one ``make signoff SIGNOFF_ARGS=--release`` followed by
``make handoff``. Every step passed: both ECOs gave SIGNOFF PASS with
``--release``, the top's figures within 2% of ``runs/signoff.csv`` (its
``record`` check), and every own check passed or reported an item that
``signoff/pending`` lists.

Commands
--------

.. code-block:: text

   git clone <main> repo && cd repo          # commit b4710c6
   make signoff SIGNOFF_ARGS=--release
   make handoff

With ``SIGNOFF_ARGS=--release`` every whole sign-off in ``make signoff`` is
the release run of its level.

===========================================  ==========  ==============================================
step                                         time        result
===========================================  ==========  ==============================================
``make signoff``, all of it                  3,141 s     23 steps passed, 0 failed
of which the tile to GDS and its sign-off    540 s       SIGNOFF PASS ``sru_tile``, 28 checks
of which the top to GDS                      300 s       passed, and both DEFs equal release 1.1's
of which the two benches                     50 s        counters' unit bench, locked bench on the
                                                         changed RTL, both passed
of which the tile's ECO and its sign-off     488 s       SIGNOFF PASS ``sru_tile_eco``, 29 checks
of which the top's ECO and its sign-off      1,480 s     SIGNOFF PASS ``sru_eco``, 31 checks
of which the own checks on the ECOs          258 s       all passed, three listed items open
``make handoff``                             49 s        both folders built, spare maps included
===========================================  ==========  ==============================================

The own checks were the counters' clock skew, flat timing in both modes at
SS and FF, the tile ECO's views against flat timing, the flow's routed
slack against the sign-off's, the release targets, the four-state run on
the patched RTL and the final netlists, the Vt mix, the scan shift of both
levels, the floorplan checks, the top's loop report, the spare check and
the crosstalk bound. Three reported a miss that ``signoff/pending`` lists,
and so passed as open::

   OPEN slack-agreement, listed in signoff/pending: ...
   OPEN power of the top's own cells: 5.079 mW (at most 4.75 mW), listed as top-own-power: ...
   pass power of the top's own cells, this release: 5.079 mW (at most 5.25 mW)
   OPEN crosstalk, listed in signoff/pending: ...

The release targets' count of hold cells after detailed routing (100,
within 150) was read from the base top's route log, so it was release
1.1's figure. The released top had 219 such cells: the 100 of the base,
102 from the ECO's repair on its new paths and 17 delay cells on the scan
inputs. From release 1.3 on the count is taken from the released top's own
DEFs.

The verdict lines of both ECO sign-offs are in ``signoff_sru_tile_eco.txt``
and ``signoff_sru_eco.txt``.

Earlier builds
--------------

A clean checkout of commit ab4152c, the commit of the release layouts,
passed 22 of 23 steps in 3,035 s: ``sru_tile_eco`` gave SIGNOFF PASS (29
checks) with ``--release``, and ``sru_eco`` failed only its ``record``
check, because the crosstalk step had raised the setup slack from the
recorded 24.8 ps to 51.9 ps. The record was renewed by a whole run with
``--record`` on that build (commit 9eb7456), and the top's sign-off, run
again with ``--release`` in the same checkout, gave SIGNOFF PASS (31
checks). The commits after ab4152c changed documents, the records and the
text of ``signoff/pending``, and no input of a layout: the layouts of
b4710c6's run give the figures of ab4152c's to the last digit. A first
clean run of commit a78f358, before the crosstalk steps, passed all 23
steps in 2,831 s, with the bound at -161.3 ps of setup at the top.

The top's ECO
-------------

``make eco-top-finish`` runs it in steps, each with a database of its own
(``build/eco/sru/orfs/results/asap7/sru/eco``):

=======================  ===========================================================
step                     what it does
=======================  ===========================================================
``eco-sources``          patched copies of the RTL and the bench in ``build/eco/src``
``eco-synth-top``        synthesis of the changed RTL, files.synth of the ECO's sign-off
``eco-top-patch``        the counters' cones copied from that netlist, the select in front
                         of the 32 response registers, the response error and
                         STATUS.ERROR, places, clocks, scan, repair of the new cells on
                         placement estimates (``7_1_patch``)
``eco-top-spares``       13 spare groups, 312 cells (``7_2_spares``)
``eco-top-route``        routing of the changed nets, fill put back (``7_3_route``)
``eco-top-repair``       repair on the routed extraction, new cells only (``7_4_repair``)
``eco-top-crosstalk``    the crosstalk bound's repair (``7_5_crosstalk``)
``eco-top-finish``       final database, GDS, extraction, timing, spare check and map
=======================  ===========================================================

Cells that the ECO added or changed, by the sign-off's [frozen] table and
the DEF:

=====================================  =====
class                                  cells
=====================================  =====
counters from synthesis                330
select and decode                      79
slew buffers on new nets               14
hold buffers on new paths              102
delay cells on the scan inputs and     17
``in_valid`` (crosstalk step)
spare cells                            312
all added (cells_added)                854
resized in place (crosstalk step)      120
cells_removed, cells_moved             0, 0
nets_rerouted                          1,593
=====================================  =====

The repairs were these. Each is in the script of its step.

- The select in front of each response register first stood at the old
  driver of the register's input, which lies on the keep-out's margin. It
  was pushed 6 um out of the margin, and its long output wire detoured:
  ``access_address[6]`` to ``response_rdata[22]`` missed by 57.3 ps (38.4 fF
  on the last wire, 329 ps slew). The select now stands at its register,
  and the old driver keeps its old wire.
- Synthesis built the counters' adders as chains of 26 gates, which routed
  200 ps short. ``eco/synth.sdc`` bounds the paths between their own
  registers to 600 ps for synthesis alone, which gave 13 levels.
- 14 buffers on the ECO's own nets (the AOI22s of the read data and the
  select's drivers) and 102 hold buffers on new paths, by the repair after
  routing, with every start cell held.
- The counters read ``out_ready`` through the port's own buffer, which a
  first try bypassed (the sign-off's ``electrical`` check failed on it).
- Names of the new registers are escaped as the base's are. Without it the
  DEF readers took the brackets for bus indices, and 139 nets had no
  parasitics in the sign-off.
- A slew repair after routing may buffer any net that the router moved,
  the drivers left as they are. In one routed try ``apb_prdata[17]`` went
  from 16 to 33 fF and broke the slew limit (363 ps against 320). In the
  released layout nothing needed it.
- The crosstalk step resized 120 start cells and 10 new ones in place (74
  to another Vt alone, the rest to another drive) and added the 17 delay
  cells. Its list is ``7_5_crosstalk.txt`` in the ECO's reports
  (``runs/crosstalk.rst``).

The counters' clock gates hang on leaves of the east channel's tap, which
clocks the control. At FF, on the sign-off's parasitics, their 66
registers are clocked at 169.9 to 179.1 ps and the control's other 871
registers at 168.4 to 189.4 ps, so the largest skew between a counter and a
control register is 19.5 ps (``make eco-counter-skew``). The 66 flops form
one stretch of chain 2, between two flops of lane 0's fraction adder, with
32.6 um more wire.

The tile's ECO
--------------

``make eco-tile-views`` places five spare groups (120 cells) in the routed
tile, routes them, puts its clock port's net under a wide spacing rule with
its neighbours routed again, and writes the tile ECO's views into
``build/eco/sru_tile/views``, which only the top's ECO, its sign-off and the
hand-off read. [frozen]: 120 cells added, none removed, resized or moved,
265 nets rerouted. Each group's clock gate is held open on its nearest leaf
(``runs/spares.rst``).

Release 1.1 against 1.2
-----------------------

Both columns come from release runs; the 1.1 column is that of
``runs/release_1_1.rst``.

Cells of the top:

===========================  ===========  ===========
class                        1.1          1.2
===========================  ===========  ===========
release 1.1's cells          18,715       18,715
counters and select          \-           409
repairs of the ECO           \-           133
spare cells                  \-           312
all                          18,715       19,569
tile cells                   10,223       10,343
===========================  ===========  ===========

Power on the workload (mW), estimates as noted in the README:

===========================  ===========  ===========
part                         1.1          1.2
===========================  ===========  ===========
top: clock                   1.779        1.774
top: registers               1.743        1.711
top: combinational           1.629        1.594
top's own cells              5.151        5.079
one tile                     1.697        1.715
all                          68.55        68.62
===========================  ===========  ===========

The workload is the patched bench's ``workload`` run, which reads both
counters every 300 to 600 cycles, so the two columns do not run exactly
the same APB traffic.

Layout and timing:

===========================  ===========  ===========
figure                       1.1          1.2
===========================  ===========  ===========
top wire length              250,180 um   258,019 um
tile wire length             45,333 um    45,290 um
top cell area                3,087.0 um2  3,199.7 um2
tile cell area               1,512.1 um2  1,530.1 um2
top setup slack              +32.1 ps     +51.9 ps
top hold slack               +11.2 ps     +11.2 ps
tile setup slack             +33.4 ps     +35.0 ps
tile hold slack              +9.3 ps      +9.3 ps
flat timing, setup / hold    +32.0 /      +35.6 /
                             +8.3 ps      +9.3 ps
tile views against flat      4.6 ps       4.3 ps
loop report, tile / top      +50.2 /      +47.4 /
                             +68.3 ps     +70.6 ps
SLVT, tile / top             13.5 / 7.8%  13.4 / 8.4%
static drop, top VDD         1.69%        1.69%
static drop, tile            0.45%        0.46%
crosstalk bound, tile        -26.6 /      +2.95 /
setup / hold at FF           -7.1 ps      +2.58 ps
crosstalk bound, top         -95.5 /      -96.0 /
setup / hold at FF           -20.3 ps     -7.9 ps
===========================  ===========  ===========

The top's setup slack rose because the crosstalk step resized the drivers
of lane 0's fraction adder, whose paths are the worst in both releases.
Before that step the ECO had cost those paths 7.3 ps, as the router moved
their nets round the new cells.

What was not run
----------------

CI was run in a fresh clone with an empty home folder on commit fdb29bb,
which holds this record but for this section (17 steps passed, 0 failed, in
663 s), and on commit 6ed08af (17 passed, 0 failed, 637 s); the commits
after it change documents only. The sign-off command of the release run was ``signoff 1.6d``.

Commit d75a6ad was built again in a clean checkout of its own with the same
machine and tools (``make signoff-tile``, ``make views-tile``, ``make
gds-top``): ``sru_tile`` gave SIGNOFF PASS (28 checks, its figures within
its ``record``), and both routed DEFs have the sha256 of release 1.1's in
``eco/base_defs.sha256``. The top's sign-off of release 1.1 was not run
again. Commit 5239c03 (release 1.0) was built again in a clean checkout of
its own by its ``make signoff``: 13 steps passed, 0 failed, in 1,670 s, with
``sru_tile`` SIGNOFF PASS (28 checks) and ``sru`` SIGNOFF PASS (30 checks),
both with their figures within their ``record``.

No second seed of the mutants and no other thread count were tried. The
clock report was run on the top ECO of the release run's build (``make
eco-check-clock-report``), and the integration notes give its figures; the
cell report by stage was not run on the ECOs, whose databases have no stage
history before the routed base. Coupling between the top's wires and the
tiles' own wires, glitch noise and aggressors' timing windows are outside
the crosstalk bound.
