Crosstalk bound of the top by net class
=======================================

The top of release 1.2 misses the crosstalk bound by -95.97 ps of setup at
SS, in the fraction adder of ``g_lane[0]`` (``operand_frac[9]`` to
``product_sum[30]``), and by -7.89 ps of hold at FF (Crosstalk bound,
"What remains"). The bound doubles every coupling capacitance in the late
copy of the extraction and drops it in the early one. This record splits
that loss over classes of the top's nets: we keep the couplings of one class
at their extracted value (factor 1) in both copies, time the bound again,
and see how much of the loss comes back.

Every figure of release 1.2 is from the main build of release 1.2's ECOs
(``build/signoff/sru_eco`` and ``build/signoff/sru_tile_eco``), with the
tree at commit 6580f0a. The top ECO's ``6_final.def`` has sha256
``a931c29273b46e8be8a09a69286e5a1745ac3a490f3c974d63b07d924306424a``.
``make eco-check-crosstalk-top`` on that build gave the record's figures
again: -95.97 ps of setup and 3.15 ps of hold at SS, -7.89 ps of hold at FF,
and 35.64, 23.29 and 9.27 ps plain.

Method
------

Copies with chosen nets at factor 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/coupling_spef.py --keep NETS`` reads a file of net names, one a line,
and copies every coupling entry that has a listed net on either node at its
extracted value, in every ``*D_NET`` block. The extraction lists each
coupling in the blocks of both its nets, so an entry between a listed and an
unlisted net stays at 1 on both sides. A net is named as the timer names it
(``g_lane[0].u_fraction.x``, with no SPEF escapes). ``--only NETS`` is the
reverse: it scales only those entries and keeps all others at 1. The two
options split the entries the same way, so their coupling totals at factor 2
add up to three times the extracted one (for the 6 tap nets, 50.6877 and
25.4273 pF against 3 x 25.3717 pF).

Without either option the copy is unchanged. The x2 and x0 copies of
``SS.spef`` hash to ``5a0022a0…`` and ``31b23d7d…`` before and after the
change, the same as the check's own copies. A list that names a net which
the SPEF does not hold stops the script with exit 1, and a target left from
an earlier run is removed::

   coupling spef: .../bad_list.txt: 1 nets not in build/signoff/sru_eco/parasitics/SS.spef, first clk_trunk_nowhere

Net classes
~~~~~~~~~~~

``flow/net_classes.py`` reads the top's SPEF for the pins, drivers and
capacitances of each net and the routed DEF for its wire on each layer, and
writes one net list per class with a table of their totals. Clock nets are
traced from ``clk`` and ``apb_pclk`` through buffers, inverters and clock
gates (532 nets). They are sorted as follows, first match taken:

==================  ==============================================================
class               nets
==================  ==============================================================
trunk               ``clk``, the ``clk_trunk_*`` nets, and the other nets of the
                    ``clock_trunk`` rule (the delay buffers on the trunk and the
                    ``clk_ram`` branches to the SRAMs)
taps                the six ``clk_tap_*`` outputs
tiles               the nets from each ``clk_tile_N`` buffer through its delay
                    buffers to the tile's ``clk`` pin
gate roots          clock gate outputs, and the first net below each
leaves              nets that drive register or SRAM clock pins
other               the rest of the tree, ``apb_pclk``'s included
==================  ==============================================================

Data nets are sorted three ways: by the layer of their longest segment, by
routed length (under 20 um, 20 to 100 um, over 100 um) and by the drive of
their driver (x1 with the xp cells, x2, x3 to x5, x6 and up, a port, a tile
or SRAM output). The port class holds the clock nets from ``clk`` and
``apb_pclk`` to the reference pins of the SDC's port delays, and the nets of
the timed input ports through their buffers and delay cells. The reference
pin is the register clock pin nearest the mean clock arrival, so it moves
with the parasitics. In the bound it is ``u_input_buffer.word[17]`` at SS
and ``g_tile[4].u_tile/select_const[23]`` at FF (with
``u_control.u_apb.request_address[5]`` and ``apb_prdata[17]`` on
``apb_pclk``), and the class takes the paths to all four. Four more classes
come from the bound's reports: the data nets and the clock nets of its worst
20 setup paths at SS, and the same of its worst 20 hold paths at FF. The
tiles' own nets make the last class, timed with the tile's extraction read
plain under each of the eight copies.

How a class is timed
~~~~~~~~~~~~~~~~~~~~

Each class ran in the bound's own session (``flow/crosstalk.tcl``, func mode,
setup and hold at SS, hold at FF, and hold at FF in shift mode) on top copies
made with ``--keep``, with the tile's pair as in the bound. A wrapper around
the session wrote every endpoint with negative slack and the slack of the
bound's worst 20 setup endpoints at SS and worst 20 hold endpoints at FF.

The share of a class is the slack that it gives back on those 20
endpoints, summed, over their summed loss (plain slack less bound slack). A
coupling between two classes stays at 1 in the runs of both, and every class
counts its nets as victims and as aggressors, so shares overlap and don't
add up to 100%. The endpoints that a class fails alone come from the reverse
copies (``--only``), with everything else at 1, the tiles' own nets
included.

Failing endpoints are counted once each, the enables of clock gates
included. Counted so, the bound fails 18 setup endpoints at SS and 71 hold
endpoints at FF. "What remains" in the crosstalk record gives 16 and 75,
and the two counts were not reconciled.

Results
-------

The classes
~~~~~~~~~~~

Capacitances are each net's own, from the sign-off extraction, so a
coupling between two nets of a class counts twice.

============================  =====  ========  =======  ========
class                         nets   coupling  ground   wire
                                     (fF)      (fF)     (um)
============================  =====  ========  =======  ========
clock, trunk                  19     32.9      91.7     1009
clock, taps                   6      27.8      40.3     462
clock, tiles                  14     18.8      23.9     273
clock, gate roots             139    123.6     214.4    2385
clock, leaves                 246    253.9     511.0    5419
clock, other                  108    70.4      139.0    1617
clock, all                    532    527.5     1020.4   11165
port, all                     933    231.0     238.6    3171
port, reference paths         20     16.9      55.9     601
port, inputs                  913    214.0     182.7    2571
data, all                     21556  24844.2   16439.2  246854
data, layer M2                5847   2937.4    2143.4   30056
data, layer M3                9328   3090.7    2716.7   38941
data, layer M4                3444   6320.9    3650.9   56423
data, layer M5                1697   5673.6    3035.9   51537
data, layer M6                649    2887.2    2196.0   30126
data, layer M7                591    3934.4    2696.3   39771
data, under 20 um             18148  4862.0    4406.5   56033
data, 20 to 100 um            3033   14993.9   9285.1   145265
data, over 100 um             375    4988.2    2747.6   45556
data, x1 and xp drivers       14488  8138.7    6707.1   92375
data, x2 drivers              4331   6040.9    3716.0   57921
data, x3 to x5 drivers        1391   6146.9    3411.8   54633
data, x6 and larger           292    1203.7    967.3    12963
data, port drivers            173    56.0      49.7     767
data, tile and SRAM outputs   881    3258.0    1587.4   28195
worst 20 setup paths, data    187    416.3     226.5    \-
worst 20 setup paths, clock   49     100.7     168.0    \-
worst 20 hold paths, data     47     167.9     57.7     \-
worst 20 hold paths, clock    76     158.7     261.3    \-
tile's own nets (each copy)   12013  3135.1    3768.3   \-
============================  =====  ========  =======  ========

Setup at SS
~~~~~~~~~~~

"Worst path" is the slack of ``product_sum[30]``, the bound's worst
endpoint, which has 81.12 ps plain. "Alone" is the reverse copy. All
figures in ps.

============================  =======  =======  =====  ==========  ==============
class at factor 1             setup    failing  share  worst path  alone: failing
                                                                   (setup)
============================  =======  =======  =====  ==========  ==============
none (the bound)              -95.97   18       0%     -95.97      \-
clock, trunk                  -91.41   13       3%     -91.41      0 (35.64)
clock, taps                   -83.09   9        7%     -83.09      0 (35.64)
clock, tiles                  -95.96   17       1%     -95.96      0 (26.59)
clock, gate roots             -83.27   12       7%     -83.27      0 (35.64)
clock, leaves                 -91.68   12       4%     -91.69      0 (35.64)
clock, other                  -89.64   11       5%     -89.64      0 (35.64)
clock, all                    -58.85   1        26%    -58.85      0 (26.47)
port, all                     -95.96   13       3%     -95.96      0 (26.47)
port, reference paths         -95.96   15       2%     -95.96      0 (26.47)
port, inputs                  -95.96   16       1%     -95.96      0 (35.64)
data, all                     2.95     0        94%    76.99       13 (-91.07)
worst 20 setup paths, data    -1.68    1        45%    12.19       2 (-62.78)
worst 20 setup paths, clock   -60.23   1        24%    -60.23      \-
data, layer M2                -87.93   8        9%     -87.93      \-
data, layer M3                -63.66   6        17%    -63.66      \-
data, layer M4                -67.76   8        18%    -67.76      \-
data, layer M5                -29.47   8        15%    -29.47      \-
data, layer M6                -37.73   2        30%    -37.73      \-
data, layer M7                -52.39   2        32%    -52.39      \-
data, under 20 um             -23.50   5        24%    -23.50      \-
data, 20 to 100 um            2.95     0        76%    55.42       \-
data, over 100 um             -81.11   7        16%    -81.11      \-
data, x1 and xp drivers       -12.53   2        32%    -12.53      \-
data, x2 drivers              -64.35   5        37%    -64.35      \-
data, x3 to x5 drivers        -35.23   1        37%    -35.23      \-
data, x6 and larger           -30.66   3        25%    -30.66      \-
data, port drivers            -95.97   18       0%     -95.97      \-
data, tile and SRAM outputs   -95.57   15       0%     -95.57      \-
tile's own nets               -95.97   17       2%     -95.97      0 (2.95)
============================  =======  =======  =====  ==========  ==============

The setup loss is data. With every data coupling at 1 the top meets the
bound, and its worst path comes within 4 ps of plain. The 20 to 100 um
class alone also meets it, and the 187 data nets of the worst 20 paths take
setup to -1.68 ps, where the last failing path is the tile's own
(``g_tile[4]``, ``product_first`` to ``accumulator[58]``). The clock is
worth 37 ps on the worst path, spread over all its classes. No clock or port
class fails a setup endpoint alone.

The worst path's long nets are the adder's buffered wires, 53 to 74 um on
M6 and M7 behind drivers of x5 to x8, whose coupling is two to nearly four
times their capacitance to ground. From the bound's report and the extraction:

====================  ==============  ========  ========  ========  ======
net                   driver          wire      longest   coupling  ground
                                      (um)      segment   (fF)      (fF)
====================  ==============  ========  ========  ========  ======
``net1714``           INVx8           65.1      M6        11.21     3.99
``net1715``           INVx6           55.2      M6        10.01     2.79
``net2289``           BUFx5           74.1      M6        11.27     3.50
``net2393``           BUFx6f          64.9      M6        12.07     3.50
``net2296``           INVx6           53.1      M6        8.24      3.35
``_15648_``           INVx6           52.6      M7        5.73      2.67
``_17548_``           FAx1            20.8      M5        2.24      1.16
====================  ==============  ========  ========  ========  ======

These wires couple mostly to one another (all of ``net2393``'s coupling
goes to nets behind x6 and larger drivers, and 97% of ``net1714``'s to x3
and larger), so they are the tree's buses running side by side. The full
adders between them drive short nets from FAx1, whose slow outputs are
delayed much by little coupling. Along the worst path those nets carry
about 7 fF of coupling, yet the x1 class gives back 83 ps of the path and
the under 20 um class 72 ps. The long wires' entries count in both the x3 to x5 and the x6 and
larger class, so those two overlap (61 and 65 ps).

Hold at FF
~~~~~~~~~~

"Worst path" is the slack of ``result_data[23]``, the bound's worst hold
endpoint at FF, which has 46.96 ps plain. Shift mode gave the same worst
slack and the same count as func mode at FF in every run, so it is not
listed. All figures in ps.

============================  =======  =======  =====  ==========  =======  ==============
class at factor 1             hold FF  failing  share  worst path  hold SS  alone: failing
                                                                            (hold FF)
============================  =======  =======  =====  ==========  =======  ==============
none (the bound)              -7.89    71       0%     -7.89       3.15     \-
clock, trunk                  -6.16    28       18%    -0.76       3.32     0 (9.27)
clock, taps                   -4.13    46       14%    -3.76       3.15     0 (9.27)
clock, tiles                  -6.91    56       5%     -4.05       14.02    0 (3.68)
clock, gate roots             -4.37    50       13%    -4.37       3.15     0 (8.10)
clock, leaves                 -7.69    56       6%     -7.69       3.15     0 (4.90)
clock, other                  -5.97    51       8%     -5.97       3.15     0 (9.27)
clock, all                    5.25     0        56%    11.33       15.51    6 (-4.15)
port, all                     -6.15    19       13%    -2.32       7.45     0 (3.70)
port, reference paths         -6.15    19       11%    -2.32       7.45     0 (3.70)
port, inputs                  -7.89    55       2%     -7.89       3.15     0 (9.27)
data, all                     5.25     0        90%    40.85       15.50    16 (-4.54)
worst 20 hold paths, data     -4.09    46       40%    23.44       3.15     \-
worst 20 hold paths, clock    0.66     0        55%    11.30       7.46     \-
data, layer M2                -6.53    59       10%    -6.53       3.16     \-
data, layer M3                -6.10    38       13%    -6.10       3.15     \-
data, layer M4                -3.82    21       16%    28.19       3.51     \-
data, layer M5                -5.71    22       18%    -5.71       3.54     \-
data, layer M6                -2.88    10       15%    -2.88       7.84     \-
data, layer M7                -2.39    1        32%    -2.39       7.49     \-
data, under 20 um             -4.77    22       10%    -3.63       4.01     \-
data, 20 to 100 um            1.44     0        68%    31.08       9.65     \-
data, over 100 um             -4.28    10       37%    25.49       9.23     \-
data, x1 and xp drivers       -2.61    13       23%    1.89        4.20     \-
data, x2 drivers              -4.09    21       19%    -4.09       3.50     \-
data, x3 to x5 drivers        -0.98    2        41%    -0.98       11.91    \-
data, x6 and larger           -5.24    51       11%    -5.24       3.18     \-
data, port drivers            -7.89    71       0%     -7.89       3.15     \-
data, tile and SRAM outputs   -6.83    27       13%    23.84       6.50     \-
tile's own nets               -6.99    56       3%     -3.55       14.02    0 (5.25)
============================  =======  =======  =====  ==========  =======  ==============

Hold at FF is lost on both sides. Either all clock nets or
all data nets at 1 clear every endpoint, and so do the 20 to 100 um data
nets alone. Of the clock classes the trunk clears most endpoints, 43 of the
71, among them all 35 SRAM pins of the input buffer, whose clock comes
down the trunk's ``clk_ram`` branches. No single clock class fails an
endpoint alone, while the clock as a whole fails six of lane 0's scan inputs
(``sum[13]`` to ``product_sum[11]`` at -4.15 ps). The port class acts
through its reference paths. Their 20 nets are mostly the registers' own
clock (seven trunk nets, a tap, a tile's clock and six gate root nets), and
the port inputs give back 2%.

Release 1.0
-----------

Release 1.0's top was built with the router's noise cures on, which release
1.1 turned off. Commit 5239c03 was checked out and built in its own tree
with ``make gds-tile gds-top`` at four threads. Its Makefile fixes six
threads for the tile, and the router's result changes with the count, so
the tile may differ from the released one. The top's
placement needs the routed tile's views, which that Makefile writes only
after the tile's sign-off. The sign-off was not run, so the views were
written by the same target from the flow's own SPEF of the tile
(``make views-tile TILE_SIGNED=yes FINAL_TILE_SPEF=...``). No flow log of
that tree holds ``LPN-0372``, the note that the cures are off, and its
placement repair reported 114 long wires.

Both levels were extracted with ``flow/extract.tcl`` of the current tree, which
reads the same rules file (``rcx_patterns.rules``), sets the same cut
resistances and applies the same 0.1 fF coupling threshold as the
sign-off, as both ``*.extract.log`` files show. On release 1.2's ECOs the
flow's ``6_final_rcx.spef`` of either level equals the sign-off's
``SS.spef`` byte for byte below the date line. ``make crosstalk-top`` then
timed the bound with ``CROSSTALK_*_NETLIST`` set to the two ``6_final.v``
and ``CROSSTALK_*_SPEF_*`` set to these extractions. The top's DEF has
sha256 ``a38654bcaed02a2f…``, and the tile's ``d93d48e677f86ee2…``.

=====  ======  ======  ===============  ===============
mode   corner  check   bound (failing)  plain
=====  ======  ======  ===============  ===============
func   SS      setup   -55.69 (15)      27.27
func   SS      hold    14.74            23.96
func   FF      hold    -14.36 (25)      9.92
shift  SS      setup   462.69           570.01
shift  FF      hold    -14.36           9.92
=====  ======  ======  ===============  ===============

Its worst setup paths are the bridge's read select (``access_address[5]`` to
``response_rdata[16]``), lane 1's operand gate enable and the output ring's
SRAM data, and its hold misses at FF are ``result_data`` into
``u_output_buffer.collected``. The fraction adder of lane 0 is not among
them. Release 1.0 has no data net over 100 um (375 in release 1.2), and its
long wires sit behind larger drivers. The x1 class carries 2.5 pF of coupling
against 8.1 pF in release 1.2, and the x3 to x5 class 14.2 pF against 6.1 pF.
A few classes of release 1.0 were timed the same way:

===========================  ========  =======  =======  =======
class at factor 1            setup SS  failing  hold FF  failing
===========================  ========  =======  =======  =======
none (the bound)             -55.69    15       -14.36   25
clock, trunk                 -55.39    14       -14.25   23
clock, taps                  -52.72    14       -7.50    2
clock, all                   -29.11    4        3.39     0
data, all                    7.24      0        3.36     0
data, 20 to 100 um           -8.51     2        3.32     0
data, x3 to x5 drivers       7.24      0        3.32     0
tile's own nets              -55.69    15       -14.36   25
===========================  ========  =======  =======  =======

What the figures point to
-------------------------

* Data nets of 20 to 100 um, lane 0's fraction tree first. They carry 76% of
  the setup loss on the worst 20 paths and clear setup at SS with them at 1
  (2.95 ps). The tree's 187 data nets on those paths, at 1, give -1.68 ps,
  the rest being the tile's own path. On the worst path these are buses of
  53 to 74 um on M6 and M7 that couple to one another, so a wider spacing
  rule or shields between them, or a placement of the tree that shortens
  them, is the fix. Larger drivers would not help, since the wires are
  already behind x5 to x8 cells and FAx1 has no larger size.
* The router's noise cures, or the part of them that buffers long wires.
  Release 1.0, built with them, misses the bound by -55.69 ps of setup
  against -95.46 ps for release 1.1 without them, has no data net over
  100 um, and meets both checks with its x3 to x5 class at 1 (7.24 and
  3.32 ps). Its hold at FF is worse (-14.36 ps), so the cures alone don't
  fix hold.
* Clock spacing on the trunk and the taps for hold at FF (18% and 14% of the
  loss, 43 and 25 of the 71 failing endpoints cleared). The clock as a whole
  clears hold at FF (5.25 ps), but no single clock class fails anything
  alone, so a fix on one class will not meet the bound by itself. The
  router does not honour the trunk's wide rule as spacing (Crosstalk bound,
  "Repairs"), so this needs its own rule or shields. The 20 to 100 um data
  nets at 1 clear hold at FF as well (1.44 ps), so the bus fix above helps
  here too.
* The port class is worth 13% of the hold loss at FF and clears the one
  port endpoint that fails setup, ``out_ready`` into the counters' clock gate
  (-12.79 to 11.07 ps at SS). The clock nets to the reference pins do most of
  that. No scan input is among the worst 20 hold endpoints at FF, the worst
  port path there being ``out_ready`` into the output FIFO's ``out_valid``
  (-4.58 ps).

What was run and what was not
-----------------------------

Every class ran forward at func SS (setup and hold), func FF and shift FF.
The reverse copies ran for the six clock classes, all clock, the three port
classes, all data, the worst setup paths' data and the tiles' own nets.
Layer, length and drive classes were not run in reverse, and the worst
hold paths' classes and the other data classes have no "alone" figure.
Setup in shift mode was timed only for the bound (313.47 ps) and plain
(497.23 ps). The sign-off was not run on either tree. On release 1.0 only
the bound, plain and the seven classes above were timed, in func mode and
without shares. The session wrapper, the run driver, the copies' logs and
every report are kept with the runs under ``/var/cache/bohol-sru/diag``,
outside the tree.
