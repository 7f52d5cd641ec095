Bohol-SRU integration notes
===========================

Bohol-SRU is the BFV scale-and-round unit of the accelerator, and every
compute cluster carries one, so the accelerator places sixteen. Each unit is
one hard macro, the top ``sru``, which holds seven SRAMs and eight copies of
the hardened tile ``sru_tile``. It runs at 1.0 GHz on ``clk``, takes the
tensor-product stage's input stream on its west edge, hands its results to
the base-conversion unit on its east edge, and is configured over APB on its
own clock. Release 1.7 gates ``in_ready`` with the core reset, by a
metal-only change on release 1.5's top and on the 1.1 GHz grade's (see
"Release 1.7"). Release 1.5 adds STATUS.OUTPEND and a new ID to the register
map by a metal-only change on release 1.4's routed top (see "Release 1.5"),
so every cell, pin and tile is release 1.4's, and so is every figure in
these notes unless those sections give 1.5's or 1.7's. Release 1.4 keeps release 1.3's layout method, netlist and tile,
with release 1.1's outline, ports and pins, so the cluster sees the same
abstract as before. It changes how the top's ports are timed, pads hold only
where a repair finds it short, and puts each tile's clock driver beside the
tile's clock pin. Both levels of release 1.4 pass the whole sign-off, and
the top now meets its crosstalk bound. Open are the 688 hold cells that the
repair after routing adds, the top's own power against its aim, release
1.2's figure and the ceiling, and a 3.2 ps difference between the flow's
and the sign-off's hold at the tile's input ports (see "Known weaknesses
and open items"). What the unit does at its ports is specified in the
interface description (Bohol-SRU interface), and the floorplan and clocking
are derived in the specification (Bohol-SRU specification). These notes
cover what the cluster needs to place, power, clock, reset and test the
unit.

Figures stand in tables, each with the run that made it, and the runs are
described at the end.

Release 1.7
-----------

Release 1.7 changes ``in_ready`` at a core reset, in both parts. It is now
low from edge 3 of ``rst_n`` on, the edge at which the input buffer takes
its reset, and stays as in normal operation at edges 1 and 2 (Bohol-SRU
interface, section "Resets"). Up to release 1.6 it was still high at edge
3, so a source with ``in_valid`` high counted a beat that the unit dropped.
A beat taken at edges 1 or 2 is still lost with its block. No port, pin,
timing budget or register changes, and ``in_ready`` keeps its 450 ps
output budget.

The change was made in the metal layers alone, on release 1.5's top for
the 1.0 GHz part and on release 1.6's top for the grade. Every cell stays
where it is with its master, and two spare cells of each top took the
gate, which ANDs the ready register with the inverted synchronized reset
before the ``in_ready`` port buffer (``make r17-patch``, ``make
g17-patch``, logs ``7_1_patch.log``):

=============  ======================  ==================================================
part           cell                    function
=============  ======================  ==================================================
1.0 GHz        ``spare_11_buf_0``      buffer of the inverted core reset, beside
                                       ``load_slew428``, drives 60 um west
1.0 GHz        ``spare_10_ao22_0``     ready register AND inverted reset, before the
                                       port buffer
1.1 GHz grade  ``spare_09_buf_0``      buffer of the core reset, beside ``_20385_``,
                                       drives 68 um west
1.1 GHz grade  ``spare_08_nor_0``      NOR of the ready register's QN and the reset,
                                       before the port buffer
=============  ======================  ==================================================

The changed nets and their wire after the change (``make r17-route``,
``make g17-route``, reports ``7_2_route_nets.txt``) are, on the 1.0 GHz
top, ``eco17_ready_gated`` (31.6 um), ``eco17_reset_out`` (60.2 um, twice
the spacing), the ready register's net ``net336`` (10.7 to 28.5 um), the
reset net ``net410`` (119.3 to 128.5 um, twice the spacing) and the tie
nets of groups 10 and 11, and on the grade's top ``eco17_ready_gated``
(27.2 um), ``eco17_reset_out`` (67.8 um, twice the spacing), the ready
register's QN net ``_04356_`` (10.1 to 15.6 um), the reset net ``_07775_``
(47.9 to 78.3 um, twice the spacing), ``net340`` (11.3 to 0.4 um, now to
its remaining load alone) and the tie nets of groups 8 and 9. No other
wire moved. The 1.0 GHz top now has 318 free spares (1.69%) and the
grade's top 334 (1.69%), and every group still holds at least one cell of
each kind.

The grade's worst path in the crosstalk bound is now +0.70 ps (+3.47 ps at
release 1.6), from the core reset register to ``u_root.bc_load``, through
the reset net that the change routed again (Bohol-SRU specification,
section "Release 1.7").

In the hand-off, the top's GDS, netlists, parasitics, timing views and
spare map of each part are release 1.7's, under the same folders as
before. The tiles' files are those of releases 1.2 to 1.6.

Release 1.5
-----------

Software sees two changes in the register map (Bohol-SRU interface,
section "Register map"). STATUS bit 2, OUTPEND, is high while a beat of a
result waits in the output buffer or on the output port, so a power
manager can stop the clock once STATUS reads IDLE high and OUTPEND low
(0x2 with the unit disabled). ID bits 31:8 read 0x535202, so the ID is
0x53520202 with two lanes, and software can tell this register map from
release 1.4's (0x53520102). No port, pin, timing budget or other register
changes.

The change was made in the metal layers alone. Every cell of release 1.4's
top stays where it is with its master, fill included, and 16 spare cells
of six groups took the new logic. Nothing else was added, removed, resized
or moved, and no scan chain changed, since no spare flop was needed.

The cells that took the logic, each with its distance from the centre of
the pins that it joins (``make r15-patch``, log ``7_1_patch.log``):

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

The changed nets, with their wire after the change (``make r15-route``,
report ``7_2_route_nets.txt``):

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

Every other net keeps its wires: the router took them as fixed. Nets named
``eco15_*`` are new. The others gained or lost a pin: the tie nets of the
groups used, the nets that the new logic reads, and the old data nets of
the three response registers.

In the hand-off, the top's GDS, netlists, parasitics, timing models and
spare map change. The top's LEF and SDCs and every file of the tile are
release 1.4's (compared in Release 1.5, section "The release run").

1.1 GHz grade (release 1.6)
---------------------------

The grade is a second part with the same function, pins, pin order,
outline and register map as the 1.0 GHz part, closed at a core clock of
909 ps (1.1 GHz). It drops into the cluster in place of the 1.0 GHz part:
the top's ports, pins and outline are release 1.1's, which the grade's
sign-off holds by its frozen check. The sections below describe the 1.0 GHz
part; this one gives what differs for the grade. Its hand-off views are
built under ``build/handoff/sru_1100/`` (``sru_tile`` and ``sru``), with
the same files as the 1.0 GHz part's: LEF, GDS, Liberty at SS, TT and FF,
netlists with and without supply pins, the sign-off's parasitics at each
corner, the SDCs of both modes for each corner and the spare maps.

=====================================  ==========================  ==========================
item                                   1.0 GHz part (release 1.7)  1.1 GHz grade (release 1.7)
=====================================  ==========================  ==========================
core clock                             1,000 ps                    909 ps
top, setup and hold at sign-off        +106.6 ps, +7.4 ps          +32.2 ps, +7.3 ps
tile, setup and hold at sign-off       +35.0 ps, +9.3 ps           +25.8 ps, +11.6 ps
top's placed cells                     18,767                      19,717
tile's placed cells                    10,343                      9,986
SLVT, top and tile                     17.5%, 13.4%                2.8%, 12.8%
power on the workload, whole unit      69.1 mW                     74.3 mW
power of the top's own cells           5.544 mW                    5.806 mW
power of one tile                      1.715 mW                    1.714 mW
static IR drop, top                    1.69%                       1.86%
sign-off clock skew, top               39.5 ps                     42.8 ps
=====================================  ==========================  ==========================

The port budgets are the 1.0 GHz part's: 450 ps outside on ``in_*``, 400
ps on ``out_*``, 5 ns on ``apb_*``, each way. The scan ports and
``scan_en`` get half of the core period in the functional mode (455 ps),
as they get half of 1,000 ps in the 1.0 GHz part. The budgets count from
the mean clock arrival, which the grade's SDC gives as figures per corner
(``constraints/sru_1100/port_reference.tcl``):

============  ==================  ==================  ==================
clock         SS (ps)             TT (ps)             FF (ps)
============  ==================  ==================  ==================
``clk``       273.2 to 281.5      206.6 to 213.2      168.1 to 176.7
``apb_pclk``  85.0 to 115.0       62.0 to 82.0        47.0 to 67.0
============  ==================  ==================  ==================

The sign-off measured the mean clock arrival of the top's registers on
``clk`` at 275.8 ps (SS), 210.0 ps (TT) and 173.6 ps (FF), and on
``apb_pclk`` at 100.0, 72.1 and 57.1 ps. The grade's tile counts its own
ports from its mean clock arrival as a figure, which its sign-off measured
at 119.4 ps (SS), 88.4 ps (TT) and 71.3 ps (FF).

The grade's spares are placed as the 1.0 GHz part's: 5 groups of 120 cells
in each tile (1.20% of its cells, every register within 19.8 um of a group)
and 14 groups of 336 cells at the top (1.70%, every register within 34.6
um). The spare maps come with the views.

The grade's chains are stitched by its own placement, so the tester must
take their lengths and inversions from this table and not from the 1.0
GHz part's ("Scan"). Both are printed by the grade's scan shift on the
final netlists (``make scan-shift-tile-1100`` and ``make
g1100-check-scan-shift-top``). A chain is inverted when the bit shifted in
at ``scan_in[k]`` comes out of ``scan_out[k]`` complemented.

=====  ============  ==========  =====================  ======  ============
chain  clock         top flops   tile flops             length  inverted
=====  ============  ==========  =====================  ======  ============
0      ``clk``       534         8 x 143                1,678   no
1      ``clk``       540         8 x 143                1,684   no
2      ``clk``       536         8 x 143                1,680   no
3      ``clk``       540         8 x 143                1,684   no
4      ``clk``       541         8 x 143                1,685   yes
5      ``clk``       536         8 x 143                1,680   no
6      ``clk``       539         8 x 143                1,683   yes
7      ``clk``       542         8 x 144                1,694   no
8      ``apb_pclk``  84                                 84      no
=====  ============  ==========  =====================  ======  ============

Inside each grade tile, chains 0 to 6 hold 143 flops and invert, and chain
7 holds 144 and does not. The spare flops are on no chain.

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
with ``scan_en`` apart at the east end of the group. Release 1.4, like
release 1.3, places every port from release 1.1's pin placement, and its
sign-off holds ports, pins and pin order to release 1.1's layout, so the
positions above still stand. A new layout that let the pin placer run
would move the pins along their edges.

The unit routes signals on M2 to M7 and keeps M8 and M9 for its power
straps. Every stream and APB output leaves a register, so no path runs
straight from an input to one of them.

The specification estimated 226,000 placed cells, and the design came out
at well under half of that, 101,511 (see "Vt mix"). The outline above was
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
the top's own cells, from the workload's activity            5.455    sign-off
eight tiles at 1.715 mW each, from the tile's own run        13.72    sign-off
seven SRAMs, from their Liberty views                        19.87    sign-off
seven SRAMs, from the specification (6 x 4 mW + 6 mW)        30.00    sign-off
total                                                        69.05    sign-off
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
clocks as related. ``apb_pclk`` may be stopped while no APB access is in
progress.

The unit builds its own tree from the ``clk`` pin. A trunk along the south
margin climbs the channels to the tiles, and the tiles add their own tree
inside. The SRAM clock pins hang on the register tree. Each clock gate at
the top is placed at the centre of its registers, and the delay that
balances the tree is added per trunk stage, per gate and per leaf. The
trunk, its taps, the tile clock nets and the nets behind the clock gates
run under a rule of three times the layer's spacing. Each tile's clock
driver, a BUFx6f, stands beside the tile's clock pin on the channel side,
so the long wire from the trunk lies ahead of it and the net at the pin is
only a few um long. The tree balances the tiles' clock pins against the
tile's latest functional register.

The table gives the insertion delay from the ``clk`` pin, measured on the
final layout with its extracted parasitics. Each sink counts midway between
its early and late arrival, and the extremes row gives the earliest and
latest arrival with the 5% derate of the SDC. A tile's registers are its
clock pin plus the latency that its timing view gives.

===========================================  ==========================  ==========================
sinks                                        SS: min / mean / max (ps)   FF: min / mean / max (ps)
===========================================  ==========================  ==========================
top registers on ``clk`` (4,364)             266.2 / 281.1 / 303.9       157.1 / 176.4 / 196.4
SRAM clock pins (7)                          276.2 / 289.3 / 303.4       157.9 / 163.3 / 170.2
tile clock pins (8)                          118.2 / 126.0 / 134.2       75.6 / 79.7 / 82.0
latency inside a tile, from its view         171.5 / 171.9 / 172.5       91.3 / 91.3 / 91.4
tile registers, pin and view (8)             289.8 / 297.9 / 306.6       166.9 / 171.0 / 173.3
``clk`` extremes, earliest and latest        244.5 and 348.1             144.6 and 212.1
top registers on ``apb_pclk`` (84)           83.5 / 84.7 / 86.6          41.5 / 49.7 / 51.8
===========================================  ==========================  ==========================

All of these figures come from the clock report of release 1.4. They were
measured with the SDC's driver (``BUFx2_ASAP7_75t_R``) on the clock pins, so
the cluster's own driver shifts them by the difference in its first stage.
The earliest arrival is a register of the top at both corners. The latest
at SS is a tile counted through its view (``g_tile[7]``, 348.1 ps), and at
FF a register of the top (``u_root.g_tile[4].const_copy[24]``, 212.1 ps).
The sign-off records a clock skew of 39.3 ps (release 1.3: 41.4 ps).

The tile is release 1.2's, and so is its view. The view's latest clock path
inside the tile ends at a spare flop (230.3 ps at SS in the tile's
sign-off, against 192.5 ps for its latest other register), and the report
counts a tile midway between the view's earliest and latest path, so the
tile rows above read later than the tile's registers are clocked. The tree
therefore balances against the view's latency less 37.8 ps. Its target is
299.3 ps at SS, reached with 17 delay cells. Release 1.3 balanced to
296.4 ps with 35, and the target rose because the tile drivers now stand
at the pins.

Mean clock arrival and the port reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets (see "Port budgets") count from the block's mean clock
arrival at each corner. That mean can be taken two ways. A session that
times the tiles by their views sees only the top's 4,364 registers on
``clk``. Flat timing sees every register as it is, the tiles' 9,160
included. Our SDC gives each clock a pair of figures at each corner that
spans both means, the lower first, and every port check counts from the
figure that reads it harder. Input setup and output hold count from the
later figure, input hold and output setup from the earlier. Release 1.3
counted instead from a reference register near the mean, which each timer
read slightly differently.

============  ======  ==================  ====================  ====================
clock         corner  figures (ps)        mean, top's           mean, every
                                          registers (ps)        register, flat (ps)
============  ======  ==================  ====================  ====================
``clk``       SS      273.9 to 282.0      281.08                277.09
``clk``       TT      203.6 to 214.8      214.05                206.17
``clk``       FF      163.7 to 177.1      176.41                165.85
``apb_pclk``  SS      84.8 to 84.9        84.69                 84.69
``apb_pclk``  TT      61.9 to 62.0        61.88                 61.88
``apb_pclk``  FF      49.7 to 49.8        49.65                 49.65
============  ======  ==================  ====================  ====================

The means are those of the release layout. The figures span what two
layouts of release 1.4 measured, rounded outward to 0.1 ps, because the
repairs size the registers for the port budgets and so move the mean by a
few ps. The ``apb_pclk`` means lie up to 0.11 ps below their pair, within
the check's 1 ps tolerance. The tiles sit on ``clk`` only, so both readings
of ``apb_pclk`` are the same.

For the cluster, the block's mean insertion delay is the flat mean over all
13,524 registers on ``clk``. It is 277.1 ps at SS, 206.2 ps at TT and
165.9 ps at FF, while the top's registers alone average 281.1, 214.1 and
176.4 ps. The cluster's tree should clock our ports' neighbours at the same
time as our registers on average, so it should reach our ``clk`` pin earlier
than those neighbours by the block's mean. Since our port budgets already
take the harder of the two means for every check, a cluster tree balanced
to the flat mean is covered at every corner. The delay is much shorter at
FF than at SS, so the balance is exact at both corners only if the
cluster's branch to its neighbours scales the same way. Whatever is left
over is skew, and it comes out of the port budgets.

Port registers
~~~~~~~~~~~~~~

The port registers are the registers behind ``in_*``, ``out_*`` and
``apb_*``, the APB reset and clock aside. This table gives how far they lie
from the mean clock arrival of the top's registers on their clock, which is
within 1 ps of the later figure of each pair. ``in_valid`` also enables a
clock gate, ``out_ready`` enables the two clock gates of the output stream
counters, and two APB inputs enable one gate each, so those gates' clock
arrival is listed too.

======================================================================  ======  ==================  =========  ==================  =========
port registers                                                          count   SS range (ps)       SS worst   FF range (ps)       FF worst
                                                                                                    offset                         offset
======================================================================  ======  ==================  =========  ==================  =========
behind ``in_*``, on ``clk``                                             125     285.0 to 286.2      5.1        168.6 to 177.6      7.8
behind ``out_*``, on ``clk``                                            66      282.0 to 292.3      11.2       175.8 to 183.5      7.1
behind ``apb_*``, on ``apb_pclk``                                       80      83.5 to 86.6        1.9        41.7 to 51.8        8.0
clock gate enabled by ``in_valid``                                      1       231.5               49.6       142.1               34.4
clock gates enabled by ``out_ready``                                    2       233.9 to 243.5      47.1       148.6 to 153.3      27.8
clock gates enabled from APB                                            2       37.8 to 49.4        46.9       20.4 to 27.4        29.2
every port, scan ports included, on ``clk`` (the sign-off's own check)  195                         11.2                           7.8
======================================================================  ======  ==================  =========  ==================  =========

The last row comes from the sign-off run, and the others from the clock
report, both of release 1.4. The sign-off's check counts 195 registers, as
at release 1.3 (release 1.2: 207), because four of the ``clk`` scan inputs
enter ``g_tile[1]`` directly and every ``clk`` chain ends in ``g_tile[2]``
(see "Scan"). The worst offset at SS is a data register of the output FIFO
(``u_output_buffer.u_fifo.out_data[33]``), 11.2 ps late, and at FF the
input buffer's fill counter (``u_input_buffer.fill_count[4]``), 7.8 ps
early. The gates' offsets are larger because a gate's clock arrives ahead
of the tree below it.

Port budgets
------------

Each port's budget is the share of the cycle that the neighbour uses,
counted from the port figures of the corner given under "Clocks". The unit
keeps the rest of the cycle, less the 30 ps setup uncertainty. The minimum
delay of every port is 0 ns.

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
checks let an input change right at the earlier figure, and that an output
of ours may change as early as that. A neighbour whose registers are
clocked earlier than that, or that needs hold time of its own, must cover
it with its own wire and cell delay.

``scan_en`` must be held at 0 outside scan shift, since the functional mode
is timed with it at 0. ``rst_n`` and ``apb_presetn`` are asynchronous. Each
enters a two-flop synchronizer, and the SDC bounds the path to the first
stage by 1 ns.

The table below gives the margins at the ports, worst over every port of
the kind, the scan ports included. They come from our own timing session of
the routed top on the sign-off's parasitics, with the tiles as their views,
rather than from the sign-off run itself. Where the sign-off's own reports
list the same paths, they read within 0.2 ps of these (108.0 ps for the
first row and 32.4 ps for the third). The shift mode gives the same hold
figures and far more setup margin.

============================================  ========  ========  ==============================
check                                         corner    slack     port
============================================  ========  ========  ==============================
setup from an input, functional mode          SS        108.2 ps  ``out_ready``
setup to an output, functional mode           SS        238.9 ps  ``scan_out[5]``
hold at an output, functional mode            FF        32.5 ps   ``scan_out[3]``
hold from an input, functional mode           FF        9.0 ps    ``apb_paddr[2]``
hold from a ``clk`` input, functional mode    FF        14.7 ps   ``in_data[22]``
============================================  ========  ========  ==============================

The first row runs from ``out_ready`` into a data register of the output
FIFO (``u_output_buffer.u_fifo.out_data[37]``), so that margin depends on
the base-conversion unit keeping to its 400 ps. It is also the top's worst
setup path at sign-off. Release 1.3's worst from an input was 90.1 ps from
``in_valid``. Both output rows start at ``g_tile[2]``'s own ``scan_out``
pins (``scan_out[5]`` for setup, ``scan_out[3]`` for hold), since every
``clk`` chain ends in that tile.

Release 1.3 gave the 253 registers behind the input ports 20 ps more hold
in its repair after routing. Release 1.4 has no such extra margin, and each
hold repair now pads only the ends that miss its own margin, so the input
hold rows fell to the order of the repairs' margins. The worst from an
input is ``apb_paddr[2]`` into its request register
(``u_control.u_apb.request_address[2]``), at 9.0 ps against 37.8 ps for
``apb_paddr[7]`` at release 1.3. The worst from a ``clk`` input is
``in_data[22]`` into its beat register (``u_input_buffer.beat[22]``), at
14.7 ps against 38.5 ps. Both hold rows rest on the minimum input delay of
0 ns. The top's worst hold path is not at a port. It is a scan hop inside
fraction lane 1 at FF (``g_lane[1].u_fraction.sum[27]`` into
``g_lane[1].u_fraction.product_carry[27]``), at +7.4 ps in the sign-off.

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
when ``apb_presetn`` falls gets its response only at edges 1 to 3 of the
reset, and otherwise none. ``apb_pready`` then stays low until the
handshake is out of reset, so an access that starts right after the reset
is held and then carried out normally.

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

The lengths come from the scan stitch logs of the 1.4 top and of the tile,
and they are the same as release 1.3's, since release 1.4 keeps its
placement and stitch. The longest chain sets the time to load a pattern.
The 66 flops of the output stream counters, which release 1.2's ECO joined
to chain 2 as one stretch, are stitched by placement like every other flop
of the top, so the ``clk`` chains lie within 13 flops of each other
(release 1.2: 69). The spare flops are on no chain. The flops of one clock
gate are kept together within each chain's run between two tiles, so a hop
joins two gates only where one gate's flops end and the next gate's begin.
Their split between the chains can change with a new layout.

From ``scan_in[k]``, each clock chain runs clockwise round the keep-out from
the south edge and meets the tiles in this order, with the top's own flops
between them. Chains 0, 2, 4 and 6 enter tile 1 straight from their
``scan_in`` pin, and every ``clk`` chain leaves tile 2 straight for its
``scan_out`` pin, with no flop of the top in between.

====================  ====  ====  ====  ====  ====  ====  ====  ====
position              1     2     3     4     5     6     7     8
====================  ====  ====  ====  ====  ====  ====  ====  ====
slot                  T1S   T0S   T0N   T3N   T4N   T4S   T3S   T2S
tile (``g_tile[j]``)  1     0     7     6     5     4     3     2
====================  ====  ====  ====  ====  ====  ====  ====  ====

The kit's scan flop has only an inverted output, so every flop inverts the
shifted data. Whether a chain returns a pattern inverted follows from the
inversions along it, which the scan shift simulation of ``make signoff``
traces from the netlist. On release 1.4 it shifted a pattern through every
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
top's own cells     18,767   3,278   3,237   12,252  17.5%
whole unit          101,511  14,334  36,205  50,972  14.1%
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
added in release 1.2 as an ECO on release 1.1's routed top. Releases 1.3
and 1.4 keep them and lay them out with the rest of the control, and their
66 flops are stitched into the chains by placement.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only changes (Bohol-SRU
specification, section "Spare cells", gives the mix and its reason). The
tile has 5 groups (120 cells), and the top has 14 (336 cells, 1.79% of its
18,767 placed cells). Release 1.5's change took 16 of the top's cells into
logic (see "Release 1.5") and release 1.7's two more (see "Release 1.7"),
so 318 are free (1.69%), and every group still holds at least one cell of
each kind. The spare check and the map decide
use by connectivity: a cell whose output drives a load, or whose inputs
have left its group's tie nets, is logic, and only the free cells are
counted and mapped. The hand-off holds a map of each level
(``sru_tile_spares.csv`` and ``sru_spares.csv``) with the group, instance,
cell, place and orientation of every spare cell, and the clock net of each
group's clock gate. Spare instances are named ``spare_NN_KIND_M``, for
example ``spare_03_nand_1``. In the layout every input of a spare is tied
to its group's tie cells, every output is open, and the flops are clocked
through the group's open clock gate. Every register of the top has a group
that still holds the mix within 35.5 um (40 um allowed), the farthest being
``g_lane[0].u_fraction.product_sum[23]`` from group 9. Every register of
the tile has one within 20.2 um (25 um allowed).

The top's groups are placed by the flow before the clock tree, and each
group's clock gate takes its clock from a leaf of the nearest tap. Each
group holds 24 cells, and its centre is:

=====  ==============  =============================================
group  centre (um)     clock net of the group's gate
=====  ==============  =============================================
0      248.2, 132.9    ``clknet_leaf_7_clk_tap_east_strip_net``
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

The groups, their cells and their clock nets are those of release 1.3, but
the top's spare map is not quite the same file. Eight of the 336 cells sit
up to 1.0 um from their release 1.3 places along the same row, so group 0's
centre now rounds to 248.2 um where it was 248.1 um.

A spare flop keeps the clock of its group's gate. The top's spare flops
hang on leaves of the register tree like the gated registers around them,
and at release 1.3 flat timing clocked them within the spread of the top's
registers (clock spread of release 1.3). The tile is release 1.2's, where
each group's gate is held open on its nearest leaf and the flops hang one
gate below that leaf. The tile's 20 spare flops per copy are therefore
clocked about 44 ps after the tile's registers, as measured flat on release
1.3's layout with the same tile. A fix that times a tile spare flop against
the tile's registers must count that offset. Where a fix needs another
clock, the gate's CLK, or the flop's, is moved to that net in metal. Note
that the spares are not on a scan chain, so a flop that a fix uses is not
scanned unless the fix also stitches it into a chain.

A change on the spares is made on the routed database of the level, and no
placed cell moves. For the top of release 1.7 the base is the final
database that ``make gds-r17`` leaves (``6_final.odb`` among the 1.7 top's
results, written from its routed DEF), and for the tile the tile ECO's.
Release 1.7's change (``eco/spare_patch.tcl`` with ``eco/r17_gates.tcl``,
``eco/spare_route.tcl``) follows the same steps as release 1.5's, and
chooses the reset net that it taps by its arrival at SS.
Release 1.5's own change (``eco/r15_patch.tcl``, ``eco/r15_route.tcl``)
follows steps 1 to 4 and 6 to 7 below. In place of step 5 it met its timing
with spare buffers and a spacing rule, and the router took every other
net's wires as fixed, so that no other route moved.

1. Pick the cells in the group nearest to the logic that changes. A fix in
   the tile changes all eight copies, since they are one macro.
2. Clear dont_touch on the cells and tie nets that the fix uses. The layout
   sets it on the spares in the database (the DEF does not carry it), and
   the database refuses to connect a cell that has it (ODB-0369). At the
   top the groups' clock gates, their flops and their clock nets carry
   none, because the tree had to move each gate's CLK. In the tile the
   flops carry it, and the tree builder stops on a dont_touch flop
   (ODB-0370), so it must be cleared before a tree is built again.
3. Take the inputs that the fix uses off the tie nets, connect the cells
   into the changed logic, and destroy the wires of every net whose pins
   changed. Inputs left unused stay tied.
4. Route those nets alone, as the ECO's routing step (``eco/route.tcl``)
   does.
5. At the top, run the repair after routing of the 1.4 flow
   (``flow/sru_r14/route_bound.tcl``) again on the routed change, with the
   settings of the 1.4 route step (``flow/sru_r14/top.mk``), which
   "Crosstalk" describes. It must be the last step that touches the
   wires, because every new route changes the couplings that the bound
   reads. A fix that keeps the bound leaves the repair nothing to do. If
   the repair has to add or resize cells, the change is no longer
   metal-only.
6. Write the final database, GDS and netlist as the ECO targets do.
7. Run the level's whole sign-off with a ``[frozen]`` table that keeps
   ``base_layers`` and ``placement`` against the previous release. Only
   the metal and via masks may then differ. At the top, time the crosstalk
   bound flat on the new sign-off parasitics as well (``make crosstalk``),
   because the repair's own session sees the tiles only through their
   views, and check that the port figures still span the changed layout's
   means (``make port-reference-r14``).

Crosstalk
---------

The sign-off times every coupling capacitance as a capacitance to ground and
analyses no crosstalk. Release 1.4, like releases 1.1 and 1.3, is also built
with the router's noise repair off, which had added about 7,100 buffers at
release 1.0's top. ``make crosstalk`` bounds the delay that crosstalk can
add or take away. Each level is timed on two copies of its sign-off
extraction, one with every coupling capacitance doubled, read as the late
parasitics, and one with none, read as the early ones, so launch clock and
data take one side and the capture clock the other. Setup is timed at SS
and hold at SS and FF, in both modes, with the specification's
uncertainties and OCV, and the top is timed flat with each tile's
parasitics scaled the same way.

The tile's ECO ends with a repair for this bound, in which its clock port
net takes a spacing rule of 12 times the layer's spacing and its
neighbours are routed again. The top is laid out for the bound (Bohol-SRU
specification, sections "Release 1.3" and "Release 1.4"). Each fraction
lane and the control stand in a region of their own, the clock's upper
nets run under a spacing rule of three times the layer's spacing, and each
tile's clock driver stands beside the tile's clock pin. A repair after
detailed routing extracts the top as the sign-off does and repairs setup
and hold on the bound's reading. It runs up to three rounds against the
bound with 10 ps of setup and 2 ps of hold in hand, and 7 ps more hold on
the clock pins across the tiles' edges (the tiles' own clock pins and
those of the registers that tile outputs reach), because the views read
hold there up to 7.0 ps kinder than the flat bound. It then repairs slew
and keeps 7 ps of hold on the plain extraction, and reads the bound again
for up to two more rounds, since the plain step's reroutes can move it.
Every hold repair of the top pads only the ends that miss its margin.
Release 1.4 gives, in ps:

=====  =============  ===========  ==========  ====================
level  setup at SS    hold at SS   hold at FF  release 1.3
=====  =============  ===========  ==========  ====================
tile   +2.95          +11.27       +2.58       +2.95, +11.27, +2.58
top    +2.95          +10.85       +2.00       +2.95, +7.87, -0.01
=====  =============  ===========  ==========  ====================

The top's figures come from flat timing on the sign-off's parasitics, with
each tile's own parasitics scaled the same way, so the top's worst setup
path is the tile's own (``lanes[0].u_lane.factor[8]`` into
``product_low[37]``, in every copy). Its worst hold at FF is a scan hop in
the control (``u_control.u_counters.out_count[3]`` into
``u_control.u_bridge.response_rdata[3]``), and at SS a scan hop between
broadcast registers (``u_root.g_tile[2].round_copy[28]`` into
``u_root.bc_load[4]``). The shift mode gives the same hold figures and
+345.61 ps of setup.

With its driver beside the pin, every tile's clock pin sees an edge of 21 to
24 ps at FF in the bound, and the tile's own hold paths keep +5.25 ps in
every copy. In release 1.3 two tiles took their clock straight from a
driver at the trunk, and the coupling on that long net cost ``g_tile[4]``'s
own paths down to -0.01 ps. A second route of the same layout with another
seed of the router, bounded on the flow's extraction and not signed off,
gave +11.59 ps of hold at SS and +2.05 ps at FF, with 678 hold cells after
routing against 688. The two routes part by less than 1 ps, where release
1.3's trials saw the scan inputs' hold at FF move by up to 19 ps between
two routes of one layout. An ECO's new route must still be bounded (see
"Spare cells").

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
  They agree with the views to within 4.1 ps on every path that the
  boundary check judges, the chains' last hops to the ``scan_out`` ports
  included.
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
setup slack, top, SS                             +108.0 ps                    sign-off
hold slack, top, worst mode and corner           +7.4 ps                      sign-off
setup and hold slack, tile                       +35.0 ps and +9.3 ps         tile sign-off
flat timing, setup (func SS) and hold (func FF)  +35.6 ps and +7.3 ps         flat timing
tile's edge, view against flat, largest gap      4.1 ps (5 ps allowed)        boundary timing
top's own power on the workload                  5.455 mW (4.75 mW aimed at)  sign-off
hold cells added after routing, top              688 (150 aimed at)           hold classes
hold cells of the top in all                     1,015 (at most 1,540)        hold classes
crosstalk bound, top setup and hold (FF)         +2.95 ps and +2.00 ps        crosstalk bound
crosstalk bound, tile setup and hold (FF)        +2.95 ps and +2.58 ps        crosstalk bound
===============================================  ===========================  ====================

The top's worst setup path is the ``out_ready`` path into the output FIFO
(see "Port budgets"), and its worst hold path is the scan hop inside
fraction lane 1 at FF, which is not at a port. Flat timing's setup ends
inside a tile at a lane's product register (``product_high[25]``), and its
hold on the same scan hop as the sign-off's. The paths from ``g_tile[2]``'s
``scan_out`` pins to the top's ``scan_out`` ports, which release 1.3's
flat timing read up to 20.1 ps kinder than the view, now agree within the
largest gap above, because both timings read the ports' delays from the
same figures.

- The top's hold rests on the repair that runs after detailed routing. It
  extracts the routed layout as the sign-off does, repairs the crosstalk
  bound first and then keeps 7 ps of plain hold in hand. In this layout it
  added 688 hold cells, against the 150 that the release targets allow after
  routing, and the count is listed as open. Before the repair, the top's own
  paths read -32.0 ps and the paths out of the tiles -32.9 ps of hold at FF
  in the flat bound, against +5.9 ps and +2.0 ps on the plain extraction, a
  loss to coupling that no repair before routing reads. The top's hold cells
  in all, 1,015, are within release 1.2's 1,540. An ECO on the routed top
  must run that repair again (see "Spare cells").
- The top's own cells take 5.455 mW on the workload, against the 4.75 mW
  that release 1.1 aimed at, release 1.2's 5.079 mW and the 5.25 mW ceiling
  (5.58 mW at release 1.0, 5.15 mW at 1.1 and 5.52 mW at 1.3). Three
  attempts to lower it, on the hold cells, on the clock and on cell sizes,
  are recorded with the layout trials of release 1.4 (Trials of release
  1.4's top), and none reached the ceiling.
- The flow's timer reads hold 3.2 ps higher than the sign-off at SS on the
  tile's registers behind its input ports, because the tile's SDC picks a
  reference register on a tie. The tile's SDCs stay as they are, since
  release 1.1's tile sign-off and the tile ECO's views read them, so this
  item stays open. At the top the two agree within 0.34 ps, ports
  included.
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
  routing room. Releases 1.3 and 1.4 keep every cell 4 um away from the
  strip's ends for that reason.
- The unit's insertion delay is much shorter at FF than at SS, so the
  cluster's tree must be balanced against it at both corners (see
  "Clocks").

Hand-off files
--------------

``make handoff`` writes the views of both levels of release 1.7, from the
tile ECO's layout, sign-off and views and from the 1.7 top's layout and
sign-off, and those of the grade's release 1.7 under
``build/handoff/sru_1100/``. ``make handoff-eco`` writes those of release 1.2 and ``make
handoff-base`` those of release 1.1, and releases 1.3 and 1.4 come from
their own commits. A level is written only when its sign-off report names the same
final files as the build, so no view comes from a layout that was not
signed off. The tile's files are in ``build/handoff/sru_tile/``.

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

=================================  ===============================================================
file                               contents
=================================  ===============================================================
``sru.gds``                        top merged with the tiles' GDS, as signed off
``sru.lef``                        abstract, M1 to M7 obstructed over the logic with the monitor
                                   keep-out open, ``VDD`` and ``VSS`` pins on the M8 and M9 straps
``sru_{SS,TT,FF}.lib``             timing model of the top, one corner each, an estimate (see
                                   "What rests on estimates")
``sru.v``, ``sru.pg.v``            netlists, as for the tile
``sru_{SS,TT,FF}.spef``            the sign-off's parasitics
``sru_func_{SS,TT,FF}.sdc``        functional-mode constraints, resolved and standalone, one file
                                   a corner with that corner's port figures
``sru_shift_{SS,TT,FF}.sdc``       shift-mode constraints, the same way
``sru_spares.csv``                 spare map of the top, as for the tile
=================================  ===============================================================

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
- The top's SDC is written once a corner because its port delays hold the
  port figures of that corner (see "Clocks"). Each file must be used at its
  own corner only, with propagated clocks as it sets them. Unlike release
  1.3's, the top's files name no register.
- The tile's SDC files name internal register clock pins through
  ``-reference_pin``, so they must be read with the tile's netlist.
- No shape of either layout passes its outline. The rows on the north and
  south edges of both levels hold no cells, so no rail or via stack lies on
  the die edge.
- The tile's supply pins are on M6 under its full-die M6 obstruction, and
  are reached from M7.
- The placement-only strip below the keep-out is not shown in the LEF, and
  it carries top nets.

Runs behind the figures
-----------------------

The figures of section "Release 1.5" come from the release run of release
1.5 (commit bc24067), whose top is release 1.4's with the metal-only
change. Every other figure comes from the layouts of release 1.4, the new top and
release 1.2's tile ECO, or from a check on them, unless it is named as
release 1.3's. The figures were taken on a build of the 1.4 layout of
record, after the whole sign-off of both levels had passed there with
``--record``, which wrote the top's figures to ``runs/signoff.csv``. The
routed top DEF of that build has the sha256
``756f3802419f02f6e3cc3d765f862560401aaee0a7366167fe965e7eee5ad536``, and the
release run of release 1.4 rebuilds the same layout (Release 1.4, section
"The release run"). The clock report ran as its ``make r14-check-*``
target, and the other own checks ran as theirs do. Where a table compares
with release 1.3, those figures come from its release run (commit
14535e4).

==================  =================================================================
run                 what it is
==================  =================================================================
sign-off            ``make signoff-r14``, the whole sign-off of the top of release
                    1.4 (``sru_r14``), SIGNOFF PASS with 30 checks passed and its
                    figures recorded in ``runs/signoff.csv``, its report and the
                    routed top that it judged
tile sign-off       the whole sign-off of the tile's ECO of release 1.2, run again
                    with release 1.4 (SIGNOFF PASS)
clock report        ``make r14-check-clock-report`` on the routed top, each corner in
                    a session of its own, with the sign-off's parasitics
port reference      ``make port-reference-r14``, the mean clock arrival of the routed
                    top with the tiles as views and flat at SS, TT and FF, and that
                    of each repair's session, against the SDC's figures (passed)
port margins        ``make r14-check-slack-agreement``, our own timer on the routed
                    top with the tiles as views and the sign-off's parasitics, every
                    endpoint at SS and FF, compared with the sign-off
Vt check            ``make r14-check-check-vt`` on the routed DEFs of the tile ECO
                    and the top
floorplan check     ``make check-top-floorplan`` (see the README) on the base, whose
                    floorplan release 1.4 keeps, and ``make check-r14-floorplan``
                    on the placed 1.4 top
flat timing         ``make r14-check-flat-timing`` on both levels' sign-off files
boundary timing     ``make r14-check-boundary-timing``, the top through the tile
                    ECO's views against each tile timed flat, at SS and FF
crosstalk bound     ``make r14-check-crosstalk`` on both levels' sign-off parasitics,
                    with the edge at each tile's clock pin, and the same bound on a
                    second route of the layout with another router seed
spare check         ``make check-spares-r14`` on the routed DEFs of both levels
spare map           the map that ``make handoff`` writes for the top from its routed
                    DEF, compared with release 1.3's
scan shift          ``make r14-check-scan-shift-top``, every chain of the top with
                    the tiles' netlists in place (9 chains, 13,552 flops, passed)
hold classes        ``make hold-classes-r14``, the hold cells of the top by repair
                    step and endpoint class, counted in the DEFs of each step
routed DEF          the routed top's DEF, read for these notes for the pin positions
                    and the supply straps, which are release 1.3's
stitch logs         the scan stitch logs of the top's and the tile's placements
==================  =================================================================

The hand-off files were read from the build of the layout of record. The
open items are taken from the list of open items that the sign-off and the
checks read (``signoff/pending``).
