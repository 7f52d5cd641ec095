Release 1.6
===========

Release 1.6 adds the 1.1 GHz grade: the unit's function, pins and outlines
closed again at a core clock of 909 ps, as the tile ``sru_tile_1100`` and
the top ``sru_1100`` (Bohol-SRU specification, section "Release 1.6: the
1.1 GHz grade"). The 1.0 GHz part stays as release 1.5 left it, and the
same run rebuilds and signs it off again. The diagnosis, the plan and every
layout and trial of the grade are in ``runs/speed_grade_1100.rst``.

The release run
---------------

One clean checkout of commit 0b8613f, laid beside the locked limits
and testbench, with ``build/`` empty, ran ``make signoff
SIGNOFF_ARGS=--release`` and then ``make handoff``:

===========================================  ==========  ==============================================
step                                         time        result
===========================================  ==========  ==============================================
``make signoff SIGNOFF_ARGS=--release``      6,602 s     47 steps passed, 0 failed
of which the 1.0 GHz part, as at 1.5         3,541 s     30 steps passed; SIGNOFF PASS ``sru_tile``
                                                         (28 checks), ``sru_tile_eco`` (29) and
                                                         ``sru_r15`` (31), each with ``--release``
of which the bench patches against 1.5       0 s         passed (``make ci-bench-patches``)
of which the grade's tile, its sign-off      934 s       SIGNOFF PASS ``sru_tile_1100``, 28 checks,
and views                                                with ``--release``, record included
of which the grade's top and its sign-off    1,859 s     SIGNOFF PASS ``sru_1100``, 31 checks, with
                                                         ``--release``, frozen and record included
of which the grade's own checks              268 s       all passed, one listed item open
``make handoff``                             108 s       both parts' folders built, the grade's in
                                                         ``build/handoff/sru_1100/``
===========================================  ==========  ==============================================

The 1.0 GHz part's DEFs were rebuilt equal to their releases: the tile
ECO's sha256 ``75700dcdc8577cc2ab0ffae981254233e9fc7f25573ab3110c57e979bd664632``,
release 1.4's top ``756f3802419f02f6e3cc3d765f862560401aaee0a7366167fe965e7eee5ad536``
(``make r15-start`` checks it) and release 1.5's top
``9876f8126d8350db473d3943c3d7f1b90706c9382393b607a16a6dbe61d13be6``, while
``make eco-base`` held release 1.1's two DEFs to theirs. The grade's final
DEFs have the sha256
``ccce21a6ae47627e9a3493f72b1e114ab5db46f9177c2a8e8b7de9b9bea35b87`` (tile)
and ``41ad6e7899abde8db9d6339a2a1dded7034103d42cf0a73428f35cd1636df5f6``
(top), the same as the layouts of the ``--record`` runs before the release
run.

The own checks of the 1.0 GHz part ran as at release 1.5. Those of the
grade were flat timing in both modes at SS and FF, the tile's views against
flat timing, the flow's routed slack against the sign-off's, the release
targets, the four-state run, the Vt mix, the scan shift of both levels, the
floorplan checks of both levels, the top's loop report, the spare check,
the crosstalk bound and the ports' reference. One reported a miss that
``signoff/pending`` lists, and so passed as open::

   OPEN cells added by hold repair after routing: 862 (at most 150), listed as top-route-hold-cells: 1.1 GHz grade: ...

and the rest passed outright, among them::

   pass power of the top's own cells: 5.805 mW (at most 6.098 mW)
   pass hold cells in the top, every step: 1074 (at most 1540)
   flat timing func SS: setup WNS 25.71 TNS 0.00, hold WNS 26.79 TNS 0.00 ps (in tiles 25.71 and 29.70), passes
   flat timing func FF: setup WNS 210.83 TNS 0.00, hold WNS 7.24 TNS 0.00 ps (in tiles 388.60 and 11.58), passes
   crosstalk top func SS: setup 3.47 ps (plain 25.71), hold 13.07 ps (plain 26.79)
   crosstalk top func FF: hold 0.75 ps (plain 7.24)
   port reference: passed

Release 1.5 against the grade
-----------------------------

Figures of the sign-off unless a check is named; the grade's come from the
release run.

====================================  ============================  ============================  ===============================
target                                1.0 GHz part (release 1.5)    1.1 GHz grade (release 1.6)   check
====================================  ============================  ============================  ===============================
core clock                            1,000 ps                      909 ps                        sign-off ``slack``
setup at sign-off, tile / top         +35.0 / +106.6 ps             +25.8 / +32.0 ps              goals, at least +20 ps
hold at sign-off, tile / top          +9.3 / +7.4 ps                +11.6 / +7.3 ps               goals, at least +5 ps
flat timing, setup / hold             +35.6 / +7.3 ps               +25.7 / +7.2 ps               ``g1100-check-flat-timing``
crosstalk bound, tile                 setup +2.95, FF hold +2.58    setup +3.48, FF hold +5.52    ``g1100-check-crosstalk``
crosstalk bound, top flat             setup +2.95, FF hold +1.44    setup +3.47, FF hold +0.75    ``g1100-check-crosstalk``
views against flat timing             within 4.1 ps                 within 1.8 ps                 ``g1100-check-boundary-timing``
routed slack against the sign-off's   top 0.29 ps; tile tie 3.2 ps  tile 0.13 ps, top 0.23 ps     ``g1100-check-slack-agreement``
loop report                           tile +47.4, top +150.1 ps     tile +36.0, top +63.5 ps      flow's loop report at SS
SLVT, tile / top                      13.4% / 17.5%                 12.8% / 2.8%                  ``g1100-check-check-vt``
placed cells, top                     18,767                        19,717                        goal, at most 23,000
hold cells after routing / in all     688 / 1,015                   862 (open) / 1,074            ``g1100-check-release-targets``
static IR drop, tile / top            0.46% / 1.69%                 0.27% / 1.86%                 sign-off ``ir``
throughput                            250 per us                    275 per us                    goal, at least 274
spares, tile / top                    1.16%, 20.2 um / 1.71%        1.20%, 19.8 um / 1.70%,       ``check-spares-1100``
                                                                    34.6 um
own power of the top                  5.544 mW                      5.806 mW (6.098 allowed)      ``g1100-check-release-targets``
power of a tile                       1.715 mW                      1.714 mW                      sign-off ``power``
====================================  ============================  ============================  ===============================

The power of both parts by group, and against release 1.5's scaled by the
clock, is in ``runs/speed_grade_1100.rst``: no group of the grade rises
faster than the clock.

SLVT and Vt recovery
--------------------

=====  =============================  ==================  ================  =============================
level  SLVT before recovery           returned to LVT     SLVT after        leakage at SS, before / after
=====  =============================  ==================  ================  =============================
tile   2,422 (30 on the clock tree)   1,147               1,275 (12.8%)     0.191 / 0.130 mW
top    2,198 (423 on the clock tree)  1,651               547 (2.8%)        1.24 / 1.15 mW
=====  =============================  ==================  ================  =============================

In the flow's loop reports the worst path of the tile's loop carries 13
of 21 cells in SLVT, and that of the fraction loops none: the top's loops
meet 909 ps with 63.5 ps to spare in LVT and RVT.

Cells by stage, top
-------------------

=======================  ==========
stage                    cells
=======================  ==========
synthesis                15,395
placed and routed        19,717
hold cells, every step   1,074
of which after routing   862
=======================  ==========

Worst paths at sign-off
-----------------------

Each endpoint of the sign-off's endpoint tables (``timing/func/SS/sta.tsv``
for setup, ``FF`` for hold) put in the diagnosis's classes by its worst
path (``classify`` of ``flow/diagnosis_classes.py``), and the worst of each
class. A class missing from a level has no endpoint there. An endpoint's
worst path decides its class, so at the top the fraction sums' D inputs
count under the product stage, their scan inputs under the loop, and the
loop itself is in the loop report below. Register suffixes (``$_DFF_P_``) are dropped. The table was written
with this script, run from the release checkout as ``python3 SCRIPT
build/signoff``::

   import sys, csv
   sys.path.insert(0, 'flow')
   from diagnosis_classes import classify, CLASSES
   root = sys.argv[1]
   for level, name in (('tile', 'sru_tile_1100'), ('top', 'sru_1100')):
       for corner, kind in (('SS', 'max'), ('FF', 'min')):
           worst = {}
           for row in csv.reader(open(f'{root}/{name}/timing/func/{corner}/sta.tsv'), delimiter='\t'):
               if row[0] != 'slack' or row[1] != kind:
                   continue
               slack, end, start = float(row[4]) * 1000, row[5], row[6]
               cut = lambda pin: pin.rsplit('/', 1)[0] if '/' in pin else pin
               item = {'startpoint': cut(start), 'endpoint': cut(end),
                       'start_cell': 'port' if '/' not in start else ('fakeram' if 'u_ram' in start else 'cell'),
                       'end_cell': 'port' if '/' not in end else ('ICG' if end.endswith(('/ENA', '/SE')) and 'gate' in end else 'cell')}
               klass = classify(level, item)
               if klass not in worst or slack < worst[klass][0]:
                   worst[klass] = (slack, start, end)
           check = 'setup' if kind == 'max' else 'hold'
           for klass in CLASSES:
               if klass in worst:
                   slack, start, end = worst[klass]
                   print(f'{level}|{check} {corner}|{klass}|{slack:+.1f}|{start} -> {end}')

=====  ========  ===============  =========  ==================================================================================================
level  check     class            slack      path
=====  ========  ===============  =========  ==================================================================================================
tile   setup SS  accumulate loop  +36.0 ps   lanes[1].u_lane.accumulator[1]/QN -> lanes[1].u_lane.accumulator[47]/D
tile   setup SS  product stage    +25.9 ps   select_const[16]/QN -> lanes[1].u_lane.product_high[39]/D
tile   setup SS  reducer          +25.8 ps   u_modulus.modulus[4]/QN -> u_reducer.remainder[25]/D
tile   setup SS  stream port      +142.5 ps  u_reducer.result[6]/QN -> res_data[6]
tile   setup SS  clock gate       +288.1 ps  sum_done/QN -> u_lane_gate.u_cell/ENA
tile   setup SS  rest             +124.5 ps  u_reducer.estimate_low[22]/QN -> scan_out[7]
tile   hold FF   accumulate loop  +12.7 ps   lanes[0].u_lane.accumulator[24]/QN -> lanes[0].u_lane.accumulator[25]/SI
tile   hold FF   product stage    +13.1 ps   lanes[1].u_lane.product_low[2]/QN -> lanes[1].u_lane.product_low[5]/SI
tile   hold FF   reducer          +11.6 ps   u_modulus.barrett[18]/QN -> u_modulus.barrett[17]/SI
tile   hold FF   stream port      +15.8 ps   bc_p[12] -> pin_p[12]/D
tile   hold FF   clock gate       +55.2 ps   u_reducer.stage_valid[5]/QN -> u_reducer.u_output_gate.u_cell/ENA
tile   hold FF   rest             +11.9 ps   select_const[3]/QN -> select_const[2]/SI
top    setup SS  accumulate loop  +714.5 ps  g_lane[1].u_fraction.sum[42]/QN -> g_lane[1].u_fraction.sum[43]/SI
top    setup SS  product stage    +32.7 ps   g_lane[1].u_fraction.operand_frac[21]/QN -> g_lane[1].u_fraction.product_sum[45]/D
top    setup SS  broadcast        +157.9 ps  u_root.select[14]/QN -> scan_out[4]
top    setup SS  SRAM read        +528.2 ps  u_const_table.u_ram.u_ram/rd_out[44] -> u_const_table.row[44]/D
top    setup SS  stream port      +32.0 ps   in_valid -> u_input_buffer.in_ready/D
top    setup SS  clock gate       +83.7 ps   u_control.u_bridge.access_address[3]/QN -> u_control.u_regs.g_modulus[6].u_barrett_gate.u_cell/ENA
top    setup SS  rest             +38.5 ps   g_lane[0].u_fraction.sum[32]/QN -> g_lane[0].u_fraction.round[30]/D
top    hold FF   accumulate loop  +9.4 ps    g_lane[1].u_fraction.sum[7]/QN -> g_lane[1].u_fraction.sum[8]/SI
top    hold FF   product stage    +10.1 ps   g_lane[0].u_fraction.sum[13]/QN -> g_lane[0].u_fraction.product_sum[12]/SI
top    hold FF   broadcast        +8.3 ps    u_root.g_tile[1].q_copy[48]/QN -> u_root.g_tile[1].round_copy[29]/SI
top    hold FF   SRAM read        +120.3 ps  u_const_table.u_ram.u_ram/rd_out[102] -> u_const_table.row[102]/D
top    hold FF   stream port      +12.6 ps   in_data[60] -> u_input_buffer.beat[60]/D
top    hold FF   clock gate       +49.1 ps   apb_penable -> u_control.u_apb.u_response_gate.u_cell/ENA
top    hold FF   rest             +7.3 ps    apb_pwdata[2] -> u_control.u_apb.request_wdata[2]/D
=====  ========  ===============  =========  ==================================================================================================

Loop report at 909 ps
---------------------

The flow's loop report on each level's final layout, at SS with its
extracted parasitics::

   accumulate loops, 118 registers, corner SS, extracted parasitics
   slack_ps cells  SLVT   LVT   RVT  from                                     to
   36.0        21    13     8     0  lanes[1].u_lane.accumulator[1]$_DFF_P_   lanes[1].u_lane.accumulator[47]$_DFF_P_
   39.0        25    22     3     0  lanes[1].u_lane.accumulator[1]$_DFF_P_   lanes[1].u_lane.accumulator[58]$_DFF_P_
   39.0        25    23     2     0  lanes[1].u_lane.accumulator[1]$_DFF_P_   lanes[1].u_lane.accumulator[57]$_DFF_P_
   
   accumulate loops, 126 registers, corner SS, extracted parasitics
   slack_ps cells  SLVT   LVT   RVT  from                                     to
   63.5        20     0    16     4  g_lane[1].u_fraction.sum[0]$_DFF_P_      g_lane[1].u_fraction.sum[58]$_DFF_P_
   86.5        20     0    17     3  g_lane[1].u_fraction.sum[0]$_DFF_P_      g_lane[1].u_fraction.sum[46]$_DFF_P_
   89.8        19     0    15     4  g_lane[1].u_fraction.sum[0]$_DFF_P_      g_lane[1].u_fraction.sum[62]$_DFF_P_

No loop path of either level misses 909 ps, and no exception is taken on
any.

Pictures and sign-off excerpts
------------------------------

``sru_tile_1100_routed.png`` and ``sru_1100_routed.png`` are the grade's
routed tile and top; ``signoff_sru_tile_1100.txt`` and
``signoff_sru_1100.txt`` hold the summary lines of their sign-off in the
release run.

What was not run
----------------

The grade's crosstalk bound was run once on the release layout; the
bound's setup on the tile's own path has 3.5 ps and its FF hold 0.75 ps,
so no margin stands beside it. The test plan (``tb/README.rst``) was not
changed for the grade, whose bench is release 1.5's at the grade's clock.
