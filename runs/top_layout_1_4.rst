Trials of release 1.4's top
===========================

Each trial was a full layout of the top from its floorplan, in a checkout
and build folder of its own, at four threads, on release 1.3's layout
method and netlist with the tile ECO. The first ten ran before the port
figures were measured on a 1.4 layout, with the figures measured on
release 1.3's (the SDC's first pair, clk 276.4 to 277.8 ps at SS and 165.7
to 173.5 ps at FF). The bound is the flat crosstalk bound of ``make
crosstalk-r14`` on the flow's own extraction, with the tile ECO's signed-off
netlist and parasitics; its setup is the tile's own path (+2.95 ps, as in
the tile ECO alone) in every trial. Hold cells are counted in the DEFs
(``holdN``). Power is the sign-off's ``power`` check alone, on the workload,
less the macros' part.

=====  ===================================================  ========  ========  ========  =====  =====  ======
trial  change                                               bound     bound     hold      hold   hold   own
                                                            hold SS   hold FF   cells     after  in     power
                                                            (ps)      (ps)      before    rout.  all    (mW)
                                                                                routing
=====  ===================================================  ========  ========  ========  =====  =====  ======
U1     port figures per corner in modes of their own;       7.15      -0.56     3,037     504    3,541  5.671
       release 1.3's margins without its 20 ps on the
       port registers
U2     U1 with the tile clock drivers (BUFx12f) beside      13.92     2.27      2,762     339    3,101  5.701
       the tile pins, bound margin 5 ps
U3     U2 with power recovery after the tree                15.97     -3.23     2,867     298    3,165  5.623
U4     U2 with the tile clock drivers on BUFx6f             10.77     0.12      2,816     298    3,114  \-
U5     U2, margins 7 ps on global routes (no extra on the   14.52     -12.60    2,348     267    2,615  \-
       widest gates), 2 ps and 7 ps at tile edges after
       routing
U6     U5 with no hold margin after the tree                14.14     -7.65     2,273     238    2,511  \-
U7     U6 with every hold repair padding only the ends      12.29     -8.40     357       703    1,060  \-
       that miss
U8     U7 with the tile clock drivers on BUFx6f             8.39      1.83      325       734    1,059  5.462
U9     U8 with bound rounds after the plain step            8.39      1.83      325       734    1,059  \-
U10    U9 with a spacing rule of twice the spacing on the   10.00     2.24      328       707    1,035  5.465
       rest of the clock tree (267 nets)
U11    U9 with power recovery after the tree                13.50     2.11      328       701    1,029  5.446
U12    U9 with the tree built to 65 ps of slew (50)         10.84     1.78      315       849    1,164  5.429
U14    U9 with port figures measured on U9                  15.24     1.67      322       437    759    \-
U14s   U14 routed with another seed                         15.34     2.13      322       445    767    \-
U15    U9 with figures spanning U9's and U14's means            10.85     2.00      327       688    1,015  5.455
       (the release layout)
U15s   U15 routed with another seed                         11.59     2.05      327       678    1,005  \-
=====  ===================================================  ========  ========  ========  =====  =====  ======

A trial with power recovery and the wider clock rule together (U13) was
lost when the build disk filled, and was not run again.

What each trial showed
~~~~~~~~~~~~~~~~~~~~~~

U1. With the port delays read from a figure at each corner, the flow's
sessions and flat timing read every port class alike, and the flat bound
met every port path. The two misses left were inside ``g_tile[4]`` and
``g_tile[5]``, the tiles whose clock pins sit at the end of a long net
straight from a trunk driver (slew 37 to 54 ps at FF in the bound, against
21 to 24 ps behind the balance cells of the other six tiles). The repairs'
sessions time the ports in a mode and scene of their own for each corner;
with the same SDC in both, they give the same slack as one session with
two corners.

U2 to U4. With each tile's driver beside its pin, every tile's own hold
paths read +5.25 ps in the bound at FF, the same as behind the balance
cells, and the edge at every pin is 19 to 24 ps. The driver's size does not
change that, so the BUFx6f of release 1.2 serves.

U5 and U6. The measured gaps (``make hold-classes-r14``) give margins of
7 ps on the global routes and 2 ps after routing, with 7 ps more across the
tiles' edges. The repair after routing then ran out of rounds, and the
flat bound ended short at FF.

U7 and U8. On U6's global routes, five ends missed 7 ps of hold and the
repair added 1,911 hold cells: by default it also pads ends that meet the
margin. Padding only the ends that miss, the repairs before routing took
325 cells instead of 2,273, and the hold cells in all fell to 1,059. In U7
the plain step's reroutes left the bound at -8.40 ps though its last round
had met it. U9 reads the bound again after the plain step and repairs in
up to two more rounds; on U8's layout that round found the bound met and
changed nothing, so U9 repeats U8 exactly.

U10 to U12 are the power attempts on the clock and on cell sizes. A spacing
rule on the rest of the tree (U10) did not lower the clock's power (1.918
against 1.926 mW) and raised the combinational part. Power recovery after
the tree (U11) saved 16 uW. A tree built to 65 ps of slew in place of 50
(U12) took 97 uW off the clock but added 105 hold cells and 98 uW of
combinational power. None reached 5.25 mW.

U9 and U14. On U9, the port reference check failed: with the tile clock
drivers at the pins, the balance target rose from 296.4 to 299.3 ps, and
the top's registers came about 4 ps later than the figures measured on
release 1.3 (views 281.9 ps at SS and 177.1 ps at FF). U14, built with
U9's means as figures, then read 3 to 4 ps earlier again, because the
repairs sized the registers differently for the new port budgets (224
SDFHx4 and 492 SDFHx2 flops against 205 and 302). The release's figures
span both layouts' means (``constraints/sru_1_4``, DR-42).

U14s. The same layout routed with another seed of the router met the bound
within 0.5 ps of U14 (hold at FF +2.13 against +1.67 ps) with eight more
hold cells.

U15 and U15s. With each pair of figures spanning the means of U9 and U14,
the release layout's means lie inside the pairs in every session (``make
port-reference-r14``), and both routes meet the bound, 0.05 ps apart at FF.
U15 is the layout of the release; its DEF is the release run's.
