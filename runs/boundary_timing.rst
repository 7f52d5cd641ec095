Tile views against flat timing
==============================

The top is signed off through the tile's Liberty views, and the same views
go to integration, so they must time the paths across the tile's edge as
the flat netlist does. ``make boundary-timing`` checks that in the
functional mode at SS and at FF, in one session per corner. The session
first times the top's final netlist and SPEF with the tile's view of that
corner, as the sign-off does. It then links each tile's own netlist and
sign-off SPEF in place of the view and times the same paths flat. A path
into a tile is matched by its start and tile pin, and ends flat at the tile
register behind the pin. A path out of a tile is matched by its tile pin
and end, and starts flat at the tile register behind the pin. The check compares
the ten worst paths into the tiles' inputs and the ten worst out of their
outputs, for hold and for setup. The check fails where hold at either
corner or setup at SS differs by more than 5 ps. Setup at FF is reported
but not judged.

The figures up to "On the release layout" come from the routed databases
signed off at commit c998cca. Both corners take about 20 s on one thread.

Results with the current views
------------------------------

The first run failed at SS::

    FAIL hold out of a tile: 1 of 10 paths differ by more than 5.0 ps, up to -5.01 ps
    FAIL setup out of a tile: 6 of 10 paths differ by more than 5.0 ps, up to +6.97 ps
    boundary timing func FF: hold into +0.67 out of -2.08, setup into -1.34 out of +3.18 ps flat against the view, largest judged -2.08 ps, passes

Paths into a tile agreed within 3 ps. Paths out of a tile did not, and the
error went both ways at once. Flat hold was up to 5.0 ps worse than the
view at SS, and flat setup up to 7.0 ps better, so the view's
clock-to-output arcs were too slow for both checks. At FF the same error
was 2.1 ps on hold and 3.2 ps on setup.

Cause
-----

The views are written from the router's own SPEF of the tile
(``6_final.spef``), while the tile's sign-off and flat timing use the
sign-off's extraction. The sign-off's extraction gives the tile 10% less
wire capacitance (7.04 pF against 7.83 pF in total, 13% less on the clock
nets) and 2% more resistance. The tile's outputs are therefore faster flat
than through the view. At SS the output arcs of ``res_data[3]`` are 2.0 to
2.3 ps slower in the view. On the worst hold path at SS the data arrives
3.1 ps later through the view than flat::

    view  311.40  436.23 v g_tile[3].u_tile/res_data[3] (sru_tile)
    view    0.10  436.32 v result_data[87]$_DFF_P_/D (SDFHx4_ASAP7_75t_R)
    flat   23.04  432.93 v g_tile[3].u_tile/output219/Y (BUFx2_ASAP7_75t_L)
    flat    0.29  433.22 v result_data[87]$_DFF_P_/D (SDFHx4_ASAP7_75t_R)

Timed flat with the router's SPEF in the tile, that path has 92.46 ps of
hold slack, within 0.5 ps of the view's 92.91 ps. The other usual
suspects were checked. The clock latency that the view states for the tile
(``max_clock_tree_path`` on ``clk``) moves by less than 0.7 ps between
the two extractions, so latency is not the cause. The views' SDC already
has no driving cell. Each corner is written in a session of its own.
The sign-off's SS, TT and FF SPEF files of the tile are identical, so the
error comes from the extraction and not from the corner.

Fix
---

The views are now written from the sign-off's SPEF of the tile, so they
come after the tile's sign-off, which does not read them. In the views
target, ``VIEWS_SPEF`` is the sign-off's ``parasitics/CORNER.spef``, the
SPEF copied for hand-off is the sign-off's, and the target stops where the
tile's sign-off report does not name the same layout.
``flow/sru_tile/views.tcl`` itself is unchanged. ``make signoff`` now runs
the tile's sign-off, then its views, then the top.

Such views were written outside the flow, with ``views.tcl`` and the sign-off's
SPEF, and the check was run against them. Views written the same way from the
router's SPEF came out identical to the current ones, so the comparison
changes nothing but the parasitics.

Before and after
----------------

Slack is in ps. The difference is flat slack minus view slack, the largest
of the ten paths on each row.

======  =====  =======  ==========  ==========  ===============  ================
corner  check  side     view worst  flat worst  difference now   difference after
======  =====  =======  ==========  ==========  ===============  ================
SS      hold   into     +98.14      +98.61      +1.39            +1.00
SS      hold   out of   +92.91      +89.85      -5.01            -0.78
SS      setup  into     +381.01     +378.48     -2.99            -1.07
SS      setup  out of   +264.14     +267.71     +6.97            +1.61
FF      hold   into     +32.30      +32.51      +0.67            +1.03
FF      hold   out of   +9.52       +7.76       -2.08            -0.47
FF      setup  into     +663.23     +661.98     -1.34            -0.88
FF      setup  out of   +631.71     +633.46     +3.18            +1.23
======  =====  =======  ==========  ==========  ===============  ================

With the new views both corners pass, and every difference is under 1.7 ps.
The worst hold out of a tile then reads +8.21 ps at FF through the view,
against +7.76 ps flat.

Worst hold paths across a tile's edge
-------------------------------------

At FF the ten worst are all outputs of tile 3 and tile 2 into the output
registers. The worst path into a tile has +32.3 ps.

=========================================  =============================  ======  ======  =====  =====
path                                       class                          view    flat    diff   after
=========================================  =============================  ======  ======  =====  =====
g_tile[3] res_data[18] > result_data[102]  tile output register to top D  +9.52   +7.76   -1.76  -0.45
g_tile[3] res_data[27] > result_data[111]  tile output register to top D  +10.05  +8.69   -1.36  -0.46
g_tile[3] res_data[25] > result_data[109]  tile output register to top D  +10.61  +8.53   -2.08  -0.46
g_tile[3] res_data[13] > result_data[97]   tile output register to top D  +10.61  +8.83   -1.78  -0.47
g_tile[3] scan_out[6] > result_data[59]    tile scan chain end to top SI  +11.00  +10.06  -0.94  -0.44
g_tile[3] res_data[3] > result_data[87]    tile output register to top D  +11.38  +10.13  -1.25  -0.44
g_tile[3] res_data[23] > result_data[107]  tile output register to top D  +11.55  +10.10  -1.45  -0.45
g_tile[3] res_data[8] > result_data[92]    tile output register to top D  +11.64  +10.09  -1.56  -0.46
g_tile[3] res_data[21] > result_data[105]  tile output register to top D  +12.24  +10.50  -1.74  -0.43
g_tile[2] res_data[3] > result_data[59]    tile output register to top D  +12.31  +11.04  -1.26  -0.46
=========================================  =============================  ======  ======  =====  =====

At SS the worst hold paths mix both sides, and the slack is near 90 ps.

=========================================  ===================================  ======  ======  =====  =====
path                                       class                                view    flat    diff   after
=========================================  ===================================  ======  ======  =====  =====
g_tile[3] res_data[3] > result_data[87]    tile output register to top D        +92.91  +89.85  -3.06  -0.57
g_tile[3] res_data[18] > result_data[102]  tile output register to top D        +94.74  +90.56  -4.18  -0.56
g_tile[3] res_data[21] > result_data[105]  tile output register to top D        +95.66  +91.48  -4.18  -0.55
g_tile[2] res_data[3] > result_data[59]    tile output register to top D        +96.81  +93.67  -3.14  -0.67
g_tile[3] res_data[25] > result_data[109]  tile output register to top D        +96.84  +91.82  -5.01  -0.57
g_tile[3] res_data[23] > result_data[107]  tile output register to top D        +97.33  +93.78  -3.55  -0.58
g_tile[3] res_data[27] > result_data[111]  tile output register to top D        +98.10  +94.70  -3.41  -0.60
bc_load[7] > g_tile[3] bc_load[1]          top register to tile input register  +98.14  +98.61  +0.47  +0.94
g_tile[3] res_data[8] > result_data[92]    tile output register to top D        +98.22  +94.47  -3.76  -0.61
round_copy[15] > g_tile[3] bc_round[15]    top register to tile input register  +98.45  +98.64  +0.19  +1.00
=========================================  ===================================  ======  ======  =====  =====

Every input of the tile is driven by a top register (the broadcast copies
in ``u_root``, the reset register and the scan chain hops), and no tile
pin is driven straight from a port. None of these paths depends on an
input or output delay, so integration cannot change them.

The worst setup paths across the edge at SS are the tiles' outputs, led by
``res_valid`` of tile 0 into the result clock gate (+264.14 ps through the
view, +267.71 ps flat, +266.23 ps with the new view). The worst setup paths
into a tile are scan chain hops into ``scan_in`` (+378.32 ps flat).

Worst hold paths of the top
---------------------------

These are the ten worst hold paths through the view at FF, whether or not
they cross a tile's edge. None of them crosses one.

=====  ========================================  ==============================
slack  path                                      class
=====  ========================================  ==============================
+1.41  scan_in[7] > lane 0 product_carry[54] SI  input port to top scan input
+2.20  scan_in[4] > lane 0 product_sum[58] SI    input port to top scan input
+4.21  collected[0][14] > result_data[34] SI     top register to top scan input
+4.90  scan_in[6] > lane 0 product_carry[49] SI  input port to top scan input
+5.32  scan_in[5] > lane 0 product_sum[57] SI    input port to top scan input
+5.50  in_data[107] > input beat[107] D          input port to top D
+5.88  in_data[110] > input beat[110] D          input port to top D
+6.00  in_data[54] > input beat[54] D            input port to top D
+6.20  in_data[94] > input beat[94] D            input port to top D
+6.66  in_data[52] > input beat[52] D            input port to top D
=====  ========================================  ==============================

The top's worst hold therefore rests on an assumption that integration
can change. Every data input of the functional SDC has a minimum input delay of
0 ns, counted from the register nearest the mean clock arrival of the
top's registers (195 ps at FF in the sign-off), with a BUFx2 driver.
The first path has +1.41 ps here and +1.3 ps in the sign-off. Eight of the
ten rest on that 0 ns, on ``scan_in`` and on the input stream. If the
driver of ``scan_in`` or ``in_data`` launches earlier than that, or its
clock arrives earlier than the top's mean, hold fails by the difference.
At SS the worst hold is +6.72 ps, a scan chain hop between two top
registers, and the next are +17.26 ps and ``in_valid`` at +19.81 ps.

Failing on a bad view
---------------------

Every clock-to-output table of the fixed views was shifted by +10 ps and
the check run on them. It failed at both corners, on the outputs only::

    FAIL hold out of a tile: 10 of 10 paths differ by more than 5.0 ps, up to -10.28 ps
    FAIL setup out of a tile: 10 of 10 paths differ by more than 5.0 ps, up to +12.11 ps
    FAIL hold out of a tile: 10 of 10 paths differ by more than 5.0 ps, up to -9.97 ps

A missing view fails at once with ``can't read``.

On the release layout
---------------------

The views written from the sign-off's parasitics went into the flow, the
top was laid out again with them (at the platform's placement density, and
with hold repaired after routing), and ``make boundary-timing`` ran as part
of ``make signoff`` on release 1.0 (commit 5239c03)::

    boundary timing func SS: hold into +1.30 out of -0.92, setup into -1.06 out of +1.77 ps flat against the view, largest judged +1.77 ps, passes
    boundary timing func FF: hold into +1.06 out of -0.90, setup into -0.87 out of +1.25 ps flat against the view, largest judged +1.06 ps, passes

On that layout the worst hold across a tile's edge at FF is +41.8 ps into
a tile (a broadcast copy into ``bc_round``) and +46.7 ps out of one flat
(``res_data`` into a result register). The ten worst hold paths of the top
through the views are all scan hops between top registers, from +18.8 ps,
and none of them rests on a port's delay. The port paths that led the list
above (``scan_in`` and ``in_data`` at 0 ns minimum input delay) now have
+21.6 ps or more, so integration can change the top's worst hold only
through those port budgets, as the integration notes say.

Not run
-------

TT and the shift mode were not compared, nor an integration SDC with other
derates. The first comparison used the layouts signed off at commit
c998cca; the views built outside the flow for it were thrown away once the
flow wrote its own.
