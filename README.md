# Bohol-SRU

Bohol-SRU is the BFV scale-and-round unit of a homomorphic-encryption
accelerator. It takes each ciphertext coefficient as fifteen 28-bit
residues (seven in the Q basis, eight in the P basis) and returns, for each
of the eight P moduli, the coefficient scaled by t/Q and rounded, fully
reduced. It is hardened in ASAP7 as a top (`sru`) with seven SRAMs and
eight copies of a logic-only tile (`sru_tile`), and runs two coefficient
lanes per tile, one coefficient every four cycles. It comes in two parts,
both at release 1.7: the 1.0 GHz part (sign-off configurations
`sru_tile_eco` and `sru_r17`, views in `build/handoff/`) and the 1.1 GHz
grade (`sru_tile_1100` and `sru_1100_r17`, views in
`build/handoff/sru_1100/`).

<img src="runs/sru_r17_routed.png" alt="routed top of release 1.7, 1.0 GHz part" width="480">
<img src="runs/sru_1100_r17_routed.png" alt="routed top of release 1.7, 1.1 GHz grade" width="480">

Release 1.7 mends the input stream at a core reset, in both parts: up to
release 1.6 a beat offered at edge 3 of `rst_n`, the edge at which the
input buffer takes its reset, was taken and dropped, and now `in_ready` is
low from that edge on (`doc/interface.rst`, section "Resets"). The RTL
change is one more patch in `eco/` on release 1.5's RTL, and the layout
change is metal-only on release 1.5's top and on release 1.6's grade top:
two spare cells of each top take the gate, and every cell stays where it
is with its master (`doc/spec.rst`, section "Release 1.7";
`runs/release_1_7.rst`). From a clean checkout of commit 417115a, one
`make signoff SIGNOFF_ARGS=--release` rebuilt the layouts of releases 1.1,
1.4, 1.5 and 1.6 with their DEFs equal to their releases, made the ECO on
both tops and gave SIGNOFF PASS with `--release` for `sru_tile`,
`sru_tile_eco`, `sru_r17`, `sru_tile_1100` and `sru_1100_r17`, with every
own check passing or open as listed (48 steps passed, 0 failed, in 71 minutes); `make handoff` then built
the views of both parts. The grade's worst path in the crosstalk bound
fell from +3.47 to +0.70 ps, through the reset net that the change routed
again. The commits after 417115a change records and documents only. Releases 1.5 and
1.6 stay rebuildable from main (`make gds-r15`, `make gds-1100`), and their
sign-off configurations (`sru_r15`, `sru_1100`) and own checks (`make
r15-check-...`, `make g1100-check-...`) stay in the tree, outside `make
signoff` and CI; their release runs are at commits bc24067 and 0b8613f.

Release 1.6 adds a second part, the 1.1 GHz grade: the same function,
pins, pin order, outlines and register map, closed at a core clock of
909 ps as the tile `sru_tile_1100` and the top `sru_1100`, with flows,
constraints and sign-off configurations of their own (`flow/sru_tile_1100`,
`flow/sru_1100`, `constraints/sru_tile_1100`, `constraints/sru_1100`;
`doc/spec.rst`, section "Release 1.6: the 1.1 GHz grade"). The 1.0 GHz
part is release 1.5 as it stands. From a clean checkout of commit
0b8613f, one `make signoff SIGNOFF_ARGS=--release` rebuilt the
1.0 GHz part with its DEFs equal to their releases and signed it off as at
1.5, then laid out the grade and gave SIGNOFF PASS with `--release` for
`sru_tile_1100` (28 checks) and `sru_1100`
(31 checks, the frozen check included: release 1.1's ports,
pins, pin order and outline), with every own check passing or open as
listed (47 steps passed, 0 failed, in 110 minutes); `make handoff` then
built the views of both parts, the grade's under `build/handoff/sru_1100/` (`runs/release_1_6.rst`,
`runs/speed_grade_1100.rst`). The grade's hold repair after routing added
862 cells against the 150 that the release allows, which `signoff/pending`
lists; everything else that the grade is held to is met, among it setup
+25.8 ps (tile) and +32.0 ps (top) at 909 ps, the crosstalk bound flat and
SLVT at 12.8% (tile) and 2.8% (top). The commits after 0b8613f
change records only.

Release 1.5 adds STATUS.OUTPEND (results still waiting in the output
buffer or on the port) and the ID 0x535202 to the register map, as a
metal-only change on release 1.4's routed top: 16 spare cells take the new
logic, 23 existing nets gain or lose a pin and 16 nets are new, and every
cell of the 1.4 top stays where it is with its master (`doc/spec.rst`,
section "Release 1.5"; `doc/interface.rst`). From a clean checkout of
commit bc24067, one `make signoff SIGNOFF_ARGS=--release` rebuilt release
1.1's layouts (their DEFs equal 1.1's), made the tile ECO on them (its DEF
equal to releases 1.2 to 1.4), rebuilt release 1.4's top (its DEF equal to
1.4's), made the ECO on it, and gave SIGNOFF PASS with `--release` for
`sru_tile_eco` (29 checks) and `sru_r15` (31 checks, the frozen check
included: no cell added, removed, resized or moved, 39 nets rerouted), with
every own check passing or open as listed (29 steps passed, 0 failed, in 55
minutes); `make handoff` then built the hand-off views of release 1.5
(`runs/release_1_5.rst`). Release 1.5 is not signed off in full: five
items of `signoff/pending` stay open. The commits after bc24067 change
records and documents only.
Release 1.4 is commit 7e48c84, release 1.3 commit 14535e4, release 1.2
commit b4710c6, release 1.1 commit d75a6ad and release 1.0 commit 5239c03
(`runs/release_1_4.rst`, `runs/release_1_3.rst`, `runs/release_1_2.rst`,
`runs/release_1_1.rst`, `runs/release_1_0.rst`); each commit holds its
release's flow, settings and constraints, which later releases leave as
they are, so that it rebuilds that release from a clean checkout, and main
still rebuilds release 1.4's top DEF.
The hand-off views are built under `build/handoff/`, and `doc/integration.rst`
is the integration note that goes with them. The frozen RTL of release 1.1 is
at commit 9f69962; release 1.2's RTL and bench changes, which releases 1.3
and 1.4 keep, are patches in `eco/` that make applies to a copy, and
release 1.5's are second patches in `eco/` applied after them to a copy of
its own.

`signoff/pending` lists what is open: the hold cells that the repair after
routing added to release 1.4's top, which release 1.5 keeps (688 against
150; the top's hold cells in all are 1,015 against 1,540, which passes),
the power of the top's own cells (5.544 mW on release 1.5's workload,
5.455 mW at 1.4, against 4.75 and 5.079 mW and the 5.25 mW ceiling, after
three recorded attempts at 1.4), and the tile's slack tie at SS (3.2 ps),
whose SDC stays as it is. The crosstalk bound, the views against flat
timing and the top's slack agreement, ports included, are met. For the
1.1 GHz grade it lists one row: the 862 hold cells that the top's repair
after routing added (1,074 in all, which passes); the grade's tile agrees
with its sign-off within 0.13 ps, its SDC counting the ports from the
mean clock arrival itself.

The sign-off times coupling capacitance as grounded and analyses no
crosstalk, and the router's noise repair is off at the top. `make
crosstalk` bounds the delay change of crosstalk by timing each level with
every coupling doubled on one side and removed on the other. Glitch noise
and the timing windows of aggressors are not analysed.

## Targets and results

| target | specification | release 1.0 (5239c03) | release 1.1 (d75a6ad) | release 1.2 (b4710c6) | release 1.3 (14535e4) | release 1.4 (7e48c84) | release 1.5 (bc24067) | 1.1 GHz grade, release 1.6 (0b8613f) | 1.0 GHz part, release 1.7 (417115a) | 1.1 GHz grade, release 1.7 (417115a) | check |
|---|---|---|---|---|---|---|---|---| --- | --- |---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz; 1.1: setup at least +20 ps | setup slack: tile +35.0 ps, top +41.1 ps (estimate) | tile +33.4 ps, top +32.1 ps (estimate) | tile +35.0 ps, top +51.9 ps (estimate) | tile +35.0 ps, top +49.6 ps (estimate) | tile +35.0 ps, top +108.0 ps (estimate) | tile +35.0 ps, top +106.6 ps (estimate); the new paths +173.1 ps | 909 ps (1.1 GHz): tile +25.8 ps, top +32.0 ps (estimate) | tile +35.0 ps, top +106.6 ps (estimate); the new path to `in_ready` +153.4 ps | 909 ps: tile +25.8 ps, top +32.2 ps (estimate); the new path to `in_ready` +103.0 ps | whole sign-off of each level |
| hold at SS and FF | no negative slack; 1.1: at least +5 ps | tile +9.9 ps, top +18.8 ps (estimate) | tile +9.3 ps, top +11.2 ps (estimate) | tile +9.3 ps, top +11.2 ps (estimate) | tile +9.3 ps, top +14.1 ps (estimate) | tile +9.3 ps, top +7.4 ps (estimate) | tile +9.3 ps, top +7.4 ps (estimate); the new paths +49.2 ps at FF | tile +11.6 ps, top +7.3 ps (estimate) | tile +9.3 ps, top +7.4 ps (estimate); the new path +87.8 ps at FF | tile +11.6 ps, top +7.3 ps (estimate); the new path +52.0 ps at FF | whole sign-off of each level |
| loop report | the 20 worst loop paths meet 1.0 GHz, no exception | tile +71.8 ps, top +67.5 ps | tile +50.2 ps, top +68.3 ps | tile +47.4 ps, top +70.6 ps | tile +47.4 ps, top +112.3 ps | tile +47.4 ps, top +150.1 ps | tile +47.4 ps, top +150.1 ps | at 909 ps: tile +36.0 ps, top +63.5 ps | tile +47.4 ps, top +150.1 ps | at 909 ps: tile +36.0 ps, top +63.5 ps | `make signoff`, `runs/loop_report.rst` |
| flat timing across both levels | no negative slack | setup +30.2 ps (func SS), hold +9.9 ps (func FF, inside a tile) | setup +32.0 ps (func SS), hold +8.3 ps (func FF) | setup +35.6 ps (func SS), hold +9.3 ps (func FF, inside a tile) | setup +35.6 ps (func SS), hold +9.3 ps (func FF, inside a tile) | setup +35.6 ps (func SS), hold +7.3 ps (func FF) | setup +35.6 ps (func SS), hold +7.3 ps (func FF) | setup +25.7 ps (func SS), hold +7.2 ps (func FF) | setup +35.6 ps (func SS), hold +7.3 ps (func FF) | setup +25.7 ps (func SS), hold +7.2 ps (func FF) | `make flat-timing` |
| tile views against flat timing | paths across a tile's edge within 5 ps | within 1.8 ps | within 4.6 ps | within 4.3 ps | within 3.5 ps, but the scan chains' last hops from `g_tile[2]` to the `scan_out` ports, 20.1 ps (open) | within 4.1 ps, the chains' last hops included | within 4.1 ps, the chains' last hops included | within 1.8 ps | within 4.1 ps, the chains' last hops included | within 1.8 ps | `make boundary-timing` |
| flow's routed slack against the sign-off's | 1.1: worst 100 endpoints within 3 ps | up to 18 ps apart | registers within 1.9 ps; top `scan_out` at FF 24.1 ps (open) | top `scan_out` at FF 15.5 ps, tile hold behind input ports at SS 3.2 ps (open); other registers within 2.2 ps | top `scan_out` and `out_valid` at FF 25.5 ps, tile hold behind input ports at SS 3.2 ps (open); other registers within 1.2 ps | top within 0.34 ps, ports included; tile hold behind input ports at SS 3.2 ps (open) | top within 0.29 ps, ports included; tile hold behind input ports at SS 3.2 ps (open) | tile within 0.13 ps, top within 0.23 ps, ports included; the tile's tie removed | top within 0.29 ps, ports included; tile hold behind input ports at SS 3.2 ps (open) | tile within 0.13 ps, top within 0.23 ps, ports included | `make slack-agreement`, `runs/parasitics.rst` |
| throughput | 250 million coefficients/s | 250 coefficients/us | 250 coefficients/us | 250 coefficients/us | 250 coefficients/us | 250 coefficients/us | 250 coefficients/us | 275 coefficients/us (at least 274) | 250 coefficients/us | 275 coefficients/us (at least 274) | bench run `test=workload` |
| placed cells | about 226,000 (8 x 26,000 + 18,000); 1.1: top at most 23,000 | 110,465 (8 x 10,277 + 28,249) | 100,499 (8 x 10,223 + 18,715) | 102,313 (8 x 10,343 + 19,569) | 103,577 (8 x 10,343 + 20,833) | 101,511 (8 x 10,343 + 18,767) | 101,511 (8 x 10,343 + 18,767), no cell added | 99,605 (8 x 9,986 + 19,717) | 101,511 (8 x 10,343 + 18,767), no cell added | 99,605 (8 x 9,986 + 19,717), no cell added | whole sign-off of each level, `runs/sizing.rst` |
| hold repair after detailed routing, top | 1.1: at most 150 cells | 1,487 cells | 100 cells | 100 cells in the base; the ECO added 102 on its new paths and 17 on the scan inputs | 1,115 cells, after the repair against the crosstalk bound (open) | 688 cells (open); 1,015 hold cells in all, at most 1,540, met | 688 cells, release 1.4's (open); 1,015 in all, met | 862 cells (open); 1,074 in all, met | 688 cells, release 1.4's (open); 1,015 in all, met | 862 cells, release 1.6's (open); 1,074 in all, met | `make release-targets`, `runs/top_clock.rst` |
| power of the top's own cells | 1.1: at most 4.75 mW | 5.58 mW | 5.15 mW (open) | 5.08 mW (4.75 open; 1.2: at most 5.25 mW, met) | 5.524 mW (open against 4.75 and 5.25 mW) | 5.455 mW (open against 4.75, 5.079 and 5.25 mW; three attempts recorded) | 5.544 mW on the 1.5 workload (open against 4.75, 5.079 and 5.25 mW) | 5.806 mW at 909 ps (1.5 x 1.1 = 6.098 mW, met) | 5.544 mW on the workload (open against 4.75, 5.079 and 5.25 mW) | 5.806 mW at 909 ps (6.098 mW, met) | `make release-targets`, `runs/cells_and_power.rst` |
| power of the tile | 1.1: not above 1.0 | 1.757 mW | 1.697 mW | 1.715 mW | 1.715 mW | 1.715 mW | 1.715 mW | 1.714 mW at 909 ps | 1.715 mW | 1.714 mW at 909 ps | goal of the tile's sign-off |
| SLVT share | at most 25% per level | tile 13.7%, top 5.1% | tile 13.5%, top 7.8% | tile 13.4%, top 8.4% | tile 13.4%, top 8.6% | tile 13.4%, top 17.5% | tile 13.4%, top 17.5% | tile 12.8%, top 2.8% | tile 13.4%, top 17.5% | tile 12.8%, top 2.8% | `make check-vt` |
| static IR drop | 1% tile, 2% top (3% per rail) | tile 0.43%, top 1.69% (VDD) and 1.57% (VSS) (estimate) | tile 0.45%, top 1.69% and 1.57% (estimate) | tile 0.46%, top 1.69% (estimate) | tile 0.46%, top 1.69% (estimate) | tile 0.46%, top 1.69% (estimate) | tile 0.46%, top 1.69% (estimate) | tile 0.27%, top 1.86% (estimate) | tile 0.46%, top 1.69% (estimate) | tile 0.27%, top 1.86% (estimate) | whole sign-off of each level |
| power on the workload | none given | 69.5 mW, tiles included (estimate) | 68.5 mW, tiles included (estimate) | 68.6 mW, tiles included (estimate) | 69.1 mW, tiles included (estimate) | 69.1 mW, tiles included (estimate) | 69.1 mW, tiles included (estimate) | 74.3 mW, tiles included (estimate) | 69.1 mW, tiles included (estimate) | 74.3 mW, tiles included (estimate) | whole sign-off of the top |
| die area | tile at most 2,345 um2, top at most 49,400 um2 | 2,341.6 um2 (33.102 x 70.740 um), 49,390.5 um2 (272.214 x 181.440 um) | the same | the same | the same | the same | the same | the same | the same | the same | goals of the whole sign-off |
| shapes inside the outline | hard macros abut | up to 27 nm past (top), 23 nm (tile) | none past | none past | none past | none past | none past | none past | none past | none past | `make check-tile-floorplan`, `make check-top-floorplan` |
| tile utilization | 60% at the start | 60.1% with the scan netlist of the RTL freeze, 63.5% once placed | 60.1%, 65.9% by the sign-off on the routed tile | the same floorplan, 66.7% by the sign-off | the same floorplan, 66.7% by the sign-off | the same floorplan, 66.7% by the sign-off | the same floorplan, 66.7% by the sign-off | scan netlist at about 59.8% (1,317.3 um2 synthesized), 65.98% by the sign-off | the same floorplan, 66.7% by the sign-off | as at 1.6 | `doc/spec.rst`, `make check-tile-floorplan` |
| top outline | 3:2 | W/H = 1.5003 | the same | the same | the same | the same | the same | the same | the same | the same | `make check-top-floorplan` |
| top channels | at most 12 um | 11.880 to 11.976 um | the same | the same | the same | the same | the same | the same | the same | the same | `make check-top-floorplan` |
| keep-out | square, 5% of the top, centre at 0.4 W, 0.6 H | 49.694 um side at (108.9, 108.9), M1 to M7 blocked | the same | the same | the same | the same | the same | the same | the same | the same | `make check-top-floorplan` |
| layers | tile M1-M6, top M1-M7, M8-M9 power only | as specified | as specified | as specified | as specified | as specified | as specified | as specified | as specified | as specified | sign-off `routing` of both levels |
| scan | every chain shifts at 100 MHz | 8 tile chains and 9 top chains of 13,486 flops flushed | the same chains flushed | the same chains, chain 2 longer by the counters' 66 flops, flushed | the same tile chains; the top's flops restitched by placement (chain lengths in `doc/integration.rst`), flushed | the same tile chains; the top's chains as at 1.3, flushed | the chains of 1.4; only unused spare cells are left off | the grade's own chains (`doc/integration.rst`), flushed at both levels | the chains of 1.4; only unused spare cells are left off | the chains of 1.6, flushed at both levels | `make scan-shift-tile`, `make scan-shift-top` |
| reset | no control output unknown after reset | 0 of 2,746 samples unknown, RTL and final netlists | the same | 0 of 3,010 samples unknown, counters read too | 0 of 3,010 samples unknown, counters read too | 0 of 3,010 samples unknown, counters read too | 0 of 3,010 samples unknown; ID 0x53520202 and STATUS 0x2 read after reset | 0 unknown, RTL and final netlists | 0 unknown, RTL and final netlists | 0 unknown, RTL and final netlists | `make xcheck` |
| in_ready at a core reset | no port accepts a transfer while the logic behind it is in reset | a beat taken at edge 3 of `rst_n` and dropped | the same | the same | the same | the same | the same | the same | low from edge 3: 6 held resets, 0 beats taken | the same | `make bench-interface-r17`, the sign-off bench |
| coverage and mutants | 90% lines and branches; the mutant bars | 100% and 100% at both levels; top 30 of 30 (control 19 of 20), tile 28 of 30 (control 19 of 20) | the same | top 100%, 30 of 30 (control 18 of 20, with the patched bench); tile as at 1.1 | top 100%, 30 of 30 (control 18 of 20, with the patched bench); tile as at 1.1 | as at 1.3 | as at 1.3, with the 1.5 bench (no mutant drawn in the new logic) | top 100%, mutants 100% (control 90%); tile mutants 93.3% (control 95%); the 1.5 bench at 909 ps | top mutants 100%, control 90% (18 of 20, the two known survivors) | top mutants 100%, control 90% (18 of 20, the two known survivors) | whole sign-off of each level |
| output stream counters | 1.2: OUTCOUNT and STALLCOUNT as specified | \- | \- | patched bench, 12 runs pass; unit bench shows wrap and saturation | patched bench, 12 runs pass, as at 1.2 | patched bench, 12 runs pass, as at 1.2 | patched bench, 12 runs pass, as at 1.2; 1.5: STATUS.OUTPEND checked at every STATUS read | patched bench at 909 ps, 12 runs pass | patched bench, 12 runs pass, as at 1.5 | patched bench at 909 ps, 12 runs pass | whole sign-off of the ECO, `make bench-counters` |
| change without moving the base | 1.2: [frozen] ports, pins, outline, placement, clock tree | \- | \- | top 854 cells added, 120 resized in place, none removed or moved; tile 120 added | 1.3: [frozen] ports, pins, pin order, outline of release 1.1 kept; layout inside new | [frozen] ports, pins, pin order, outline of release 1.1 kept, as at 1.3 | metal-only on 1.4's top: 0 cells added, removed, resized, moved; 39 nets rerouted; base layers and clock tree kept | [frozen] ports, pins, pin order, outline of release 1.1 kept; layout inside new | metal-only on 1.5's top: 0 cells added, removed, resized, moved; 6 nets routed (2 new); base layers and clock tree kept | metal-only on 1.6's top: 0 cells added, removed, resized, moved; 7 nets routed (2 new); base layers and clock tree kept | `frozen` of each ECO's sign-off |
| spare cells | 1.2: 1 to 2% of cells; a group within 25 um (tile), 40 um (top) of every register | \- | \- | tile 1.16%, 20.2 um; top 1.59%, 33.8 um | tile 1.16%, 20.2 um; top 1.61%, 36.8 um, placed by the flow before the tree | tile 1.16%, 20.2 um; top 1.79%, 35.5 um | tile 1.16%, 20.2 um; top 16 used, 320 free (1.71%), 35.5 um | tile 1.20%, 19.8 um; top 1.70%, 34.6 um | tile 1.16%, 20.2 um; top 18 used, 318 free (1.69%), 35.5 um | tile 1.20%, 19.8 um; top 2 used, 334 free (1.69%), 34.6 um | `make check-spares` |
| crosstalk bound | 1.2: no negative slack | \- | tile setup -26.6 ps; top setup -95.5 ps, hold -20.3 ps | tile met (+2.95 ps setup, +2.58 ps hold at FF); top setup -96.0 ps, hold -7.9 ps (open) | tile met; top flat: setup +2.95 ps (the tile's own path), hold +7.87 ps at SS, -0.01 ps at FF on one path inside a tile (open) | tile met; top flat met: setup +2.95 ps (the tile's own path), hold +10.85 ps at SS, +2.00 ps at FF; a second route +2.05 ps at FF | tile met; top flat met: setup +2.95 ps (the tile's own path), hold +11.63 ps at SS, +1.44 ps at FF; the new paths +29.2 ps setup, +25.2 ps hold at FF | tile met (+3.48 ps setup, +5.52 ps hold at FF); top flat met: setup +3.47 ps, hold +0.75 ps at FF | tile met; top flat met: setup +2.95 ps (the tile's own path), hold +11.67 ps at SS, +1.44 ps at FF; the new path +76.4 ps | tile met; top flat met: setup +0.70 ps (reset to `u_root.bc_load`), hold +0.76 ps at FF; the new path +21.4 ps | `make crosstalk`, `runs/crosstalk.rst` |
| sign-off | SIGNOFF PASS at every level | PASS at both levels, and with `--release` | PASS at both levels, and with `--release` | PASS at both levels with `--release`, in one clean-checkout run | PASS at both levels with `--release`, in one clean-checkout run | PASS at both levels with `--release`, in one clean-checkout run | PASS at both levels with `--release`, in one clean-checkout run | PASS at both levels with `--release`, in the same clean-checkout run | PASS at both levels with `--release`, in one clean-checkout run | PASS at both levels with `--release`, in the same clean-checkout run | `runs/release_1_2.rst` |

Figures marked as estimates rest on models that are not sign-off views:
the SRAMs have only a typical timing view (derated by 10% each way), so
every top path through an SRAM is an estimate; the top is timed through the
tiles' Liberty views, which flat timing and `make boundary-timing` hold to
the tiles' own netlists within 5 ps; and the power and static drop take
the specification's SRAM power (4 mW per 256x64 SRAM, 6 mW for the 64x256)
on top of the SRAMs' own Liberty power, so the total is high.

The top's sign-off compares the layout with the RTL with `scan_en` and the
tiles' scan inputs held at 0, because those inputs carry the top's chains
only in the layout. The chains themselves are flushed by the project's own
scan shift of both levels. The tile's views are written from the tile's
sign-off parasitics, after its sign-off, and the top is laid out and signed
off with them. Routed layouts are extracted in the flow as the sign-off
extracts them (`runs/parasitics.rst`).

## Using it

The project needs the `signoff` command, the tools named in `tools/`
(their versions and the step each one runs are in `tools/README.rst`), the
OpenROAD flow scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator
and Python 3.

| command | what it does |
|---|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | model tests, vector check, benches with coverage and mutants, the ECOs' designs and patched benches (releases 1.2, 1.5 and 1.7), the unit benches of the counters, the output buffer (also on release 1.5's RTL) and the interface (release 1.1's, and release 1.7's on its RTL and, expected to fail at edge 3, on release 1.5's), both levels through placement with their checks (SDC, floorplan, Vt mix), equivalence and scan shift of the placed tile, `signoff --early` of both levels; the grade's tile and top through placement (the top on abstracts of the placed tile) with their floorplan checks and `signoff --early`, and the bench patches against release 1.5's |
| `make signoff` | release 1.1's layouts rebuilt and held to their DEFs, the tile's sign-off and views, the tile ECO and its sign-off and views, release 1.4's top held to its DEF, release 1.5's ECO on it held to its DEF, release 1.7's ECO on that and its whole sign-off, and on these layouts flat timing, the views against flat timing, the flow's slack against the sign-off's, the release targets, the four-state check, the Vt mix, the scan shift of both levels, the floorplan checks, the loop report, the spare check, the crosstalk bound and the paths through the 1.7 ECO's nets; release 1.5's slack change against release 1.4 and its checks on bad inputs; the counters' unit bench, the locked bench on release 1.2's RTL, the output buffer's unit bench on release 1.5's and the interface benches of release 1.7; then the grade: its tile laid out and signed off, release 1.6's top held to its DEF, release 1.7's ECO on it and its whole sign-off, with the same own checks |
| `make handoff` | the hand-off views of release 1.7, the 1.0 GHz part's in `build/handoff/` and the 1.1 GHz grade's in `build/handoff/sru_1100/`, spare maps included, the top's SDC once a corner (after `make signoff`); `make handoff-eco` gives release 1.2's and `make handoff-base` release 1.1's |
| `make signoff-tile-1100`, `make signoff-1100` | the 1.1 GHz grade: its tile (synthesis at 909 ps, layout, spares, Vt recovery, sign-off) and its top on the tile's views, each with its whole sign-off (`flow/sru_tile_1100/tile.mk`, `flow/sru_1100/top.mk`); `make g1100-check-...` runs an own check on the grade's layouts, `make port-reference-1100` checks its port figures |
| `make diagnosis-1100`, `make loop-floor-1100` | release 1.5's layouts timed at 909 ps by class, plain and in the crosstalk bound, and the loops' floor with their cells in SLVT and resized |
| `make gds-r17`, `make signoff-r17`, `make gds-1100-r17`, `make signoff-1100-r17` | release 1.7's tops: release 1.5's and 1.6's tops rebuilt and checked against their DEFs' sha256 (`make r17-start`, `make g17-start`), the ready register's and the reset's nets found by function, the reset tap chosen by its arrival in the crosstalk bound, two spare cells rewired (`make r17-patch`, `make g17-patch`), the changed nets routed with every other wire fixed, GDS, and each top's whole sign-off (`flow/sru_r17/top.mk`, `flow/sru_1100_r17/top.mk`); `make r17-check-...` and `make g17-check-...` run an own check on them |
| `make bench-interface-r17`, `make bench-interface-r17-unmended` | the interface bench with release 1.7's checks on release 1.7's RTL, and on release 1.5's, where it must fail with a beat taken at edge 3 of `rst_n` and nothing else |
| `make paths-r17`, `make paths-1100-r17`, `make crosstalk-r17`, `make crosstalk-1100-r17` | the worst paths through the 1.7 ECO's nets at SS and FF, and the crosstalk bound of each 1.7 top on the flow's extraction |
| `make gds-r15`, `make signoff-r15` | release 1.5's top: release 1.4's top rebuilt and checked against its DEF's sha256 (`make r15-start`), the nets of the new logic found by function, the spare cells rewired (`make r15-patch`), the changed nets routed with every other wire fixed (`make r15-route`), GDS, and its whole sign-off (`flow/sru_r15/top.mk`) |
| `make gds-r14`, `make signoff-r14` | release 1.4's top to GDS, and its whole sign-off (`flow/sru_r14/top.mk`); `make gds-r13`, `make signoff-r13` give release 1.3's |
| `make slack-change-r15`, `make paths-r15` | every endpoint whose slack the ECO lowered, against release 1.4, and the worst paths through the ECO's nets, in both modes at SS and FF |
| `make r15-checks-fail`, `make check-spares-wired`, `make scan-shift-used-spare` | release 1.5's checks on bad inputs, each expected to fail for its reason |
| `make bench-output-buffer-r15`, `make eco15-sources` | the output buffer's unit bench on release 1.5's RTL with the check of `pending`, and the patched copy of release 1.5 in `build/eco15/src` |
| `make vt-steps-r14` | SLVT cells of release 1.4's top by layout step, with the setup slack through them |
| `make port-reference-r15`, `make port-reference-r14` | the mean clock arrival of the routed top, with the tiles as views and flat at each corner, and of each repair's session, against the SDC's port figures |
| `make hold-classes-r14`, `make hold-classes-r13` | hold cells by step and endpoint class, and hold slack by class in the repair's session, flat and in the bound |
| `make eco-top-finish`, `make eco-tile-views` | release 1.2's top ECO to GDS, and the tile's ECO to its views (`eco/eco.mk`, `eco/tile.mk`) |
| `make crosstalk` | the crosstalk bound of both levels, with the edge at each tile's clock pin; `make r15-check-crosstalk` on release 1.5's layouts (with the paths through the ECO's nets), `make r14-check-crosstalk` on release 1.4's, `make crosstalk-r14` on the top's own extraction before its sign-off |
| `make clock-report`, `make clock-spread` | insertion delay and port-register skew of the routed top, and the clock arrival of each group of registers in flat timing (`make r14-check-...` on release 1.4) |
| `make check-tile-floorplan`, `make check-top-floorplan` | a level through placement, with its floorplan check |
| `make gds-tile`, `make gds-top` | a level through routing and the GDS |
| `make bench-output-buffer`, `make bench-interface`, `make bench-counters` | the unit benches of the output buffer, of the interface's reset, TCMD and PREADY behaviour, and of the output stream counters (also in CI) |
| `make cell-report` | cells by stage and net group and power by part, from the build and its sign-off reports; `make cell-report-r13` and `make power-classes-r13` on a later top's stage databases and sign-off |
| `python3 model/gen_cases.py` | writes the vectors in `tests/cases/` |

`build/` holds everything that is built. A stage is redone when the content
of its inputs, its settings or its own recipe changes.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and the
  derived sizes
- `doc/interface.rst`: ports, beat formats, registers, error responses and
  resets
- `doc/integration.rst`: integration notes for the cluster
- `doc/design_review.rst`: the review table
- `tb/README.rst`: the test plan
- `runs/`: the runs table and the records of each run
- `eco/`: the ECOs of releases 1.2, 1.5 and 1.7, with the RTL and bench patches
- `flow/sru_r13/`: the settings and hooks of release 1.3's top
- `flow/sru_r14/`, `constraints/sru_1_4/`: the settings, hooks and constraints of release 1.4's top
- `flow/sru_r15/`, `eco/r15_*`: release 1.5's metal-only ECO, whose top keeps release 1.4's constraints
- `flow/sru_tile_1100/`, `flow/sru_1100/`, `constraints/sru_tile_1100/`, `constraints/sru_1100/`: the 1.1 GHz grade's flows and constraints
- `flow/sru_r17/`, `flow/sru_1100_r17/`, `eco/r17_*`, `eco/spare_*`: release 1.7's metal-only ECO on both tops, which keep their releases' constraints
