Cells and power by class, release 1.0
=====================================

The top of release 1.0 holds 28,249 cells of its own beside its eight tiles
and seven SRAMs, and each tile holds 10,277. Synthesis made 14,951 of the
top's cells and 8,961 of the tile's. The rest were added by the layout
flow, mostly as buffers. This record counts them by the stage that added
them and by the net that they serve, and splits the power of the workload
the same way. It is the starting point against which later work on the
buffers and the power is measured.

All figures come from release 1.0 (commit 5239c03), from the databases of
every stage of the release build and from its two sign-off reports. They
were made with ``make cell-report`` pointed at a read-only copy of those
folders (``TOP_RESULTS``, ``TILE_RESULTS`` and ``CELL_SIGNOFF`` given on
the command line). The run took 6 s for both levels.

How cells are counted
---------------------

``flow/cell_classes.tcl`` reads the database of every stage, from
synthesis to the final one, and follows each instance name. A cell belongs
to the first stage whose database holds its name, and a name that leaves
a database counts as removed by that stage. The class comes from the name
and that stage. For example, ``rebuffer*`` is placement repair when global
placement added it and setup repair when the clock tree stage did, and
``hold*`` is split by the stage before or after routing. Taps, end caps and
fillers are in the added and removed columns of the stage tables, but not
among the cells.

For every buffer or inverter that the flow added, the script walks up
through the flow's buffers to the first driver that synthesis made (a
gate, a register, a synthesis buffer, an SRAM or tile pin, or a port) and
down to the loads below it. ``flow/cell_classes.py`` then gives each such
buffer a net group from the registers, macro pins and ports that its loads
reach. A load on an unnamed gate counts with the registers that the gate's
cone reaches. Scan and clock pins count as scan and clock, so that a hold
buffer on a scan hop is a scan buffer whatever register it feeds. Where a
buffer's loads reach several groups, the group with the most register
names wins. The groups at the top are listed below.

========================  =========================================================
net group                 loads reach
========================  =========================================================
scan                      scan inputs and enables, ``scan_out``, the tiles' scan pins
clock                     clock pins (tree, trunk and balance cells)
launch copies             the tiles' ``bc_*`` pins, from the copies in ``u_root``
constant row              ``const_copy``, the lanes' ``operand_frac``
residue broadcast         ``q_copy``, ``p_copy``, ``round_copy``, ``slot_copy``, ``bc_*``, ``operand_x``
results                   ``result_data``, ``collected`` and the rest of ``u_output_buffer``
fraction lanes            the other registers of ``g_lane[*].u_fraction``
input stream              ``u_input_buffer`` (beats, words, the input SRAMs)
table writes              write data of the constant table SRAM
control                   ``u_control``, ``u_sequencer``, the rest of ``u_root``, resets
========================  =========================================================

The tile's groups follow its own registers: ``pin_const``,
``select_const``, the lanes' ``factor`` and ``u_modulus`` are the constant,
``pin_q``, ``pin_p``, ``pin_round`` and the lanes' ``residue_hold`` the
residue broadcast, the rest of ``lanes[*].u_lane`` the lane arithmetic, and
``u_reducer`` the reduction, with its ``result`` registers and the
``res_*`` ports as the results.

Top cells
---------

The top's cell count nearly doubles in the layout flow. Global placement
adds 9,121 repair buffers, of which the clock tree stage takes out 913 again,
and hold repair adds 3,561 buffers in two steps.

============================================  ===========  ======  =======  ==============================================================================================  ========================================================
stage (database)                              cells after   added  removed  added by class                                                                                  removed by class
============================================  ===========  ======  =======  ==============================================================================================  ========================================================
synthesis (1_synth)                                15,009  15,009        0  synthesis 14,999, ties 10                                                                       none
floorplan (2_1_floorplan)                          15,136     137       10  ties 137                                                                                        ties 10
taps and grid (2_floorplan)                        15,136   7,157        0  tap and end cap 7,157                                                                           none
first placement, scan (3_1_place_gp_skip_io)       15,063       0       73  none                                                                                            ties 73
pin placement (3_2_place_iop)                      15,063       0        0  none                                                                                            none
global placement (3_3_place_gp)                    24,449   9,386        0  placement repair 9,121, port buffer 265                                                         none
placement resize (3_4_place_resized)               24,652     203        0  long-wire repair 203                                                                            none
detailed placement (3_5_place_dp)                  24,652       0        0  none                                                                                            none
clock tree (4_1_cts)                               26,762   3,238    1,128  hold repair before routing 2,074, setup repair 770, clock tree 315, clock balance 60, trunk 19  placement repair 913, long-wire repair 167, synthesis 48
global route (5_1_grt)                             26,762       0        0  none                                                                                            none
detailed route (5_2_route)                         28,249   1,487        0  hold repair after routing 1,487                                                                 none
final (6_final)                                    28,249  72,462        0  filler 72,462                                                                                   none
============================================  ===========  ======  =======  ==============================================================================================  ========================================================

==========================  ======  =======  ================
class                        cells    share  added in
==========================  ======  =======  ================
synthesis                   14,951   52.9 %  synthesis
placement repair             8,208   29.1 %  global placement
hold repair before routing   2,074    7.3 %  clock tree
hold repair after routing    1,487    5.3 %  detailed route
setup repair                   770    2.7 %  clock tree
clock tree                     315    1.1 %  clock tree
port buffer                    265    0.9 %  global placement
ties                            64    0.2 %  floorplan
clock balance                   60    0.2 %  clock tree
long-wire repair                36    0.1 %  placement resize
trunk                           19    0.1 %  clock tree
all                         28,249  100.0 %
==========================  ======  =======  ================

Of the 13,179 buffers and inverters that the flow added, the fraction lanes
take the most (3,339). Nearly all of them were added by placement repair
on the outputs of the lanes' adders: 1,444 hang on a full adder's ``SN``
and 1,399 on its ``CON``. Scan comes next with 2,394: 578 in the ``scan_en``
tree (108 of them hold buffers) and 1,572 hold buffers on scan hops. With
1,680 of the 3,561 hold buffers, scan takes nearly half of the hold repair. The results path from the tiles into the output buffer takes
2,063, with most of the hold repair after routing outside scan (653).
Setup repair also left 55 gates (``remap*``), which are not buffers and are
not in the group table.

=================  ================  ==========================  =========================  ============  ==========  ===========  =============  ================  =====  ======
net group          placement repair  hold repair before routing  hold repair after routing  setup repair  clock tree  port buffer  clock balance  long-wire repair  trunk     all
=================  ================  ==========================  =========================  ============  ==========  ===========  =============  ================  =====  ======
scan                            503                       1,111                        569           197                       10                                4          2,394
clock                                                                                                            315                          60                       19     394
launch copies                   349                                                                   11                                                         4            364
constant row                    816                                                      1            76                                                         3            896
residue broadcast               719                           1                         29           168                                                                      917
results                       1,061                         213                        653            78                       58                                           2,063
fraction lanes                3,287                           4                         12            36                                                                    3,339
input stream                    643                         388                        115            78                      114                               14          1,352
table writes                    255                         267                        100             3                                                                      625
control                         575                          90                          8            68                       83                               11            835
all                           8,208                       2,074                      1,487           715         315          265             60                36     19  13,179
=================  ================  ==========================  =========================  ============  ==========  ===========  =============  ================  =====  ======

============================  =======
root                          buffers
============================  =======
synthesis gate                  3,976
register                        3,704
synthesis buffer or inverter    2,825
port                            1,370
macro                             910
============================  =======

=============================  ======  =======  =====  ==============================  ================================
root                           kind    buffers  loads  load pins                       group
=============================  ======  =======  =====  ==============================  ================================
port:scan_en                   port        578  4,396  reg.SE:4388,sru_tile.scan_en:8  scan
_19926_/Y                      buffer       20    137  gate:129,reg.D:8                control, results, fraction lanes
_19918_/Y                      buffer       18    257  gate:257                        control
_19953_/Y                      buffer       17    225  gate:225                        constant row, control
_19668_/Y                      buffer       11    117  gate:117                        input stream
g_tile[7].u_tile/res_data[12]  macro        10      1  reg.D:1                         results
_21680_/Y                      gate         10    164  gate:164                        constant row
_19927_/Y                      buffer       10     51  gate:50,reg.D:1                 control, fraction lanes
=============================  ======  =======  =====  ==============================  ================================

Tile cells
----------

The tile keeps its synthesis netlist nearly as it is (87% of its cells).
Its largest flow group is the residue broadcast, where 302 hold buffers sit
between the ``bc_p``, ``bc_q`` and ``bc_round`` ports and the ``pin_*``
registers, beside 143 port buffers.

============================================  ===========  =====  =======  ===============================================================  =================================
stage (database)                              cells after  added  removed  added by class                                                   removed by class
============================================  ===========  =====  =======  ===============================================================  =================================
synthesis (1_synth)                                 9,087  9,087        0  synthesis 9,079, ties 8                                          none
floorplan (2_1_floorplan)                           9,087      8        8  ties 8                                                           ties 8
taps and grid (2_floorplan)                         9,087    656        0  tap and end cap 656                                              none
first placement, scan (3_1_place_gp_skip_io)        9,079      0        8  none                                                             ties 8
pin placement (3_2_place_iop)                       9,079      0        0  none                                                             none
global placement (3_3_place_gp)                     9,744    699       34  placement repair 473, port buffer 226                            synthesis 34
placement resize (3_4_place_resized)                9,744      0        0  none                                                             none
detailed placement (3_5_place_dp)                   9,744      0        0  none                                                             none
clock tree (4_1_cts)                               10,263    694      175  hold repair before routing 448, setup repair 180, clock tree 66  placement repair 91, synthesis 84
global route (5_1_grt)                             10,277     14        0  hold repair at global route 14                                   none
detailed route (5_2_route)                         10,277      0        0  none                                                             none
final (6_final)                                    10,277  8,648        0  filler 8,648                                                     none
============================================  ===========  =====  =======  ===============================================================  =================================

===========================  ======  =======  ================
class                         cells    share  added in
===========================  ======  =======  ================
synthesis                     8,961   87.2 %  synthesis
hold repair before routing      448    4.4 %  clock tree
placement repair                382    3.7 %  global placement
port buffer                     226    2.2 %  global placement
setup repair                    180    1.8 %  clock tree
clock tree                       66    0.6 %  clock tree
hold repair at global route      14    0.1 %  global route
all                          10,277  100.0 %
===========================  ======  =======  ================

=================  ==========================  ================  ===========  ============  ==========  ===========================  =====
net group          hold repair before routing  placement repair  port buffer  setup repair  clock tree  hold repair at global route    all
=================  ==========================  ================  ===========  ============  ==========  ===========================  =====
scan                                       76                40           17            53                                       14    200
clock                                                                                               66                                  66
constant                                   56                14           28             3                                             101
residue broadcast                         302                 2          143                                                           447
lane arithmetic                                             178                         21                                             199
results                                                       5           29             1                                              35
reduction                                                   140                         24                                             164
control                                    14                 3            9                                                            26
all                                       448               382          226           102          66                           14  1,238
=================  ==========================  ================  ===========  ============  ==========  ===========================  =====

============================  =======
root                          buffers
============================  =======
port                              670
synthesis buffer or inverter      210
register                          203
synthesis gate                     89
============================  =======

Power
-----

Power is the sign-off's, on the workload (bench run ``test=workload``) at
the typical corner. The sign-off splits a level's own cells into clock
(tree, trunk and balance cells and the clock gates), sequential (the
registers, with their clock pins) and combinational (every other cell). The
four parts add up to ``power_mw`` at both levels.

==========================  ======  =====
figure (mW)                    top   tile
==========================  ======  =====
``clock_power_mw``           1.710  0.327
``sequential_power_mw``      1.605  0.674
``combinational_power_mw``   2.269  0.756
``macro_power_mw``          63.878  0.000
sum of the parts            69.462  1.757
``power_mw``                69.462  1.757
==========================  ======  =====

At the top, ``macro_power_mw`` holds the eight tiles, each at the 1.757 mW
of the tile's own sign-off (the top's power report lists them at zero), and
the seven SRAMs twice: once with their Liberty views and once with the
specification's figures. If the specification's figures are meant as the
whole SRAM power, the Liberty share (19.8 mW, 29% of the top's total) is
counted twice.

===================================  ===============  ===================  =====
instance                             master           source                  mW
===================================  ===============  ===================  =====
g_tile[0].u_tile                     sru_tile         own run of the tile  1.757
g_tile[1].u_tile                     sru_tile         own run of the tile  1.757
g_tile[2].u_tile                     sru_tile         own run of the tile  1.757
g_tile[3].u_tile                     sru_tile         own run of the tile  1.757
g_tile[4].u_tile                     sru_tile         own run of the tile  1.757
g_tile[5].u_tile                     sru_tile         own run of the tile  1.757
g_tile[6].u_tile                     sru_tile         own run of the tile  1.757
g_tile[7].u_tile                     sru_tile         own run of the tile  1.757
u_const_table.u_ram.u_ram            fakeram7_64x256  Liberty view         2.843
                                                      specification        6.000
u_input_buffer.g_ram[0].u_ram.u_ram  fakeram_256x64   Liberty view         2.835
                                                      specification        4.000
u_input_buffer.g_ram[1].u_ram.u_ram  fakeram_256x64   Liberty view         2.822
                                                      specification        4.000
u_input_buffer.g_ram[2].u_ram.u_ram  fakeram_256x64   Liberty view         2.827
                                                      specification        4.000
u_input_buffer.g_ram[3].u_ram.u_ram  fakeram_256x64   Liberty view         2.834
                                                      specification        4.000
u_output_buffer.u_ring.u_even.u_ram  fakeram_256x64   Liberty view         2.828
                                                      specification        4.000
u_output_buffer.u_ring.u_odd.u_ram   fakeram_256x64   Liberty view         2.830
                                                      specification        4.000
===================================  ===============  ===================  =====

=========================================  ======
part of macro_power_mw                         mW
=========================================  ======
tiles, 8 x 1.757 mW                        14.060
SRAMs, Liberty views (7)                   19.818
SRAMs, specification (1 x 6 mW, 6 x 4 mW)  30.000
sum                                        63.878
macro_power_mw                             63.878
=========================================  ======

The top's own cells take 5.58 mW, 8% of the total. Placement repair
buffers alone take 1.35 mW, which is 60% of the combinational power and
more than every gate from synthesis together (0.48 mW). Most of it is
switching power, and the buffers on the fraction lanes, input stream and
residue broadcast take 1.02 mW of the 1.61 mW that the flow's buffers
draw outside the clock. Hold buffers, although they are a
quarter of the flow's cells, take 0.09 mW.

=================  ============================  ======  ===========  ============  ==========  =========
part               cells                          count  internal mW  switching mW  leakage mW   total mW
=================  ============================  ======  ===========  ============  ==========  =========
clock              clock tree                       315        0.505         0.568       0.016      1.089
clock              clock balance                     60        0.101         0.157       0.000      0.258
clock              trunk                             19        0.089         0.158       0.000      0.247
clock              clock gates                       62        0.103         0.008       0.005      0.116
**clock**                                           456        0.798         0.891       0.021  **1.710**
sequential         registers                      4,326        1.481         0.120       0.004      1.605
**sequential**                                    4,326        1.481         0.120       0.004  **1.605**
combinational      placement repair               8,208        0.450         0.889       0.016      1.354
combinational      synthesis gates                6,845        0.263         0.212       0.002      0.477
combinational      synthesis buffers, inverters   3,718        0.030         0.149       0.001      0.179
combinational      setup repair                     770        0.042         0.095       0.006      0.143
combinational      hold repair before routing     2,074        0.048         0.016       0.000      0.064
combinational      hold repair after routing      1,487        0.013         0.010       0.000      0.023
combinational      port buffer                      265        0.009         0.014       0.000      0.023
combinational      long-wire repair                  36        0.002         0.004       0.000      0.006
combinational      ties                              64        0.000         0.000       0.000      0.000
**combinational**                                23,467        0.856         1.388       0.025  **2.269**
=================  ============================  ======  ===========  ============  ==========  =========

=================  =======  ========
net group          buffers  total mW
=================  =======  ========
fraction lanes       3,339     0.398
input stream         1,352     0.321
residue broadcast      917     0.303
results              2,063     0.205
constant row           896     0.187
launch copies          364     0.096
scan                 2,394     0.065
control                835     0.035
table writes           625     0.000
all                 12,785     1.610
=================  =======  ========

In the tile, synthesis gates take most of the combinational power
(0.456 mW of 0.756 mW), and the flow's buffers 0.187 mW.

=================  ============================  =====  ===========  ============  ==========  =========
part               cells                         count  internal mW  switching mW  leakage mW   total mW
=================  ============================  =====  ===========  ============  ==========  =========
clock              clock tree                       66        0.145         0.168       0.000      0.313
clock              clock gates                       4        0.006         0.008       0.000      0.014
**clock**                                           70        0.151         0.176       0.000  **0.327**
sequential         registers                     1,145        0.607         0.062       0.004      0.674
**sequential**                                   1,145        0.607         0.062       0.004  **0.674**
combinational      synthesis gates               6,069        0.227         0.220       0.009      0.456
combinational      placement repair                382        0.012         0.099       0.003      0.114
combinational      synthesis buffers, inverters  1,743        0.015         0.093       0.003      0.111
combinational      hold repair before routing      448        0.032         0.009       0.000      0.042
combinational      port buffer                     226        0.011         0.007       0.000      0.018
combinational      setup repair                    180        0.002         0.010       0.002      0.015
combinational      hold repair at global route      14        0.000         0.000       0.000      0.000
**combinational**                                9,062        0.300         0.438       0.018  **0.756**
=================  ============================  =====  ===========  ============  ==========  =========

=================  =======  ========
net group          buffers  total mW
=================  =======  ========
lane arithmetic        199     0.101
residue broadcast      447     0.044
reduction              164     0.019
constant               101     0.013
scan                   200     0.006
results                 35     0.002
control                 26     0.002
all                  1,172     0.187
=================  =======  ========

Checks on bad input
-------------------

Both scripts stop with an error on input that they can't account for. With
``4_1_cts.odb`` taken out of a copy of the top's results folder, the target
failed before reading anything::

   Error: cell classes: can't read .../bad/results/4_1_cts.odb
   make: *** [flow/accounting.mk:16: cell-report] Error 1

A table line cut short by one field, a line left out and a stage name that
is not in the list each failed the tables script (exit 1)::

   Error: cell classes: .../bad/sru_short.tsv:5000: 16 fields, expected 17: _22600_ ...
   Error: cell classes: 1_synth holds 15024 instances, the table accounts for 15023
   Error: cell classes: input138 (BUFx2_ASAP7_75t_R) was added in 3_3_place_xx, which is no stage of the list

The tile's power report given for the top failed on its instance count, and
a session without ``CELL_TSV`` failed at its start. A cell whose name fits
no rule of its stage is given the class ``other``, which the tables count
and the script reports. There was none in either level.

Not checked
-----------

The net groups rest on register names, so a renamed register in the RTL
needs its pattern in ``flow/cell_classes.py`` changed. Buffers with loads
in several groups count once, with the group that most of their register
names fall in. The walk does not pass through buffers that synthesis made,
so 2,825 of the top's flow buffers name a synthesis buffer as their root,
and their group comes from their loads alone. Glitch power is not in the
figures, because the workload's activity comes from a run without cell
delays.
