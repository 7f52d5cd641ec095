Release 1.5
===========

Release 1.5 adds STATUS.OUTPEND and the ID 0x535202 to the register map,
as a metal-only change on release 1.4's routed top (Bohol-SRU
specification, section "Release 1.5"). Sixteen spare cells take the new
logic, 23 existing nets gain or lose a pin, and 16 nets are new. Every cell
of the 1.4 top, fill included, stays where it is with its master, and the
tile is release 1.2's tile ECO as before.

The release run
---------------

One clean checkout of commit bc24067, laid beside the locked limits and
testbench, with ``build/`` empty, ran ``make signoff SIGNOFF_ARGS=--release``
and then ``make handoff``:

===========================================  ==========  ==============================================
step                                         time        result
===========================================  ==========  ==============================================
``make signoff SIGNOFF_ARGS=--release``      3,310 s     29 steps passed, 0 failed
of which the tile, its sign-off and views    577 s       SIGNOFF PASS ``sru_tile`` (28 checks)
of which release 1.1's top to GDS            271 s       passed, and both DEFs equal release 1.1's
of which the tile ECO and its sign-off       532 s       SIGNOFF PASS ``sru_tile_eco``, 29 checks,
                                                         with ``--release``
of which the counters' unit bench and the    56 s        passed
locked bench on release 1.2's RTL
of which release 1.4's top, the ECO and      1,546 s     SIGNOFF PASS ``sru_r15``, 31 checks, with
the 1.5 sign-off                                         ``--release``, record included
of which the own checks on release 1.5       328 s       all passed, five listed items open
``make handoff``                             42 s        both folders built, spare maps included,
                                                         the top's SDC once a corner
===========================================  ==========  ==============================================

The tile ECO's routed DEF has the sha256
``75700dcdc8577cc2ab0ffae981254233e9fc7f25573ab3110c57e979bd664632``, as in
releases 1.2 to 1.4. The rebuilt 1.4 top DEF had the sha256
``756f3802419f02f6e3cc3d765f862560401aaee0a7366167fe965e7eee5ad536``, which
``make r15-start`` checks before the ECO begins, so main still rebuilds
release 1.4's top. The 1.5 top DEF has the sha256
``9876f8126d8350db473d3943c3d7f1b90706c9382393b607a16a6dbe61d13be6``, the DEF of the ``--record`` run before the release run.

The own checks were flat timing in both modes at SS and FF, the tile's
views against flat timing, the flow's routed slack against the sign-off's,
the release targets, the four-state run, the Vt mix, the scan shift of both
levels, the floorplan checks, the top's loop report, the spare check, the
crosstalk bound, the ports' reference, and the new ones: the slack change
against release 1.4, the paths through the ECO's nets, the new checks on
bad inputs, the spare check and the scan shift on a used spare, and the
output buffer's unit bench. Two reported misses that ``signoff/pending``
lists (five items), and so passed as open::

   OPEN slack-agreement, listed in signoff/pending: tile at SS, releases 1.4 and 1.5 (the same tile): ...
   OPEN power of the top's own cells: 5.544 mW (at most 4.75 mW), listed as top-own-power: ...
   OPEN cells added by hold repair after routing: 688 (at most 150), listed as top-route-hold-cells: ...
   OPEN power of the top's own cells, this release: 5.544 mW (at most 5.079 mW), listed as release-own-power: ...
   OPEN power of the top's own cells, ceiling: 5.544 mW (at most 5.25 mW), listed as own-power-ceiling: ...

and the rest passed outright, among them::

   pass hold cells in the top, every step: 1015 (at most 1540)
   spares: 14 groups, 320 cells, 1.71% of 18767 placed cells
   spares: 16 cells used, 0 of 14 groups depleted
   left off the chains by name (spare_*): 270 unused flops and clock gates, 0 used and checked
   scan shift: sru passes, 9 chains of 13552 scan flops
   port reference: passed
   output buffer r15, loop 27: passed (FIGURE percent_of_full_rate 89.99; pending: 10671 cycles high, 234 low, checked every cycle)

The hand-off of release 1.5 was compared file by file with release 1.4's
(the 1.4 release run's ``build/handoff``). The top's GDS, netlists,
parasitics, timing models and spare map differ. The top's LEF holds the
same lines in another order (the supply pins come first, since the 1.5
database is read from the routed DEF), and its SDCs differ only in the
comment that names the database. The tile's files are equal, but for the
date line of its parasitics and the time stamps of its GDS, whose layout a
KLayout comparison found equal.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 19 of 19 steps
on commit 80e9d21, the record of this run, in about 16 minutes.

Before the run, ``signoff run --record`` renewed ``runs/signoff.csv`` for
``sru_r15`` (new rows; SIGNOFF PASS, 30 checks) and ``sru_tile_eco`` (rows
unchanged; SIGNOFF PASS, 28 checks) on the same layouts. The verdict lines
of both sign-offs of the release run are in ``signoff_sru_tile_eco.txt``
and ``signoff_sru_r15.txt``, and the layout picture in
``sru_r15_routed.png``.

Release 1.4 against release 1.5
-------------------------------

Release 1.4's figures are those of its release run (commit 7e48c84),
release 1.5's those of the release run above.

==========================================  ======================  ======================
figure                                      1.4                     1.5
==========================================  ======================  ======================
cells added, removed, resized, moved        (new layout)            0, 0, 0, 0 (``frozen``)
nets rerouted (``frozen``)                  \-                      39 (23 existing, 16 new)
spare cells free                            336 (1.79%)             320 (1.71%)
farthest register from a full group         35.5 um (group 9)       35.5 um (group 9)
setup at sign-off (SS)                      +108.0 ps               +106.6 ps
hold at sign-off (FF)                       +7.4 ps                 +7.4 ps
placed cells                                18,767                  18,767
wire                                        299,973 um              300,834 um
power on the workload, all                  69.1 mW                 69.1 mW
power of the top's own cells                5.455 mW                5.544 mW
  clock, registers, logic                   1.924, 1.830, 1.700     1.939, 1.866, 1.739
SLVT share of the top                       17.5%                   17.5%
static drop                                 1.69%                   1.69%
clock skew at sign-off                      39.3 ps                 39.5 ps
loop report                                 +150.1 ps               +150.1 ps
flat timing, setup / hold                   +35.6 / +7.3 ps         +35.6 / +7.3 ps
tile views against flat timing              within 4.1 ps           within 4.1 ps
top's slack agreement, ports included       within 0.34 ps          within 0.29 ps
crosstalk bound, flat: setup SS             +2.95 ps (tile's own)   +2.95 ps (tile's own)
crosstalk bound, flat: hold SS / FF         +10.85 / +2.00 ps       +11.63 / +1.44 ps
hold cells after routing / in all           688 / 1,015             688 / 1,015
==========================================  ======================  ======================

The own power rose by 0.089 mW. The 16 spare cells and their new wire
switch with the output buffer on every coefficient, and the 1.5 bench's
workload run also reads STATUS beside the counters, so the activity that
the power check simulates is not 1.4's. The split between the two was not
measured. The three own-power rows of ``signoff/pending`` carry the 1.5
figure.

The new logic
-------------

The cells that took the logic, each with its distance from the centre of
the pins that it joins (``make r15-patch``, log ``7_1_patch.log``). Every
group used keeps at least one cell of each kind.

======  ====================  ==============  ============================================  ==========
group   cell                  gate            function                                      from (um)
======  ====================  ==============  ============================================  ==========
3       ``spare_03_nor_0``    filled_01       NOR of ``filled[0]``, ``filled[1]``           10.6
3       ``spare_03_aoi22_0``  filled_23       NOR of ``filled[2]``, ``filled[3]``           13.8
3       ``spare_03_nand_0``   filled          any FIFO entry filled                         1.5
3       ``spare_03_oai21_0``  ring            ``read_valid`` or ring ready                  6.5
3       ``spare_03_ao22_0``   buffer          FIFO, read stage or ring                      1.9
3       ``spare_03_buf_0``    buffer_out      buffer, drives 75 um west                     1.2
13      ``spare_13_nor_0``    port            NOR with ``out_valid``                        8.2
13      ``spare_13_buf_0``    port_out        buffer, drives 76 um west                     1.7
12      ``spare_12_buf_1``    valid_out       buffer of ``write_valid``, inverted           20.0
7       ``spare_07_buf_1``    word_2_out      buffer of the word 2 decode, inverted         11.7
2       ``spare_02_aoi21_0``  status          OUTPEND and word 2                            14.9
2       ``spare_02_buf_0``    status_out      buffer, drives 130 um west                    1.8
7       ``spare_07_ao22_0``   status_bit      bit 2 of the response, beside its register    10.3
9       ``spare_09_ao22_1``   id_bit_8        bit 8 of the response, cleared for word 0     29.1
7       ``spare_07_nor_1``    id_bit_9_n      bit 9 of the response, set for word 0         12.0
7       ``spare_07_inv_0``    id_bit_9        inverter, beside the register                 25.5
======  ====================  ==============  ============================================  ==========

The nets changed, with their wire before and after (``make r15-route``,
report ``7_2_route_nets.txt``). Nets named ``eco15_*`` are new, and a
spacing rule is twice the layer's spacing.

==========================  ==================================  ========  ========  ========================================================
net                         signal                              1.4 (um)  1.5 (um)  layers of 1.5 (um)
==========================  ==================================  ========  ========  ========================================================
``_00072_``                 address bit 7, inverted             33.8      40.6      M2 2.8, M3 6.9, M4 4.3, M5 26.3, M6 0.2
``_04314_``                 ``write_valid``, inverted           68.8      90.0      M2 11.4, M3 65.0, M4 8.7, M5 4.8
``_04357_``                 ``read_valid``, inverted            1.0       10.3      M2 0.8, M3 4.4, M4 5.1
``_05757_``                 ring ready flag, inverted           0.4       7.3       M2 0.0, M3 2.4, M4 4.9
``_07857_``                 word 2 decode, inverted             16.1      21.5      M2 2.1, M3 12.5, M4 4.2, M5 2.7
``_07897_``                 word 0 decode                       3.9       18.7      M2 3.5, M3 6.1, M4 0.5, M5 2.8, M6 5.8
``_07898_``                 word 0 decode, inverted             0.8       46.3      M2 0.8, M3 1.4, M4 3.3, M5 15.9, M6 8.2, M7 16.7
``_07918_``                 old data of ``response_rdata[2]``   3.2       12.8      M2 4.0, M3 0.6, M4 1.4, M5 1.7, M6 5.0
``_08057_``                 old data of ``response_rdata[8]``   2.6       30.4      M2 0.4, M3 0.1, M4 3.2, M5 4.4, M6 11.0, M7 11.3
``_08078_``                 old data of ``response_rdata[9]``   1.3       25.5      M2 4.9, M3 4.4, M4 4.9, M5 11.3
``_17754_``                 ``filled[0]``                       0.2       10.0      M2 1.2, M3 5.7, M4 3.1
``_17759_``                 ``filled[1]``                       0.5       12.0      M2 3.0, M3 7.5, M4 1.5
``_17761_``                 ``filled[2]``                       0.2       14.0      M2 0.4, M3 0.6, M4 6.8, M5 6.2
``_17763_``                 ``filled[3]``                       0.7       13.5      M2 0.2, M3 5.6, M4 7.7
``eco15_buffer``            new                                 -         0.9       M2 0.9, M3 0.0
``eco15_buffer_out``        new                                 -         75.3      M2 2.8, M3 3.0, M4 41.4, M5 3.9, M6 21.8, M7 2.4, twice the spacing
``eco15_filled``            new                                 -         3.3       M2 2.9, M3 0.4
``eco15_filled_01``         new                                 -         3.4       M2 1.5, M3 1.9
``eco15_filled_23``         new                                 -         1.2       M2 0.6, M3 0.2, M4 0.4
``eco15_id_bit_8``          new                                 -         29.7      M2 1.0, M3 4.6, M4 7.9, M5 9.6, M6 6.6
``eco15_id_bit_9``          new                                 -         25.8      M2 5.2, M3 16.6, M4 3.9
``eco15_id_bit_9_n``        new                                 -         2.4       M2 0.4, M3 2.0
``eco15_port``              new                                 -         1.9       M2 0.9, M3 1.1
``eco15_port_out``          new                                 -         75.9      M2 40.5, M3 17.2, M4 3.4, M5 1.6, M6 6.7, M7 6.5, twice the spacing
``eco15_ring``              new                                 -         0.5       M2 0.3, M3 0.2
``eco15_status``            new                                 -         1.6       M2 0.9, M3 0.7
``eco15_status_bit``        new                                 -         10.5      M2 0.5, M3 0.5, M4 9.4
``eco15_status_out``        new                                 -         130.3     M2 3.2, M3 39.3, M4 9.7, M5 30.0, M6 38.9, M7 9.2, twice the spacing
``eco15_valid_out``         new                                 -         116.1     M2 8.0, M3 2.2, M4 12.9, M5 10.7, M6 6.3, M7 76.0, twice the spacing
``eco15_word_2_out``        new                                 -         142.0     M2 3.9, M3 40.5, M4 11.4, M5 39.2, M6 45.8, M7 1.2, twice the spacing
``net2577``                 ``out_valid``                       126.2     149.8     M2 20.4, M3 28.6, M4 30.3, M5 32.1, M6 30.1, M7 8.3
``spare_02_low_1``          tie net of its group                8.3       7.2       M2 5.0, M3 2.2
``spare_03_high``           tie net of its group                1.1       5.5       M2 2.0, M3 1.0, M4 2.6
``spare_03_low_1``          tie net of its group                17.6      14.1      M2 5.8, M3 8.3, M4 0.1
``spare_07_high``           tie net of its group                1.4       2.7       M2 0.8, M3 1.9
``spare_07_low_1``          tie net of its group                11.6      8.9       M2 4.3, M3 4.2, M4 0.4
``spare_09_low_1``          tie net of its group                10.0      9.9       M2 5.8, M3 4.0
``spare_12_low_1``          tie net of its group                10.4      9.1       M2 5.8, M3 3.3
``spare_13_low_1``          tie net of its group                8.4       8.2       M2 4.6, M3 2.5, M4 1.1
==========================  ==================================  ========  ========  ========================================================

The integration notes give the same tables (Bohol-SRU integration notes,
section "Release 1.5"). The routing
step took every other net's wires as fixed (``eco/r15_route.tcl``), so no
other route moved. The first layout of the ECO routed the changed nets
without that, and the router then moved 78 neighbouring nets to make room,
which ``eco/net_routes.py`` now fails on.

Slack of the new paths, the worst through any ECO net (``make paths-r15``
plain on the flow's extraction, the tiles as views; ``make
r15-check-crosstalk`` flat, plain and in the bound):

========================  =====  ==========  ==========  ==========
endpoint                  check  views (ps)  flat (ps)   bound (ps)
========================  =====  ==========  ==========  ==========
``response_rdata[2]``     setup  180.1       180.1       88.5
(STATUS bit 2)            hold   111.0       111.0       66.4
                          hold   49.2 (FF)   49.2 (FF)   25.2 (FF)
``response_rdata[8]``     setup  173.1       173.1       29.2
(ID bit 8)                hold   214.7       214.7       137.5
                          hold   99.7 (FF)   99.7 (FF)   66.1 (FF)
``response_rdata[9]``     setup  221.7       221.7       103.0
(ID bit 9)                hold   119.6       119.6       82.9
                          hold   58.9 (FF)   58.9 (FF)   39.3 (FF)
========================  =====  ==========  ==========  ==========

Setup is at SS, hold at SS unless FF is named. The worst path into bit 2
starts at the ring's read pointer and runs through the ring's ready flag;
those into bits 8 and 9 are the register file's read mux (from
``modulus_written[7]``) with the new gate behind it. In the shift mode the
same paths read the same hold and over 9 ns of setup.

Three layouts of the ECO were timed on the way. The first, with size-1
gates driving the long wires, met setup by 26.2 ps in the flow and missed
the bound by 55.2 ps (``spare_02_buf_0`` drove 26.9 fF with a 182 ps
edge, and the AO22 after it took 175 ps). A buffer after each long-haul
gate and the final gates beside their registers took the bound to +49.3
ps. Routing with every other net fixed gave the routes above.

Paths made worse
----------------

``make slack-change-r15`` compares every endpoint of the 1.4 and 1.5 tops,
each on its own extraction with the tiles as views, in both modes at SS and
FF. ``slack_change_1_5.txt`` lists every endpoint whose slack fell by more
than 0.1 ps, with its slack before and after (generated by that target).
The worst of them, in the functional mode:

======================================================  ==========  ==========  =======
endpoint                                                before      after       corner
======================================================  ==========  ==========  =======
``u_control.u_bridge.response_rdata[2]`` D (setup)      380.1       180.1       SS
``u_control.u_bridge.response_rdata[8]`` D (setup)      288.9       173.1       SS
``u_control.u_bridge.response_rdata[9]`` D (setup)      307.1       221.7       SS
``u_sequencer.credits[9]`` D (setup, and bits 2 to 8)   175.6       150.5       SS
``u_output_buffer.u_ring.read_pointer[2]`` D (setup)    293.1       268.5       SS
``u_output_buffer.u_fifo`` entry 0 gate ENA (setup)     662.5       637.9       SS
``u_output_buffer.u_ring.u_even.u_ram`` ``wd_in[11]``   270.8       253.7       SS
(hold, and ``u_odd``)
``u_control.u_bridge.response_rdata[9]`` D (hold)       132.5       119.6       SS
``u_output_buffer.u_fifo`` ``out_data[37]`` (setup,     108.2       106.8       SS
the layout's worst end, from ``out_ready``)
``u_output_buffer.u_ring.u_even.u_ram`` ``wd_in[11]``   112.2       105.8       FF
(hold)
``u_output_buffer.collected[1][40]`` SI (hold)          44.3        40.6        FF
``u_control.u_bridge.response_rdata[9]`` D (hold)       60.5        58.9        FF
======================================================  ==========  ==========  =======

The credit counters and the read pointer lose about 25 ps at SS because
the ring's ready flag, which they read too, now also drives a spare gate.

Most of the other endpoints moved by less than 1 ps, both ways, because
the new wires pass beside clock nets and move their arrival. In the flat
crosstalk bound at FF the worst hold went from +2.00 ps to +1.44 ps
(``u_control.u_regs.g_modulus[4].modulus_value[23]`` to
``u_root.g_tile[4].const_copy[23]``), met.

Verification
------------

The bench is the locked bench with release 1.2's patch and the 1.5 patch
(``eco/tb_1_5.patch``). Every STATUS read is checked against OUTPEND's
contract at the access cycle that the counters' checks find, in the runs
where the output stream runs. The expectations that changed:

- ID: 0x53520102 became 0x53520202, in every run.
- ``drain``: the read at the pause at beat 100 (``out_ready`` low) went
  from 0x1 under mask 0x3 to 0x5 under mask 0x7, and the two reads after
  the disable from 0x0 under mask 0x3 to 0x4 under mask 0x7.
- ``reset_apb``: the read right after ``apb_presetn`` widened from mask
  0x103 to 0x107 (expected 0x002).

Every full-mask STATUS check (0x2, 0x3, 0x102, 0x103) is made with nothing
owed and now also checks OUTPEND low. The directed cases read OUTPEND high
and low as follows:

==========  ==========================================  ====  ===
run         case                                        high  low
==========  ==========================================  ====  ===
``drain``   drain after disable with ``out_ready`` low  24    1
out_stall   stalls on ``out_ready``                     29    1
random      first block filling                         8     2
reset       core reset with results pending             2     1
==========  ==========================================  ====  ===

(``random_start`` and ``reset_stream`` for the last two.) The drain reads
0x6 through a block of 294 beats and then beat by beat, and 0x2 once the
last beat is taken. The sign-off's gate-level simulation runs the same
twelve runs on the 1.5 layout's netlist (``gatesim``, 24 of 24 items).

Run against copies of the RTL with a fault each, the bench failed with
OUTPEND tied to 0 (8 runs), stuck at 1 (10), only while IDLE (8), on every
read address (8), without the port register's term (``drain`` and
``out_stall``) and with the ID unchanged (12). It passed without the FIFO's,
the ring's, the read stage's or the collector's term. At the ports, with
IDLE high, OUTPEND equals ``out_valid`` in every cycle of the twelve runs,
because IDLE rises only after the last word is written and the port is then
fed without a gap. Those terms are therefore checked by the output buffer's
unit bench (``make bench-output-buffer-r15``, ``eco/tb_buffer_1_5.patch``),
which compares ``pending`` in every cycle with the beats owed (four for
each result taken in, less the beats taken). It fails without the
collector's term and without the FIFO's term, and with ``pending`` stuck at
0 or 1. Without the ring's ready flag or without ``read_valid`` it still
passes: a property check of the output buffer, run once outside the flow
with the SRAMs and clock gates replaced by stand-ins, found that whenever
either is high, the collector's or the FIFO's term is high too, so those
two terms never decide OUTPEND and no bench can see them removed. They stay
in the RTL because OUTPEND is specified as the OR of every stage.

The sign-off's mutants drew none in the new logic. The two survivors are
release 1.4's (the ring's ``second_ready`` compare and the counters' write
in core reset), so control stayed at 18 of 20 and all at 30 of 30.
Coverage stayed at 100% of lines and branches. The four-state check reads
ID and STATUS after reset, as before (0x53520202 and 0x00000002 on the
RTL).

The scan shift excuses only unused spare cells now. No spare flop was used,
so the chains and their lengths are release 1.4's.

Checks seen failing
-------------------

``make r15-checks-fail`` runs the new checks on bad inputs: the slack
comparison with an endpoint missing (``1 gone``), the path report on the
1.4 database (``no ECO net``), the route comparison on a DEF with one wire
of an unnamed net moved by a track (``did not name``), and the release of
fixed routes with a net that the router was free to route (``no longer
fixed``). ``make check-spares-wired`` and ``make scan-shift-used-spare``
show the spare check and the scan shift failing (``spares.rst``). The
function search of ``eco/net_function.py`` found no net for a ring word
count on the 1.4 netlist, which is why OUTPEND takes the ready flag.

What was not run
----------------

The split of the own power's rise between the new cells and the bench's
extra STATUS reads was not measured. The ring and read-stage terms of
OUTPEND can be seen by no bench (above). No spare flop was used, so no new
scan hop was made or timed.
