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
the same slack), but we keep the copy a consistent SPEF for other readers.
With both factors at 1 every slack of the check equals the plain one.

How the timer splits the two files
----------------------------------

We timed two paths of the tile (func, SS) in the check's own session with
three pairs of files, and reported each with ``report_checks -from -to``:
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

The split takes each side exactly from the file we meant. Clock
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
commit ad7fedd, whose layouts the release run rebuilt.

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
with ``-max`` and ``-min`` gave the tile the same -26.57 and -21.03 ps; we
keep the copies so that any timer reads the bound.
