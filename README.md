# Bohol-SRU

Bohol-SRU is the BFV scale-and-round unit of a homomorphic-encryption
accelerator. It takes each ciphertext coefficient as fifteen 28-bit
residues (seven in the Q basis, eight in the P basis) and returns, for each
of the eight P moduli, the coefficient scaled by t/Q and rounded, fully
reduced. It is hardened in ASAP7 at 1.0 GHz as a top (`sru`) with seven
SRAMs and eight copies of a logic-only tile (`sru_tile`), and runs two
coefficient lanes per tile, one coefficient every four cycles.

<img src="runs/sru_routed.png" alt="routed top" width="480">

Release 1.0 is signed off. At commit 5239c03, `make signoff` from a clean
checkout gave SIGNOFF PASS for `sru_tile` and for `sru` with every own check
passing, `signoff run --release` passed on both levels, and `make handoff`
built every hand-off view. Every figure below comes from that run
(`runs/release_1_0.rst`), and nothing stands in `signoff/pending`. The
hand-off views are built under `build/handoff/`, and `doc/integration.rst`
is the integration note that goes with them. The RTL is frozen at commit
9f69962.

## Targets and results

| target | specification | measured | check |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup slack: tile +35.0 ps, top +41.1 ps (estimate) | whole sign-off of each level |
| hold at SS and FF | no negative slack | tile +9.9 ps, top +18.8 ps (estimate) | whole sign-off of each level |
| loop report | the 20 worst loop paths meet 1.0 GHz, no exception | tile +71.8 ps, top +67.5 ps | `make signoff`, `runs/loop_report.rst` |
| flat timing across both levels | no negative slack | setup +30.2 ps (func SS), hold +9.9 ps (func FF, inside a tile) | `make flat-timing` |
| tile views against flat timing | paths across a tile's edge within 5 ps | within 1.8 ps | `make boundary-timing` |
| throughput | 250 million coefficients/s | 250 coefficients/us | bench run `test=workload` |
| placed cells | about 226,000 (8 x 26,000 + 18,000) | 110,465 (8 x 10,277 + 28,249) with LANES = 2 | whole sign-off of each level, `runs/sizing.rst` |
| SLVT share | at most 25% per level | tile 13.7%, top 5.1% | `make check-vt` |
| static IR drop | 1% tile, 2% top (3% per rail) | tile 0.43%, top 1.69% (VDD) and 1.57% (VSS) (estimate) | whole sign-off of each level |
| power on the workload | none given | 69.5 mW, tiles included (estimate) | whole sign-off of the top |
| die area | tile at most 2,345 um2, top at most 49,400 um2 | 2,341.6 um2 (33.102 x 70.740 um), 49,390.5 um2 (272.214 x 181.440 um) | goals of the whole sign-off |
| tile utilization | 60% at the start | 60.1% with the scan netlist of the RTL freeze, 63.5% once placed | `doc/spec.rst`, `make check-tile-floorplan` |
| top outline | 3:2 | W/H = 1.5003 | `make check-top-floorplan` |
| top channels | at most 12 um | 11.880 to 11.976 um | `make check-top-floorplan` |
| keep-out | square, 5% of the top, centre at 0.4 W, 0.6 H | 49.694 um side at (108.9, 108.9), M1 to M7 blocked | `make check-top-floorplan` |
| layers | tile M1-M6, top M1-M7, M8-M9 power only | as specified | sign-off `routing` of both levels |
| scan | every chain shifts at 100 MHz | 8 tile chains and 9 top chains of 13,486 flops flushed | `make scan-shift-tile`, `make scan-shift-top` |
| reset | no control output unknown after reset | 0 of 2,746 samples unknown, RTL and final netlists | `make xcheck` |
| coverage and mutants | 90% lines and branches; the mutant bars | 100% and 100% at both levels; top 30 of 30 (control 19 of 20), tile 28 of 30 (control 19 of 20) | whole sign-off of each level |
| sign-off | SIGNOFF PASS at every level | PASS at both levels, and with `--release` | `runs/release_1_0.rst` |

Figures marked as estimates rest on models that are not sign-off views:
the SRAMs have only a typical timing view (derated by 10% each way), so
every top path through an SRAM is an estimate; the top is timed through the
tiles' Liberty views, which flat timing and `make boundary-timing` hold to
the tiles' own netlists within 2 ps; and the power and static drop take
the specification's SRAM power (4 mW per 256x64 SRAM, 6 mW for the 64x256)
on top of the SRAMs' own Liberty power, so the total is high.

The top's sign-off compares the layout with the RTL with `scan_en` and the
tiles' scan inputs held at 0, because those inputs carry the top's chains
only in the layout. The chains themselves are flushed by the project's own
scan shift of both levels. The tile's views are written from the tile's
sign-off parasitics, after its sign-off, and the top is laid out and signed
off with them.

## Using it

The project needs the `signoff` command, the tools named in `tools/`
(their versions and the step each one runs are in `tools/README.rst`), the
OpenROAD flow scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator
and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | model tests, vector check, benches with coverage and mutants, the output buffer's unit bench, both levels through placement with their checks (SDC, floorplan, Vt mix), equivalence and scan shift of the placed tile, `signoff --early` of both levels |
| `make signoff` | both levels to GDS, the whole sign-off of each, the tile's views, flat timing, the views against flat timing, the four-state check, the Vt mix, the scan shift of both levels, the floorplan checks and the loop report |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (after `make signoff`) |
| `make clock-report` | insertion delay and port-register skew of the routed top |
| `make check-tile-floorplan`, `make check-top-floorplan` | a level through placement, with its floorplan check |
| `make gds-tile`, `make gds-top` | a level through routing and the GDS |
| `make bench-output-buffer` | the output buffer's unit bench (also in CI) |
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
