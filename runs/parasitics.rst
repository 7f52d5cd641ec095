Routed parasitics and slack of the flow against the sign-off
=============================================================

The flow times routed layouts for its own reports, for the top's hold repair
after detailed routing and, until release 1.0, for the tile's views. At 1.0
those timings disagreed with the sign-off: the views timed paths out of the
tile up to 7 ps slow (boundary timing record), and the top's hold repair kept
15 ps in hand for the same gap. This record finds the causes and shows the
flow's routed slack within 3 ps of the sign-off's.

The figures under "Release 1.0" come from the release 1.0 databases (commit
5239c03) and their sign-off reports. Those under "Release 1.1" come from
the release 1.1 run named in ``runs/release_1_1.rst``.

Extraction
----------

The router's own ``extract_parasitics``, with the platform's
``rcx_patterns.rules`` that the sign-off also uses and the same via
resistances, gave the routed tile 7.83 pF of net capacitance. OpenROAD,
extracting the same DEF with the same rules, gave 7.04 pF, which is exactly
the sign-off's ``parasitics/SS.spef``. Every extraction engine that the
router offers gave 7.54 pF or 7.83 pF. At the top the router read 45.55 pF
against the sign-off's 42.82 pF.

=====  ===============  ===============  ===============================
level  router's SPEF    OpenROAD's SPEF  OpenROAD's against the sign-off
=====  ===============  ===============  ===============================
tile   7.828 pF         7.036 pF         equal but for the date line
top    45.549 pF        42.817 pF        equal but for the date line
=====  ===============  ===============  ===============================

Routed layouts are now extracted by OpenROAD from the DEF
(``flow/extract.tcl``), after routing in the tile's and the top's route
stages, at the end of each level's flow (``6_final_rcx.spef``) and inside
the top's hold repair after detailed routing. The router reads that SPEF.

Timer
-----

With the same SPEF, the router's timer still read setup up to 12.9 ps worse
than the sign-off on the worst 100 setup paths of the top at SS, and some
hold paths elsewhere up to 26 ps worse. On a path through ``_13808_`` it
added 3.5 ps to the B1 to Y arc against the same table value. The router
times the inputs of a gate that carry one signal as switching together,
which OpenSTA does not. It now times them one at a time (a setting of the
tool, kept with the tools).

Worst 100 endpoints of the sign-off, release 1.0, functional mode. Each
cell gives the largest and the mean difference in ps, with the count over
3 ps in brackets.

==========  =====  ====================  ====================  ====================
level       check  router's SPEF         OpenROAD's SPEF       and inputs one by one
==========  =====  ====================  ====================  ====================
tile, SS    setup  12.40 / 8.01 (100)    6.41 / 0.96 (12)      0.09 / 0.04 (0)
tile, SS    hold   2.33 / 0.80 (0)       0.09 / 0.02 (0)       0.09 / 0.02 (0)
tile, FF    setup  16.31 / 0.74 (1)      5.09 / 0.24 (1)       5.09 / 0.24 (1)
tile, FF    hold   0.96 / 0.30 (0)       0.17 / 0.10 (0)       0.17 / 0.10 (0)
top, SS     setup  18.01 / 11.05 (100)   12.88 / 3.31 (27)     1.33 / 0.36 (0)
top, SS     hold   4.17 / 0.83 (7)       0.12 / 0.02 (0)       0.12 / 0.02 (0)
top, FF     setup  9.43 / 5.27 (60)      6.41 / 3.10 (55)      0.07 / 0.02 (0)
top, FF     hold   2.10 / 0.48 (0)       0.03 / 0.01 (0)       0.03 / 0.01 (0)
==========  =====  ====================  ====================  ====================

Over every register endpoint of both levels, at SS and FF, the difference
is then between -1.37 and +1.05 ps. The router never reads hold more than
1.05 ps better than the sign-off (``u_output_buffer.u_ring.u_odd.u_ram``
pin ``addr_in[1]`` at FF). With the router's own SPEF, hold read up to
18.8 ps better than the sign-off on some endpoint.

One endpoint of the worst 100 stays apart: ``scan_out[5]`` of the tile at
FF, 5.09 ps lower in the router. Port endpoints timed against a
``-reference_pin`` read 5 to 50 ps lower in the router at every level and
corner, on both checks. The router takes the reference pin's clock arrival
on the capture side (early for setup, late for hold), where OpenSTA takes it
on the data's side. The flow is therefore pessimistic at ports, never
optimistic. The sign-off's own SDC helper also picks its reference register
by the tool that reads it, and picked another one at the tile's FF corner.
Neither can be changed from the flow's side.

Removing the clock gate's ``when`` lines from the SEQ libraries, as the
sign-off's run-time copies do, changed no slack in either tool, so the flow
keeps the kit's libraries.

Hold margin
-----------

The hold repair after detailed routing now keeps 7 ps in hand: the 5 ps
that release 1.1 keeps at sign-off, and 2 ps for the timer, since on this
extraction the router reads no endpoint of release 1.0 more than 1.05 ps
better than the sign-off. It kept 15 ps before.

Estimates before routing
------------------------

The estimates on placements and global routes came from the layer RC
(``set_layer_rc`` and ``set_wire_rc``). On release 1.0's global routes they
read the wire capacitance high against the sign-off's extraction of the
routed layout, and the clock nets' more so. With the extraction rules read
into the router's estimator, as the flow now does at every stage, they come
close.

=====  =============  ==============  ===================
level  nets           layer RC        extraction rules
=====  =============  ==============  ===================
tile   all            1.18            1.08
tile   clock          1.32            1.12
top    all            1.11            1.005
top    clock          1.29            1.00
=====  =============  ==============  ===================

The ratios are the estimate's total wire capacitance over the extracted
one, on 5_1_grt of release 1.0.

Check
-----

``make slack-agreement`` times each level's final database in the router
on its own extraction, one corner per session, and compares the worst 100
setup and 100 hold endpoints of the sign-off's ``timing/func/CORNER``
report, at SS and at FF, with ``flow/compare_slack.py``. It fails where an
endpoint is missing or more than 3 ps apart. It is a step of
``make signoff``. Run on release 1.0's databases it fails at every corner
with the router's own SPEF (above), as it should.

Release 1.1
-----------

``make slack-agreement`` on the release 1.1 layouts, worst 100 endpoints of
the sign-off, functional mode. The columns give the largest and the mean
difference and the count over 3 ps.

==========  =====  =========  ========  ====
level       check  most (ps)  mean      over
==========  =====  =========  ========  ====
tile, SS    setup  0.20       0.06      0
tile, SS    hold   0.06       0.02      0
tile, FF    setup  0.09       0.07      0
tile, FF    hold   0.10       0.04      0
top, SS     setup  1.68       0.09      0
top, SS     hold   1.77       0.07      0
top, FF     setup  24.11      2.38      8
top, FF     hold   0.49       0.03      0
==========  =====  =========  ========  ====

Over all register endpoints, the flow's slack lies within 1.9 ps of the
sign-off's at both levels and corners (26,232 endpoints at each corner).
The eight endpoints over 3 ps are the top's ``scan_out[0]`` to
``scan_out[7]`` at FF, each 24.1 ps lower in the flow for the reason given
under "Timer"::

   setup      360.50   336.40   -24.11  scan_out[4]
   setup      371.44   347.33   -24.11  scan_out[5]

The check therefore fails there, and ``signoff/pending`` lists it under
``slack-agreement`` with that figure and cause, so that ``make signoff``
reports it as open. The top's ports at SS read up to 40.8 ps lower, but none
of them is among the worst 100 there.

Release 1.2
-----------

``make slack-agreement`` on the ECO layouts of release 1.2, from the
clean-checkout run of commit b4710c6 named in ``runs/release_1_2.rst``,
columns as above.

==========  =====  =========  ========  ====
level       check  most (ps)  mean      over
==========  =====  =========  ========  ====
tile, SS    setup  0.25       0.04      0
tile, SS    hold   3.24       1.69      53
tile, FF    setup  0.50       0.48      0
tile, FF    hold   0.48       0.27      0
top, SS     setup  2.13       0.35      0
top, SS     hold   0.13       0.02      0
top, FF     setup  15.54      1.30      8
top, FF     hold   0.04       0.02      0
==========  =====  =========  ========  ====

The top's eight are its ``scan_out`` ports at FF, as at release 1.1.

The tile's 53 at SS are all registers behind input ports (the input
registers of ``bc_*``, two fed by ``scan_in`` and the reset's first stage),
each 3.2 ps higher in the flow;
the other 47 of the worst 100 agree within 0.1 ps. The ports' input delays
are given against a reference pin that the SDC's ``at_mean_arrival``
chooses among the registers' clock pins, near the tree's mean arrival. Two
registers tie for it on the ECO's tree:

=====================================  =========  =========  =====================
clock pin                              late (ps)  early (ps) mean of the two (ps)
=====================================  =========  =========  =====================
``u_reducer.low_at_estimate[15]``      207.93     170.70     189.31
``pin_const[4]``                       204.73     173.89     189.31
=====================================  =========  =========  =====================

The router's timer and the sign-off's differ by hundredths of a picosecond
on these arrivals, and so pick different pins: the router
``pin_const[4]``, the sign-off ``u_reducer.low_at_estimate[15]``, whose
early arrival is 3.19 ps earlier. Every hold path from an input port then
starts 3.19 ps earlier at sign-off. The pick does not depend on the
extraction: each timer, given either SPEF, picks as before and gives
``pin_q[12]`` a hold slack of 43.73 ps (router) or 40.50 ps (OpenSTA). The
sign-off's pick is the pessimistic one for hold at the ports. On release
1.1's tile the hold endpoints agreed within 0.06 ps (above), so both timers
took the same pin or pins of the same early arrival there; the tie came with
the tile ECO's tree, whose arrivals the spare flops and the clock port's
spacing rule changed. ``signoff/pending`` lists it under
``slack-agreement``.
