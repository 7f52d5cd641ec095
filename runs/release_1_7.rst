Release 1.7
===========

Release 1.7 gates ``in_ready`` with the synchronized core reset, in the
1.0 GHz part and in the 1.1 GHz grade, as a metal-only change on release
1.5's top and on release 1.6's (Bohol-SRU specification, section "Release
1.7"). Two spare cells of each top take the gate, four nets change on the
1.0 GHz top and five on the grade's, and two are new on each. Every cell
stays where it is with its master, and the tiles are those of releases 1.5
and 1.6.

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
E's layouts before the release run (SIGNOFF PASS, 30 checks each, the
record check not compared), and their rows in ``runs/signoff.csv`` come
from those runs. Earlier ``--record`` runs on trial A (``sru_r17``) and
trial C (both, each SIGNOFF PASS) were replaced by these.
