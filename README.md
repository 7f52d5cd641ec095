# Bohol-SRU

Bohol-SRU is the BFV scale-and-round unit of a homomorphic-encryption
accelerator. It takes each ciphertext coefficient as fifteen 28-bit
residues (seven in the Q basis, eight in the P basis) and returns, for each
of the eight P moduli, the coefficient scaled by t/Q and rounded, fully
reduced. It is hardened in ASAP7 at 1.0 GHz as a top (`sru`) with seven
SRAMs and eight copies of a logic-only tile (`sru_tile`), and runs two
coefficient lanes per tile, one coefficient every four cycles.

![placed top](runs/sru_placed.png)

The design is **not signed off**. Both levels are placed at 1.0 GHz; the
clock tree, routing, GDS and the whole sign-off run are open work.

## Targets and results

Figures are from commit 02ca8e2 unless the row says otherwise, and each
names the run that gave it (records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| clock, slow corner (SS) | 1.0 GHz | tile WNS 0 ps (+54.8 worst), top WNS 0 ps (+26.8), placed, ideal clocks | `make check-top-floorplan`, `runs/placement.rst` |
| throughput | 250 million coefficients/s, goal at least 249/us | 250.0 coefficients/us | bench run `test=workload` |
| placed cells | about 226,000 (8 x 26,000 + 18,000) | 102,177 (8 x 9,791 + 23,849) with LANES = 2 | `runs/sizing.rst` |
| SLVT share | at most 25% per level | tile 16.1%, top 4.2% (placed) | `make check-top-floorplan` |
| tile utilization | 60% at the start | 60.1% with scan flops | `make floorplan-tile` |
| top outline | 3:2 | 272.214 x 181.440 um (1.5003) | `make floorplan-top` |
| top channels | at most 12 um | 11.880 to 11.976 um | `make check-top-floorplan` |
| keep-out | square, 5% of the top, centre 0.4 W, 0.6 H | 49.694 um side at (108.9, 108.9) | `make check-top-floorplan` |
| setup and hold uncertainty | 30 ps and 8 ps | in every SDC | `signoff --early` |
| stream and APB budgets | 450 / 400 ps, 5 ns | in every SDC | `signoff --early` |
| static IR drop | 3% per rail (1% tile, 2% top) | not yet measured | open |
| sign-off at every level | SIGNOFF PASS | not yet run whole | open |

## Open work

| item | state |
|---|---|
| clock tree, routing, GDS of both levels | open |
| whole `signoff` run of both levels | open |
| flat timing, scan shift, four-state check and Vt-mix scripts in `make signoff` | open |
| coverage and RTL freeze | open |
| loop report from the routed databases | open |

## Using it

The project needs the `signoff` command, the tools named in `tools/`
(their versions and the step each one runs are in `tools/README.rst`), the
OpenROAD flow scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator
and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | model tests, vector check, bench of both levels, tile and top through placement with their floorplan checks, `signoff --early` of both levels |
| `make check-tile-floorplan` | tile synthesis, floorplan, scan, placement and the floorplan check |
| `make check-top-floorplan` | the same for the top, with the placed tile's abstract |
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
