Top layout of release 1.3
=========================

Release 1.3 lays the top out anew on release 1.2's netlist (the synthesis
of the changed RTL) and the tile ECO's views, on release 1.1's outline,
ports and pins. The flow is release 1.1's with the settings and hooks of
``flow/sru_r13`` (Bohol-SRU specification, section "Release 1.3"). The
net classes that carry release 1.2's bound loss are in
``crosstalk_diagnosis.rst``: the setup loss sits on lane 0's data wires of
20 to 100 um, and hold at FF on the clock and the data together.

Each idea below was tried on a routed top in a checkout and build folder of
its own, at the four threads that the release run gives the top. The bound
is ``make crosstalk-r13``: the top timed flat with the tile ECO's
signed-off netlist and parasitics, on the flow's own extraction of the
top, which uses the sign-off's rules. Setup is at SS, hold at SS and FF,
all in ps, func mode unless named.

Trials
------

=====  ==================================================  =========  =========  ========  ========  ========
trial  change against the row before                       plain      bound      bound     bound     hold
                                                           setup,     setup      hold SS   hold FF   cells
                                                           routed                                   after
                                                                                                    routing
=====  ==================================================  =========  =========  ========  ========  ========
T0     release 1.2's netlist and tile views, clock         -12.2      -338.26    3.76      -17.16    \-
       spacing rule, balance to the tile's latest
       register; release 1.1's hooks otherwise
T1     spare groups by the flow, one round of repair       failed     \-         \-        \-        \-
       against the bound inside the routing step
T2     T1 with release 1.1's wide trunk rule in place      failed     \-         \-        \-        \-
       of the spacing rule
T3     T1 with the router's own timing of coupling by      stopped    \-         \-        \-        \-
       neighbours' timing windows and its noise cures
T4     T1 with regions for the lanes and the control       +49.3      -17.93     7.56      0.55      \-
T5     T4 with the repair against the bound as a step of   +49.4      -17.28     7.56      -0.18     856
       its own, in the functional mode
T6     T5 with up to three rounds, hold padded only where  +63.0      +2.95      7.82      0.48      19
       it misses, 18 ps of hold kept on global routes
T7     T6 routed with another seed                         +63.0      +2.65      7.48      0.02      19
T8,    T6 with the regions taken out after global          failed     \-         \-        \-        \-
T9     placement, both seeds
T10,   T6 with the regions taken out after detailed        failed     \-         \-        \-        \-
T11    placement, both seeds
T12,   T6 with the regions kept and the spare groups in    failed     \-         \-        \-        \-
T13    them, both seeds
T14,   T12 with no spare group near the strip's mouths,    failed     \-         \-        \-        \-
T15    both seeds
T16,   T14 with no cell within 4 um of the mouths          failed     \-         \-        \-        \-
T17
T18    T16 with a clock spacing rule of twice the          failed     \-         \-        \-        \-
       layer's spacing
T19    T16 with lane 1 north of the keep-out and the       failed     \-         \-        \-        \-
       control east of it
T20,   T19 with 12 and 15 ps of hold kept on global        failed     \-         \-        \-        \-
T21    routes
T22    T19 with a full global route after the repairs      failed     \-         \-        \-        \-
       (18 ps of hold on global routes)
T23    T22 with 12 ps of hold on global routes             \-         \-         \-        \-        \-
T24,   T23, both seeds, through detailed routing           failed     \-         \-        \-        \-
T25
T26,   T16 with the full global route after the repairs    failed     \-         \-        \-        \-
T27    and 12 ps of hold on global routes, both seeds
T28    T26 with detailed routing started despite the       +64.6      \-         \-        \-        77
       last global route's overflow
T29    T26 with both lanes west of the keep-out, one       +68.2      +1.36      6.19      -4.38     195
       above the other
T30    T29 with 18 ps of hold on global routes and 7 ps    +37.7      -0.93      3.89      -1.97     430
       of bound hold after routing
T31    T30 with 15 ps of hold on global routes             +55.1      +2.95      7.77      0.72      439
T32    T31 routed with another seed                        +54.9      +2.55      7.38      0.50      429
T33    T31 with release 1.1's pins                         +43.6      -2.20      2.63      -6.46     385
T34    T33 routed with another seed                        +43.6      -2.20      2.63      -3.51     379
T35    T33 with the tile clock nets on BUFx12f and 10 ps   +49.5      +2.95      6.67      -5.93     547
       of bound hold after routing
T36    T35 routed with another seed                        +58.3      +2.95      0.61      -20.52    531
T37    T35 with 20 ps more hold uncertainty on the         +49.6      +2.95      7.87      -0.01     1,115
       registers behind the input ports, in the
       repair after routing (kept)
T38    T37 routed with another seed                        +58.0      +2.95      5.89      -19.23    1,140
T39    T37 with slew repaired after routing and release    +49.6      +2.95      7.87      -0.01     1,115
       1.1's pin shapes (the release layout)
=====  ==================================================  =========  =========  ========  ========  ========

Plain setup is the flow's own report of the routed top (tile views). The
bound setup of T6 and T7 is the tile's own path (``product_first`` and
``factor`` into the lanes' accumulators, +2.95 ps in the tile ECO alone);
the top's own paths read +16.8 and +17.6 ps in the flow's bound session.

What each trial showed
~~~~~~~~~~~~~~~~~~~~~~

T0. The new placement took the read select of the register file apart: the
bridge's ``access_address`` registers stood at the APB pins on the south
edge, ``response_rdata`` in the T1S-T2S channel and the register file north
of the keep-out. Plain setup missed by 12.2 ps there after routing, and by
168.4 ps on the global routes. In the bound the same path missed by
338.3 ps, behind an ``AO332x1`` that drove 36 fF at a slew of 571 ps. Hold
at FF missed on ``access_wdata`` into the register file, whose launch and
capture clocks part at the trunk's root. The global routes overflowed
61,000 tracks at first (42,800 for release 1.1) and came to 342,000 um.

T1. The bound's repair inside the routing step (flow SDC, one round) took
the bound from -448.7 to -25.6 ps of setup on the old wires, but buffered
and resized some 2,000 cells, and the router left shorts on the 7,900 nets
that it routed again. The final extraction refused the layout
(``RCX-0577``, 307 faults).

T2. Without the spacing rule the same repair started from -334.1 ps of
setup and -24.9 ps of hold (T1: -448.7 and -11.9), and again 969 route
markers were left. The rule costs no routing: the first routes overflowed
61,254 tracks without it and 62,770 with it. It halves the bound's hold
loss, so it is kept.

T3. The router's own timing of coupling, which goes by the neighbours'
timing windows, and its noise cures under it, took the tree step from 45 to
326 s, read -198.2 ps plain on the global routes, and -1,053.8 ps in the
bound after routing. It was stopped.

T4. Regions put each lane into a column beside the keep-out and the control
north of it (specification, section "Release 1.3", Placement). Plain setup
on the global routes went from -173.7 to +35.4 ps, the bound at the start
of the repair from -448.7 to -126.9 ps, and the repair needed 415 cells.
The first routes overflowed 50,887 tracks. The bound missed on
``u_sequencer.bcast_load`` into the tiles' ``const_copy`` registers (-17.9 ps).

T5. The repair as a session of its own reads the functional mode's SDC, so
``scan_en``, which the flow's SDC times as a core input, no longer draws
it. Its hold repair padded ends that already met, and added 823 hold cells
for 14 failing endpoints.

T6. Hold is repaired only where it misses, the
repair on global routes keeps 18 ps of hold in hand (12 ps in release 1.1),
and up to three rounds run, each on a new extraction. Round 1 went from
-153.9 to +13.8 ps of setup on the old wires, and after routing read
-5.3 ps. Round 2 mended that with two cells, and round 3 found the bound
met (setup +17.6 ps, hold +2.0 ps in the flow's session). The plain hold
needed no repair (+15.3 ps at FF). Nineteen hold cells were added after
routing. The repair on global routes added 853 hold cells (587 at 12 ps).

T7. The same layout routed with another seed of the router met the bound
too (+2.65, +7.48 and +0.02 ps), with the same 19 hold cells. The worst
hold at FF moved from a path inside ``g_tile[4]`` to ``in_data[53]`` into
the input buffer. The two routes differ by under 1 ps of setup and 0.5 ps
of hold, so the kept idea is not a lucky route.

T8 to T13. In T6 and T7 the spare groups were legalized while the regions
stood, and a group placed in a region was pushed out of it, up to 108 um
from its place, so the final layout failed the spare check (154 registers
without a group within 40 um). Taking the regions out after global or after
detailed placement, or putting the spare groups into the regions, kept the
groups in place (3.5 and 3.1 um), but every one of these six routes failed
on the global routes at the strip's west mouth: 1 to 15 tracks over after
the router's iterations, at (83.2, 79.8) to (85.5, 85.5) um. One case was a
``load_slew`` buffer of the placement's repair on the keep-out's west edge,
whose gcell has no horizontal track. The centre channel near the mouth held
16 spare cells in T12 and 8 in T7. From here on the spare groups also keep
out of the centre channel within 12 um of the strip, and the regions stay
until the end of routing with the spare groups in them.

T14 to T27. The mouths of the strip under the keep-out stayed the tightest
gcells of every global route (138 to 144% of what detailed routing can
fill), and each route ended one to fifteen tracks over there. Keeping the
spare groups away from the mouths, keeping every cell 4 um away from them,
or a narrower clock spacing rule did not clear them. With lane 1 north of
the keep-out and the control east of it, the first global route passed, but
the repairs' incremental routes left two edges over, and once a full route
after the repairs had cleared those (T23), detailed routing ended with
1,927 and 2,008 markers (T24, T25) round the table SRAM's corner, where
3.7% of the die asked for more than detailed routing can fill. The wires
that crowd the west mouth are the broadcast's per-tile copies and the
lanes' results on their way to the root's select logic east of the
keep-out (the net list of the route's congestion report).

T28 was routed only to see what detailed routing makes of three edges one
track over: it left no marker, and the bound step met the bound in the
flow's own session. Its global route breaks the rule that detailed routing
starts only from a route without overflow, so it is not kept.

T29 puts both lanes west of the keep-out, lane 0 below lane 1, so that
their results meet the root's select on one side. Its full global route
after the repairs had no overflow, detailed routing left no marker, and
setup in the bound rose to +37.5 ps in the flow's session (+1.36 ps flat,
the tile's own path). Hold at FF in the flat bound missed by 4.38 ps on
``in_data`` into the input buffer and ``scan_in`` into lane 0, although the
flow's session read +1.3 ps. The ports' input delays count from a register
at the mean clock arrival, and that register differs between the flow's
timing, where the tiles are views, and the flat bound, where the tiles'
own registers count. The repair after routing then needed 195 hold cells.

T30 to T32. The repair after routing takes hold to 7 ps in the flow's
bound, which covers the ports' gap, and the repair on global routes keeps
15 or 18 ps of hold. T31 and its second route T32 meet the bound flat in
both modes at both corners, with the setup's worst path inside a tile.
Both add some 430 hold cells after routing, against the release target of
150 (``signoff/pending``). T30, with 18 ps kept on the global routes, missed
by 0.93 ps of setup and 1.97 ps of hold.

The sign-off of T31 then failed ``frozen``: the pin placer had placed the
ports by the new placement, in another order than release 1.1's (262
changes). The release flow places every port from release 1.1's pin
placement instead, which changed the placement, and T33 and T34 below are
T31 and T32 with release 1.1's pins.

T33 to T38. With release 1.1's pins, the setup and the hold at FF of paths
inside ``g_tile[4]`` went negative in the bound (-2.20 and -2.92 ps). The
tile's clock net from ``clk_tile_3``, a BUFx6f, carried 22.5 fF late and
12.0 fF early, and its edge at the tile's pin (56 against 32 ps) parted the
tile's own first buffers by 39 ps after the point where pessimism removal
stops. On the trunk's BUFx12f (T35) those paths came back to the tile's
own figures. The scan inputs into lane 0's first flops then failed hold at
FF by 5.9 to 20.5 ps in the flat bound, while the flow's session read
+10 ps: the ports' input delays count from a register at the mean clock
arrival, which the session, with the tiles as views, and the flat bound
pick differently. In T37 the repair after routing gives the 253 registers
behind input ports 20 ps more hold uncertainty. The flat bound is then met
but for one path inside ``g_tile[4]``, the tile's scan path from
``residue_hold[11]`` to ``pin_q[27]`` at -0.01 ps at FF, which the tile ECO
alone meets (+2.58 ps). That repair adds 1,115 hold cells after routing.

The second routes (T34, T36, T38) differ from the first by up to 19 ps of
hold at FF on the scan inputs, more than any idea gained there, so the
scan inputs' hold in the bound is not settled by these trials. T37 is the
layout that the release builds, since its flow is the committed one and
the build repeats a route exactly at four threads.

T39. The sign-off of T37 failed on the slew of two ``const_copy`` inputs at
SS (324 and 321 ps against 320) and on 65 pin shapes 1 nm wider than
release 1.1's. The repair after routing now also repairs slew on the
routed extraction, which resized two cells, and reshapes every signal pin
to release 1.1's. Every other figure is T37's, and T39 is the layout of the
release run.
