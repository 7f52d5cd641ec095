Own checks on bad inputs
========================

Each of the project's own checks was run once on a bad copy of its input
to see it fail. The scripts are those of commit 151d515, plus the two fixes described
below. The inputs are copies of the build of commit c998cca: the routed
databases, netlists and logs of both levels, and their placed DEFs for the
floorplan checks. Each check ran with the script and arguments of its make
target, pointed at the copy (in ``build/checks/bad_inputs``), on one
thread. No run took more than 10 s.

.. list-table::
   :header-rows: 1
   :widths: 18 34 40 8

   * - check
     - bad input
     - message
     - exit
   * - ``check_floorplan.py``
     - placed tile DEF, output pin ``res_data[0]`` moved to the north edge
     - ``FAIL pins: pin res_data[0] (OUTPUT) at (10.896, 70.656) is not on the south edge``
     - 1
   * - ``check_top_floorplan.py``
     - placed top DEF, ``g_tile[1].u_tile`` turned from N to S
     - ``FAIL T1S orientation S (N wanted)``
     - 1
   * - ``check_sdc.tcl``
     - tile ``func.sdc`` with ``res_*`` written as ``result_*``, placed tile
     - ``get_ports result_* matches nothing``
     - 1
   * - ``check_sdc.tcl``
     - tile ``func.sdc`` without its ``set_output_delay`` lines, placed tile
     - ``func_open.sdc: 37 unconstrained endpoints, such as res_data[0]``
     - 1
   * - ``check_layout.tcl``
     - placed top, SRAM ``u_const_table.u_ram.u_ram`` turned to R90
     - ``check layout: macro u_const_table.u_ram.u_ram is turned to R90``
     - 1
   * - ``check_layout.tcl``
     - placed tile, VDD of ``output198`` open and the global connection rules
       cleared
     - ``check layout: 1 supply pins are open, such as output198/VDD``
     - 1
   * - ``check_congestion.py``
     - tile global-route log, overflow on 3 M3 edges in the final table
     - ``FAIL the global route ends with overflow on 3 gcell edges``
     - 1
   * - ``check_vt_mix.py``
     - routed tile DEF, 1,300 LVT cells renamed to their SLVT twins
       (``make check-vt VT_DEFS=...``)
     - ``check vt mix: fails, SLVT is 26.4% of 10277 cells (limit 25%)``
     - 1 (make 2)
   * - ``flat_timing.tcl``
     - top ``func.sdc`` with ``clk`` at 700 ps, func SS
     - ``FAIL setup misses by -269.13 ps``
     - 1
   * - ``xcheck.py``
     - top RTL with the reset of ``fill_count`` in the input buffer removed
     - ``xcheck: in_ready is x at 19.50 ns``
     - 1
   * - ``xcheck.py``
     - top RTL with the reset of ``in_ready`` itself removed
     - ``xcheck: in_ready is x at 4.50 ns``
     - 1
   * - ``scan_shift.py``
     - routed tile netlist, SI of ``lanes[1].u_lane.product_high[9]`` tied
       to 0 (chain 3)
     - ``FAIL chain 3: breaks after 49 flops, 0 scan inputs follow``
     - 1
   * - ``loop_report.tcl``
     - routed tile with its ``func.sdc`` at 800 ps
     - ``loop report: 20 of the 20 worst loop paths miss the clock, worst -128.2 ps``
     - 1

Every good input still passes: the tile and top floorplans, the tile's
``func.sdc`` with its endpoints, the layout hook on both placed levels, the
tile's global route, the Vt mix (13.7% SLVT), flat timing func SS (setup
+30.87 ps, hold +6.72 ps), the scan shift of the routed tile and the loop
reports (+71.8 ps and +70.3 ps).

Two fixes
---------

The loop report wrote its table and exited 0 whatever the slack. Since
``make gds-tile`` and ``make loop-report-top`` only print the table, a
loop that misses 1.0 GHz would pass the build. The script now counts the
reported paths with negative slack and stops with an error after the
table is written.

The four-state bench counted clock edges only once a reset was released,
so ``in_ready`` and ``out_valid`` were first looked at on the fifth edge
after ``rst_n`` rose (20.5 ns) and the APB outputs at 85.2 ns. With its own
reset removed, ``in_ready`` stays unknown until 18.5 ns, which is inside the
window where the interface specification (Top ports, Resets) has it low, and
the check passed. Edges now count from time zero, where both resets are
already low. The core outputs are checked from 4.5 ns and the APB outputs
from 45.2 ns.

==========================  ==============================  ================================  ================================
check                       input                           before                            after
==========================  ==============================  ================================  ================================
``loop_report.tcl``         tile, ``clk`` at 800 ps         exit 0, worst -128.2 ps in table  exit 1
``loop_report.tcl``         tile and top, ``func.sdc``      exit 0, +71.8 and +70.3 ps        exit 0, same figures
``xcheck.py``               RTL, ``in_ready`` not reset     exit 0, 0 of 2,794 unknown        exit 1, 15 of 2,746 unknown
``xcheck.py``               RTL and signed-off netlists     exit 0, 0 of 2,794 unknown        exit 0, 0 of 2,746 unknown
==========================  ==============================  ================================  ================================

The sample count falls because the assertions are now armed at 45.2 ns
instead of 85.2 ns, so the run ends 40 ns sooner.

Notes and what was not run
--------------------------

The layout hook joins supply pins with ``global_connect`` before it looks
for open ones. A copy with only the VDD pin of ``output198`` opened passes,
because the database keeps the connection rules. The pin is joined again, so
this is the intended behaviour. ASAP7's manufacturing grid is 1 nm, one
database unit, so no macro can be placed off the grid. A turned macro was
used instead.

Removing the reset of ``bank_full`` instead left ``in_ready`` known, because
``CTRL.ENABLE`` is low after reset. The check still failed, on an unknown
STATUS read and on RTL assertions.

Not run on a bad input: the top's scan shift (``make scan-shift-top``),
flat timing in func FF, shift SS and shift FF, the four-state check on a
bad netlist, the SDC check with ``flow.sdc`` and ``shift.sdc``, and the
congestion and Vt checks on the top. These use the same scripts on other
files.

Checks added later
------------------

Four checks were written after this record. Each was seen to fail on a
bad input where it was written, and its record says how:

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - check
     - bad input and result
     - record
   * - ``make boundary-timing``
     - tile views with every clock-to-output table 10 ps slow: fails at SS
       and FF (up to -10.3 ps)
     - ``boundary_timing.rst``
   * - ``make clock-report``
     - no SPEF, and a tile view without its clock tree path: both stop with
       ``Error:``
     - no record beyond this line
   * - ``make bench-output-buffer``
     - the ring's skip inverted: loop 30 reads 89.35%, and make exits 2
     - ``tb/README.rst``
   * - ``make handoff``, its sign-off match
     - a sign-off report whose DEF hash differs, and an empty sign-off
       folder: both stop
     - no record beyond this line

The SDC check of the top's placement is ``check_sdc.tcl`` above, now also
called on the top's three SDC files by ``make place-top``.

Checks of release 1.1
---------------------

The checks written for release 1.1 were run once each on a bad input in the
same way, on copies of the release 1.0 build (commit 5239c03) or of the
builds named in their records.

.. list-table::
   :header-rows: 1
   :widths: 18 34 40 8

   * - check
     - bad input
     - message
     - exit
   * - ``check_floorplan.py`` (shapes)
     - placed top DEF of release 1.0
     - ``FAIL 69 shapes on M7 pass the outline by up to 27 nm (south 27, north 27), ...``
     - 1
   * - ``check_floorplan.py`` (shapes)
     - placed tile DEF with a stray word in a rail's statement
     - ``line 11730: a point, RECT, VIRTUAL or a known via expected, found TRIM``
     - 1
   * - ``extract.tcl``
     - missing DEF, and a DEF without routed wires
     - ``extract: cannot read ...``, ``extract: ... holds no routed wires``
     - 1
   * - ``endpoint_slack.tcl``
     - the tile's routed database with the top's SPEF, and a SPEF with one
       net dropped
     - ``endpoint slack: ... nets only partly in ...``
     - 1
   * - ``compare_slack.py``
     - release 1.0, the router's own SPEF, tile at SS
     - ``FAIL: endpoints missing or more than 3.0 ps apart`` (100 of 100 setup
       endpoints over 3 ps)
     - 1
   * - ``compare_slack.py``
     - a flow file with an unparsed line
     - ``...: cannot parse ...``
     - 1
   * - ``release_targets.py``
     - release 1.0's top report and a routing log with 1,487 cells added
     - ``FAIL power of the top's own cells: 5.584 mW (at most 4.75 mW)`` and
       ``FAIL cells added by hold repair after routing: 1487 (at most 150)``
     - 1
   * - ``release_targets.py``
     - release 1.1 with a pending row for the met hold target
     - ``FAIL cells added by hold repair after routing: 100 (at most 150) is
       met, but ... still lists top-route-hold-cells``
     - 1
   * - ``release_targets.py``
     - release 1.0's routing log, which has no line of the new count
     - ``release targets: ... has 0 lines of the hold repair after routing, not one``
     - 1
   * - ``release_targets.py --hold-defs``
     - the DEFs of a release 1.3 trial top (T7 in ``top_layout_1_3.rst``),
       with a limit of 10 hold cells
     - ``FAIL cells added by hold repair after routing: 19 (at most 10)``
     - 1
   * - ``release_targets.py --hold-defs``
     - a final DEF cut off after 2,000 characters
     - ``release targets: /tmp/cut.def has no COMPONENTS section``
     - 1
   * - ``check_congestion.py --final-route``
     - the log of a release 1.3 trial top whose full global route after the
       repairs ended over capacity
     - ``FAIL the global route ends with overflow on 4 gcell edges``
     - 1
   * - ``cell_classes.tcl``, ``cell_classes.py``
     - a results folder without ``4_1_cts.odb``; a table line one field short
     - ``Error: cell classes: can't read .../4_1_cts.odb``; ``...:5000: 16 fields, expected 17``
     - 1
   * - ``make bench-interface``
     - RTL copy in which TCMD compares its low byte only (and four more
       mutated copies)
     - ``write of 00000101 to TCMD: PSLVERR 0, expected 1``
     - 1

``make slack-agreement`` and ``make release-targets`` fail on a miss unless
``signoff/pending`` lists it under their key, and fail as well on a row
under which nothing fails.
