Release 1.7
===========

Release 1.7 gates ``in_ready`` with the synchronized core reset, in the
1.0 GHz part and in the 1.1 GHz grade, as a metal-only change on release
1.5's top and on release 1.6's (Bohol-SRU specification, section "Release
1.7"). Two spare cells of each top take the gate, four nets change on the
1.0 GHz top and five on the grade's, and two are new on each. Every cell
stays where it is with its master, and the tiles are those of releases 1.5
and 1.6.

The release run
---------------

One clean checkout of commit 417115a, laid beside the locked limits and
testbench, with ``build/`` empty, ran ``make signoff
SIGNOFF_ARGS=--release`` and then ``make handoff``:

===========================================  ==========  ==============================================
step                                         time        result
===========================================  ==========  ==============================================
``make signoff SIGNOFF_ARGS=--release``      4,283 s     48 steps passed, 0 failed
of which the 1.0 GHz part                    2,273 s     31 steps passed; SIGNOFF PASS ``sru_tile``
                                                         (28 checks), ``sru_tile_eco`` (29) and
                                                         ``sru_r17`` (31, frozen and record included),
                                                         each with ``--release``
of which the grade's tile, its sign-off      534 s       SIGNOFF PASS ``sru_tile_1100``, 28 checks,
and views                                                with ``--release``
of which the grade's top and its sign-off    1,300 s     SIGNOFF PASS ``sru_1100_r17``, 31 checks,
                                                         with ``--release``, frozen and record included
of which the grade's own checks              176 s       all passed, one listed item open
``make handoff``                             57 s        both parts' folders built, the grade's in
                                                         ``build/handoff/sru_1100/``
===========================================  ==========  ==============================================

Every start was held to its release: release 1.1's two DEFs (``make
eco-base``), release 1.4's top (``eco/r14_def.sha256``), release 1.5's top
(``eco/r15_def.sha256``, ``make r17-start``) and release 1.6's grade top
(``eco/g1100_def.sha256``, ``make g17-start``) all read OK. The 1.7 DEFs
have the sha256
``043eea4317386076c6f3b1e00b7fcd1db5195b1994728c282203a72aabfe8b00``
(1.0 GHz) and
``e828df40117b7a54cc08432963a880d071852b06f1ff7ba75f29eda9427b7834``
(grade), the same as the layouts of the ``--record`` runs, and the tiles'
DEFs are release 1.6's (tile ECO ``75700dcd...``, grade tile
``ccce21a6...``). Lines of the own checks::

   net routes: 4 nets routed anew, 2 new nets, 0 nets gone            (1.0 GHz)
   net routes: 5 nets routed anew, 2 new nets, 0 nets gone            (grade)
   flat timing func SS: setup WNS 35.64 TNS 0.00, hold WNS 20.63 TNS 0.00 ps
   flat timing func FF: setup WNS 282.19 TNS 0.00, hold WNS 7.31 TNS 0.00 ps
   crosstalk top func SS: setup 2.95 ps (plain 35.64), hold 11.67 ps (plain 20.63)
   crosstalk top func FF: hold 1.44 ps (plain 7.31)
   crosstalk through eco17_*: setup 76.43 ps
   flat timing func SS: setup WNS 25.71 TNS 0.00, hold WNS 26.80 TNS 0.00 ps (grade)
   flat timing func FF: setup WNS 210.89 TNS 0.00, hold WNS 7.24 TNS 0.00 ps (grade)
   crosstalk top func SS: setup 0.70 ps (plain 25.71), hold 13.08 ps (plain 26.80)  (grade)
   crosstalk top func FF: hold 0.76 ps (plain 7.24)                   (grade)
   crosstalk through eco17_*: setup 21.36 ps                          (grade)
   pass power of the top's own cells: 5.806 mW (at most 6.098 mW)     (grade)

The open items are the rows of ``signoff/pending`` as at releases 1.5 and
1.6 (the 1.0 GHz top's own power and hold cells after routing, the tile's
slack tie, the grade top's hold cells after routing). The port reference
checks and the sign-offs of releases 1.5 and 1.6 are no longer steps of
``make signoff``; the ECOs keep the clock tree, which their frozen checks
hold.

Two earlier attempts at the release run did not finish. The first, on
commit 0e04ad3, was stopped when the grade's crosstalk bound, checked
beside it, came out -17.8 ps (trial C below). The second, on commit
417115a, failed its ``sru_r17`` sign-off at the start, because the first
attempt's loop had kept running after the stop and had written into the
new build folder; it was stopped, and the run above started from an empty
folder.

The fault and its test
----------------------

With ``in_valid`` held high through the assertion of ``rst_n``, the unit
took a beat at edge 3 of the reset, where the input buffer takes its reset
and drops it. ``in_ready`` was the buffer's ready register, which the
synchronized reset cleared at that same edge. The interface bench's
``rst_n`` part, patched for release 1.7 (``eco/tb_1_7.patch``), now holds
``in_valid`` high through four more resets and fails on a beat taken at
edge 3:

=====================================  ===================================================
run                                    result
=====================================  ===================================================
``make bench-interface-r17``           passed (in_ready at edge 3: in_valid high in 6
                                       resets, 0 beats taken)
``make bench-interface-r17-unmended``  release 1.5's RTL fails as expected, 6 errors
                                       ``beat taken at edge 3`` and no other
``make bench-interface``               release 1.1's bench on release 1.1's RTL, passed
=====================================  ===================================================

The sign-off's mutant check of the first 1.7 runs drew the mend itself,
``~core_reset`` stuck at 1 in ``in_ready``'s gate, and the sign-off bench
let it through, since its monitor held ``in_ready`` low only from edge 4.
The same patch now holds it low from edge 3 in the sign-off bench as well.
On that mutant ``reset_stream`` fails with 5 errors and ``apb`` with 1
(``in_ready 1 at edge 3 that samples rst_n low``), the two runs that meet
``in_ready`` high at edge 2 of a reset, and the 1.7 RTL passes all twelve
runs. The control draw went from 17 to 18 of 20 caught at both tops; the
two left are the survivors that the test plan lists since releases 1.2
and 1.3.

The ECO and its trials
----------------------

The ECO starts from each rebuilt top once its DEF equals the release's
(``make r17-start``, ``make g17-start``), finds the ready register's and
the core reset's nets by function, and puts one gate before the
``in_ready`` port buffer. The trials differ in which net of the reset's
tree the gate takes. Each was judged on the flow's extraction, which is the
sign-off's, with ``make paths-r17``, ``make paths-1100-r17`` and the
crosstalk bound of the whole top.

=====  ==========================================  =================================  ===================================
trial  reset taken from                            1.0 GHz part                       1.1 GHz grade
=====  ==========================================  =================================  ===================================
A      nearest net to the gate, a far leaf         new path +101.7 ps; sign-off       new path -165.1 ps (the leaf is
                                                   PASS                               444 ps after the reset's clock)
B      the reset register's QN, through a spare    not run                            the wire ran 304 um for a 130 um
       buffer beside it                                                               span round the keep-out's band;
                                                                                      not timed
C      least arrival plus 2 ps/um, plain timing    new path +149.4 ps; sign-off       new path +93.7 ps; sign-off PASS,
                                                   PASS                               but the bound's worst -17.8 ps on
                                                                                      the tapped trunk
D      as C, screened by the tapped net's own      not run                            took a side branch: new path
       paths on doubled coupling alone                                                -83.25 ps in the bound
E      as C, timed in the bound, own paths at      new path +153.4 ps plain, +76.4    new path +102.8 ps plain, +21.4 ps
       least 7 ps there, long routed nets with     ps in the bound; worst in the      in the bound; worst in the bound
       twice the spacing                           bound +2.95 ps                     +0.70 ps
=====  ==========================================  =================================  ===================================

Trial A's 1.0 GHz top passed its whole sign-off, but the same rule left the
grade's new path far short, because the nearest net of the tree is its
last level. In trial B the router also wrote a patch shape of an unchanged
held net a second time, which the route comparison then counted as a
changed route; it now compares the nets' shapes as sets. In trial C the
grade's tapped trunk (``_07775_``), routed again with plain spacing, took
its paths to ``u_root.bc_load`` from +6.0 to -17.8 ps in the bound.
Trial D's screen read every coupling doubled on both the data and the
clock, which made the trunk look 20 ps better than the bound does, and its
pick, a later branch, missed the port in the bound. Trial E is the release.

The sign-off records
--------------------

``sru_r17`` and ``sru_1100_r17`` were signed off with ``--record`` on trial
E's layouts and the final bench before the release run (SIGNOFF PASS, 30
checks each, the record check not compared), and their rows in
``runs/signoff.csv`` come from those runs. They replaced earlier
``--record`` runs on trial A (``sru_r17``), on trial C and on trial E with
the first bench (each SIGNOFF PASS); the last gave the same figures.
