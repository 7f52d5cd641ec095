Crosstalk bound
===============

The sign-off times every coupling capacitance as a capacitance to ground
and analyses no crosstalk, and release 1.1 is built with the router's noise
repair off. ``make crosstalk`` bounds what crosstalk can do to delay. Each
level is timed on two copies of its sign-off extraction. In the late copy
every coupling capacitance is doubled, as if every neighbour switched
against the victim, and in the early copy every one is zero, as if every
neighbour switched with it. Ground capacitances and resistances stay as
extracted. The session reads the late copy with ``read_spef -max`` and the
early one with ``read_spef -min``, so that setup takes the launch clock and
the data from the late copy and the capture clock from the early one, and
hold the reverse. Each level runs in both modes, with setup and hold at SS
and hold at FF, one session each, and the target fails on any negative
slack. The top is timed flat, with the tile's pair read under each of its
eight copies.

The copies
----------

``flow/coupling_spef.py`` writes them. It reads the SPEF one net at a time,
scales every ``*CAP`` entry that has two nodes, sets the net's ``*D_NET``
total to the new sum and copies the rest. A line it can't parse, a file that
ends inside a net, a missing file or a file without a single coupling entry
stops it with exit 1, and it then leaves no output file behind.

At factor 0 each entry is written as 0 rather than dropped. The timer read
both forms alike (identical reports on the tile at SS), the copy keeps every
node of its source, and the extraction already holds couplings of 0. The
timer ignores the ``*D_NET`` total (a doubled copy with the old totals gave
the same slack), but the copy is kept a consistent SPEF for other readers.
With both factors at 1 every slack of the check equals the plain one.

How the timer splits the two files
----------------------------------

Two paths of the tile (func, SS) were timed in the check's own session with
three pairs of files, and each was reported with ``report_checks -from -to``:
setup from ``u_modulus.barrett[24]`` to ``u_reducer.estimate_high[27]``, and
hold from ``u_modulus.barrett[25]`` to ``u_modulus.barrett[26]``. Times are
the clock arrivals at the two registers and the data arrival, in ps.

=====  =============  ============  ============  =============  ======  ======
check  late, early    launch clock  data arrival  capture clock  CRPR    slack
=====  =============  ============  ============  =============  ======  ======
setup  x2, x2         231.53        1116.96       1193.12        0       14.14
\      x0, x0         190.10        1039.91       1155.73        0       53.37
\      x2, x0         231.53        1116.96       1155.73        0       -23.92
hold   x2, x2         197.80        240.44        231.51         -33.34  23.82
\      x0, x0         159.77        201.38        190.10         -29.99  22.73
\      x2, x0         159.77        201.38        231.51         -71.23  22.62
=====  =============  ============  ============  =============  ======  ======

The split takes each side exactly from the file intended. Clock
reconvergence pessimism removal then gives back the whole late and early
difference up to the last cell that both clocks pass (71.23 ps on the hold
path, which shares a leaf driver). At the clock port itself nothing is given
back, also with one file, as the setup path above shows, whose clocks part
at the port.

Release 1.1
-----------

``make crosstalk`` on the release 1.1 sign-off netlists and SPEFs. "Plain"
is the same session on the sign-off SPEF as it is, and "sign-off" the
figure of the sign-off report. The top's sign-off times the top with the
tile's Liberty views, and our sessions time it flat, so the two differ at
the top. All figures in ps.

=====  =====  ======  ======  ========  =======  ========
level  mode   check   corner  bound     plain    sign-off
=====  =====  ======  ======  ========  =======  ========
tile   func   setup   SS      -26.57    33.32    33.38
tile   func   hold    SS      -21.03    23.28    23.27
tile   func   hold    FF      -7.07     9.27     9.27
tile   shift  setup   SS      4718.73   4762.53  4762.51
tile   shift  hold    SS      -21.03    23.28    23.27
tile   shift  hold    FF      -7.07     9.27     9.27
top    func   setup   SS      -95.46    31.98    32.11
top    func   hold    SS      -14.66    23.28    29.25
top    func   hold    FF      -20.34    8.32     11.24
top    shift  setup   SS      321.75    501.99   501.79
top    shift  hold    SS      -14.66    23.28    29.25
top    shift  hold    FF      -20.34    8.32     11.24
=====  =====  ======  ======  ========  =======  ========

Release 1.1 does not meet the bound at either level, so the target fails.
The worst setup in shift mode is the ``clk`` to ``apb_pclk`` crossing
(``response_error`` to ``apb_pslverr``, bounded at 1000 ps), the same path
in both modes.

Where the bound is lost
-----------------------

At the tile, the worst paths have clocks that part at the ``clk`` port. The
tile's SDC drives that port through a BUFx2, whose wire the late copy
doubles and the early copy empties, and the port gets no pessimism removal.
From the report of ``product_first`` to ``lanes[1].u_lane.accumulator[58]``::

   12.77  103.30   41.66   41.66 ^ clk (in)          (launch, late)
    6.40   54.00   19.91 1019.91 ^ clk (in)          (capture, early)
                   0.00 1127.21   clock reconvergence pessimism
                        -26.57   slack (VIOLATED)

The port alone costs 21.75 ps of that path and of the worst hold path
(``lanes[0].u_lane.factor[5]`` to ``sum_done``, SI pin). In the top, where
the top's tree drives the tile's ``clk``, the same hold path reads -10.73 ps
in ``g_tile[4]``.

At the top, the worst setup path runs through the fraction adder of
``g_lane[0]``, from ``operand_frac[11]`` to ``product_sum[30]``. Plain, it
has 72.97 ps. Its data grows by 132 ps in the bound, mostly on long wires
behind small drivers (``rebuffer1726``, an INVx2 that drives 24 fF in the
bound, from 51.5 to 76.8 ps). The launch clock is 19.3 ps later, and the
capture clock 32.8 ps earlier, of which removal gives back 20.0 ps. The
worst hold paths are
``scan_in`` ports into the fraction lanes' SI pins. Their input delay counts
from a register's clock, with no clock cell shared with the capture
register, so the capture clock's whole late shift counts. From
``scan_in[3]`` to ``product_sum[12]`` at FF the capture clock moves from
209.42 to 232.58 ps, and the slack from 22.22 to -20.34 ps.

Release 1.2
-----------

``make eco-check-crosstalk`` runs the same check on the sign-off netlists
and SPEFs of both ECOs (``build/checks/eco/crosstalk``), from the build of
commit ad7fedd, before the crosstalk steps. The first clean run of release
1.2 (commit a78f358) rebuilt those layouts and gave the same figures.

=====  =====  ======  ======  ========  =======  ===========
level  mode   check   corner  bound     plain    bound, 1.1
=====  =====  ======  ======  ========  =======  ===========
tile   func   setup   SS      -26.59    33.34    -26.57
tile   func   hold    SS      -21.06    23.28    -21.03
tile   func   hold    FF      -7.08     9.27     -7.07
tile   shift  setup   SS      4712.31   4762.85  4718.73
top    func   setup   SS      -161.30   24.69    -95.46
top    func   hold    SS      -10.76    23.28    -14.66
top    func   hold    FF      -31.72    8.74     -20.34
top    shift  setup   SS      318.05    499.49   321.75
=====  =====  ======  ======  ========  =======  ===========

The tile's spare cells leave its bound as it was, since its worst paths
still part at the clock port. At the top the bound fell by 66 ps on setup
and 11 ps on hold at FF. The worst setup path is still the fraction adder of
lane 0 (``operand_frac[11]`` to ``product_sum[30]``), whose plain slack fell
from 72.97 to 40.9 ps in the flow's timing. The counters and their select
stand next to lane 0, the nearest free room to the control, and the router
moved 1,203 nets round them. Two nets of that adder grew: the last one,
from ``rebuffer2316`` (INVx3) to ``_28141_`` (FAx1), carries 20.95 fF in
the late copy, and the adder's output reaches the register with a slew of
221 ps. The counters' own select paths come next, from
``access_address[2]`` to ``response_rdata[15]`` at -150.79 ps, on the long
wires of the select and the word decode, which the repair after routing
buffered for the plain parasitics only. The worst hold paths at FF are again
the ``scan_in`` ports into the lane 0 flops, down to -31.72 ps from
``scan_in[3]``.

The ECO does not meet the bound, so ``signoff/pending`` lists it under
``crosstalk`` and ``make signoff`` reports it as open.

Repairs
-------

Two ECO steps repair the bound on routed databases, ``eco/crosstalk_tile.tcl``
on the tile and ``eco/crosstalk_top.tcl`` on the top. In release 1.2 they run
as ``make eco-tile-crosstalk``, between the tile's ECO route and its finish,
and ``make eco-top-crosstalk``, between the top's repair and its finish. Each
reads a routed database and writes another, takes the base's fill out and
puts it back (``eco/fill.tcl``), routes again only what it changed, and stops
on an unrouted net, a route marker, an illegal placement or an antenna
violation. No cell of the start database moves. Both ran on release 1.1's
databases and on release 1.2's ECO databases (the tile with its spares, DEF
sha256 ``c1468dd4…``, and the top with the output counters, ``277eaa50…``).
The results were extracted with ``flow/extract.tcl`` as the sign-off does, one
extraction for SS and FF as there, and timed with ``make crosstalk-tile`` and
``make crosstalk-top``, with the ``CROSSTALK_*`` variables pointed at the new
netlists and SPEFs.

Where the bound is lost
~~~~~~~~~~~~~~~~~~~~~~~

The nets that carry the loss were found by timing copies in which the couplings
of chosen nets stay at their extracted value in both copies (factor 1), while
every other coupling is doubled late and removed early as in the bound. On
the tile of release 1.1, in ps:

===================================  ========  =======  =======
couplings kept at factor 1           setup SS  hold SS  hold FF
===================================  ========  =======  =======
none (the bound)                     -26.57    -21.03   -7.07
the ``clk`` port's net               3.57      9.10     4.19
all 64 clock nets                    15.69     23.00    8.98
all nets but the 64 clock nets       -6.29     -18.88   -6.55
===================================  ========  =======  =======

The port's net alone holds the tile's miss. It runs 59.6 um from the pin on
the north edge to the four root buffers, 18 and 58 um up the tile, 52.4 um of
it on M5 under the tree's double-spacing rule ``CTS_NDR_0``, with 4.41 fF to
ground and 2.81 fF of coupling. The tree parts at the port, so pessimism
removal gives none of it back. With only that coupling scaled by 0.5 the
bound still read -10.16 ps of setup, and with 0.25 it read -1.08 ps, so the
coupling had to fall below a fifth.

On the top of release 1.1, timed flat, in ps:

=============================================================  ========  =======
couplings kept at factor 1                                     setup SS  hold FF
=============================================================  ========  =======
none (the bound)                                               -95.46    -20.34
all 517 clock nets of the top                                  -62.98    -8.77
the 20 trunk, tap and tile nets, tile repaired                 -79.96    -6.94
262 upper clock nets and the 253 data nets of the 20 failing   met       -6.55
setup paths, tile repaired
=============================================================  ========  =======

The top's setup miss is mostly data. On the worst path the data arrives
132 ps later in the bound, on long wires behind small drivers, and the
clocks cost another 32 ps. At FF the scan inputs miss hold through their
reference pin as before, and the rest of the top's clock coupling sits on
the trunk and the taps.

The tile
~~~~~~~~

The step gives the ``clk`` port's net a rule of 12 times the layer's spacing
(``CROSSTALK_PORT``), keeps its wire, and routes again every other net with a
segment on the same layer within that spacing. The router then leads these
neighbours out of the rule's reach. On release 1.2 that took 122 neighbours,
and the port's net now has 0.08 fF of coupling and 5.89 fF to ground, at
59.4 um and 1,562 ohm (1,518 before). The port's share of a path is down
from 21.75 ps to 5.4 ps::

   8.78   72.62   29.26   29.26 ^ clk (in)        (launch, late)
   7.87   65.65   23.87 1023.87 ^ clk (in)        (capture, early)

Three ways were tried, on release 1.1:

=====================================================  ========  =======  =======  ======
repair                                                 setup SS  hold SS  hold FF  plain
                                                                                   setup
=====================================================  ========  =======  =======  ======
port's net routed again under 4x spacing               -18.61    -13.05   -5.31    \-
the same under 8x, 12x and 16x spacing                 -5.58,    0.17,    -1.60,   32.20,
                                                       0.91,     6.69,    2.77,    32.99,
                                                       -1.82     3.59     0.82     32.75
port's net and the 15 upper tree nets routed again     -87.81    -83.20   -86.10   -57.08
(12x and 8x spacing)
port's net kept under 12x spacing, neighbours routed   2.02      11.85    3.49     34.71
again (kept)
=====================================================  ========  =======  =======  ======

Routed anew, the port's net left M5 for M3 in part and came out up to 22%
longer and 90% more resistive, so its result went with the route. Routed
anew, the lane gate's net ``_01149_`` grew from 158 to 180 um and one leaf
buffer behind it took 167 ps. Respacing the tree's upper nets or the two
long gate nets in place as well, with 300 to 700 neighbours routed again,
gave hold more (up to 15.8 ps at SS and 6.2 ps at FF) but took setup to
between -1.19 and -12.07 ps.

The top
~~~~~~~

The step first resizes drivers in place on the paths that the bound fails.
It extracts its input database, reads the extraction late with every
coupling doubled and early with none (``read_spef -coupling_reduction_factor``),
and then, round by round, takes the worst failing endpoint and tries every
data cell of its path in each drive and Vt of its own family, where the
larger cell fits into the free sites to its right once the fill is out. It
keeps the one change that gains that endpoint most, provided it does not
lower the worst setup slack and leaves the worst hold slack at or above the
lower of zero and its value before. Registers, clock cells and the tiles
stay as they are, and SLVT stays under the specification's quarter. Cells
that only change Vt keep their wires, since the twins have the same pins.
Then the scan inputs get delay cells in front of their load, as many as
``eco/crosstalk_hold.txt`` lists, because their input delay counts from a
register whose clock shares no cell with the capture register. The counts
come from the flat bound at FF, since the mean clock arrival that the port
delays count from includes the tiles' registers.

On release 1.2 the step resized 123 cells, 74 of them to another Vt alone
(such as ``_26370_`` from FAx1 in LVT to SLVT) and 49 to another drive (such
as ``rebuffer1726`` from INVx2 to INVx4). It added 17 delay cells, two on each
``scan_in`` and one on ``in_valid``, and routed 137 nets again. Every change is named in the step's repair list.
``out_ready`` gets no delay in 1.2, because its path into the output
counters' clock gate already misses setup at SS in the bound (-29.0 ps).

Three ways were tried, on release 1.1 with the repaired tile:

==========================================================  ========  =======  =======  ======
repair                                                      setup SS  hold SS  hold FF  plain
                                                                                        setup
==========================================================  ========  =======  =======  ======
clock nets kept under a wider rule, neighbours routed
again: 258 upper nets, 8x                                   -335.05   3.11     -35.21   -20.45
131 nets from the port to the gates, 4x                     -179.01   2.32     -25.54   24.65
46 trunk nets (``clock_trunk``), 4x                         -150.29   -0.71    -24.35   29.34
the gate's root net ``clknet_0__05324_`` alone, 12x         -110.05   2.92     -43.17   1.94
drivers resized in place                                    -41.84    3.15     -27.62   38.01
drivers resized and delay on the scan inputs (kept)         -41.85    3.15     -11.11   38.01
==========================================================  ========  =======  =======  ======

Respacing failed at the top. The router writes the wires of a wide rule,
as the trunk's ``clock_trunk`` is, as taper without the rule's spacing
(DRT-9973), and the east channel tap's coupling fell only from 13.0 fF to
between 9.0 and 12.4 fF. Elsewhere the neighbours are the fraction lanes' own
wires, which came back longer and closer to each other, and the router moved
the respaced nets too (the operand gate's root net from 162 to 190 um).
Respacing the failing paths' gate nets after the resizing, with neighbours
that have little setup slack left in place, gave -65.8 ps of setup and
-37.8 ps of hold at FF. A first set of delay cells in RVT took
``scan_in[3]`` to -5.1 ps of setup at SS, so the list uses SLVT cells, which
cost the least setup at SS for their delay at FF.

Results
~~~~~~~

Bound against plain, in ps, the top timed flat with the tile named.

=======  ===========================  ==================  ==================  ==================  ===========
release  layout                       setup SS            hold SS             hold FF             shift setup
                                      (plain)             (plain)             (plain)             SS
=======  ===========================  ==================  ==================  ==================  ===========
1.1      tile                         -26.57 (33.32)      -21.03 (23.28)      -7.07 (9.27)        4718.73
1.1      tile, repaired               2.02 (34.71)        11.85 (23.29)       3.49 (9.27)         4741.94
1.2      tile                         -26.59 (33.34)      -21.06 (23.28)      -7.08 (9.27)        4712.31
1.2      tile, repaired               2.95 (35.02)        11.27 (23.29)       2.58 (9.27)         4740.51
1.1      top and tile                 -95.46 (31.98)      -14.66 (23.28)      -20.34 (8.32)       321.75
1.1      top and tile, repaired       -41.85 (38.01)      3.15 (23.29)        -11.11 (9.27)       322.16
1.2      top and tile                 -161.30 (24.69)     -10.76 (23.28)      -31.72 (8.74)       318.05
1.2      top, tile repaired           -161.30 (24.69)     -3.61 (23.29)       -29.86 (7.72)       318.05
1.2      top and tile, repaired       -100.04 (35.64)     3.21 (23.29)        -8.25 (9.27)        315.04
=======  ===========================  ==================  ==================  ==================  ===========

The tile meets the bound at both corners in both modes, on 1.1 and 1.2, and
its plain slack went up. The top does not. No plain slack went down. The
flow's own report of the top's ECO reads 51.9 ps of setup at SS after the
step (24.7 before) and the same hold, 29.2 ps at SS and 11.2 ps at FF, and
that of the tile's ECO is unchanged (35.0 ps, 23.3 and 9.3 ps). Slew,
capacitance and fanout stay within their limits at SS and FF. SLVT is 8.4%
of the top's cells and 13.4% of the tile's. The release 1.1 row of the
repaired top used the list of 1.2, so ``out_ready`` (-11.11 ps) is its worst
hold there.

In the release run (commit b4710c6, ``make eco-check-crosstalk``; the build
of ab4152c gave the same figures), with both steps in the ECOs' chains, the
tile gave +2.95, +11.27 and +2.58 ps and the top -95.97 ps of setup, +3.15
ps of hold at SS and -7.89 ps at FF, with 120 start cells resized, 17 delay
cells added and plain setup at +35.64 ps.

What remains
~~~~~~~~~~~~

On release 1.2 the repaired top misses setup at 16 endpoints, 11 of them in
``g_lane[0]``'s fraction adder. The worst runs from ``operand_frac[9]`` to
``product_sum[30]``. Its launch clock passes the east rise tap and the
operand gate, whose root net ``clknet_0__05324_`` drives 50.5 fF in the late
copy, and its capture clock the east channel tap, with pessimism removal
only up to ``clk_trunk_east_top``. Its last adder drives ``_17548_``, whose
coupling the counters' ECO raised from 1.39 to 2.62 fF (2.19 fF after the
step)::

  19.71   40.74   17.56 1170.33 v rebuffer2316/Y (INVx6_ASAP7_75t_SL)
   6.11  197.87  142.83 1313.16 ^ _28141_/SN (FAx1_ASAP7_75t_SL)

FAx1 has no larger size, the clock cells are frozen, and the respacing above
did harm. The same resizing gave -93.0, -100.0 and -115.6 ps on three routes
of the changed nets, so this path moves by some 20 ps with every route of its
neighbourhood. ``out_ready`` into the counters' clock gate misses by
22.0 ps and the bridge's response gate by 8.7 ps.

Hold at FF misses at 75 endpoints, by at most 8.25 ps. They are the
``result_data`` registers behind the tiles' outputs (12), the fraction lanes'
scan inputs from the tiles, the counters and ``result_data`` (12), the input
buffer's SRAM pins (35), ``g_tile[4]``'s own paths in flat timing (11), and
five in the output buffer and the constant table. The copies above put their
cause on the trunk and its taps. With those 20 nets at factor 1, hold at FF
on release 1.1 missed only at the scan inputs and by 1.37 ps at the input
buffer. The router can't respace them, so these misses and the top's setup
stay open with these figures.

Bad inputs
~~~~~~~~~~

Each step stopped with exit 1 on a bad input. The tile's with
``ECO_CLOCK_PORT=clock_in``::

   Error: crosstalk_tile.tcl, 14 crosstalk tile: no net on port clock_in

the top's with a hold list that names ``scan_in[9]``::

   Error: crosstalk_top.tcl, 253 crosstalk top: no port scan_in[9]

and the route check that both share (``eco_route_check`` in
``eco/wires.tcl``), called once with a router report that holds one marker
and once with a net whose wire had been taken off::

   1 route violations left, see .../fake_drc.rpt
   not routed: clk

With 200 times the spacing on the tile's port net, the router was still at
17,662 violations after half an hour and was stopped.

Cost
~~~~

On four threads, with the machine shared (load average 8 to 22):

=======================================  ==========================================
run                                      seconds
=======================================  ==========================================
tile step (``make eco-tile-crosstalk``)  4 to 5
top step on 1.1 (52 rounds of sizing)    42 to 58
top step on 1.2 (131 rounds)             180 to 210, of which detailed route 63
(``make eco-top-crosstalk``)
extraction of the top                    21
``make crosstalk-tile``                  34
``make crosstalk-top``                   109 to 198
=======================================  ==========================================

The steps' settings, beside ``ECO_IN_DB``, ``ECO_OUT_DB``, ``ECO_FILL_LIST``,
``ECO_FILL_CELLS``, ``ECO_DRC_REPORT``, ``ECO_REPAIR_LIST``,
``ECO_ROUTING_LAYERS``, ``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``, as in
``eco/route.tcl``:

=====  ======================  ==================================================
step   variable                value in these runs
=====  ======================  ==================================================
tile   ``ECO_CLOCK_PORT``      ``clk``
tile   ``ECO_CLOCK_SPACING``   ``*12``
top    ``ECO_LIBS``            SS cell libraries, SRAMs, the tile's SS view
top    ``ECO_LEFS``            the top's LEFs with the tile's, for the extraction
top    ``ECO_SDC``             ``constraints/sru/func.sdc``
top    ``ECO_SIZING_ROUNDS``   300 (the runs ended after 52 and 131)
top    ``ECO_HOLD_DELAYS``     ``eco/crosstalk_hold.txt``
=====  ======================  ==================================================

When these runs were made, no sign-off had yet run on the repaired
databases. Release 1.2's clean run (commit b4710c6) then signed both off
with the steps in their chains: ``sru_tile_eco`` and ``sru_eco`` gave
SIGNOFF PASS with ``--release`` (``release_1_2.rst``).

Bad inputs
----------

``make crosstalk-tile CROSSTALK_LATE=40 CROSSTALK_DIR=$PWD/build/checks/crosstalk_late40``
failed with exit 2::

   FAIL setup misses by -3734.70 ps
   crosstalk tile func SS: setup -3734.70 ps (plain 33.32), hold -795.36 ps (plain 23.28), 0.9 s

and with ``CROSSTALK_LATE=1 CROSSTALK_EARLY=1`` the same target passed, each
slack equal to the plain one. The copy script stopped with exit 1 on each
of these copies of the tile's SPEF, kept in ``build/checks/crosstalk_bad``:

==========================================  =============================================================
input                                       message
==========================================  =============================================================
no such file                                ``[Errno 2] No such file or directory``
ground entry with a fourth field            ``...:32080: not an entry of 2 nodes: 5 *3:18 0.000126996 0.5``
every coupling entry removed                ``no coupling capacitances among 11993 nets``
first 40,000 lines                          ``...:39977: the file ends inside this net``
``*D_NET`` of the first net as ``*R_NET``   ``...:32071: unknown keyword *R_NET``
==========================================  =============================================================

With the second of these as ``CROSSTALK_TILE_SPEF_SS``, ``make
crosstalk-tile`` failed with ``crosstalk tile func SS: no result``.

Cost
----

On four threads, with the machine shared (load average about 8):

=====  =====  ======  =================  =================
level  mode   corner  bound session (s)  plain session (s)
=====  =====  ======  =================  =================
tile   func   SS      1.2                0.9
tile   func   FF      0.9                0.8
tile   shift  SS      0.9                0.8
tile   shift  FF      1.0                1.0
top    func   SS      5.7                6.0
top    func   FF      6.1                5.9
top    shift  SS      5.4                5.6
top    shift  FF      4.5                5.5
=====  =====  ======  =================  =================

A copy of the tile's SPEF takes 1.6 s and one of the top's 3.3 s. The whole
``make crosstalk`` took 89 s (tile 16 s, top 70 s), a little under a third
of it for the copies.

What the bound leaves out
-------------------------

- Glitch noise. A quiet victim pulled by its neighbours, such as a reset, a
  clock gate's enable or a scan enable, is not looked at.
- Timing windows. Every neighbour is taken to switch at the worst moment for
  every victim, clock nets included, though most data nets switch long
  after the clock edges that their wires pass.
- Miller factors outside 0 to 2. A neighbour that switches faster than its
  victim can act as more than twice its coupling, and then the copies bound
  nothing.
- Couplings between the top's wires and the tiles' own wires. The top's
  extraction sees a tile only as its abstract, so neither SPEF holds them.
- Setup at FF and the TT corner, which the check does not run.

Pessimism removal also gives back coupling on the clock path that launch and
capture share, though for setup the two edges are a cycle apart and may see
different neighbours. The timer's own ``read_spef -coupling_reduction_factor``
with ``-max`` and ``-min`` gave the tile the same -26.57 and -21.03 ps; the
copies are kept so that any timer reads the bound.
