# Bohol-SRU

Bohol-SRU is the BFV scale-and-round unit of a homomorphic-encryption
accelerator. It takes each ciphertext coefficient as fifteen 28-bit
residues (seven in the Q basis, eight in the P basis) and returns, for each
of the eight P moduli, the coefficient scaled by t/Q and rounded, fully
reduced. It is hardened in ASAP7 at 1.0 GHz as a top (`sru`) with seven
SRAMs and eight copies of a logic-only tile (`sru_tile`), and runs two
coefficient lanes per tile, one coefficient every four cycles.

![routed top](runs/sru_routed.png)

Both levels are routed to GDS at 1.0 GHz and pass the whole sign-off
(SIGNOFF PASS for `sru_tile` and for `sru`, figures in `runs/signoff.csv`).
Nothing stands in `signoff/pending`. The RTL is frozen at commit 9f69962.
The placed cell count is well under the plan's estimate, as `runs/sizing.rst`
explains.

## Targets and results

Each figure names the run that gave it; the records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C with OCV | 1.0 GHz | setup slack: tile +35.0 ps, top +30.8 ps | whole sign-off of each level, `runs/tile_routing.rst`, `runs/top_routing.rst` (commits 118f469, a767735) |
| hold at SS and FF | no negative slack | tile +9.9 ps, top +1.3 ps | the same runs |
| loop report | 20 worst loop paths meet 1.0 GHz, no exception | tile +71.8 ps, top +70.3 ps | `runs/loop_report.rst` |
| flat timing across both levels | no negative slack | setup +20.2 ps (func SS), hold +5.2 ps (func FF) | `make flat-timing` at a767735 |
| throughput | 250 million coefficients/s, at least 249/us | 250 coefficients/us | bench run `test=workload` |
| placed cells | about 226,000 (8 x 26,000 + 18,000) | 110,644 (8 x 10,277 + 28,428) with LANES = 2 | `runs/sizing.rst`, routed figures from the runs above |
| SLVT share | at most 25% per level | tile 13.7%, top 7.7% | `make check-vt` at a767735 |
| static IR drop | 1% tile, 2% top (3% per rail) | tile 0.43%, top 1.69% (VDD) and 1.57% (VSS) | whole sign-off of each level |
| tile utilization | 60% at the start | 60.1% with scan flops | `make floorplan-tile` |
| top outline | 3:2 | 272.214 x 181.440 um (1.5003) | `make floorplan-top` |
| top channels | at most 12 um | 11.880 to 11.976 um | `make check-top-floorplan` |
| keep-out | square, 5% of the top, centre at 0.4 W, 0.6 H | 49.694 um side at (108.9, 108.9), M1 to M7 blocked | `make check-top-floorplan` |
| layers | tile M1-M6, top M1-M7, M8-M9 power only | as specified | sign-off `routing` of both levels |
| coverage and mutants | 90% lines and branches; mutant bars | 100% and 100%; 30 of 30 and 19 of 20 mutants | `signoff --only bench,coverage,mutants` at f255825 |
| sign-off | SIGNOFF PASS at every level | PASS at both levels | see "Sign-off" below |

## Sign-off

| level | layout | bench and RTL | verdict |
|---|---|---|---|
| `sru_tile` | commit 118f469 | f255825, RTL 9f69962 | SIGNOFF PASS, 26 checks |
| `sru` | commit a767735, tile views of 118f469 | f255825, RTL 9f69962 | SIGNOFF PASS, 29 checks |

The top's sign-off compares the layout with the RTL with `scan_en` and the
tiles' scan inputs held at 0; the scan paths are checked by the project's
own scan shift simulation of both levels (`make signoff`). The setup and
hold figures above, the static drop and the power (70.0 mW on the workload,
tiles included) are the sign-off's own.

`make signoff` was run from a clean checkout of commit 09f82ac: it rebuilt
both levels to GDS, signed off `sru_tile` (PASS, 27 checks) and `sru` (PASS,
30 checks, its figures within 2% of `runs/signoff.csv`), and passed flat
timing, the four-state check, the Vt mix, the scan shift of both levels and
the top's loop report, in 40 minutes. The floorplan checks were added to it
afterwards and run in CI.

## Using it

The project needs the `signoff` command, the tools named in `tools/`
(their versions and the step each one runs are in `tools/README.rst`), the
OpenROAD flow scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator
and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | model tests, vector check, benches with coverage and mutants, both levels through placement with their checks, equivalence and scan shift of the placed tile, `signoff --early` of both levels |
| `make signoff` | both levels to GDS, the whole sign-off of each, flat timing, the four-state check, the Vt mix and the scan shift of both levels |
| `make check-tile-floorplan`, `make check-top-floorplan` | a level through placement, with its floorplan check |
| `make gds-tile`, `make gds-top` | a level through routing and the GDS |
| `python3 model/gen_cases.py` | writes the vectors in `tests/cases/` |

`build/` holds everything that is built. A stage is redone when the content
of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and the
  derived sizes
- `doc/interface.rst`: ports, beat formats, registers, error responses and
  resets
- `doc/design_review.rst`: the review table
- `tb/README.rst`: the test plan
- `runs/`: the runs table and the records of each run
