# Bohol-SRU

Bohol-SRU is the BFV scale-and-round unit of a homomorphic-encryption
accelerator. It takes each ciphertext coefficient as fifteen 28-bit
residues (seven in the Q basis, eight in the P basis) and returns, for each
of the eight P moduli, the coefficient scaled by t/Q and rounded, fully
reduced. It is hardened in ASAP7 at 1.0 GHz as a top (`sru`) with seven
SRAMs and eight copies of a logic-only tile (`sru_tile`), and runs two
coefficient lanes per tile, one coefficient every four cycles.

<img src="runs/sru_routed.png" alt="routed top" width="480">

Release 1.1 is signed off, with two targets of its own listed as open. At
commit d75a6ad, `make signoff` from a clean checkout gave SIGNOFF PASS for
`sru_tile` and for `sru`, with every own check passing or open as listed,
`signoff run --release` passed on both levels, and `make handoff` built every
hand-off view (`runs/release_1_1.rst`). Release 1.0 is commit 5239c03, which
still rebuilds it (`runs/release_1_0.rst`). The hand-off views are built under
`build/handoff/`, and `doc/integration.rst` is the integration note that goes
with them. The RTL is frozen at commit 9f69962.

`signoff/pending` lists what release 1.1 aimed at and did not reach: the
power of the top's own cells on the workload (5.15 mW against 4.75 mW, from
5.58 mW at 1.0), and the flow's slack on the top's `scan_out` ports at FF,
which the router reads 24 ps lower than the sign-off (every register
endpoint agrees within 1.9 ps). `runs/top_clock.rst` and
`runs/parasitics.rst` give the causes.

## Targets and results

| target | specification | release 1.0 (5239c03) | release 1.1 (d75a6ad) | check |
|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz; 1.1: setup at least +20 ps | setup slack: tile +35.0 ps, top +41.1 ps (estimate) | tile +33.4 ps, top +32.1 ps (estimate) | whole sign-off of each level |
| hold at SS and FF | no negative slack; 1.1: at least +5 ps | tile +9.9 ps, top +18.8 ps (estimate) | tile +9.3 ps, top +11.2 ps (estimate) | whole sign-off of each level |
| loop report | the 20 worst loop paths meet 1.0 GHz, no exception | tile +71.8 ps, top +67.5 ps | tile +50.2 ps, top +68.3 ps | `make signoff`, `runs/loop_report.rst` |
| flat timing across both levels | no negative slack | setup +30.2 ps (func SS), hold +9.9 ps (func FF, inside a tile) | setup +32.0 ps (func SS), hold +8.3 ps (func FF) | `make flat-timing` |
| tile views against flat timing | paths across a tile's edge within 5 ps | within 1.8 ps | within 4.6 ps | `make boundary-timing` |
| flow's routed slack against the sign-off's | 1.1: worst 100 endpoints within 3 ps | up to 18 ps apart | registers within 1.9 ps; top `scan_out` at FF 24.1 ps (open) | `make slack-agreement`, `runs/parasitics.rst` |
| throughput | 250 million coefficients/s | 250 coefficients/us | 250 coefficients/us | bench run `test=workload` |
| placed cells | about 226,000 (8 x 26,000 + 18,000); 1.1: top at most 23,000 | 110,465 (8 x 10,277 + 28,249) | 100,499 (8 x 10,223 + 18,715) | whole sign-off of each level, `runs/sizing.rst` |
| hold repair after detailed routing, top | 1.1: at most 150 cells | 1,487 cells | 100 cells | `make release-targets`, `runs/top_clock.rst` |
| power of the top's own cells | 1.1: at most 4.75 mW | 5.58 mW | 5.15 mW (open) | `make release-targets`, `runs/cells_and_power.rst` |
| power of the tile | 1.1: not above 1.0 | 1.757 mW | 1.697 mW | goal of the tile's sign-off |
| SLVT share | at most 25% per level | tile 13.7%, top 5.1% | tile 13.5%, top 7.8% | `make check-vt` |
| static IR drop | 1% tile, 2% top (3% per rail) | tile 0.43%, top 1.69% (VDD) and 1.57% (VSS) (estimate) | tile 0.45%, top 1.69% and 1.57% (estimate) | whole sign-off of each level |
| power on the workload | none given | 69.5 mW, tiles included (estimate) | 68.5 mW, tiles included (estimate) | whole sign-off of the top |
| die area | tile at most 2,345 um2, top at most 49,400 um2 | 2,341.6 um2 (33.102 x 70.740 um), 49,390.5 um2 (272.214 x 181.440 um) | the same | goals of the whole sign-off |
| shapes inside the outline | hard macros abut | up to 27 nm past (top), 23 nm (tile) | none past | `make check-tile-floorplan`, `make check-top-floorplan` |
| tile utilization | 60% at the start | 60.1% with the scan netlist of the RTL freeze, 63.5% once placed | 60.1%, 65.9% by the sign-off on the routed tile | `doc/spec.rst`, `make check-tile-floorplan` |
| top outline | 3:2 | W/H = 1.5003 | the same | `make check-top-floorplan` |
| top channels | at most 12 um | 11.880 to 11.976 um | the same | `make check-top-floorplan` |
| keep-out | square, 5% of the top, centre at 0.4 W, 0.6 H | 49.694 um side at (108.9, 108.9), M1 to M7 blocked | the same | `make check-top-floorplan` |
| layers | tile M1-M6, top M1-M7, M8-M9 power only | as specified | as specified | sign-off `routing` of both levels |
| scan | every chain shifts at 100 MHz | 8 tile chains and 9 top chains of 13,486 flops flushed | the same chains flushed | `make scan-shift-tile`, `make scan-shift-top` |
| reset | no control output unknown after reset | 0 of 2,746 samples unknown, RTL and final netlists | the same | `make xcheck` |
| coverage and mutants | 90% lines and branches; the mutant bars | 100% and 100% at both levels; top 30 of 30 (control 19 of 20), tile 28 of 30 (control 19 of 20) | the same | whole sign-off of each level |
| sign-off | SIGNOFF PASS at every level | PASS at both levels, and with `--release` | PASS at both levels, and with `--release` | `runs/release_1_1.rst` |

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
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | model tests, vector check, benches with coverage and mutants, the unit benches of the output buffer and of the interface, both levels through placement with their checks (SDC, floorplan, Vt mix), equivalence and scan shift of the placed tile, `signoff --early` of both levels |
| `make signoff` | both levels to GDS, the whole sign-off of each, the tile's views, flat timing, the views against flat timing, the flow's slack against the sign-off's, the release targets, the four-state check, the Vt mix, the scan shift of both levels, the floorplan checks and the loop report |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (after `make signoff`) |
| `make clock-report` | insertion delay and port-register skew of the routed top |
| `make check-tile-floorplan`, `make check-top-floorplan` | a level through placement, with its floorplan check |
| `make gds-tile`, `make gds-top` | a level through routing and the GDS |
| `make bench-output-buffer`, `make bench-interface` | the unit benches of the output buffer and of the interface's reset, TCMD and PREADY behaviour (also in CI) |
| `make cell-report` | cells by stage and net group and power by part, from the build and its sign-off reports |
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
