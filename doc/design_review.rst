Bohol-SRU design review
=======================

The plan was read against the requirements by reviewers with no part in
it, who worked concrete cases through it and reported only faults they
could show. The table keeps each fault, its fix in the plan and the test or
run that covers it. DR-10 and DR-11 come from a second reading of the plan
after the interface was specified, and DR-12 and DR-13 were found while
the control and output RTL were written. DR-14 to DR-18 come from a
reading of the release 1.2 plan (counters by ECO, spare cells, crosstalk
bound), and DR-19 to DR-24 are the other ways in which that release could
fail, each with the run that would show it. DR-25 to DR-29 come from a
reading of the release 1.3 plan (the top laid out again), and DR-30 to
DR-35 are the other ways in which that release could fail. DR-46 to DR-50
come from a reading of the release 1.5 plan (STATUS.OUTPEND by a metal-only
ECO), and DR-51 to DR-57 are the other ways in which that release could
fail.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - high
     - With a registered full flag and ``in_ready``, each input bank
       hand-over at two lanes loses one to three cycles, which are never
       made up (about 248 coefficients a microsecond).
     - Hand-overs are scheduled: ``in_ready`` for a freed bank rises so that
       the next first write lands in the cycle after the last read, and a
       full bank's first group issues in the cycle after its last beat.
     - bench run ``workload`` (``coefficients_per_us`` at 250)
   * - DR-2
     - high
     - Tile 7 receives ``xp[7]`` in slot 7, the slot that uses it, so a
       multiplier fed from the holding register's output uses the
       ``xp[7]`` of an earlier coefficient.
     - In slot 7 the multiplier takes the holding register's input.
     - every bench run (each coefficient has its own ``xp[j]``, all eight
       outputs checked)
   * - DR-3
     - medium
     - One cycle of ``out_ready`` low puts the ring's reader in phase with
       its writer, so each drop costs two beats.
     - The ring is read ahead into a four-word FIFO whatever ``out_ready``
       does.
     - bench run ``out_stall`` (90% of full rate)
   * - DR-4
     - high
     - A clock gate that stays shut through a synchronous reset leaves its
       registers at their power-up values. A four-state simulation hides it.
     - The gate wrapper ORs the domain's synchronized reset into the enable.
     - bench run ``random_start``, started from random register values as
       the test plan describes
   * - DR-5
     - high
     - A core reset during an APB transfer clears the core side of the
       handshake mid-flight, so a read returns cleared data with OKAY or a
       write takes effect but returns PSLVERR.
     - The core side of the handshake is reset by ``apb_presetn``
       synchronized into ``clk``, and answers every request with an error
       while the core is in reset.
     - bench run ``reset_apb`` (core reset through every cycle of a read
       and of a COMMIT)
   * - DR-6
     - high
     - A core reset between the staging writes of a table row lets the row
       be committed half zero, and an enable after a reset loads zero
       moduli.
     - Written flags on each staging word, modulus and Barrett register,
       cleared by a core reset; a commit or enable with a flag clear is
       refused.
     - bench run ``config_reset``
   * - DR-7
     - medium
     - A core reset alone mid-block restarts the unit's beat count while the
       stream neighbours' counts go on, so every later result is wrong.
     - A core reset discards partial blocks, and the interface requires the
       neighbours to reset with ``rst_n`` or restart at a block boundary.
     - bench run ``reset_stream``
   * - DR-8
     - medium
     - The keep-out's lower edge (0.463 H) comes within a few um of the
       south row and cuts the centre channel, and the first clock plan ran
       through it.
     - Margins of 8 um south and 20 um north; the channel is two pieces; the
       clock trunk runs along the south margin and up the T0S-T1S and
       T2S-T3S channels.
     - floorplan check of the top (``make check-top-floorplan``); the clock
       trunk lines that ``make cts-top`` prints, and ``make clock-report`` on
       the routed top
   * - DR-9
     - medium
     - T1S's pin group reaches under the keep-out unless the west strip is
       20.9 to 28.7 um wide.
     - West strip 26 um and east strip 33 um; the floorplan check holds the
       pin groups of T1S and T2S clear of the keep-out.
     - floorplan check of the top in CI; global route of the top with no
       overflow at those pins
   * - DR-10
     - high
     - Clearing enable with one bank half read and the other full leaves
       "idle" undefined: either the rest of a block is computed with the
       next parameter set without an error, or idle never comes and every
       configuration write is refused.
     - Disable is a drain: a begun block is taken to its end, every buffered
       block is computed with the configuration it was taken under, and
       idle means input buffer and datapath empty.
     - bench run ``drain``
   * - DR-11
     - high
     - A core reset after a write of the parameter-set select returns the
       select to 0 without any error, and an enable after the moduli of
       set 3 are written then runs set 0's table with set 3's moduli.
     - The parameter-set select has its own written flag, cleared by a core
       reset and required by enable.
     - bench run ``config_reset``
   * - DR-12
     - medium
     - A core reset between the write of TROW and the staging writes
       returns TROW to row 0 without an error, so the following COMMIT
       overwrites row 0 of parameter set 0 and completes normally.
     - TROW has its own written flag (FLAGS bit 1), cleared by a core reset
       and required by COMMIT and FETCH.
     - bench run ``apb`` (COMMIT and FETCH after a core reset, with the
       staging words written and TROW not)
   * - DR-13
     - medium
     - With the ring full, the sequencer issues in bursts and the ring's
       writer pauses about one cycle a group. Each pause can put the reader
       back in phase with the writer, and with ``out_ready`` low one cycle in
       ten the unit then delivers 89.4% of full rate, not 90% (with a
       result loop of 30 cycles).
     - When the writer holds the SRAM of the word the reader wants, the
       reader takes the next word from the other SRAM first and the skipped
       word in the following cycle. It waits only when the FIFO is full or
       the ring holds a single word.
     - the output buffer's unit bench (``make bench-output-buffer``), which
       runs the buffer behind a model of the sequencer's credits with
       ``out_ready`` low one cycle in ten. At a loop of 30 cycles it gives
       90.0% with the skip and 89.4% without. At the top's own loop of 27
       cycles it gives 90.0% either way, and bench run ``out_stall`` holds
       exactly 90% at the top but passes without the skip as well. The
       skip's mutant therefore survives the top's sign-off and is listed in
       the test plan.
   * - DR-14
     - high
     - A counter changes the next state of the bridge's response data and
       error registers, so copying the changed registers' fan-in cones
       would replace the whole read mux and error decode, sweep hundreds of
       start cells and reopen every read path's hold repair.
     - Only the new registers and their cones are copied. A select in front
       of the response registers and of STATUS.ERROR, active at the two new
       offsets, joins them, and the old mux and decode stay.
     - the top ECO's sign-off: ``frozen`` (no start cell removed or moved)
       and ``equiv`` against the changed RTL's synthesis
   * - DR-15
     - high
     - The sign-off bench already has twelve runs, the most allowed, and an
       extra bench does not count at a release, so the counters' mutants
       would survive and their coverage rest on nothing. A wrap at full
       width needs 2^32 coefficients.
     - The ECO's bench is the sign-off bench with a patch applied to a
       copy, which adds counter checks to existing runs and removes none.
       Wrap and saturation are shown by a unit bench of a 4-bit counter.
     - the top ECO's sign-off with ``--release`` (coverage and both mutant
       bars on the patched bench), ``make bench-counters``
   * - DR-16
     - high
     - The ECO repairs only new paths and routes only touched nets, yet its
       routing can push an old path below its margin (the top's hold was
       +11.2 ps at release 1.1).
     - Any path that the ECO or the crosstalk bound makes fail is repaired
       and named in the record.
     - the top ECO's sign-off (slack, with the goals of +20 ps setup and
       +5 ps hold), ``make crosstalk`` on the ECO layouts
   * - DR-17
     - high
     - Scaling one SPEF for a whole session moves the capture clock with
       the data, so it bounds nothing, and leaves out hold at SS and the
       tiles' own parasitics at the top.
     - Doubled coupling as the late parasitics and none as the early ones
       in one session, setup at SS and hold at SS and FF, the top bounded
       flat with the tiles' parasitics scaled the same way.
     - ``make crosstalk`` on release 1.1 and on the ECO layouts, seen
       failing on bad inputs (``runs/crosstalk.rst``)
   * - DR-18
     - medium
     - The tile ECO's views, written where the unchanged flow reads them,
       would rebuild the base top on changed tile latencies, so its DEF
       would no longer equal release 1.1's and the [frozen] start would be
       a layout never released.
     - The tile ECO writes its views to a folder of its own, read only by
       the top's ECO, its configuration and the hand-off.
     - ``make eco-base`` (both rebuilt DEFs against release 1.1's sha256)
   * - DR-19
     - high
     - The locked testbench probes unmapped offsets, so counters placed at
       one of them would make the unchanged bench fail.
     - OUTCOUNT and STALLCOUNT take 0x088 and 0x08C, which the bench does
       not probe.
     - the locked bench, unpatched, on the changed RTL
   * - DR-20
     - medium
     - A spare flop behind a clock gate held closed has a constant clock,
       so the sign-off does not time it or the load it adds to its leaf.
     - Each group's spare clock gate is held open (enable tied high, test
       enable low), so its spare flops are clocked and timed.
     - the sign-off of both ECOs (slack, clocks and electrical on the
       spare flops' clock pins)
   * - DR-21
     - medium
     - A register with no spare group near it needs long new wires for a
       metal-only fix, which may then miss timing.
     - Groups are placed so that every register has one within 25 um in
       the tile and 40 um at the top.
     - ``make check-spares``, seen failing on the base layouts
   * - DR-22
     - medium
     - The counters' clock gates hang on a leaf of the control's tap, and
       the added load shifts that leaf's arrival against the control's
       registers.
     - The skew between the counters' registers and the control's other
       registers is measured at FF on the sign-off's parasitics.
     - ``make eco-counter-skew``, and hold of the top ECO's sign-off
   * - DR-23
     - medium
     - New flops left off the scan chains, or a chain whose length no
       longer matches its record, leave the counters untested in
       production.
     - The new flops join the nearest ``clk`` chain as one stretch, and the
       top's scan shift expects that chain to be longer by their count.
     - ``make eco-check-scan-shift-top``
   * - DR-24
     - medium
     - A clear in the same cycle as a count, a core reset while counting or
       a read while counting returns a count that the document does not
       state.
     - The interface specification gives the outcome of each case.
     - the patched bench (checks in its existing runs) and the unit bench
   * - DR-25
     - high
     - The top's balance adds the tile view's latest clock path to each
       tile pin. In release 1.2's views that path ends at a spare flop
       (230.3 ps at SS, against 192.5 ps for the latest register), so a new
       tree would clock the top's registers and SRAMs some 35 ps late and
       take that from every hold path out of a tile.
     - The balance takes the view's latency less 37.8 ps, the tile's latest
       functional register by its sign-off parasitics, as the specification
       states. The tile's views and layout stay release 1.2's.
     - flat timing and the clock spread of tile and top registers
       (``make r13-check-clock-spread``); hold at FF out of the tiles, plain
       and bound (``runs/clock_1_3.rst``)
   * - DR-26
     - high
     - The tile clock nets (``clk_tile_N``) run along the centre channel
       beside the broadcast bus under the wide rule that the router tapers,
       and paths behind and inside the frozen tiles fail hold at FF in the
       bound.
     - The tile nets are a class of their own in the diagnosis and take the
       spacing rule without the extra width.
     - coupling against ground by clock class, 1.2 against 1.3
       (``runs/clock_1_3.rst``), and the bound at FF
   * - DR-27
     - medium
     - The release-targets check reads the base top's route log, so release
       1.2's 100 hold cells after routing were release 1.1's, and a new top
       would pass whatever it added.
     - Hold cells after detailed routing are counted from the new top's
       DEFs, before detailed routing and final, over every step after
       routing. The records state release 1.2's true count (100 + 102 + 17).
     - ``make r13-check-release-targets``, seen failing on a bad input
       (``runs/own_checks.rst``)
   * - DR-28
     - medium
     - The top's placer and router repeat only at one thread count, and the
       worst bound path moved some 20 ps between routes of one change, so
       trials at mixed counts or in one shared build keep ideas by noise.
     - Each trial runs in a checkout and build folder of its own at the
       release's four threads, and the kept layout is routed twice, with
       two seeds of the router.
     - ``runs/top_layout_1_3.rst``, and the release build equal to the
       kept trial
   * - DR-29
     - medium
     - A power miss that were a sign-off goal would keep the verdict open,
       and ``--release`` accepts nothing open.
     - Own power stays in the release-targets check, as in release 1.2. A
       target is listed open only after three different attempts, and an
       open goal means the README says that the top is not signed off.
     - the release run's verdict and the release-targets check
   * - DR-30
     - high
     - A change to a hook that release 1.1's flow shares (the tile latency,
       the hold margin on global routes) changes release 1.1's rebuilt top,
       and with it the start of ``[frozen]``.
     - Both take a setting that only the new top's flow gives, and release
       1.1's values otherwise.
     - ``make eco-base``: both rebuilt DEFs equal release 1.1's sha256
   * - DR-31
     - high
     - The new layout moves a port, a pin or the outline that the cluster
       abuts.
     - The pins are placed by release 1.1's script, and the sign-off holds
       ports, pins, pin order and outline to release 1.1's routed top.
     - ``frozen`` of the ``sru_r13`` sign-off
   * - DR-32
     - medium
     - The repair after routing mends the bound in the functional mode
       only, and the shift mode's hold or either mode at the other corner
       is left short.
     - The bound is timed in both modes, setup and hold at SS and hold at
       FF, each in a session of its own.
     - ``make r13-check-crosstalk``
   * - DR-33
     - medium
     - Spare groups placed before the tree are spread again by the repairs
       and the tree, and a register ends up with no group within 40 um.
     - The spare check runs on the final DEF, not on the placement.
     - ``make check-spares-r13``
   * - DR-34
     - medium
     - Regions that stay in the database keep the spare groups and the
       repairs' cells out of their boxes, and a legalization moves them far.
     - The regions are taken out after detailed placement.
     - the spare step's log (farthest move of a new cell)
   * - DR-35
     - medium
     - The new placement restitches the scan chains, whose lengths then
       differ from release 1.2's record.
     - The chain lengths come from the new top's stitch log, and the
       integration notes give them.
     - ``make r13-check-scan-shift-top``
   * - DR-36
     - high
     - The router reads a port's ``-reference_pin`` on the capture side
       and OpenSTA on the data side, so with one register in both timers
       the two still part at the ports by the register's late-to-early
       spread, and a check of the register against the mean alone passes
       while the gap stays.
     - Release 1.4's port delays are a figure for each clock and corner,
       with no reference pin, so both timers read the same number.
     - ``make r14-check-slack-agreement``, port endpoints shown apart
   * - DR-37
     - high
     - The block's mean is two figures at FF, over the top's registers
       (sessions with the tiles as views) and over every register (flat
       timing, the bound). One of them makes some port check kinder than
       the other reads it.
     - The specification defines the mean over every register and the SDC
       gives each clock and corner both means as a pair; each check takes
       the harder one.
     - ``make port-reference-r14``, seen failing on figures 3 ps off;
       flat bound and sign-off port hold at FF
   * - DR-38
     - high
     - Without the 20 ps on the port registers, some 540 hold cells stay
       after routing, and a count of cells after routing passes if cells
       move onto the global routes.
     - Each repair keeps only a measured margin; the release targets count
       the top's hold cells in all (at most 1,540) beside those after
       routing.
     - ``make r14-check-release-targets`` (seen failing at 1,000),
       ``make hold-classes-r14``
   * - DR-39
     - medium
     - The repair after routing reads the SDC, and with it the reference
       register, before any parasitics and once for SS and FF.
     - The figures are named per corner in the SDC, and the check compares
       each session's mean with them after its parasitics are read.
     - The repairs' ``port reference`` log lines, read by ``make
       port-reference-r14``
   * - DR-40
     - medium
     - A change to the tile's SDCs alters release 1.1's tile sign-off or
       the views that the top reads.
     - The tile's SDCs are unchanged in release 1.4, so the tile's row of
       slack agreement stays listed.
     - DEF sha256 of the tile ECO in the release run
   * - DR-41
     - high
     - The router's hold repair pads ends that meet its margin unless told
       otherwise, so a margin set from a measured gap still adds cells far
       beyond the ends that miss.
     - Every hold repair of the 1.4 top pads only the ends that miss.
     - the hold cells by step in ``make hold-classes-r14``
   * - DR-42
     - medium
     - The repairs size the registers for the port budgets, so the port
       figures move the mean that they are measured on, and a layout built
       with its own measured figures can fall outside them.
     - The figures span two layouts built with each other's figures.
     - ``make port-reference-r14`` on the release layout
   * - DR-43
     - medium
     - The plain step after the rounds against the bound reroutes nets,
       and the bound can end short though the last round met it.
     - The bound is read again after the plain step and repaired in up to
       two more rounds.
     - ``make r14-check-crosstalk``
   * - DR-44
     - medium
     - A tile's clock pin at the end of a long net takes an edge that
       parts the tile's own paths in the bound.
     - The tile clock drivers stand beside the tile pins; the crosstalk
       report gives each pin's edge and the worst hold of the tile's own
       paths.
     - ``make r14-check-crosstalk`` (tile clock pins table)
   * - DR-45
     - medium
     - One hand-off SDC cannot carry a figure for each corner.
     - The hand-off writes the top's SDC once a corner.
     - ``make handoff``
   * - DR-46
     - high
     - OUTPEND checked against the results written into the buffer needs
       the buffer's internal writes, which a bench that checks through the
       ports cannot see, so the bench fails good RTL or copies its latency.
     - The interface states a contract that the ports show: high whenever
       ``out_valid`` is, in the access cycle, and with IDLE high, high
       exactly when fewer beats were taken than the accepted coefficients
       owe.
     - the patched bench's runs (drain with ``out_ready`` low, stalls,
       first block filling, reset with results pending); mutants of the
       sign-off of ``sru_r15``
   * - DR-47
     - medium
     - OUTPEND taken from the ring's pointers and the FIFO's entries alone
       reads 0 while the last beat waits in the read stage or on the port.
     - OUTPEND covers the collector, the ring, the read stage, the FIFO and
       the port register.
     - the directed drain on the RTL and on the gate-level simulation of
       the 1.5 layout (``gatesim`` of the sign-off of ``sru_r15``)
   * - DR-48
     - high
     - With the 1.5 patches in release 1.2's copy, main lays out "1.4"
       with the change in, and the frozen check compares the ECO with
       itself.
     - The 1.5 sources and synthesis have a copy of their own
       (``build/eco15``), and the ECO starts by checking the 1.4 DEF's
       sha256.
     - ``make r15-start`` (sha256 of the rebuilt 1.4 top DEF), run by every
       build of the 1.5 top
   * - DR-49
     - high
     - The spare check and map take every ``spare_*`` cell as a spare, so
       after a metal-only ECO they hand used cells to the cluster as free.
     - Use is decided by connectivity, and only unused cells are counted
       and mapped.
     - ``make check-spares-r15``; ``make check-spares-wired`` (seen
       failing on a DEF with one group wired through)
   * - DR-50
     - medium
     - The scan shift excuses every ``spare_*`` cell, so a used spare flop
       on its tied SI passes, and a stitched flop adds a scan hop with hold
       to meet and no cell to add.
     - No spare flop is used at 1.5; the shift excuses only unused spares.
     - ``make r15-check-scan-shift-top``; ``make scan-shift-used-spare``
       (seen failing on a used flop left on its tied SI)
   * - DR-51
     - high
     - A net found by simulation on sampled states could compute another
       function on a state that was not drawn.
     - The sign-off proves the layout against the 1.5 synthesis.
     - ``equiv`` and ``rtl`` of the sign-off of ``sru_r15``
   * - DR-52
     - high
     - The ECO's routing moves a cell, changes fill or reroutes the clock
       tree, so new base masks would be needed.
     - Only spare cells' pins and the changed nets' wires change; the
       frozen table keeps base layers and clock tree.
     - ``frozen`` of the sign-off of ``sru_r15`` (cells added, removed,
       resized, moved and nets rerouted)
   * - DR-53
     - high
     - Spare gates of size 1 on wires across the top miss setup in the
       crosstalk bound (the first layout read -55.2 ps).
     - A buffer drives each long wire, the gate that drives a register
       stands beside it, and long wires take twice the spacing.
     - ``make r15-check-crosstalk`` (paths through the ECO's nets, plain
       and in the bound); ``make paths-r15``
   * - DR-54
     - medium
     - Taking two cells of a kind from one group leaves it without the mix
       and the registers near it without a group in reach.
     - Each group gives at most one cell of a kind.
     - ``make check-spares-r15`` (groups depleted, radius)
   * - DR-55
     - medium
     - The new loads and the rerouted nets slow existing paths.
     - Branches off existing nets start at a buffer beside the driver.
     - ``make slack-change-r15`` (every endpoint whose slack fell, at SS
       and FF in both modes)
   * - DR-56
     - medium
     - OUTPEND takes the ring's ready flag for its word count and would
       read 0 if a word could wait outside the reader's window with
       nothing ahead of it.
     - The flag stands in only where four words are ahead of the word.
     - assertion ``ring_words_pending`` in every bench run, RTL and gate
       level
   * - DR-57
     - medium
     - The router writes a wide non-default rule as taper, so a rule that
       asks for width as well gives neither width nor spacing.
     - The long wires ask for spacing only.
     - the route log of ``make r15-route`` (non-default rule written as
       taper) and the bound of ``make r15-check-crosstalk``
   * - DR-58
     - high
     - The tile's worst path reads 32 ps worse in the crosstalk bound than
       plain, so a grade judged on plain parasitics starts its layouts
       short.
     - The diagnosis and the loop floor are taken plain and in the bound,
       and the Vt recovery keeps +25 ps plain and +3 ps in the bound.
     - ``make diagnosis-1100``, ``make loop-floor-1100``, the Vt recovery
       logs of ``make vt-tile-1100`` and ``make vt-1100``, and ``make
       g1100-check-crosstalk``
   * - DR-59
     - medium
     - A synthesis at 909 ps grows the tile's scan netlist and starts the
       kept outline above 61%.
     - The tile is synthesized at high effort, best of four seeds, and the
       floorplan check stays as it is.
     - the grade tile's synthesis area report and ``make
       check-tile-1100-floorplan``
   * - DR-60
     - medium
     - A grade held only to no negative slack passes with less than the
       margins that every release since 1.1 keeps.
     - Both grade configurations carry setup at least +20 ps and hold at
       least +5 ps as goals.
     - the goals check of the sign-off of ``sru_tile_1100`` and
       ``sru_1100``
   * - DR-61
     - medium
     - Port delays typed in as per-corner arrival figures read about 250 ps
       off in the sign-off's early run, whose clocks are ideal.
     - The tile counts its ports from the mean clock arrival measured as
       the SDC is read, and the top uses its figures only where the
       session measures a built tree.
     - CI's ``signoff --early`` runs of both grade levels (``make
       ci-early-tile-1100``, ``make ci-early-1100``)
   * - DR-62
     - medium
     - Both grade levels are stitched again by placement, so notes that
       copy release 1.5's chain table hand the tester wrong lengths and
       inversions.
     - The grade's integration notes give its own chain table, as its
       scan shift prints it.
     - ``make scan-shift-tile-1100`` and ``make g1100-check-scan-shift-top``
       in the release run
   * - DR-63
     - medium
     - The tile's port reference picked afresh in each session ties
       between registers a few ps apart, and the flow and the sign-off
       then disagree on the ports.
     - One-corner sessions take the mean itself as a figure; the flow's
       two-corner repairs take the register nearest the mean.
     - ``make g1100-check-slack-agreement`` (tile within 3 ps at SS and FF)
   * - DR-64
     - medium
     - The Vt recovery returns a cell whose own pins keep their margins
       while a neighbour's path, whose load the twin changes, loses it.
     - The whole design is timed after the returns, and the latest returns
       are taken back until both scenes meet their margins.
     - the Vt recovery log (``taken back``) and the sign-off's setup goal
   * - DR-65
     - medium
     - The grade's own checks read the 1.0 GHz part's open rows of the
       pending list and pass or open on the wrong part's items.
     - Own rows of the grade carry the prefix ``1100-``, which its checks
       read alone.
     - ``make g1100-check-release-targets`` and ``make
       g1100-check-slack-agreement``
   * - DR-66
     - medium
     - A change for the grade alters a file that the 1.0 GHz chain reads
       and moves one of its released DEFs.
     - The grade's flow, constraints and configurations are new files; the
       shared check recipes gain variables whose defaults are the old
       values.
     - the release run: ``eco-base``, ``r15-start`` and the sign-off of
       ``sru_tile_eco`` and ``sru_r15``
   * - DR-67
     - high
     - With ``in_valid`` held high through the assertion of ``rst_n``, a
       beat is handshaken at edge 3, where the input buffer takes its
       reset, and is lost without a trace (releases 1.1 to 1.6).
     - Release 1.7 gates ``in_ready`` with the synchronized core reset, so
       it is low from edge 3 on; a metal-only ECO on both tops.
     - ``make bench-interface-r17`` (passes on the 1.7 RTL) and ``make
       bench-interface-r17-unmended`` (fails on release 1.5's RTL at edge 3
       alone)
   * - DR-68
     - medium
     - Clearing the ready register from the reset synchronizer's first flop
       feeds a possibly metastable flop into logic.
     - The gate takes the synchronized reset, the second flop's output; the
       first flop keeps a single load.
     - the sign-off's ``crossings`` check of ``sru_r17`` and
       ``sru_1100_r17``
   * - DR-69
     - medium
     - The gate puts the core reset's tree onto the ``in_ready`` port, whose
       output budget is 450 ps, and the reset tree's far leaves are slow.
     - The gate stands beside the port buffer and takes the reset net whose
       arrival in the crosstalk bound plus 2 ps/um to the port is least,
       through a spare buffer beside that net's driver.
     - ``make paths-r17`` and ``make paths-1100-r17``, and the sign-off's
       port timing of both tops
   * - DR-70
     - medium
     - The ECO is made on a rebuilt top that is not the released one.
     - ``make r17-start`` and ``make g17-start`` hold the start to release
       1.5's and 1.6's DEF by sha256, and the sign-offs' frozen checks hold
       the result to the same DEF.
     - the release run
   * - DR-71
     - medium
     - The tapped reset net is routed again, and the grade's top has almost
       no slack left in the crosstalk bound after its Vt recovery: its
       paths from the reset to ``u_root.bc_load`` fell from +6.0 to
       -17.8 ps.
     - Only a net whose own paths keep 7 ps in the bound is tapped, and
       every long net that the change routes takes twice the spacing
       (+0.70 ps).
     - ``make g17-check-crosstalk`` and ``make r17-check-crosstalk``
