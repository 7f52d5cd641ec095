Clock coupling and arrival spread of release 1.3
================================================

Release 1.3 lays the top out again, and its clock takes a rule of three
times the layer's spacing on the trunk, the taps, the eight tile clock nets
and the nets behind the clock gates (Bohol-SRU specification, section
"Release 1.3", "Clock"). The tree is balanced to the tile's latest
functional register rather than to its view, and the top's spare groups
hang their clock gates on the clock port's net. This record measures what
that did to the clock nets' coupling and to the clock arrival at every
sink, against release 1.2's top ECO, and gives the hold of the paths out of
the tiles in the crosstalk bound.

Layouts
-------

Both releases use the tile ECO as it stands (netlist, sign-off SPEF and
views of ``sru_tile_eco``, DEF sha256 ``75700dcd…``).

=======  ====================================================================  ====================================
release  top DEF (sha256)                                                      top netlist and parasitics
=======  ====================================================================  ====================================
1.2      ``a931c29273b46e8be8a09a69286e5a1745ac3a490f3c974d63b07d924306424a``  sign-off of ``sru_eco``, ``SS.spef``
                                                                               and ``FF.spef``
1.3      ``9adc8ce4972a191a0e7d8406dcde4f8a04ecfae4fa1d841f908b19818e723054``  sign-off of ``sru_r13``, ``SS.spef``
                                                                               and ``FF.spef``
=======  ====================================================================  ====================================

The 1.3 layout is the release layout (T39 in ``top_layout_1_3.rst``), built
in ``build/sru_r13`` of the main checkout at commit 06a3cd6 and signed off
there (``SIGNOFF PASS sru_r13``). A release run from a clean checkout is
expected to give the same DEF.

The first version of this record measured a trial layout (DEF sha256
``f2d5d47e…``) on the flow's own extraction. That layout was built before
the ports were taken from release 1.1's pin placement and the tile clock
nets moved to the trunk's BUFx12f, and every 1.3 figure below replaces
its figures. Where the trial differs enough to matter, its value is given
in the text.

Coupling of the clock nets
--------------------------

``flow/net_classes.py --clock-drivers`` sorts the nets of the ``clk`` tree by
the cell that drives them, first match taken:

==========  ===============================================================
class       nets
==========  ===============================================================
trunk       ``clk`` and the nets driven by ``clk_trunk_*``
taps        nets driven by ``clk_tap_*``
tiles       nets driven by ``clk_tile_N``, one for each tile's ``clk`` pin
gate roots  nets on the GCLK pin of a clock gate, the spare groups' own
            (``spare_*_gate*``) included
leaves      the other nets that drive register or SRAM clock pins
other       the rest, such as delay buffers, the tree's inner levels and
            ``apb_pclk``'s tree
==========  ===============================================================

In release 1.2, six of the tile clock nets lead to the tile through a
chain of delay buffers, whose nets count as other. Capacitances are each
net's own from the SS extraction, so a coupling between two nets of a class
counts twice. The ratio is coupling over ground capacitance.

==========  ========  ===========  ===========  ========  ========  =====  =====
class       nets      ground (fF)               coupling (fF)       ratio
----------  --------  ------------------------  ------------------  ------------
\           1.2, 1.3  1.2          1.3          1.2       1.3       1.2    1.3
==========  ========  ===========  ===========  ========  ========  =====  =====
trunk       6, 6      48.99        46.13        11.31     16.04     0.231  0.348
taps        6, 6      40.29        17.08        27.81     9.89      0.690  0.579
tiles       8, 8      23.17        22.24        17.76     14.97     0.766  0.673
gate roots  77, 78    26.88        43.25        19.39     18.34     0.721  0.424
leaves      262, 276  578.59       685.43       290.37    404.10    0.502  0.590
other       173, 152  302.48       424.30       160.82    179.66    0.532  0.423
==========  ========  ===========  ===========  ========  ========  =====  =====

The gate roots hold 13 spare gates in release 1.2 and 14 in 1.3. The taps
drive 22 loads in 1.3 against 46 in release 1.2, so their nets are much
shorter, and with the spacing rule their coupling fell from 27.8 to
9.9 fF. The tile clock nets, now driven by BUFx12f, went from 17.8 to
15.0 fF of coupling at nearly the same ground capacitance. The gate roots'
ratio fell mostly because their ground capacitance rose by 60%, while their
coupling stayed near 19 fF.

The trunk went the other way. Its coupling rose from 11.3 to 16.0 fF,
most of it on the two upper nets (5.7 fF on ``clk_trunk_east_top_net`` and
5.1 fF on ``clk_trunk_west_top_net``), where the trial layout had 10.1 fF
on the whole trunk. The leaves carry no rule, and their ratio rose from
0.50 to 0.59 while the top's wire grew by 19% (306,526 um against
258,019 um at sign-off).

Clock arrival spread
--------------------

``make eco-check-clock-spread`` and ``make r13-check-clock-spread`` time the
whole design flat (``flow/clock_spread.tcl``): both levels' netlists, the
top's SPEF, and the tile's SPEF read under each of the eight tile instances,
in the functional mode (``constraints/sru/func.sdc``) with the propagated
clock and the SDC's 5% derate. Each sink is the rising arrival of ``clk``
at a clock pin, in ps, given as min / mean / max. The top's registers leave
out its spare flops, and each tile's registers leave out the tile's
``spare_*`` flops, which are listed together. The top has 52 spare flops
in release 1.2 and 56 in 1.3.

Late arrival at SS:

======================  ======  =====================  =====================
sinks                   pins    1.2, late              1.3, late
======================  ======  =====================  =====================
top registers           4308    282.5 / 299.2 / 327.2  286.8 / 300.9 / 329.3
top spare flops         52, 56  329.7 / 340.8 / 351.6  288.9 / 297.3 / 306.0
SRAM clock pins         7       293.5 / 306.1 / 314.3  295.6 / 306.8 / 316.5
tile 0                  1145    291.5 / 298.0 / 304.5  295.4 / 301.9 / 308.4
tile 1                  1145    284.3 / 290.8 / 297.3  290.5 / 297.1 / 303.5
tile 2                  1145    296.6 / 303.1 / 309.6  299.8 / 306.4 / 312.8
tile 3                  1145    295.5 / 302.0 / 308.5  299.9 / 306.4 / 312.9
tile 4                  1145    291.0 / 295.9 / 302.0  287.6 / 293.4 / 299.7
tile 5                  1145    297.3 / 301.6 / 307.6  291.0 / 296.5 / 302.7
tile 6                  1145    297.9 / 304.4 / 310.9  301.9 / 308.4 / 314.8
tile 7                  1145    294.4 / 300.9 / 307.4  298.2 / 304.7 / 311.2
all tiles               9160    284.3 / 299.6 / 310.9  287.6 / 301.8 / 314.8
tile spare flops        160     326.2 / 344.0 / 353.6  329.5 / 346.2 / 357.6
``apb_pclk`` registers  84      71.5 / 73.6 / 75.3     92.3 / 93.3 / 94.1
======================  ======  =====================  =====================

Early and late arrival at FF:

======================  ======  =====================  =====================  =====================  =====================
sinks                   pins    1.2, early             1.3, early             1.2, late              1.3, late
======================  ======  =====================  =====================  =====================  =====================
top registers           4308    141.2 / 155.6 / 182.1  139.6 / 159.2 / 179.0  164.7 / 182.6 / 213.3  165.7 / 187.9 / 209.4
top spare flops         52, 56  165.4 / 173.9 / 186.7  142.5 / 153.1 / 160.7  194.7 / 204.2 / 217.9  169.6 / 181.4 / 190.4
SRAM clock pins         7       138.6 / 147.8 / 156.3  141.7 / 149.2 / 155.6  158.6 / 168.9 / 178.5  163.1 / 171.5 / 179.1
tile 0                  1145    138.9 / 142.5 / 145.2  142.8 / 146.4 / 149.2  160.5 / 166.8 / 170.9  165.9 / 172.2 / 176.3
tile 1                  1145    134.7 / 138.4 / 141.1  139.8 / 143.4 / 146.1  155.9 / 162.2 / 166.3  162.5 / 168.8 / 172.9
tile 2                  1145    142.7 / 146.3 / 149.0  146.1 / 149.8 / 152.5  165.3 / 171.6 / 175.7  170.1 / 176.4 / 180.5
tile 3                  1145    142.2 / 145.8 / 148.5  146.2 / 149.9 / 152.6  164.9 / 171.1 / 175.2  170.3 / 176.5 / 180.6
tile 4                  1145    144.1 / 147.2 / 150.5  146.6 / 149.7 / 152.8  168.1 / 172.6 / 175.9  171.7 / 176.4 / 179.8
tile 5                  1145    146.9 / 150.2 / 153.6  148.5 / 151.7 / 154.9  171.8 / 176.0 / 179.2  174.2 / 178.7 / 182.0
tile 6                  1145    143.3 / 147.0 / 149.7  147.5 / 151.1 / 153.8  166.1 / 172.4 / 176.5  171.6 / 177.9 / 182.0
tile 7                  1145    140.1 / 143.7 / 146.4  144.5 / 148.1 / 150.8  161.8 / 168.1 / 172.2  167.8 / 174.1 / 178.2
all tiles               9160    134.7 / 145.1 / 153.6  139.8 / 148.8 / 154.9  155.9 / 170.1 / 179.2  162.5 / 175.1 / 182.0
tile spare flops        160     150.6 / 161.1 / 167.6  155.6 / 164.7 / 169.3  175.2 / 190.0 / 198.3  181.8 / 195.0 / 201.1
``apb_pclk`` registers  84      33.6 / 37.1 / 38.3     37.9 / 45.2 / 47.2     41.0 / 45.1 / 46.7     45.1 / 54.2 / 56.3
======================  ======  =====================  =====================  =====================  =====================

The top's spare flops now lie within the spread of its registers (288.9 to
306.0 ps at SS, against 329.7 to 351.6 ps behind their leaves in release
1.2). The latest top register did not come earlier, though. It is 329.3 ps
at SS against 327.2 ps in release 1.2, so the top's registers still span
42.5 ps there (44.7 ps in 1.2). The trial layout had brought it to
314.6 ps. The tiles' registers and the top's have means of 301.8 and
300.9 ps at SS, within 1 ps of each other, as the balance to the tile's
latest register intends. Against release 1.2 the tiles come 3 to 6 ps
later, except tiles 4 and 5, which come 2.5 and 5.1 ps earlier, and the
SRAMs within 1 ps. The tile's spare flops keep their 44 ps behind the
tile's registers, because the tile is release 1.2's. The ``apb_pclk``
registers are on the other clock and are listed for completeness (about
20 ps later at SS).

Hold out of the tiles
---------------------

The crosstalk bound of release 1.2 came from ``make eco-check-crosstalk-top``
and that of 1.3 from ``make r13-check-crosstalk``, both on their sign-off's
parasitics. Their reports list only the worst ten paths of the design, so
the paths out of the tiles were timed in a session with the bound's own
set-up (libraries, netlists, the late and early copies of the SPEFs, SDC
and derates of ``flow/crosstalk.tcl``): hold at FF, func mode, from the
clock pins of every register inside ``g_tile[*]`` to the data pins of the
top's registers and to the output ports, one path per end. The plain
session is the same on the sign-off's FF parasitics of both levels. The
sessions are kept with the runs, outside the tree, under
``/var/cache/bohol-sru/clk13`` for release 1.2 and
``/var/cache/bohol-sru/integ`` for 1.3.

Slacks are in ps at FF, and "ends" counts the top's register ends reached
from the tiles.

=======  =============  ======================  ============  ==================
release  ends           bound, worst (failing)  plain, worst  bound, worst of
                                                              the whole design
=======  =============  ======================  ============  ==================
1.2      289            -7.89 (4)               40.86         -7.89
1.3      281, 8 ports   7.75 (0)                35.38         -0.01
=======  =============  ======================  ============  ==================

In release 1.2 the worst path of the bound at FF is a tile output::

   -7.89  g_tile[0].u_tile/u_reducer.result[23]$_DFF_P_/QN -> result_data[23]$_DFF_P_/D

and three more ends out of the tiles fail (-3.03, -1.58 and -0.20 ps). In
1.3 the worst path out of a tile keeps 7.75 ps, a scan hop from the end of
tile 7's chain into the control's register file::

   7.75  g_tile[7].u_tile/u_reducer.result[19]$_DFF_P_/QN -> u_control.u_regs.g_modulus[3].modulus_value[21]$_DFF_P_/SI

and the next is a result path (``result_data[19]`` from tile 0, 8.01 ps).
The bound's worst hold at FF sits inside a tile, on the tile's own nets::

   -0.01  g_tile[4].u_tile/lanes[0].u_lane.residue_hold[11]$_DFFE_PP_/QN -> g_tile[4].u_tile/pin_q[27]$_DFF_P_/SI

Without the coupling, the worst path out of a tile keeps 35.38 ps in 1.3
against 40.86 ps in release 1.2::

   35.38  g_tile[0].u_tile/u_reducer.estimate_low[29]$_DFF_P_/QN -> u_root.g_tile[0].const_copy[20]$_DFF_P_/SI

No tile register reaches an output port in release 1.2. In 1.3 every clk
chain ends in ``g_tile[2]`` and runs straight to its ``scan_out`` port, so
eight ports are reached from that tile in func mode, the worst at 34.81 ps
in the bound and 60.20 ps plain. No path from a tile ends at an SRAM in
either release. The plain worst of the whole design at FF is 9.27 ps in
both, on the tile's ``u_modulus.barrett`` chain.

What was run and what was not
-----------------------------

Release 1.2's figures are from the sign-off files listed above, with
``make eco-check-clock-spread`` and ``make eco-check-crosstalk-top`` (its
reports in ``/var/cache/bohol-sru/clk13/eco_xt``). The bound gave the same
figures as the crosstalk record (-95.97 ps of setup at SS, -7.89 ps of hold
at FF, 9.27 ps plain).

On release 1.3, the net classes on the sign-off's ``SS.spef``,
``make r13-check-clock-spread`` (both corners) and ``make
r13-check-crosstalk`` (both levels, both modes, with ``CROSSTALK_DIR`` in
``/var/cache/bohol-sru/integ/crosstalk``) ran on the layout above after its
sign-off had passed. The sessions out of the tiles, bound and plain, read
that run's SPEF copies and the sign-off's parasitics. The bound on the
sign-off's parasitics gives the figures of the flow's own extraction in
``top_layout_1_3.rst`` (T37 and T39): setup +2.95 ps at SS, and hold
+7.87 ps at SS and -0.01 ps at FF, in both modes. The DEF's sha256 was the
same before and after these runs. No layout was built for this record.

The target fails on a missing input and on an empty group. With the top's
SPEF pointed at a file that does not exist, both corners stop before timing::

   Error: clock spread: can't read 'build/signoff/sru_eco/parasitics/XX.spef'

and on release 1.1's top, which has no spare flops, ``make clock-spread``
stops with::

   Error: clock spread: no clock pins in group top_spares
