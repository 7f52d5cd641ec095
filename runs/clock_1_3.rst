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
1.3      ``f2d5d47e9dd42bc8496d7921b97c8007236e4fe947764c8349b09a904178ef7d``  ``6_final.v`` and the flow's own
                                                                               ``6_final_rcx.spef`` at both corners
=======  ====================================================================  ====================================

The 1.3 layout was built in ``build/sru_r13`` from the working tree, whose
``flow/sru_r13`` was not yet committed, so it is named by its DEF alone. Its
extraction uses the sign-off's rules, and on release 1.2 the flow's
extraction equals the sign-off's byte for byte below the date line
(``crosstalk_diagnosis.rst``). The build started again while the 1.3
figures were taken, and its results folder was emptied after the figures
below were read (see the last section).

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
trunk       6, 6      48.99        49.66        11.31     10.09     0.231  0.203
taps        6, 6      40.29        42.52        27.81     16.45     0.690  0.387
tiles       8, 8      23.17        23.81        17.76     13.73     0.766  0.577
gate roots  77, 78    26.88        49.31        19.39     22.72     0.721  0.461
leaves      262, 293  578.59       634.54       290.37    338.14    0.502  0.533
other       173, 166  302.48       417.67       160.82    182.98    0.532  0.438
==========  ========  ===========  ===========  ========  ========  =====  =====

The gate roots hold 13 spare gates in release 1.2 and 14 in 1.3. The
spacing rule took the taps' coupling from 27.8 to 16.5 fF and the tile
clock nets' from 17.8 to 13.7 fF at nearly the same ground capacitance. The
trunk already had release 1.2's wide rule and stays near 0.2. The gate
roots' ratio fell mostly because their ground capacitance nearly doubled,
while their coupling rose by 3.3 fF. The leaves carry no rule and stay at
about 0.5.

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
top registers           4308    282.5 / 299.2 / 327.2  285.2 / 297.2 / 314.6
top spare flops         52, 56  329.7 / 340.8 / 351.6  289.7 / 299.8 / 310.0
SRAM clock pins         7       293.5 / 306.1 / 314.3  290.4 / 303.1 / 311.4
tile 0                  1145    291.5 / 298.0 / 304.5  291.1 / 297.6 / 304.1
tile 1                  1145    284.3 / 290.8 / 297.3  284.5 / 291.0 / 297.5
tile 2                  1145    296.6 / 303.1 / 309.6  291.2 / 297.7 / 304.2
tile 3                  1145    295.5 / 302.0 / 308.5  290.9 / 297.5 / 303.9
tile 4                  1145    291.0 / 295.9 / 302.0  287.6 / 292.6 / 298.6
tile 5                  1145    297.3 / 301.6 / 307.6  294.3 / 298.6 / 304.6
tile 6                  1145    297.9 / 304.4 / 310.9  294.7 / 301.2 / 307.6
tile 7                  1145    294.4 / 300.9 / 307.4  295.1 / 301.6 / 308.1
all tiles               9160    284.3 / 299.6 / 310.9  284.5 / 297.2 / 308.1
tile spare flops        160     326.2 / 344.0 / 353.6  326.4 / 341.6 / 350.8
``apb_pclk`` registers  84      71.5 / 73.6 / 75.3     82.3 / 84.2 / 85.5
======================  ======  =====================  =====================

Early and late arrival at FF:

======================  ======  =====================  =====================  =====================  =====================
sinks                   pins    1.2, early             1.3, early             1.2, late              1.3, late
======================  ======  =====================  =====================  =====================  =====================
top registers           4308    141.2 / 155.6 / 182.1  136.2 / 153.6 / 173.5  164.7 / 182.6 / 213.3  159.7 / 181.1 / 200.9
top spare flops         52, 56  165.4 / 173.9 / 186.7  142.5 / 150.7 / 159.6  194.7 / 204.2 / 217.9  168.6 / 178.5 / 188.0
SRAM clock pins         7       138.6 / 147.8 / 156.3  136.9 / 144.8 / 150.1  158.6 / 168.9 / 178.5  156.7 / 165.7 / 171.6
tile 0                  1145    138.9 / 142.5 / 145.2  138.7 / 142.4 / 145.1  160.5 / 166.8 / 170.9  160.4 / 166.7 / 170.8
tile 1                  1145    134.7 / 138.4 / 141.1  135.0 / 138.6 / 141.3  155.9 / 162.2 / 166.3  156.2 / 162.5 / 166.6
tile 2                  1145    142.7 / 146.3 / 149.0  139.0 / 142.7 / 145.4  165.3 / 171.6 / 175.7  161.3 / 167.6 / 171.7
tile 3                  1145    142.2 / 145.8 / 148.5  138.8 / 142.5 / 145.2  164.9 / 171.1 / 175.2  161.1 / 167.4 / 171.5
tile 4                  1145    144.1 / 147.2 / 150.5  141.4 / 144.5 / 147.7  168.1 / 172.6 / 175.9  165.1 / 169.6 / 172.9
tile 5                  1145    146.9 / 150.2 / 153.6  145.1 / 148.4 / 151.9  171.8 / 176.0 / 179.2  170.0 / 174.1 / 177.2
tile 6                  1145    143.3 / 147.0 / 149.7  140.8 / 144.4 / 147.1  166.1 / 172.4 / 176.5  163.3 / 169.6 / 173.7
tile 7                  1145    140.1 / 143.7 / 146.4  140.5 / 144.1 / 146.8  161.8 / 168.1 / 172.2  162.5 / 168.7 / 172.8
all tiles               9160    134.7 / 145.1 / 153.6  135.0 / 143.4 / 151.9  155.9 / 170.1 / 179.2  156.2 / 168.3 / 177.2
tile spare flops        160     150.6 / 161.1 / 167.6  150.8 / 159.4 / 165.7  175.2 / 190.0 / 198.3  175.6 / 188.2 / 196.4
``apb_pclk`` registers  84      33.6 / 37.1 / 38.3     36.1 / 40.7 / 41.8     41.0 / 45.1 / 46.7     45.1 / 50.0 / 51.3
======================  ======  =====================  =====================  =====================  =====================

The top's spare flops now lie within the spread of its registers (289.7 to
310.0 ps at SS, against 329.7 to 351.6 ps behind their leaves in release
1.2), and the latest top register comes 12.6 ps earlier (314.6 ps), so the
top's registers span 29.4 ps at SS instead of 44.7 ps. The tiles'
registers and the top's now have the same mean at SS (297.2 ps), as the
balance to the tile's latest register intends. Tiles 2 and 3, the two that
release 1.2 clocked latest behind delay buffers, come about 5 ps earlier,
and the others move by less than 4 ps. The SRAMs come 3 ps earlier. The
tile's spare flops keep their 44 ps behind the tile's registers, because
the tile is release 1.2's. The ``apb_pclk`` registers are on the other
clock and are listed for completeness (about 10 ps later at SS).

Hold out of the tiles
---------------------

The crosstalk bound of release 1.2 came from ``make eco-check-crosstalk-top``
and that of 1.3 from ``make crosstalk-r13``. Their reports list only the
worst ten paths of the design, so the paths out of the tiles were timed in
a session with the bound's own set-up (libraries, netlists, the late and
early copies of the SPEFs, SDC and derates of ``flow/crosstalk.tcl``): hold
at FF, func mode, from the clock pins of every register inside
``g_tile[*]`` to the data pins of the top's registers and to the output
ports, one path per end. The session is kept with the runs under
``/var/cache/bohol-sru/clk13``, outside the tree.

Slacks are in ps at FF, and "ends" counts the top's register ends reached
from the tiles.

=======  =============  ======================  ============  ==================
release  ends           bound, worst (failing)  plain, worst  bound, worst of
                                                              the whole design
=======  =============  ======================  ============  ==================
1.2      289            -7.89 (4)               40.86         -7.89
1.3      281, 8 ports   2.00 (0)                not timed     -0.94
=======  =============  ======================  ============  ==================

In release 1.2 the worst path of the bound at FF is a tile output::

   -7.89  g_tile[0].u_tile/u_reducer.result[23]$_DFF_P_/QN -> result_data[23]$_DFF_P_/D

and three more ends out of the tiles fail (-3.03, -1.58 and -0.20 ps). In
1.3 the worst path out of a tile keeps 2.00 ps::

   2.00  g_tile[0].u_tile/u_reducer.result[7]$_DFF_P_/QN -> result_data[7]$_DFF_P_/D

and the bound's worst hold at FF sits inside a tile, on the tile's own
nets::

   -0.94  g_tile[5].u_tile/lanes[0].u_lane.residue_hold[11]$_DFFE_PP_/QN -> g_tile[5].u_tile/pin_q[27]$_DFF_P_/SI

No tile register reaches an output port in release 1.2. In 1.3 eight
``scan_out`` ports are reached from ``g_tile[2]`` in func mode, the worst at
34.01 ps in the bound. No path from a tile ends at an SRAM in either
release. The plain worst of the whole design at FF is 9.27 ps in both, on
the tile's ``u_modulus.barrett`` chain.

What was run and what was not
-----------------------------

Release 1.2's figures are from the sign-off files listed above, with
``make eco-check-clock-spread`` and ``make eco-check-crosstalk-top`` (its
reports in ``/var/cache/bohol-sru/clk13/eco_xt``). The bound gave the same
figures as the crosstalk record (-95.97 ps of setup at SS, -7.89 ps of hold
at FF, 9.27 ps plain).

On release 1.3, the net classes, ``make r13-check-clock-spread`` (both
corners) and ``make crosstalk-r13`` in func mode at SS and FF ran on the
layout above. The bound session out of the tiles read its netlist before
the results folder was emptied, and the bound's SPEF copies are the only
ones made from that layout's extraction (sha256 of the FF copies
``bd689c8b…`` late and ``9519bbe6…`` early). The plain session out of the
tiles found the netlist gone and did not run, so that figure is missing.
``make crosstalk-r13`` was stopped after shift mode at SS, and another run
of the same target wrote into ``build/checks/r13/crosstalk`` at the same
time, so its shift-mode reports are not used. The sign-off was not run on
the 1.3 layout, and no layout was built for this record.

The target fails on a missing input and on an empty group. With the top's
SPEF pointed at a file that does not exist, both corners stop before timing::

   Error: clock spread: can't read 'build/signoff/sru_eco/parasitics/XX.spef'

and on release 1.1's top, which has no spare flops, ``make clock-spread``
stops with::

   Error: clock spread: no clock pins in group top_spares
