Hold cells, port reference and power of the release 1.3 top
============================================================

These measurements were taken on release 1.3's release build (commit
14535e4) before any change for release 1.4. The hold sessions read the
stage databases and the extractions that the flow wrote at each step
(``flow/hold_classes.tcl`` and ``flow/hold_classes.py``), and the power
tables come from the top's sign-off folder (``make power-classes-r13`` and
``make cell-report-r13``). Each hold cell is classed by the worst hold path
through its output, ports first, then the tiles' edges, the SRAMs and the
top's own registers.

Hold cells by step and class
----------------------------

The flow names its hold cells ``holdN``, and each step's count in the DEFs
equals the count in its log. The repair after routing ran three rounds
against the bound, and its plain hold step added nothing, because the plain
hold was 14.1 ps against its 7 ps margin.

================  ==================================  =====  ======  ======  ======  =====
class             margin of the step (ps)             tree   global  bound   bound   total
                                                             routes  round1  round2
================  ==================================  =====  ======  ======  ======  =====
input stream                                          336    1       113     0       450
scan inputs                                           3      18      4       3       28
APB                                                   48     8       149     0       205
into a tile                                           0      0       0       0       0
out of a tile                                         41     577     6       0       624
SRAM pins                                             29     10      319     44      402
output ports                                          0      0       1       0       1
internal                                              41     316     455     21      833
all               10 / 15 (+9 widest gates) / 10      498    930     1,047   68      2,543
                  (+20 on port registers)
================  ==================================  =====  ======  ======  ======  =====

The third bound round added 2 of the 68 in the last column. Of the 1,115
cells after routing, 455 serve the top's own register paths and 319 the
SRAMs' write data, both classes that the views and flat timing read alike.
Most of the 577 cells on the global routes behind tile outputs serve paths
whose hold the views read 10 ps lower than flat timing before routing.

Hold slack by class before the repair after routing
---------------------------------------------------

Detailed route before the repair (``5_2_route_plain.odb`` with the first
round's extraction), worst hold slack in ps. The views reading is the
flow's own session, and the bound reads every coupling doubled late and
removed early.

===============  =======  =======  =======  =======  ===========  ===========
class            views    views    flat     flat     bound flat   bound views
                 FF       SS       FF       SS       FF / SS      FF / SS
===============  =======  =======  =======  =======  ===========  ===========
input stream     41.96    76.53    18.75    58.41    3.82 / 24.69   19.92 / 38.78
scan inputs      17.21    54.53    15.46    53.98    -18.42 / -3.67 -2.31 / 10.41
APB              14.88    45.95    13.13    45.40    -0.14 / 18.44  1.40 / 18.42
into a tile      56.22    124.58   57.86    126.71   36.30 / 86.24  39.63 / 95.39
out of a tile    21.20    91.18    31.25    88.76    0.52 / 55.69   4.59 / 68.05
top to SRAM      20.02    57.99    20.02    57.99    -3.36 / 18.67  -3.36 / 18.67
output ports     19.04    84.36    42.59    90.37    26.88 / 76.94  -5.57 / 49.21
internal         11.84    31.56    11.84    31.56    -13.86 / -20.08 -13.86 / -20.08
===============  =======  =======  =======  =======  ===========  ===========

The ports part the readings by up to 32 ps, and always in the same
direction within a session: inputs read kinder in the views, outputs
harsher. The reason is the reference register:

=============================  ====================================================  ==========  ==========  ========
session                        reference register (``at_mean_arrival clk``)          FF early/   SS early/   mean FF /
                                                                                     late (ps)   late (ps)   SS (ps)
=============================  ====================================================  ==========  ==========  ========
views, SDC read first          ``result_data[140]``                                  174.9/205.4 273.2/323.9 173.4 / 276.4
views, after the extraction    ``g_lane[1].u_fraction.product_carry[39]``            159.5/188.2 251.5/300.4 173.4 / 276.4
flat FF                        ``g_tile[6].u_tile/u_reducer.remainder[27]``          151.7/180.0             165.8
flat SS                        ``g_tile[7].u_tile/u_modulus.modulus[27]``                        255.1/300.4 277.7
=============================  ====================================================  ==========  ==========  ========

The repair after routing reads the SDC before its extraction, so it picks
``result_data[140]``, which the unannotated design puts nearest the mean.
On the routed wires that register's early clock at FF comes 23.2 ps after
flat timing's pick, and the views session counts the input ports' data from
it. Flat timing and the bound read the SDC after the extraction and pick a
register inside a tile. The views' mean covers the top's registers only
(the tiles are macros there), 7.6 ps after the flat mean at FF. Release
1.3's 20 ps of hold uncertainty on the registers behind the input ports
covered this difference with cells after routing.

The two routes T37 and T38 of release 1.3's trial record were trial builds
that are no longer kept, so which port endpoints moved between them, and
whether their reference register changed, was not measured.

Power of the top's own cells
----------------------------

From the sign-off's power report on the workload (typical corner), classes
summed over the report's instances. The parts add up to the report's own
``clock_power_mw``, ``sequential_power_mw`` and ``combinational_power_mw``
to within 0.1 nW.

=============  ========================  =====  ========  =========  =======  =====
part           class                     cells  internal  switching  leakage  total
                                                (mW)      (mW)       (mW)     (mW)
=============  ========================  =====  ========  =========  =======  =====
clock          trunk buffers             5      0.029     0.052      0.000    0.081
clock          taps                      6      0.036     0.045      0.000    0.080
clock          tile clock drivers        8      0.051     0.030      0.000    0.082
clock          clock gates               64     0.100     0.006      0.005    0.112
clock          spare clock gates         14     0.060     0.015      0.001    0.077
clock          gate root buffers         64     0.034     0.048      0.004    0.085
clock          leaf buffers              241    0.298     0.372      0.015    0.685
clock          inner buffers, balance    110    0.335     0.437      0.002    0.774
clock          ``apb_pclk`` buffers      12     0.002     0.001      0.000    0.004
sequential     scan flops                4,392  1.463     0.265      0.006    1.734
sequential     spare flops               56     0.070     0.000      0.000    0.070
combinational  hold cells                2,543  0.083     0.041      0.000    0.124
combinational  repair buffers            1,900  0.102     0.511      0.017    0.629
combinational  port buffers              274    0.011     0.014      0.000    0.025
combinational  spare logic and ties      330    0.000     0.000      0.000    0.000
combinational  rest of the logic         10,814 0.306     0.647      0.009    0.961
all                                             2.979     2.486      0.059    5.524
=============  ========================  =====  ========  =========  =======  =====

Wire and pin capacitance of the nets that each class drives, from the
typical extraction:

=====================  =====  =========  ========  ==========
nets driven by         nets   wire (fF)  pin (fF)  wire share
=====================  =====  =========  ========  ==========
clock, all buffers     510    1,860      3,692     34%
scan flops             4,392  9,514      7,626     56%
hold cells             2,543  718        1,935     27%
repair buffers         1,900  18,927     11,082    63%
rest of the logic      12,549 14,402     20,319    41%
SRAM outputs           592    4,688      396       92%
=====================  =====  =========  ========  ==========

The repair buffers drive the longest wires of the top: 1,018 of them were
added by the placement's repair of long wires, and 818 by setup repair.
Their switching (0.51 mW) is mostly wire, and the top's wire grew 19% over
release 1.2 with both lanes west of the keep-out. The clock's inner
buffers and balance cells draw as much as its leaf buffers. The flops'
internal power (1.46 mW) is set by their count and their size.
Switching on the nets that tile outputs and ports drive is in no figure of
the power report, since neither has a driving cell in the top.

Cells by stage
--------------

``make cell-report-r13`` on the stage databases (logic cells, taps and
fillers left out):

=================================  ======  ======================================
stage                              added   by class
=================================  ======  ======================================
global placement                   274     port buffers
placement resize                   1,028   long-wire repair
detailed placement                 336     spare cells
clock tree                         1,554   setup repair 610, hold 498, tree 385,
                                           balance 42, trunk 19
global route                       994     hold 930, slew repair 64
repair after routing               1,323   hold 1,115, setup repair 208
=================================  ======  ======================================

Fixes that follow
-----------------

Each fix below names the class that it answers and the figure that it
moved on release 1.4's layout (``release_1_4.rst``, ``top_layout_1_4.rst``).

=======================================  ====================  ===========================  ===========================
fix                                      class                 1.3                          1.4
=======================================  ====================  ===========================  ===========================
port delays from a figure for each       input stream, scan    views bound against flat     0.00 ps apart in every
clock and corner, the same in every      inputs, APB, output   bound at FF: +16.1, +16.1,   port class; slack agreement
session                                  ports                 +1.5 and -32.5 ps apart      at the top within 0.34 ps
hold repairs pad only the ends that      every class           2,543 hold cells,            1,015 hold cells,
miss, margins from measured gaps                               1,115 after routing          688 after routing
tile clock drivers beside the pins       the tiles' own paths  -0.01 ps at FF in            +5.25 ps in every tile
                                         behind g_tile[4]      ``g_tile[4]``, +0.21 ps in
                                         and g_tile[5]         ``g_tile[5]``
the same, and the hold cells above       power: tile clock     0.082 and 0.124 mW           0.052 and 0.050 mW
                                         drivers, hold cells
=======================================  ====================  ===========================  ===========================

The repair after routing keeps 2 ps on every end and 7 ps more across the
tiles' edges, where the views read hold up to 7 ps kinder than the flat
bound (4.2 and 6.9 ps into a tile, 6.4 and 7.0 ps out of one, at FF and SS,
measured on the first 1.4 layout); every other class reads alike in the
repair's session and the flat bound once the ports count from the figures.
The repair on the global routes keeps 7 ps, from the largest drop of an end
between global and detailed routes on that layout (6.1 ps).
