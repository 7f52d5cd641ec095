Bohol-SRU integration notes
===========================

Bohol-SRU is the BFV scale-and-round unit of the accelerator, and every
compute cluster carries one, so the accelerator places sixteen. Each unit is
one hard macro, the top ``sru``, which holds seven SRAMs and eight copies of
the hardened tile ``sru_tile``. It runs at 1.0 GHz on ``clk``, takes the
tensor-product stage's input stream on its west edge, hands its results to
the base-conversion unit on its east edge, and is configured over APB on its
own clock. Release 1.3 lays the top out again on release 1.2's netlist and
tile, with release 1.1's outline, ports and pins, so the cluster sees the
same abstract as before. Both levels of release 1.3 pass the whole
sign-off. Open are the top's crosstalk bound, which one path inside a tile
misses by 0.01 ps, the 1,115 hold cells that the repair after routing adds,
the top's own power against both its aim and release 1.2's ceiling, the
flow's slack at the ``scan_out`` ports, and the tile's view against flat
timing on the paths from the last tile to those ports (see "Known
weaknesses and open items"). What the unit does at its ports is specified
in the interface description (Bohol-SRU interface), and the floorplan and
clocking are derived in the specification (Bohol-SRU specification). These
notes cover what the cluster needs to place, power, clock, reset and test
the unit.

Figures stand in tables, each with the run that made it, and the runs are
described at the end.

Outline and pins
----------------

The top is a 3:2 rectangle with its origin at the lower left corner. It is
laid out as R0, and everything below assumes it is placed that way. A
mirrored placement swaps the stream edges and moves the supply straps off
the offsets given under "Power".

==============================  =====================  ======================
item                            size (um)              run
==============================  =====================  ======================
top ``sru``                     272.214 x 181.440      sign-off
tile ``sru_tile``               33.102 x 70.740        tile sign-off
monitor keep-out                49.694 square, x       floorplan check
                                84.038 to 133.733, y
                                84.017 to 133.711
==============================  =====================  ======================

Signal pins sit on three edges. The west and east pins alternate between M4
and M6, and the south pins are on M5. Positions are pin centres along the
edge, from the routed DEF.

=====================================================  =====  ======  ============================
ports                                                  edge   layers  position along the edge (um)
=====================================================  =====  ======  ============================
``in_valid``, ``in_ready``, ``in_data[111:0]``         west   M4, M6  y 86.412 to 96.300
``out_valid``, ``out_ready``, ``out_data[55:0]``       east   M4, M6  y 77.388 to 92.688
``rst_n``                                              south  M5      x 159.852
``apb_pclk``, ``apb_presetn`` and the 81 APB bus pins  south  M5      x 91.884 to 106.860
``clk``                                                south  M5      x 108.876
``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``       south  M5      x 93.132 to 127.884
=====================================================  =====  ======  ============================

The scan pins lie among the APB pins and run on past ``clk`` to x 113.580,
with ``scan_en`` apart at the east end of the group. Release 1.3 places
every port from release 1.1's pin placement, and its sign-off holds ports,
pins and pin order to release 1.1's layout, so the positions above stand
for release 1.3 too. A new layout that let the pin placer run would move
the pins along their edges.

The unit routes signals on M2 to M7 and keeps M8 and M9 for its power
straps. Every stream and APB output leaves a register, so no path runs
straight from an input to one of them.

The specification estimated 226,000 placed cells, and the design came out
at well under half of that, 103,577 (see "Vt mix"). The outline above was
derived from the real tile area and frozen with the RTL, so it is the one to
plan for.

Power
-----

The unit has one supply pair, ``VDD`` and ``VSS``. Its supply pins are M9
straps that run the full height and M8 straps that run the full width, both
on a 21.6 um pitch, as the routed DEF gives them below. Each M8 strap is
joined to every M9 strap of its net where they cross. Below them, M7 straps
(0.544 um on a 10.8 um pitch) reach down to the rails, the SRAMs' own
straps and the tiles' M6 supply pins.

=====  ========  =====  ======  ==============================  ======  ============
layer  runs      net    width   offset from the origin          pitch   straps
=====  ========  =====  ======  ==============================  ======  ============
M9     N to S    VSS    1.6 um  x = 3.2 um                      21.6    13
M9     N to S    VDD    1.6 um  x = 6.4 um                      21.6    13
M8     W to E    VSS    1.6 um  y = 3.2 um                      21.6    9
M8     W to E    VDD    1.6 um  y = 6.4 um                      21.6    9
=====  ========  =====  ======  ==============================  ======  ============

The cluster's M8 and M9 grid should carry on the unit's straps. With the unit
placed so that its origin falls on a multiple of 21.6 um of the cluster's
grid, and the cluster's VSS and VDD straps 3.2 um and 6.4 um past that line,
the straps run straight through the unit and meet its M9 straps at the north
and south edges and its M8 straps at the west and east edges. Where the
grids don't line up, the cluster must strap down onto the unit's M9 straps
from above. Note that the static drop analysis held every M9 strap at the
full supply along its whole length, so any drop that the cluster's grid has
at those straps adds to the unit's own.

The routed DEF also holds short ``VDD`` and ``VSS`` pin shapes where the M1
and M2 rails end at the west and east edges, and where SRAM straps end on M5
at the north edge and on M6 at the west edge. The grid generator leaves
these, and they are not meant for connection. The hand-off LEF leaves them
out and gives the supply pins on the M8 and M9 straps only.

The 3% static drop per rail is shared between the levels, because their
drops add: 2% for the top's grid and 1% for the tile's. The analysis ran on
the typical corner at 0.7 V, with the workload's power below, and it took
the specification's SRAM power, 4 mW for each 256x64 SRAM and 6 mW for the
64x256 table.

======================  =====  ==================  ============================  =============
rail                    share  drop                worst place                   run
======================  =====  ==================  ============================  =============
top, ``VDD``            2%     1.69% (11.8 mV)     output SRAM ``u_odd``         sign-off
top, ``VSS``            2%     1.57% (11.0 mV)     output SRAM ``u_even``        sign-off
tile, each rail         1%     0.46% (3.25 mV)     a leaf clock buffer           tile sign-off
======================  =====  ==================  ============================  =============

Power on the workload (bench run ``test=workload``, typical corner) adds up
as follows. The SRAMs count twice in it, once with what their Liberty views
give and once with the specification's figures, so the SRAM share is an
estimate and probably too high.

===========================================================  =======  ==============
part                                                         mW       run
===========================================================  =======  ==============
the top's own cells, from the workload's activity            5.52     sign-off
eight tiles at 1.715 mW each, from the tile's own run        13.72    sign-off
seven SRAMs, from their Liberty views                        19.87    sign-off
seven SRAMs, from the specification (6 x 4 mW + 6 mW)        30.00    sign-off
total                                                        69.12    sign-off
===========================================================  =======  ==============

Monitor keep-out
----------------

The cluster's process and thermal monitor sits in the keep-out, whose
place is given under "Outline and pins". Inside it the unit has no cell and
no wire on M1 to M7, so all of those layers belong to the monitor. Only the
unit's M8 and M9 power straps cross it, with the vias between them. A strip
between the keep-out and the south tile row (y 78.840 to 84.017) is also
free of cells, but it carries the unit's own wires between the two halves
of the centre channel and is not part of the keep-out.

The unit reserves no M1 to M7 channel from its edge to the keep-out, since
the tiles, the table SRAM and the top logic surround it and use those
layers. The monitor's own wires can reach it only from above, on M8 or M9
in the lanes between the unit's straps, and drop into the keep-out by via
stacks. The lanes over the keep-out are:

=====  ==================================================================
layer  free lanes over the keep-out (um)
=====  ==================================================================
M9     x 84.038 to 89.6, x 94.4 to 111.2, x 116.0 to 132.8
M8     y 84.017 to 89.6, y 94.4 to 111.2, y 116.0 to 132.8
=====  ==================================================================

Between its straps, every 21.6 um, the unit leaves a 16.8 um lane free on
both layers across its whole area. The specification keeps M8 and M9 for
power at the top, so the monitor's route is an open item for the cluster.

Clocks
------

=============  =================  ===========================================
clock          frequency          relation
=============  =================  ===========================================
``clk``        1.0 GHz            core, the streams, the tiles and the SRAMs
``apb_pclk``   100 MHz            asynchronous to ``clk``
both           100 MHz in shift   scan shift with ``scan_en`` at 1
=============  =================  ===========================================

The two clocks are asynchronous. Every crossing between them goes through
the APB handshake, whose request and acknowledge each pass a two-flop
synchronizer while the buses beside them are held. Our SDC bounds each
crossing path by 1 ns and checks no hold across, and the cluster should keep
those exceptions (they come with the hand-off SDC) and never time the two
clocks as related.

The unit builds its own tree from the ``clk`` pin. A trunk along the south
margin climbs the channels to the tiles' clock pins, and the tiles add their
own tree inside. The SRAM clock pins hang on the register tree. Each clock
gate at the top is placed at the centre of its registers, and the delay that
balances the tree is added per trunk stage, per gate and per leaf. The
trunk, its taps, the eight tile clock nets and the nets behind the clock
gates run under a rule of three times the layer's spacing, each tile clock
net is driven by a BUFx12f of the trunk, and the tree balances the tiles'
clock pins against the tile's latest functional register. The table
gives the insertion delay from the ``clk`` pin, measured on the final layout
with its extracted parasitics. Each sink counts midway between its early and
late arrival, and the extremes row gives the earliest and latest arrival
with the 5% derate of the SDC. A tile's registers are its clock pin plus the
latency that its timing view gives.

===========================================  ==========================  ==========================
sinks                                        SS: min / mean / max (ps)   FF: min / mean / max (ps)
===========================================  ==========================  ==========================
top registers on ``clk`` (4,364)             263.1 / 276.5 / 304.2       152.7 / 173.5 / 194.2
the same without the 56 spare flops          263.1 to 304.2              152.7 to 194.2
SRAM clock pins (7)                          276.1 / 286.6 / 296.1       152.4 / 160.4 / 167.4
tile clock pins (8)                          115.1 / 127.2 / 134.7       75.5 / 79.9 / 83.9
latency inside a tile, from its view         172.3 / 173.5 / 177.3       91.3 / 92.3 / 95.7
tile registers, pin and view (8)             291.3 / 300.7 / 307.1       166.8 / 172.1 / 175.2
``clk`` extremes, earliest and latest        238.8 and 349.8             139.6 and 209.4
top registers on ``apb_pclk`` (84)           83.6 / 84.8 / 86.7          41.5 / 49.7 / 51.8
===========================================  ==========================  ==========================

All of these figures come from the clock report of release 1.3. They were
measured with the SDC's driver (``BUFx2_ASAP7_75t_R``) on the clock pins, so
the cluster's own driver shifts them by the difference in its first stage.
The top's spare groups now hang their clock gates on the tree like any
other clock gate, and their 56 flops lie inside the spread of the top's
registers at both corners, so the row without them is the same. The
earliest arrival is a register of the top at both corners. The latest at
SS is a tile counted through its view (``g_tile[6]``, 349.8 ps), and at FF a
register of the top (209.4 ps). The sign-off records a clock skew of
41.4 ps, the spread of the top's ``clk`` sinks at SS (release 1.2: 64.5 ps
with its spare flops, 42.3 ps without them).

The tile is release 1.2's, and so is its view. The view's latest clock path
inside the tile ends at a spare flop (230.3 ps at SS in the tile's
sign-off, against 192.5 ps for its latest other register), and the report
counts a tile midway between the view's earliest and latest path, so the
tile rows above read later than the tile's registers are clocked. The tree
therefore balances against the view's latency less 37.8 ps. Flat timing,
which times every register as it is, gives the tiles' registers a late
arrival of 287.6 to 314.8 ps at SS with a mean of 301.8 ps, and the top's
registers 286.8 to 329.3 ps with a mean of 300.9 ps (see "Runs behind the
figures", clock spread).

The port budgets count from the mean clock arrival at the top's registers
(the SDC takes the register nearest that mean as its reference). The port
registers are the registers behind ``in_*``, ``out_*`` and ``apb_*``, the
APB reset and clock aside. This table gives how far they lie from that
mean. ``in_valid`` also enables a clock gate, ``out_ready`` enables the two
clock gates of the output stream counters, and two APB inputs enable one
gate each, so those gates' clock arrival is listed too.

======================================================================  ======  ==================  =========  ==================  =========
port registers                                                          count   SS range (ps)       SS worst   FF range (ps)       FF worst
                                                                                                    offset                         offset
======================================================================  ======  ==================  =========  ==================  =========
behind ``in_*``, on ``clk``                                             125     275.6 to 277.3      0.9        163.6 to 172.1      9.8
behind ``out_*``, on ``clk``                                            66      273.3 to 278.1      3.2        170.8 to 175.0      2.7
behind ``apb_*``, on ``apb_pclk``                                       80      83.6 to 86.7        1.9        41.7 to 51.8        8.1
clock gate enabled by ``in_valid``                                      1       222.3               54.2       136.7               36.8
clock gates enabled by ``out_ready``                                    2       225.1 to 234.4      51.4       143.4 to 147.9      30.1
clock gates enabled from APB                                            2       37.9 to 49.5        46.9       20.5 to 27.5        29.2
every port, scan ports included, on ``clk`` (the sign-off's own check)  195                         7.8                            9.8
======================================================================  ======  ==================  =========  ==================  =========

The last row comes from the sign-off run, and the others from the clock
report, both of release 1.3. The sign-off's check counts 195 registers
where release 1.2 had 207, because four of the ``clk`` scan inputs now
enter ``g_tile[1]`` directly and every ``clk`` chain ends in ``g_tile[2]``
(see "Scan"). The worst offset at FF, in both the report and the check, is
the input buffer's fill counter (``u_input_buffer.fill_count[4]``), 9.8 ps
early. The gates' offsets are larger because a gate's clock arrives ahead
of the tree below it.

The cluster's tree must clock the neighbours' registers at the same time as
our port registers, so it should reach our ``clk`` pin earlier than those
registers by our mean insertion delay. That delay is much shorter at FF than
at SS, so the balance is exact at both corners only if the cluster's branch
to its neighbours scales the same way. Whatever is left over is skew, and it
comes out of the port budgets.

Port budgets
------------

Each port's budget is the share of the cycle that the neighbour uses,
counted from the mean clock arrival given under "Clocks". The unit keeps the
rest of the cycle, less the 30 ps setup uncertainty. The minimum delay of
every port is 0 ns.

============================================================================  =====  ============  =======  =======  ======================
ports                                                                         dir    clock         outside  inside   neighbour
============================================================================  =====  ============  =======  =======  ======================
``in_valid``, ``in_data``                                                     in     ``clk``       450 ps   520 ps   tensor-product stage
``in_ready``                                                                  out    ``clk``       450 ps   520 ps   tensor-product stage
``out_ready``                                                                 in     ``clk``       400 ps   570 ps   base-conversion unit
``out_valid``, ``out_data``                                                   out    ``clk``       400 ps   570 ps   base-conversion unit
``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``  in     ``apb_pclk``  5 ns     4.97 ns  APB master
``apb_prdata``, ``apb_pready``, ``apb_pslverr``                               out    ``apb_pclk``  5 ns     4.97 ns  APB master
``scan_in[7:0]``, ``scan_out[7:0]``                                           both   ``clk``       500 ps   470 ps   tester, functional
                                                                                                                     mode
``scan_in[8]``, ``scan_out[8]``                                               both   ``apb_pclk``  5 ns     4.97 ns  tester, functional
                                                                                                                     mode
all but the clocks and resets                                                 both   both          5 ns     4.97 ns  tester, shift mode
============================================================================  =====  ============  =======  =======  ======================

For an input, the neighbour launches from a register on the same clock, and
its clock-to-output and wire must bring the data to our pin within the
outside budget. For an output, the neighbour's wire, logic and setup must
fit in the outside budget. The minimum delay of 0 ns means that our hold
checks let an input change right at the reference edge, and that an output
of ours may change as early as that edge. A neighbour whose registers are
clocked earlier than ours, or that needs hold time of its own, must cover
that with its own wire and cell delay.

``scan_en`` must be held at 0 outside scan shift, since the functional mode
is timed with it at 0. ``rst_n`` and ``apb_presetn`` are asynchronous. Each
enters a two-flop synchronizer, and the SDC bounds the path to the first
stage by 1 ns.

The sign-off run leaves these margins at the ports, worst over every port of
the kind, the scan ports included. The shift mode gives the same hold
figures and far more setup margin.

============================================  ========  ========  ==============================
check                                         corner    slack     port
============================================  ========  ========  ==============================
setup from an input, functional mode          SS        90.1 ps   ``in_valid``
setup to an output, functional mode           SS        227.2 ps  ``scan_out[6]``
hold at an output, functional mode            FF        48.4 ps   ``apb_pslverr``
hold from an input, functional mode           FF        37.8 ps   ``apb_paddr[7]``
hold from a ``clk`` input, functional mode    FF        38.5 ps   ``in_data[23]``
============================================  ========  ========  ==============================

The figures are those of release 1.3's sign-off run. The first row runs
from ``in_valid`` into the register of ``in_ready``, so that margin depends
on the tensor-product stage keeping to its 450 ps. It was 72.9 ps at
release 1.2, behind a delay cell that the new layout does not have. The
top's worst setup path (+49.6 ps) lies inside fraction lane 0 and touches
no port. The worst setup to an output starts at ``g_tile[2]``'s own
``scan_out`` pin, since every ``clk`` chain now ends in that tile.

The repair after routing gives the 253 registers behind the input ports
20 ps more hold than the rest (see "Crosstalk"), so the input hold rows
rose. The worst from an input is ``apb_paddr[7]`` into its request register
(``u_control.u_apb.request_address[7]``), at 37.8 ps against 11.2 ps for
``apb_pwdata[5]`` at release 1.2. The worst from a ``clk`` input is
``in_data[23]`` into its beat register, at 38.5 ps against 29.2 ps, and the
worst ``clk`` scan input keeps 68.8 ps (``scan_in[2]``). The top's worst
hold path is no longer at a port. It is a scan hop between two broadcast
registers (``u_root.g_tile[6].q_copy[36]`` into ``q_copy[35]``) at
+14.1 ps. Both hold rows rest on the minimum input delay of 0 ns.

Resets
------

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Both are
active low and asynchronous, and each is synchronized by two flops in every
domain that it resets and used there as a synchronous reset. Both clocks
must run while either reset is asserted. The resets may be asserted
together or one alone, in any order.

=================  ==================================================
reset              minimum assertion
=================  ==================================================
``rst_n``          16 ``clk`` cycles
``apb_presetn``    4 ``apb_pclk`` cycles and 16 ``clk`` cycles
=================  ==================================================

The lengths cover the synchronizers, the registered distribution of the
core reset into the tiles (a register at the top and one at the tile pin)
and the deepest pipeline that a reset must clear. At the functional clocks
that is 16 ns for ``rst_n`` and 40 ns for ``apb_presetn``, and in shift mode
160 ns for both.

A core reset alone clears the datapath, both buffers, every tile and the
registers, while the table keeps its contents. Every partial block in the
buffers is lost, ``in_ready`` and ``out_valid`` stay low, and the core counts
as in reset until four ``clk`` cycles after ``rst_n`` rises. The APB side
keeps answering meanwhile, with ``PSLVERR``. Every written flag is cleared,
so software must write the parameter-set select, the moduli and the Barrett
constants again before it can enable the unit.

An APB reset alone clears the APB slave and the core side of the
handshake. The core and both streams keep running. An access in progress
when ``apb_presetn`` falls gets no response, and ``apb_pready`` stays low
until the handshake is out of reset, so an access that starts right after
the reset is held and then carried out normally.

The unit counts input beats from its last core reset, so the stream
neighbours must follow its resets. The tensor-product stage must be reset
with ``rst_n``, or restart at a block boundary (256 beats, 64 coefficients)
after every core reset. The base-conversion unit must do the same on the
output side, because results that were still in the unit are lost and the
next beat it gets is the first of a coefficient taken after the reset.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. There are
nine chains. Chains 0 to 7 shift on ``clk`` and each passes through the
chain of the same number in all eight tiles. Chain 8 shifts on
``apb_pclk`` and holds only the APB domain. Every flop is a scan flop with a
synchronous reset, and the clock gates take ``scan_en`` as their test
enable.

=====  ============  ==========  =====================  ======
chain  clock         top flops   tile flops             length
=====  ============  ==========  =====================  ======
0      ``clk``       535         8 x 143                1,679
1      ``clk``       540         8 x 143                1,684
2      ``clk``       536         8 x 143                1,680
3      ``clk``       542         8 x 143                1,686
4      ``clk``       538         8 x 143                1,682
5      ``clk``       538         8 x 143                1,682
6      ``clk``       539         8 x 143                1,683
7      ``clk``       540         8 x 144                1,692
8      ``apb_pclk``  84                                 84
=====  ============  ==========  =====================  ======

The lengths come from the scan stitch logs of the 1.3 top and of the tile,
and the longest chain sets the time to load a pattern. The 66 flops of the
output stream counters, which release 1.2's ECO joined to chain 2 as one
stretch, are now stitched by placement like every other flop of the top,
so the ``clk`` chains lie within 13 flops of each other (release 1.2: 69).
The spare flops are on no chain. The flops of one clock gate are kept
together within each chain's run between two tiles, so a hop joins two
gates only where one gate's flops end and the next gate's begin. Their
split between the chains can change with a new layout.

From ``scan_in[k]``, each clock chain runs clockwise round the keep-out from
the south edge and meets the tiles in this order, with the top's own flops
between them. In release 1.3 chains 0, 2, 4 and 6 enter tile 1 straight
from their ``scan_in`` pin, and every ``clk`` chain leaves tile 2 straight
for its ``scan_out`` pin, with no flop of the top in between.

====================  ====  ====  ====  ====  ====  ====  ====  ====
position              1     2     3     4     5     6     7     8
====================  ====  ====  ====  ====  ====  ====  ====  ====
slot                  T1S   T0S   T0N   T3N   T4N   T4S   T3S   T2S
tile (``g_tile[j]``)  1     0     7     6     5     4     3     2
====================  ====  ====  ====  ====  ====  ====  ====  ====

The kit's scan flop has only an inverted output, so every flop inverts the
shifted data. Whether a chain returns a pattern inverted follows from the
inversions along it, which the scan shift simulation of ``make signoff``
traces from the netlist. On release 1.3 it shifted a pattern through every
chain of the top with the tiles in place, each chain of the lengths above
(see "Runs behind the figures", scan shift). The first stage of each
synchronizer is stitched straight into its second stage, so no chain ends
on a first stage.

Vt mix
------

The cluster's Vt mix allows at most 25% SLVT cells in the tile and at the
top. LVT and RVT are not limited. Taps, fill and decaps are left out of the
counts.

==================  =======  ======  ======  ======  =====
level               cells    SLVT    LVT     RVT     SLVT
==================  =======  ======  ======  ======  =====
tile, each copy     10,343   1,382   4,121   4,840   13.4%
top's own cells     20,833   1,782   2,896   16,155  8.6%
whole unit          103,577  12,838  35,864  54,875  12.4%
==================  =======  ======  ======  ======  =====

The whole-unit row adds eight tiles to the top's own cells. All rows come
from the Vt check.

Throughput
----------

With two coefficient lanes in each tile the unit finishes one coefficient
every four ``clk`` cycles, which is 250 million coefficients a second at
1.0 GHz. The input takes one beat (four residues) a cycle and the output
gives one beat (two results) a cycle at that rate. The contract holds when
the tensor-product stage keeps ``in_valid`` high and sends whole blocks of
64 coefficients, and the base-conversion unit keeps ``out_ready`` high. The
unit then loses no cycle at a block boundary once it has taken the first
block. With ``out_ready`` low one cycle in ten it delivers 90% of the rate,
and no result is lost or repeated however long ``out_ready`` stays low. The
latency from input to output is not part of the interface.

=======================================================  ============  ========
figure                                                   value         run
=======================================================  ============  ========
coefficients a microsecond, the specification's goal     at least 249
coefficients a microsecond, bench ``test=workload``      250           sign-off
=======================================================  ============  ========

Output stream counters
----------------------

From release 1.2 each unit counts the coefficients delivered on its output
stream (OUTCOUNT, offset 0x088) and the ``clk`` cycles in which the stream
was held back (STALLCOUNT, offset 0x08C), so that the cluster can find the
base-conversion stage that throttles the accelerator. Both are read over
APB, and a write of any value clears the one written. Bohol-SRU interface
gives their exact behaviour (section "Output stream counters"). Every other
offset answers as in release 1.1, and no port changed. The counters were
added in release 1.2 as an ECO on release 1.1's routed top. Release 1.3
keeps them and lays them out with the rest of the control, and their 66
flops are stitched into the chains by placement.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only changes (Bohol-SRU
specification, section "Spare cells", gives the mix and its reason). The
tile has 5 groups (120 cells) and the top of release 1.3 has 14 (336
cells, 1.61% of its placed cells), and the hand-off holds a map of each
level (``sru_tile_spares.csv`` and ``sru_spares.csv``) with the group,
instance, cell, place and orientation of every spare cell, and the clock
net of each group's clock gate. Spare instances are named
``spare_NN_KIND_M``, for example ``spare_03_nand_1``. In the layout every
input of a spare is tied to its group's tie cells, every output is open,
and the flops are clocked through the group's open clock gate. Every
register of the top has a group within 36.8 um (40 um allowed), and every
register of the tile one within 20.2 um (25 um allowed).

The top's groups are placed by the flow before the clock tree, and each
group's clock gate takes its clock from a leaf of the nearest tap. Each
group holds 24 cells, and its centre is:

=====  ==============  =============================================
group  centre (um)     clock net of the group's gate
=====  ==============  =============================================
0      248.1, 132.9    ``clknet_leaf_7_clk_tap_east_strip_net``
1      118.6, 6.1      ``clknet_leaf_6_clk_tap_east_channel_net``
2      142.2, 92.9     ``clknet_leaf_7_clk_tap_east_channel_net``
3      259.5, 86.2     ``clknet_leaf_7_clk_tap_east_strip_net``
4      157.5, 49.0     ``clknet_leaf_3_clk_tap_east_channel_net``
5      179.8, 163.3    ``clknet_leaf_1_clk_tap_east_rise_net``
6      111.0, 76.4     ``clknet_leaf_4_clk_tap_east_channel_net``
7      94.2, 168.3     ``clknet_leaf_18_clk_tap_west_rise_net``
8      151.3, 130.4    ``clknet_leaf_1_clk_tap_east_rise_net``
9      87.6, 141.0     ``clknet_leaf_20_clk_tap_west_rise_net``
10     26.1, 88.3      ``clknet_leaf_9_clk_tap_west_strip_net``
11     67.1, 90.7      ``clknet_leaf_7_clk_tap_west_channel_net``
12     171.6, 5.2      ``clknet_leaf_5_clk_tap_east_channel_net``
13     193.7, 84.0     ``clknet_leaf_8_clk_tap_east_channel_net``
=====  ==============  =============================================

A spare flop keeps the clock of its group's gate. The top's spare flops are
clocked within the spread of the top's registers (late at SS, 288.9 to
306.0 ps against 286.8 to 329.3 ps for the registers). The tile is release
1.2's, where each group's gate is held open on its nearest leaf and the
flops hang one gate below that leaf. The tile's 20 spare flops per copy are
therefore clocked about 44 ps after the tile's registers. Late at SS they
arrive at 329.5 to 357.6 ps with a mean of 346.2 ps, against a mean of
301.8 ps for the tiles' registers, and late at FF at 181.8 to 201.1 ps,
against 175.1 ps. A fix that times a tile spare flop against the tile's
registers must count that offset. Where a fix needs another clock, the
gate's CLK, or the flop's, is moved to that net in metal. Note that the
spares are not on a scan chain, so a flop that a fix uses is not scanned
unless the fix also stitches it into a chain.

A change on the spares is made on the routed database of the level, and no
placed cell moves. For the top of release 1.3 the base is the final
database that ``make gds-r13`` leaves (``6_final.odb`` among the 1.3 top's
results), and for the tile the tile ECO's.

1. Pick the cells in the group nearest to the logic that changes. A fix in
   the tile changes all eight copies, since they are one macro.
2. Clear dont_touch on the cells and tie nets that the fix uses. The layout
   sets it on the spares in the database (the DEF does not carry it), and
   the database refuses to connect a cell that has it (ODB-0369). At the
   1.3 top the groups' clock gates, their flops and their clock nets carry
   none, because the tree had to move each gate's CLK. In the tile the
   flops carry it, and the tree builder stops on a dont_touch flop
   (ODB-0370), so it must be cleared before a tree is built again.
3. Take the inputs that the fix uses off the tie nets, connect the cells
   into the changed logic, and destroy the wires of every net whose pins
   changed. Inputs left unused stay tied.
4. Route those nets alone, as the ECO's routing step (``eco/route.tcl``)
   does.
5. At the top, run the repair after routing of the 1.3 flow
   (``flow/sru_r13/route_bound.tcl``) again on the routed change, with the
   settings of the 1.3 route step: up to three rounds against the
   crosstalk bound with 10 ps of setup and hold in hand, 20 ps more hold on
   the registers behind the input ports, then slew and 7 ps of hold on the
   plain extraction. It must be the last step that touches the wires,
   because every new route changes the couplings that the bound reads. A
   fix that keeps the bound leaves the repair nothing to do. If the repair
   has to add or resize cells, the change is no longer metal-only.
6. Write the final database, GDS and netlist as the ECO targets do.
7. Run the level's whole sign-off with a ``[frozen]`` table that keeps
   ``base_layers`` and ``placement`` against the previous release. Only
   the metal and via masks may then differ. At the top, time the crosstalk
   bound flat on the new sign-off parasitics as well (``make crosstalk``),
   because the repair's own session sees the tiles only through their
   views.

Crosstalk
---------

The sign-off times every coupling capacitance as a capacitance to ground and
analyses no crosstalk. Release 1.3, like release 1.1, is also built with the
router's noise repair off, which had added about 7,100 buffers at release
1.0's top. ``make crosstalk`` bounds the delay that crosstalk can add or
take away. Each level is timed on two copies of its sign-off extraction, one
with every coupling capacitance doubled, read as the late parasitics, and
one with none, read as the early ones, so launch clock and data take one
side and the capture clock the other. Setup is timed at SS and hold at SS
and FF, in both modes, with the specification's uncertainties and OCV, and
the top is timed flat with each tile's parasitics scaled the same way.

The tile's ECO ends with a repair for this bound, in which its clock port
net takes a spacing rule of 12 times the layer's spacing and its
neighbours are routed again. The top of release 1.3 is laid out for the
bound (Bohol-SRU specification, section "Release 1.3"). Each fraction lane
and the control stand in a region of their own, the clock's upper nets run
under a spacing rule of three times the layer's spacing, and a repair after
detailed routing extracts the top as the sign-off does and repairs setup
and hold on the bound's reading. Release 1.3 gives, in ps:

=====  =============  ===========  ==========  ====================
level  setup at SS    hold at SS   hold at FF  release 1.2
=====  =============  ===========  ==========  ====================
tile   +2.95          +11.27       +2.58       +2.95, +11.27, +2.58
top    +2.95          +7.87        -0.01       -96.0, +3.15, -7.89
=====  =============  ===========  ==========  ====================

The top's figures come from flat timing on the sign-off's parasitics, with
each tile's own parasitics scaled the same way, so the top's worst setup
path is the tile's own. Its one failing path lies inside ``g_tile[4]``,
the tile's scan path from ``residue_hold[11]`` to ``pin_q[27]``, which the
tile alone meets by 2.58 ps. The top drives the tile's clock pin, and the
coupling of the top's clock net parts the tile's first clock buffers after
the point where pessimism removal stops. The top's own paths keep at least
+11.2 ps of setup at SS and +7.35 ps of hold at FF in the bound (the latter
``scan_in[3]`` into lane 0's first flop), and the worst hold out of a tile
keeps +7.75 ps. The shift mode gives the same hold figures and +366.3 ps
of setup. The flow's own extraction of the same layout gives the same
bound. Note that the scan inputs' hold at FF moved by up to 19 ps between
two routes of one layout in the layout's trials (Top layout of release
1.3, section "Trials"), so another route, such as that of an ECO, may miss
there.

Not analysed are glitch noise on quiet nets (resets, clock gate enables,
``scan_en``), the timing windows of aggressors (every neighbour is taken to
switch at the worst moment), couplings between the top's wires and the
tiles' own wires, and setup at FF and TT.

What rests on estimates
-----------------------

These figures are estimates and should be read as such:

- The top's setup and hold slack and the top's Liberty model rest on the
  SRAMs' timing views, which are typical only. At SS and FF the timing takes the
  typical view with a 10% cell derate each way, so no SRAM path has been
  timed at a real slow or fast corner.
- The top's timing through the tiles rests on the tile's views, its LEF
  abstract and one Liberty view per corner written from the tile sign-off's
  parasitics. Flat timing of both netlists, each tile with its own
  parasitics, and the boundary timing check stand beside it (table below).
  They agree with the views to within 3.5 ps on every path that the
  boundary check judges, except the paths from the last tile to the
  ``scan_out`` ports (see "Known weaknesses and open items").
- The power and the static drop take the SRAM power from the
  specification's figures rather than from a model of the real memories.
  The tiles count with the power of the tile's own run.
- The power comes from a run without cell delays, so glitch power is left
  out, and one set of RC rules serves both the slow and the fast corner.

Known weaknesses and open items
-------------------------------

===============================================  ===========================  ====================
figure                                           value                        run
===============================================  ===========================  ====================
setup slack, top, SS                             +49.6 ps                     sign-off
hold slack, top, worst mode and corner           +14.1 ps                     sign-off
setup and hold slack, tile                       +35.0 ps and +9.3 ps         tile sign-off
flat timing, setup (func SS) and hold (func FF)  +35.6 ps and +9.3 ps         flat timing
tile's edge, view against flat, largest gap      20.1 ps (5 ps allowed)       boundary timing
top's own power on the workload                  5.52 mW (4.75 mW aimed at)   sign-off
hold cells added after routing, top              1,115 (150 aimed at)         route log
crosstalk bound, top setup and hold (FF)         +2.95 ps and -0.01 ps        crosstalk bound
crosstalk bound, tile setup and hold (FF)        +2.95 ps and +2.58 ps        crosstalk bound
===============================================  ===========================  ====================

The top's worst setup path lies in fraction lane 0 and its worst hold path
is a scan hop between two broadcast registers at FF, neither at a port
(see "Port budgets"). Both flat timing figures end inside a tile, the setup
at a lane's product register (``product_high[25]``) and the hold on the
tile's ``u_modulus.barrett`` chain.

The largest gap at a tile's edge is on the paths from ``g_tile[2]``'s
``scan_out`` pins to the top's ``scan_out`` ports, which flat timing reads
up to 20.1 ps better in setup at SS and 16.3 ps better in hold at FF than
the tile's view. Every ``clk`` chain now ends in that tile and runs
straight to its port, and the ports' output delays count from a register
at the mean clock arrival, which flat timing takes from all registers, the
tiles' included, while the view session cannot. The gap lies in the
ports' reference rather than in the view, and the view's lower reading
still leaves these paths 187.0 ps of setup at SS and 43.9 ps of hold at FF.
Every other path that the check judges
(setup and hold at SS, hold at FF) agrees within 3.5 ps, and the worst hold
out of a tile keeps +35.4 ps in flat timing at FF.

- The top's hold rests on the repair that runs after detailed routing. It
  extracts the routed layout as the sign-off does, repairs the crosstalk
  bound first and then keeps 7 ps of plain hold in hand. In this layout it
  added 1,115 hold cells, against the 150 that the release targets allow,
  and the count is listed as open. An ECO on the routed top must run that
  repair again (see "Spare cells").
- The top's own cells take 5.52 mW on the workload, against the 4.75 mW
  that release 1.1 aimed at and the 5.25 mW ceiling of release 1.2
  (5.58 mW at release 1.0, 5.15 mW at 1.1, 5.08 mW at 1.2). The rise
  comes with the repair's hold cells, the larger drivers of the tile clock
  nets and 19% more wire.
- The top's crosstalk bound misses by 0.01 ps on one path inside a tile
  (see "Crosstalk"). The sign-off itself times coupling as grounded
  capacitance, so nothing else covers crosstalk, and ``make crosstalk``
  reports the miss as open.
- The flow's timer reads setup at the ``scan_out`` ports lower than the
  sign-off at FF, because it takes the clock arrival of the reference
  register on the capture side. The error is on the pessimistic side, but
  these ports are listed as open.
- ``make boundary-timing`` reports the gap on the ``scan_out`` paths above
  as open.
- The power on the workload counts the SRAMs twice, once by their views and
  once by the specification's figures, so which SRAM figure the cluster
  budgets is open.
- The kit has one set of extraction rules, so the SS, TT and FF parasitics
  are the same and no corner is timed with its own wire RC.
- The monitor's wires can reach the keep-out only on M8 or M9, which the
  specification keeps for power at the top. Their route is for the cluster
  to decide.
- The strip between the keep-out and the south tile row carries every wire
  between the two halves of the centre channel, so an ECO there has no
  routing room. Release 1.3 keeps every cell 4 um away from the strip's
  ends for that reason.
- The unit's insertion delay is much shorter at FF than at SS, so the
  cluster's tree must be balanced against it at both corners (see
  "Clocks").

Hand-off files
--------------

``make handoff`` writes the views of both levels of release 1.3, from the
tile ECO's layout, sign-off and views and from the new top's layout and
sign-off. ``make handoff-eco`` writes those of release 1.2 and ``make
handoff-base`` those of release 1.1. A level is written only when
its sign-off report names the same final files as the build, so no view
comes from a layout that was not signed off. The tile's files are in
``build/handoff/sru_tile/``.

===============================  ===============================================================
file                             contents
===============================  ===============================================================
``sru_tile.gds``                 tile layout as signed off
``sru_tile.lef``                 abstract that the top was routed with, pins cut out of its
                                 obstruction
``sru_tile_{SS,TT,FF}.lib``      timing view, one corner each, from the sign-off's parasitics
``sru_tile.v``                   netlist without supplies, physical cells left out
``sru_tile.pg.v``                netlist with ``VDD``, ``VSS`` and every cell, for LVS
``sru_tile_{SS,TT,FF}.spef``     the sign-off's parasitics
``sru_tile_{func,shift}.sdc``    constraints of each mode, resolved and standalone
``sru_tile_spares.csv``          spare map: group, instance, cell, place, orientation, clock net
===============================  ===============================================================

The top's files are in ``build/handoff/sru/``.

===============================  ===============================================================
file                             contents
===============================  ===============================================================
``sru.gds``                      top merged with the tiles' GDS, as signed off
``sru.lef``                      abstract, M1 to M7 obstructed over the logic with the monitor
                                 keep-out open, ``VDD`` and ``VSS`` pins on the M8 and M9 straps
``sru_{SS,TT,FF}.lib``           timing model of the top, one corner each, an estimate (see
                                 "What rests on estimates")
``sru.v``, ``sru.pg.v``          netlists, as for the tile
``sru_{SS,TT,FF}.spef``          the sign-off's parasitics
``sru_{func,shift}.sdc``         constraints of each mode, as for the tile
``sru_spares.csv``               spare map of the top, as for the tile
===============================  ===============================================================

Note the following when using them:

- The Liberty arcs are referenced to the ``clk`` port and include the unit's
  insertion delay. Input hold requirements on ``clk`` are therefore large,
  of the order of the insertion delay given under "Clocks".
- The models already hold the 5% OCV derate of the SDC and the SRAMs' 10%.
  They must not be derated again.
- The top's model leaves out exceptions with ``-to`` or ``-through``, which
  are the clock-crossing bounds, so it may be slightly pessimistic.
- The SS, TT and FF SPEF files are identical, because the kit has one set of
  extraction rules.
- The hand-off SDC files name internal register clock pins through
  ``-reference_pin``, so they must be read with the netlist.
- No shape of either layout passes its outline. The rows on the north and
  south edges of both levels hold no cells, so no rail or via stack lies on
  the die edge.
- The tile's supply pins are on M6 under its full-die M6 obstruction, and
  are reached from M7.
- The placement-only strip below the keep-out is not shown in the LEF, and
  it carries top nets.

Runs behind the figures
-----------------------

Every figure comes from the layouts of release 1.3, the new top and
release 1.2's tile ECO, or from a check on them. The figures were taken on
the build in the main checkout at commit 06a3cd6, after the top's whole
sign-off had passed there, and the boundary timing at commit 14535e4,
which changed only how that check reports a listed miss. The routed top
DEF has the sha256
``9adc8ce4972a191a0e7d8406dcde4f8a04ecfae4fa1d841f908b19818e723054``, and the
release run, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
of commit 14535e4, rebuilt the same DEF and signed it off. The
clock report and the clock spread ran as their ``make r13-check-*``
targets, and the other own checks ran as theirs do, with their reports kept
outside the build. Where a table compares with release 1.2, those
figures come from its release run (commit b4710c6).

==================  =================================================================
run                 what it is
==================  =================================================================
sign-off            the whole sign-off of the top of release 1.3 (SIGNOFF PASS, 30
                    checks, without ``--release``), its report and the routed
                    top that it judged, also recorded in ``runs/signoff.csv``
tile sign-off       the whole sign-off of the tile's ECO of release 1.2, run again
                    with release 1.3 (SIGNOFF PASS)
clock report        ``make r13-check-clock-report`` on the routed top, each corner in
                    a session of its own, with the sign-off's parasitics
clock spread        ``make r13-check-clock-spread``, both levels' signed-off netlists
                    and parasitics timed flat, the clock arrival at every sink
Vt check            ``make r13-check-check-vt`` on the routed DEFs of the tile ECO
                    and the top
floorplan check     ``make check-top-floorplan`` (see the README), on the base,
                    whose floorplan release 1.3 keeps
flat timing         ``make r13-check-flat-timing`` on both levels' sign-off files
boundary timing     ``make r13-check-boundary-timing``, the top through the tile
                    ECO's views against each tile timed flat, at SS and FF
crosstalk bound     ``make r13-check-crosstalk`` on both levels' sign-off parasitics,
                    and sessions with its set-up for the paths out of the tiles and
                    the top's own paths (Clock coupling and arrival spread of
                    release 1.3, section "Hold out of the tiles")
spare check         ``make check-spares-r13`` on the routed DEFs of both levels
spare map           the map that ``make handoff`` writes for the top, made from the
                    top's routed DEF
scan shift          ``make r13-check-scan-shift-top``, every chain of the top with
                    the tiles' netlists in place (9 chains, 13,552 flops, passed)
route log           the top's route step, for the repair after routing and the hold
                    cells that it added
routed DEF          the routed top's DEF, read for these notes for the pin positions
                    and the supply straps, which release 1.3 keeps
stitch logs         the scan stitch logs of the top's and the tile's placements
==================  =================================================================

The hand-off, ``make slack-agreement`` and ``make release-targets`` were
not run for these notes. The open items that they cover are taken from the
list of open items that the sign-off and the checks read
(``signoff/pending``).
