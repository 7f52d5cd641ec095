Bohol-SRU specification
=======================

Bohol-SRU is the BFV scale-and-round unit of a homomorphic-encryption
accelerator. After the tensor product, each ciphertext coefficient arrives
as fifteen unsigned 28-bit residues, seven in the Q basis and eight in the
P basis. For each of the eight P moduli the unit returns the coefficient
scaled by t/Q and rounded, fully reduced into [0, p). The accelerator
carries sixteen of these units, one per compute cluster.

The unit is hardened in ASAP7 at 1.0 GHz as a top (``sru``) with seven
SRAMs and eight copies of one logic-only tile (``sru_tile``). The ports,
registers and the exact arithmetic are given in the interface description
(Bohol-SRU interface), and the Python model in ``model/`` is the executable
form of its "Results" section.

Operation
---------

The work is split into a fraction sum, which is common to all P moduli,
and eight integer sums, one per P modulus:

.. code-block:: text

   F    = sum of xq[i] * frac[i]                        fraction lanes (top)
   R    = (F + 2^31) >> 32                              fraction lanes (top)
   S[j] = sum of xq[i] * w[i][j] + xp[j] * c[j] + R     tile j
   y[j] = S[j] mod p[j]                                 tile j, shared reducer

Lanes run in lockstep, each on its own coefficient, one residue per cycle.
A group of ``LANES`` coefficients takes eight slots. In slot ``i`` (0 to 6)
every lane multiplies its ``xq[i]`` by row ``i`` of the active parameter
set, and in slot 7 each tile lane multiplies its ``xp[j]`` by ``c[j]``. The
unit therefore finishes one coefficient every ``8 / LANES`` cycles, which is
250 million coefficients a second with two lanes.

======================  =======  ================================================================
unit                    level    function
======================  =======  ================================================================
input buffer            top      4 x fakeram_256x64, two banks of two, ping-ponged per block
sequencer               top      issues groups, one slot a cycle, loads moduli, tracks idle
constant table          top      1 x fakeram7_64x256, one row read every slot
broadcast root          top      launch registers to the tiles and the fraction lanes
fraction lanes          top      ``LANES`` lanes of 28 x 32 multiply, 63-bit accumulate, rounding
tile                    tile     ``LANES`` lanes of 28 x 28 multiply-accumulate, one reducer
output buffer           top      collector, 512-word ring over 2 x fakeram_256x64, output FIFO
control                 top      APB slave, handshake into ``clk``, register file
======================  =======  ================================================================

Schedule
~~~~~~~~

The broadcast carries, in each slot, the residues of every lane, the
table row (each tile gets its own 28-bit slice, the fraction lanes bits
255 to 224) and the slot number. Tile ``j`` keeps ``xp[j]`` from slot ``j``.
Because tile 7 receives ``xp[7]`` in slot 7, the slot that uses it, its
multiplier takes the holding register's input in that slot.

Each tile lane feeds a pipelined multiplier, whose product enters the
accumulator in carry-save form. The accumulator closes on itself every
cycle, and the architecture fixes that loop at one cycle, since a lane
works on one coefficient with its residues back to back. This loop and the
fraction lanes' accumulator set the clock.

Counted from the cycle ``T`` in which slot 0 of a group is at the tile pins,
R of lane ``l`` reaches the tiles in cycle ``T + 14 + 4l`` and the tile's
result for lane ``l`` leaves in cycle ``T + 22 + 4l`` (two lanes). The
offsets are package constants, shared by the top and the tile, so the top
can send R and collect results without a handshake.

Reduction
~~~~~~~~~

The reducer is a Barrett reduction of the 60-bit sum with a 33-bit
constant ``m = floor(2^60 / p)``. Since ``p`` lies in (2^27, 2^28), ``m``
lies in (2^32, 2^33), so software stores ``m - 2^32`` in a 32-bit register
and the top bit is implied. The estimate ``q = ((S >> 26) * m) >> 34``
satisfies ``q <= floor(S / p)``, and because

.. code-block:: text

   ((S >> 26) * m) / 2^34  >  S/p - S/2^60 - 2^26/p  >  S/p - 1.5

it is at most two below the true quotient. The remainder ``S - q p`` is then
below ``3p < 2^30``, so it is computed on 30 bits, and two conditional
subtractions (of ``2p``, then ``p``) finish the reduction. The reducer is
shared by the lanes of a tile, taking one sum every ``8 / LANES`` cycles.

Buffers and flow control
------------------------

Each input beat holds two words ``{xp[i], xq[i]}``. Word ``i`` of
coefficient ``n`` goes to SRAM ``(i xor n) mod 2`` of the filling bank at
address ``4n + i/2``, so in slot ``i`` the two SRAMs of the reading bank
return word ``i`` of the even and of the odd coefficient of the group. A
bank is read only once all 64 coefficients are in it, and refilled only
after its last read.

With two lanes, both sides of the input buffer run at exactly one beat or
one slot a cycle, so a cycle lost at a hand-over is never made up. The
hand-overs are scheduled rather than flagged. The datapath never stalls,
so the cycle of a bank's last read is known when its last group issues,
and ``in_ready`` for that bank rises so that the next block's first write
lands in the cycle after that read. A full bank's first group issues in
the cycle after its last beat is written.

The output collector takes the eight results of a coefficient in one
cycle and writes four words in the next four cycles. The two output SRAMs
form one 512-word ring, even words in one and odd words in the other, so
in every cycle one SRAM can be written while the other is read. The ring
is read ahead into a four-word FIFO whenever the FIFO has room. When the
word the reader wants lies in the SRAM that the writer holds, the reader
takes the next word from the other SRAM first and the skipped word in the
following cycle, and the FIFO puts them back in order. It waits only when
the FIFO is full or the ring holds a single word. A plain one-cycle wait
would fall back in phase with the writer after every pause of the writer,
which the sequencer's bursts cause once the ring is full. The
writer never waits: the sequencer issues a group only when the ring has
room for its words and every word still in flight.

Control
-------

The APB slave runs on ``apb_pclk`` and passes each access to the core
domain through a request and acknowledge handshake with two-flop
synchronizers. The registers live in the core domain. The core side of the
handshake is reset by ``apb_presetn`` synchronized into ``clk``, not by
``rst_n``, so it keeps answering while the core is in reset, with an error.

Configuration changes only while the unit is disabled and idle. Every
register that enable depends on (the parameter-set select, each modulus
and each Barrett constant) and every staging word has a written flag that a
core reset clears. A commit or an enable with a flag clear is refused, so a
core reset between accesses cannot leave a half-written row, a zero
modulus or a stale parameter-set select in use. Disabling is a drain: a
block that has begun is taken to its end, every buffered block is computed
with the configuration it was taken under, and the unit reports idle once
the input buffer and the datapath are empty.

After every enable the sequencer loads each tile's modulus and Barrett
constant over the tile's constant slice in three load cycles, once no group
is in flight, and before the next group.

Clocks, resets and modes
------------------------

=============  =========  ====================  ===============================================
clock          port       period                domain
=============  =========  ====================  ===============================================
``clk``        clk        1.0 ns, 10 ns shift   datapath, buffers, registers, tiles
``apb_pclk``   apb_pclk   10 ns                 APB slave and its side of the handshake
=============  =========  ====================  ===============================================

The clocks are asynchronous. ``rst_n`` and ``apb_presetn`` are asynchronous
inputs, each synchronized by two flops in its own domain and used as a
synchronous reset. The core reset reaches each tile through a register at
the top and a register at the tile pin. The minimum assertion of ``rst_n``
is 16 ``clk`` cycles: two for the synchronizer, two for the distribution
into the tiles, and the rest for the valid bits of the deepest pipeline to
be cleared with margin. ``apb_presetn`` must be held for 4 ``apb_pclk``
cycles, which covers its synchronizer in the APB domain, and for 16 ``clk``
cycles, which covers the core side of the handshake.

Modes are ``func`` and ``shift``. In shift, ``scan_en`` is 1 and both clocks
run at 100 MHz. Every register is a scan flop with a synchronous reset,
with chains 0 to 7 on ``clk`` (each tile's chain ``k`` joined into the top's
chain ``k``) and chain 8 on ``apb_pclk``. Clock gates (a wrapper around the
kit's gate cell, test enable on ``scan_en``) shut the lanes, the reducer and
register banks whenever they hold no valid work. The wrapper ORs its
domain's synchronized reset into the enable, because a synchronous reset
acts only on a clock edge and a gate that stays shut through reset would
leave its registers at their power-up values. SRAMs, clock gates and
synchronizers sit behind wrappers.

Levels
------

``sru_tile`` is hardened once and placed eight times, with no parameter
override. Every tile input is registered within about 10 um of its pin,
and every tile output comes from a register, so the tile's budget is 65%
of the period outside and 35% inside. ``LANES`` is a package parameter,
fixed after the first synthesis to bring the cell count nearest the
estimate of 226,000 placed cells (eight tiles of 26,000 and 18,000 at the
top). The figures and the decision are recorded under ``runs/``.

Floorplan
---------

The top is a 3:2 rectangle, wider east to west, arranged as two rows of
five tile slots between a west strip and an east strip. The north row's
second and third slots, up to the north edge, form one region of top logic
that holds the monitor keep-out, so the eight tiles fill the other slots
(five south, three north).

.. code-block:: text

   north margin (20 um): results of the north tiles run east
   | in  | T0N |  table, root, fraction     | T3N | T4N | out |
   | buf |     |  lanes, APB registers      |     |     | buf |
   |     |     |  [ keep-out 0.4W, 0.6H ]   |     |     |     |
   |     |---- west channel ----|   |---- east channel ----|     |
   |     | T0S | T1S | T2S (MY) | T3S | T4S |            |     |
   south margin (8 um): results of the south tiles, clock trunk, APB and clock pins

Sizes
~~~~~

With tile width ``a`` and height ``b``, 12 um channels, margins of 8 um
south and 20 um north, a 26 um west strip and a 33 um east strip:

.. code-block:: text

   H = 2b + 12 + 8 + 20
   W = 26 + 33 + 5a + 4 x 12 = 1.5 H
   so a = (3b - 47) / 5, and a b = tile area

The tile area is the synthesized scan netlist's cell area at 60%
utilization. The plan's example of 5,700 um2 gives a tile of 54.0 x 105.6 um
and a top of 376.8 x 251.2 um. At RTL freeze the tile synthesized to 9,087
cells and 1,407.1 um2 with scan flops. At 60% that is a core of 2,345 um2,
and the solution of the equations above, snapped to the placement grid
(0.054 um sites, 0.27 um rows), gives the sizes below. They were derived
once and are pinned in the flow's settings of each level, so a later
synthesis or ECO cannot move them. The specification's limits hold both
as goals on the die area (2,345 um2 for the tile, 49,400 um2 for the top),
and the floorplan checks hold the 60% start, the 3:2 ratio, the channels
and the keep-out against the pinned outline.

Both levels are hard macros, and the top is abutted to the cluster's own
shapes, so no shape of either may pass its outline. The rows on the south
and north edges of each die are removed before the power grid is built,
because the outer rail of such a row, and every via that feeds it, would
be centred on the edge. The cells therefore stand on 260 of the tile's 262
rows and 670 of the top's 672.

=====================  ======================================================
item                   size
=====================  ======================================================
tile                   33.102 x 70.740 um
top                    272.214 x 181.440 um (W / H = 1.5003)
keep-out               49.694 um square, x 84.038 to 133.733, y 84.017 to
                       133.711, 5.2 um above the south row
west and east strips   24.786 um and 34.182 um
channels               11.880 to 11.976 um
margins                8.10 um south, 19.98 um north
=====================  ======================================================

With the smaller tile the pin group of T1S would reach 0.2 um under the
keep-out with a 26 um west strip (the case of DR-9 again), so the flow moves
both tile rows 1.19 um west. That gives the west strip's width to the east
strip, keeps the outline, and leaves both pin groups about 1 um clear of the
keep-out. Channels are planned one M5 pitch under 12 um, because placing a
tile snaps it onto its pin tracks.

The keep-out is a square of side ``sqrt(0.05 W H)`` centred at
``(0.4 W, 0.6 H)``, with placement and M1 to M7 blocked. Its lower edge
(0.463 H) comes within a few um of the south row (2.7 um at the plan's
example size, 5.2 um at the real one). It cuts the
centre channel in two, and nothing passes under it. The west piece of the
channel serves T0N, T0S and T1S, and the east piece T2S to T4S, T3N and
T4N. M8 and M9 power straps cross the keep-out.

Tiles and pins
~~~~~~~~~~~~~~

The north tiles are flipped (MX) so that every tile's inner edge faces the
centre channel. The broadcast enters on the inner edge and the results
leave on the outer edge, so the 12 um channel carries only the bus. Each
pin group lies within the west 40% of its edge. T2S is mirrored (MY), so
its pins lie east of the keep-out while those of T1S lie west of it. The
floorplan check holds both groups clear of the keep-out.

Macros
~~~~~~

The four input SRAMs stand in a column in the west strip and the two
output SRAMs in the east strip, mirrored so that their pins (all on one
edge, on M4) face the logic. The table SRAM sits in the top region north
of the keep-out, beside the root and the fraction lanes. Each SRAM's read
data is registered within about 20 um of its pins.

Clock
~~~~~

The clock pin is on the south edge, below the keep-out. The trunk runs
along the south margin, west to the T0S-T1S channel and east to the
T2S-T3S channel, and up each channel to its piece of the centre channel.
There it reaches the tiles' clock pins and rises beside the keep-out into
the top region. The west and east strip registers hang off the ends of
the trunk. The SRAM clock pins are on the register tree, not on a
separate macro tree.

Power
~~~~~

The tile has M1 and M2 rails, M5 and M6 stripes and its supply pins on
M6. The top adds M7 straps to the tile pins and an M8 and M9 mesh that
crosses the keep-out. The static drop limit of 3% per rail is shared out
as 1% for the tile and 2% for the top, since the drops add.

Timing plan
-----------

====================  =================================================================
path                  plan
====================  =================================================================
SRAM read             data registered within about 20 um of the pins (0.22 ns
                      clock-to-output, typical view only, so a 10% derate)
input words to root   one registered hop from the west strip
root to tile          one registered hop, 65% of the period outside the tile
accumulate loops      one cycle by architecture, no exception, carry-save product in
stream ports          450 ps outside on ``in_*``, 400 ps on ``out_*``, registered
APB                   5 ns each way, registered
crossings             bounded by a maximum delay, with the reason beside each
====================  =================================================================

Constraints use 30 ps setup and 8 ps hold uncertainty, 5% OCV on cells and
nets, the slow corner (SS, 0.63 V, 100 C) for setup, and SS and FF for hold.
SLVT cells are at most 25% of the cells at each level.

RTL freeze
----------

The RTL is frozen at commit 9f69962, the last commit that changed
``rtl/``. Both levels were placed, routed and signed off from it, and none
of those runs called for an RTL change: every path met 1.0 GHz at the slow
corner with the RTL as written, and the one fault that the runs found in
the design's own checks (its assertions armed before the first reset) was
mended in the testbench. The benches cover 100% of its lines and branches
and pass the mutant bars. From here on an RTL change needs a reason from a
report, a review or a failing test, and is recorded with that reason.

Release 1.2
-----------

Release 1.2 is a change made on release 1.1's routed layouts, without
moving what is there. The frozen RTL and scripts still build release 1.1.
The changed RTL and bench are patches in ``eco/`` that make applies to a
copy, and each ECO is a script on the base databases with its own sign-off
configuration.

Output stream counters
~~~~~~~~~~~~~~~~~~~~~~

The cluster reads, unit by unit, how many coefficients each output stream
has delivered (OUTCOUNT) and for how many ``clk`` cycles it was held back
(STALLCOUNT), to find the base-conversion stage that throttles the
accelerator. Both are 32-bit registers of the control in the core domain,
with a two-bit beat count beside OUTCOUNT, synchronous reset, a clock gate
for each counter on its enable, and full scan. Their offsets (0x088 and
0x08C) come from the register map's free space. Bohol-SRU interface
gives their behaviour seen from the bus (section "Output stream
counters").

The register file's read mux and decode stay as they were. A select in
front of the bridge's response registers and of STATUS.ERROR, active at the
two new offsets, returns the counters and their error response instead.
At the top this is an ECO: the new registers and their fan-in cones are
copied from a synthesis of the changed RTL into the routed database, new
cells go into free sites with every cell that was there held in place, and
only the changed nets are routed again.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a logic fix
found late can be made in the metal layers alone. The spares stand in
groups of 24 cells. Every register has a group within 25 um in the tile
and within 40 um at the top, measured along x and y from the register to
the mean place of the group's cells, and the spares make 1 to 2% of a
level's placed cells.

The mix is chosen from the fixes that this design is likely to need. Most of
the control is decode and enable logic, where a wrong or missing term is
mended with two-input NAND and NOR gates, AOI and OAI gates and inverters.
A register that needs a new source takes a select in front of it, as the
release 1.2 ECO put in front of the bridge's response registers, and an
AO22 is that select. A counter bit, a parity or a compare takes XOR gates.
A missing pipeline stage or status bit takes a few flops with their own
clock gate, and a long or hold-critical net takes buffers.

=====================================  =====  ==========================================
cell                                   count  use
=====================================  =====  ==========================================
``SDFHx1`` (RVT)                       4      register bits, scan flops like every flop
``ICGx1`` (RVT)                        1      clock gate of the group's flops
``INVx2``, ``BUFx2`` (LVT)             2, 2   polarity, long and hold-critical nets
``NAND2x1``, ``NOR2x1`` (LVT)          2, 2   decode and enable terms
``AOI21x1``, ``OAI21x1`` (LVT)         1, 1   decode and enable terms
``AOI22x1``, ``OAI22x1`` (LVT)         1, 1   decode and enable terms
``XOR2x1`` (LVT)                       2      counter bit, parity, compare
``AO22x1`` (LVT)                       2      select in front of a register
``TIELOx1`` (RVT)                      2      one for the flops and the gate, one for the
                                              other cells
``TIEHIx1`` (RVT)                      1      the clock gate's enable
=====================================  =====  ==========================================

The gates are LVT, as most cells of the accumulate loops are, because a
metal-only fix cannot change a cell's Vt. Every input is tied and every
output is left open. The clock gate is held open (ENA high, SE low) and its
CLK hangs on the nearest leaf of the clock tree, so the spare flops are
clocked with the registers round them, and the sign-off times their clock
pins and the load that they add to the leaf. A gate held closed would leave
their clock constant, and the sign-off would not time them. The leaf may
lie behind one of the design's own clock gates, and the spare flops are
then gated with their neighbours, which are also the registers that a fix
near them is likely to touch. The open gates and the flops behind them
cost power: 16.7 uW (1.0%) on the workload in the tile, and up to 7 uW a
group where the leaf runs every cycle.

Crosstalk
~~~~~~~~~

The sign-off times coupling as grounded capacitance, so the project bounds
crosstalk itself: each level is timed with every coupling doubled on the
late side and removed on the early side. Both ECOs end with a repair step
for that bound. The tile's clock port net takes a spacing rule of 12 times
the layer's spacing, with its neighbours routed again, because the tree
parts at the port and no pessimism removal gives that coupling back. The top
resizes data cells in place on the paths that the bound fails and puts
delay cells on the scan inputs. Bohol-SRU integration notes (section
"Crosstalk") give what is bounded and what is not analysed.

The Python model covers the arithmetic and no register, so release 1.2
leaves it as it was.

Release 1.3
-----------

Release 1.2 passes the sign-off at both levels, but its top fails the
crosstalk bound, and the causes were set before routing: the fraction lanes
strung along the centre channel, long wires behind small drivers, the clock
trunk and taps routed beside their neighbours at the least spacing, and the
counters' select far from the register file. Repairs on the routed top could
not move placed cells, so release 1.3 lays the top out again. The tile is
release 1.2's tile ECO as it stands, and the top's netlist is the synthesis
of release 1.2's changed RTL. The outline, ports, pins and pin order are
release 1.1's, so the cluster sees the same abstract. Every port is placed
from release 1.1's pin placement, since the pin placer would order them by
the new placement, and after routing each signal pin takes its shape from
release 1.1's layout, where the pin placer drew 65 of them 1 nm narrower. The keep-out, strips,
channels, tile slots and SRAM places are those above. Release 1.1's flow and
release 1.2's ECOs are kept as they are, and the new top has its own
settings and hooks where it differs from release 1.1's flow.

Placement
~~~~~~~~~

Both fraction lanes stand west of the keep-out, lane 0 below lane 1, and
the register file, the bridge's core side and the counters stand together
north of the keep-out. A region holds the group's registers and their
fan-in logic back to the next register, port or macro. Nets with a fanout
over 24 end that search, because their drivers serve the whole die. Other
cells may stand in a region too. The regions hold from global placement to
the end of routing, so that the repairs and legalizations on the way keep
each group in place, and a spare group placed in a region joins its group.
The final layout carries no region.

=======  =================================  ==================================================
region   box (um)                           group
=======  =================================  ==================================================
lane 0   x 59.0 to 78.0, y 92.0 to 133.0    ``g_lane[0]``
lane 1   x 59.0 to 78.0, y 134.0 to 176.0   ``g_lane[1]``
control  x 90.0 to 114.0, y 139.7 to 180.0  ``u_control.u_regs``, ``u_bridge``, ``u_counters``
=======  =================================  ==================================================

Every box stays 6 um clear of the keep-out, whose ring carries the wires
between the two halves of the die. The lanes take the column between T0N
and the keep-out, next to the input buffer, and each keeps its multiplier
tree, accumulator and rounding within its box, so no lane is strung along a
channel. With one lane on each side of the keep-out, each lane's result
crossed the strip under the keep-out to the root's select logic and came
back, and the strip's mouths stayed over capacity on every global route.
With both lanes on one side, the results cross once. The control's box
puts the response select beside the register file and the counters, and
the APB side of the bridge stays at the pins. The paths between the two
sides are the APB crossing, bounded at one core period, so their length
costs nothing.

No cell stands within 4 um of either end of the strip under the keep-out
(the rows' end caps aside), for the whole flow, because every wire between
the two halves of the centre channel passes the gcells there.

Clock
~~~~~

The trunk, its taps, the eight tile clock nets (``clk_tile_N``) and the root
nets behind the clock gates take a rule of three times the layer's spacing
at the layer's own width. Release 1.2's trunk rule of double width and
spacing came out of the router as taper without its spacing, while a rule
of spacing alone is kept on every segment. The spare groups' clock gates
are on the same rule, since they are clock gates of the tree. The tile
clock nets are driven by the trunk's own BUFx12f rather than its branch
buffer. Each runs tens of um along the centre channel, and with the smaller
driver its coupling slowed the edge at the tile's clock pin enough to part
the tile's own branches in the bound, after the point where pessimism
removal gives anything back.

The tree balances the tile's clock pins against the tile's latest
functional register. In release 1.2's tile views the latest clock path ends
at a spare flop, 230.3 ps at SS, while the latest register is clocked at
192.5 ps (the tile ECO's sign-off parasitics, spare flops left out). The
balance therefore takes the view's latency less 37.8 ps. A tree balanced to
the view would clock the top's registers and SRAMs some 35 ps late and take
that from every hold path out of a tile. The tile's views and layout are
release 1.2's as they stand.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

After detailed routing, the top is extracted as the sign-off extracts it
and timed in the functional mode on the bound's reading: every coupling
doubled on the late side and removed on the early side. Setup is repaired
to 10 ps and hold to 10 ps on that reading, at SS and FF, then the changed
cells alone are legalized and their nets routed again. The step times the
top with the tiles' views, and the flat bound read the input ports' hold up
to 20 ps lower, because their delays count from a register at the mean
clock arrival, which the two pick among different registers. The registers
that the input ports reach therefore take 20 ps more hold uncertainty in
this step. Up to three rounds
run, each on the extraction of the one before, and the step ends once the
bound holds. Slew is then repaired on the plain extraction with 10% of
the cells' 320 ps limit in hand, as on the global routes, and hold with
7 ps in hand, as release 1.1's flow does. Hold repair in these steps pads only the
ends that miss. The repair on the global routes keeps 15 ps of hold in
hand (12 ps in release 1.1), which takes some of the bound's hold repair
before routing.

The repairs on the global routes are release 1.1's. The first global
route and the repairs' incremental routes left one to fifteen gcell edges
over capacity at the strip's mouths, so the placement that the repairs
leave is routed globally once more from scratch, and detailed routing
starts only if that route has no overflow.

Every step of the top, its repairs after routing included, leaves out the
same cells: the flow's list (``LAYOUT_DONT_USE`` in the Makefile). The
``HB*xp67`` delay cells that release 1.2's ECO steps used are on it, and
release 1.3 has none.

Spare cells
~~~~~~~~~~~

The top's spare groups have release 1.2's mix, radius and share, and are
placed by the flow right after detailed placement, before the tree. As in
release 1.2 they keep out of the 6 um band round the keep-out, and they now
keep out of the centre channel within 12 um of the strip under the
keep-out as well. The mouths of that strip are the most crowded gcells of
the global routes, and a group there left them over capacity. Each
group's clock gate has its CLK on the clock port's net, so the trunk takes
it to the nearest tap and the tree and the balance treat it as any other
clock gate of the design. Its flops are then clocked within the spread of
the design's registers, where release 1.2's sat one gate below their leaf
and up to 40 ps later. The clock gate, its four flops and their clock net
carry no dont_touch, because the trunk must move the gate's CLK pin. The
other spare cells and their tie nets do.

Release 1.4
-----------

Release 1.4 keeps release 1.3's layout method, tile and netlist, and
changes how the top's ports are timed and how much hold its repairs keep in
hand. Release 1.3's flow, settings and constraints stay as they are, so its
commit still rebuilds its layout, and the 1.4 top has its own SDC
(``constraints/sru_1_4``), hooks and settings (``flow/sru_r14``).

Port reference
~~~~~~~~~~~~~~

The block's mean clock arrival is the mean, over every register that
``clk`` reaches (the top's 4,364 and the tiles' 9,160), of each register's
clock arrival midway between its early and late arrival, at each corner on
the signed-off parasitics. That is the arrival that the cluster's tree
balances our ports' neighbours to (see the integration notes). A session
that times the tiles by their views sees only the top's registers, and on
release 1.4's layout their mean lies 4.0 ps later at SS, 7.9 ps at TT and
10.6 ps at FF.

The SDC gives each clock a pair of figures at each corner that spans both
means, the lower first. Every port check counts from the figure that reads
it harder: input setup and output hold from the later, input hold and
output setup from the earlier. So no port check reads kinder than against
either mean, and the figures, not a register's clock pin, carry the
reference, which every timer reads alike. Before the tree is built, the
clocks are ideal and the figures are 0.

============  ==================  ==================  ==================
clock         SS (ps)             TT (ps)             FF (ps)
============  ==================  ==================  ==================
``clk``       273.9 to 282.0      203.6 to 214.8      163.7 to 177.1
``apb_pclk``  84.8 to 84.9        61.9 to 62.0        49.7 to 49.8
============  ==================  ==================  ==================

The figures feed back into the layout: the repairs size the registers for
the port budgets, and with them the mean clock arrival moved by 3 to 5 ps
between two layouts built with each other's figures. Each pair therefore
spans what both layouts measured, rounded outward to 0.1 ps, and the
release layout's means lie inside it.

A session names its corner (``PORT_CORNER``, or the sign-off's
``SIGNOFF_CORNER``). The repairs' sessions hold the slow and the fast
corner, so they read the SDC into a mode of their own for each corner, with
a scene each, and the ports are timed there (``flow/port_modes.tcl``).

The port reference check compares each session's mean with the pair of its
corner: the repairs' own sessions after their parasitics are read (the
tree, the global routes, the bound and the plain extraction), and the
routed top with the tiles as views and flat at SS, TT and FF. A mean may
lie outside its pair by 1 ps on an extraction and by 5 ps on estimated
wires, where the tree's arrival is read about 4 ps early at SS.

Hold repair
~~~~~~~~~~~

Every hold repair of the top pads only the ends that miss its margin. By
default the router's repair also pads ends that meet the margin, and that
took most of release 1.3's hold cells before routing. Each margin is set
from a measured gap:

=================  =======  ==============================================================
repair             margin   gap that it covers
=================  =======  ==============================================================
after the tree     0 ps     none: the repair on the global routes follows
global routes      7 ps     largest drop of an end from the global routes to detailed
                            routing, 6.1 ps (behind a tile output, at FF)
after routing      2 ps     the bound's reading is the flat bound's, ports included
tile edges         +7 ps    the views read hold across a tile's edge up to 7.0 ps kinder
                            than the flat bound (both corners)
plain              7 ps     5 ps kept at sign-off, 2 ps for the timer
=================  =======  ==============================================================

On the release layout the largest such drop was 8.8 ps (a path of the
top's own at FF), and the plain step after routing, which keeps 7 ps, met
it without a cell.

The tile-edge margin goes onto the clock pins of the registers that tile
outputs reach and onto the tiles' clock pins, as hold uncertainty in the
repair after routing only. Release 1.3's 9 ps on the registers behind the
widest gates on the global routes and its 20 ps on the registers behind
the input ports are gone, since the drop and the port reference that they
covered are measured above. The repair after routing runs up to three
rounds against the bound, the plain step, and up to two more rounds if the
plain step's reroutes left the bound short.

Tile clock drivers
~~~~~~~~~~~~~~~~~~

Each tile's clock driver stands beside the tile's clock pin, on the
channel side, so that the long wire from the trunk lies ahead of the buffer
and the net at the pin is a few um long. In release 1.3 two tiles
(``g_tile[4]`` and ``g_tile[5]``) took their clock straight from a driver
at the trunk, and the coupling on that net parted the early and late edge
at the pin (slew 37 to 57 ps at FF in the bound), which cost the tiles' own
hold paths up to 5.3 ps (-0.01 ps against +5.25 ps behind a short net). With the driver at the pin the edge is 19 to 24 ps
at every tile, and the driver is BUFx6f, release 1.2's size.

Release 1.5
-----------

Release 1.5 adds STATUS.OUTPEND and a new ID to the register map, and makes
the change in the metal layers alone, on release 1.4's routed top. The
cluster's power manager drains the unit before it stops the clock, and IDLE
alone rises while results still wait in the output buffer. OUTPEND tells it
when the last beat has left. The tile and every cell of the 1.4 top stay
where they are, with their masters, fill included. Release 1.4's flow,
constraints and patched RTL copy stay as they are too, so that main still
rebuilds the 1.4 top, and release 1.5 has a copy of the RTL and a synthesis
of its own (``flow/sru_r15/top.mk``).

OUTPEND
~~~~~~~

A beat waits in one of five places between the collector and the port:
the collector's four words while ``write_valid`` is high, the ring, the
SRAM read stage (``read_valid``), the four FIFO entries (``filled``) and
the port register (``out_valid``). OUTPEND is the OR of the five. For the
ring we take its ready flag, the oldest unread word inside the reader's
window of four, rather than a count of its words. A word that the ring
holds outside that window has at least four words ahead of it that were
read but not yet loaded into the port, and those sit in the read stage or
in the FIFO, so OUTPEND is high either way. An assertion in the output
buffer checks in every simulation that OUTPEND is high whenever the ring
holds a word. The flag is a net of release 1.4's netlist, where a word
count is not, and a new comparator would have cost about twenty spare
gates.

The read takes OUTPEND beside the counters' select, after the register
file's read mux, and keeps it off every address but STATUS by address bits
7 to 2. The other addresses with the same word fail with PSLVERR, and their
read data is undefined. ID bits 8 and 9 change only where word 0 is
addressed, so the ID needs one gate on each bit behind the old mux.

Metal-only ECO
~~~~~~~~~~~~~~

The ECO stage starts from the 1.4 top's routed database once its DEF is
shown equal to release 1.4's by sha256. The nets that the new logic reads
are found by their function: the 1.4 netlist is simulated on 4,096 states
drawn over the output buffer's and the address registers, and a net whose
value matches a wanted function (or its inverse) on every state is taken.
The sign-off's equivalence check then proves the result against the 1.5
synthesis.

Each new gate takes the nearest free spare of its kind, nearest to the
drivers of its inputs, or to its register where it drives one. A group
gives at most one cell of a kind, so every group keeps the mix that the
spare check asks for. The ready flag arrives last and crosses the top from
the ring in the east to the response registers in the west, so it joins
the logic late, and each long wire starts at a buffer of the group that
drives it. Branches off existing nets start at a buffer beside the net's
driver, which keeps the new load off the net. Wires over 40 um take twice
the spacing. The router writes this kit's wide rules as taper, so no wider
wire is asked for. The changed nets lose their wires and are routed again,
and every other wire stays. No repair that inserts cells runs.

Without the buffers and the spacing, the first layout of the ECO met
setup by 26.2 ps in the flow's timing and missed the crosstalk bound by
55.2 ps. With them, the new paths meet the bound with the margins in the
release record.

No spare flop was needed, so the scan chains keep their lengths. The spare
check, the spare map and the scan shift decide use by connectivity (a cell
whose output drives a load, or whose inputs have left its group's ties, is
logic) and count, map and excuse only the unused cells.

Release 1.6: the 1.1 GHz grade
------------------------------

Release 1.6 adds a second part, closed at a core clock of 909 ps, beside
the 1.0 GHz part, which stays as release 1.5 left it. The grade has the
same function (release 1.5's RTL with both patches, ``LANES = 2``, the
loops in one cycle), the same pins and outlines, and flows, constraints
and sign-off configurations of its own (``sru_tile_1100`` and
``sru_1100``). The diagnosis of release 1.5's layouts at 909 ps and the
plan by class are in the grade's run record.

Synthesis
~~~~~~~~~

Both levels are synthesized again at 909 ps. At the default effort the
tile's netlist grew 3.9%, which would have started the kept outline at
62.4%. At high effort, with the best of four seeds by the synthesis
estimate, it comes out 0.5% smaller than the 1.0 GHz netlist (1,317.3
against 1,323.7 um2), so the scan netlist starts the outline near 60%
as the specification asks. A single build drew its cells anew with any
change of the SDC's text and ranged from 1,309 to 1,336 um2, and the four
seeds keep the result from riding on that.

Tile ports
~~~~~~~~~~

The tile's ports count from the mean clock arrival over its registers.
Every session with one corner (the sign-off, the flow's reports and the
project's own checks) takes the mean as a figure, measured as the SDC is
read. Before the tree and in the sign-off's early run, whose clocks are
ideal, that figure is 0. The flow's repairs time two corners in one
session, which one figure can't serve, and count from the register
nearest the mean. A register named in the SDC was tried first, but its
offset from the mean moved by up to 9 ps between two layouts, either way,
and the sign-off holds every budget against the mean itself. The ports
keep the 1.0 GHz split of the cycle: 65% outside (591 ps), 35% in the
tile.

Vt recovery
~~~~~~~~~~~

The repairs after placement and after the tree use SLVT where a path
misses, and at 909 ps that reached 31% of the tile's cells. The last step
of each level's flow is a Vt recovery on the routed database. It times
setup at SS in two scenes, on the plain extraction and in the crosstalk
bound, with each scene's margin folded into its uncertainty (+25 ps plain,
+3 ps in the bound). Where an end misses, threshold swaps alone meet it
first. Then every SLVT cell whose pins keep both margins with its LVT twin
goes back to LVT, the most slack first. The twin has the same footprint
and pins, so no route changes. Cells of the clock network keep their Vt.
Because a twin also changes the load on its drivers, the whole design is
timed after the returns and the latest returns are taken back until both
scenes meet their margins.

Top
~~~

The top keeps release 1.4's method and hooks: the regions, the clock
spacing rules and tile drivers, the balance to the tile's latest
functional register, the port figures per corner, hold padded only where
it misses, and the repair after routing against the crosstalk bound. The
views step of the grade's tile measures the offset between its latest
register and its latest clock path, which ends at a spare flop.

The full global route after the repairs goes by congestion alone. Routed
by slack as well, it ended one track short on two M2 edges at the west
mouth of the strip under the keep-out, where the root's copies to the
tiles east of the keep-out cross, on three layouts. The scan ports and
``scan_en`` get half of the 909 ps period in the layout's SDC (455 ps).
With the 1.0 GHz part's 500 ps, and the grade tile's slower ``scan_en``
distribution (setup 127 to 162 ps in its view, against 93 to 113 ps), the
repair after the tree added 2,191 buffers and pushed the strip's mouth
over capacity again.

Release 1.7
-----------

Release 1.7 mends the input stream at a core reset, in both parts. Up to
release 1.6, ``in_ready`` was the input buffer's ready register, which the
synchronized reset cleared at edge 3 of ``rst_n``, the same edge at which
the buffer takes its reset. A source holding ``in_valid`` high therefore
saw a transfer at edge 3 whose beat the buffer dropped. In release 1.7 the
port is that register gated by the synchronized core reset, so ``in_ready``
is low from edge 3 on, and edges 1 and 2 stay as they were (Bohol-SRU
interface, section "Resets"). The tiles, pins, outlines and register map
do not change.

The input buffer's own handshake keeps the ungated register. At edge 3 the
reset decides every register that the handshake feeds, and the beat
register's clock gate is held open by the reset either way, so the two
forms are equal, which the sign-off's equivalence check proves against the
1.7 RTL. Clearing the register one edge earlier, from the synchronizer's
first flop, would also have kept the port a register output, but that flop
can go metastable on the asynchronous ``rst_n`` and must feed only the
second flop. The other ports that take a transfer have no such lag:
``out_valid`` and ``apb_pready`` deliver results and responses of accesses
already carried out, and an APB access whose access cycle is edge 3 fails
by rule 1.

The RTL change is one more patch on release 1.5's RTL, in a copy of its own
(``build/eco17/src``), and both parts are proved against it. Releases 1.5
and 1.6 keep their flows, constraints and copies, so main still rebuilds
their tops, and the ECO starts from each only once its DEF equals its
release's by sha256.

Metal-only ECO
~~~~~~~~~~~~~~

The change is made the same way on both tops, by one script. The nets of
the ready register and of the core reset are found by their function, as
at release 1.5, and one spare gate before the ``in_ready`` port buffer
takes them: an AO22 with its second term tied low where the reset comes
inverted, a NOR2 with the ready register's QN where it comes true. Its
output moves the port buffer's input. The changed nets lose their wires
and are routed again with every other wire fixed, and no cell is added,
moved or resized.

The reset is taken where it arrives early, and where its own paths can
bear a new load. The nearest net of the reset's tree is a far leaf, and on
the grade's top it reached the gate 444 ps after the reset register's
clock, which left the port's 450 ps budget 165 ps short at SS. The register
itself lies east of the keep-out, and a wire from it ran round the crowded
band at the keep-out's edge for 304 um, where the span is 130 um. The
script therefore times the base at SS in the crosstalk bound and takes the
net whose driver's arrival plus 2 ps per um of distance to the port buffer
is least, among the nets whose own paths keep at least 7 ps there. A
branch over 40 um starts at a spare buffer beside that driver, and every
net over 40 um that the change routes, the tapped one included, takes
twice the spacing.

The tapped net is routed again. On the grade's top the trunk of the tree
into the west half, whose paths to ``u_root.bc_load`` kept 6.0 ps in the
bound, fell to -17.8 ps when it was routed again with plain spacing, and
kept +0.7 ps with twice the spacing. Both tops tap the tree west of the
keep-out:

==============================  ============================  ==========================
item                            1.0 GHz part                  1.1 GHz grade
==============================  ============================  ==========================
reset taken from                ``load_slew428``, inverted    ``_20385_``, true
its arrival at SS in the        500.8 ps                      496.2 ps
bound, from the ``clk`` pin
spare cells                     ``spare_11_buf_0``,           ``spare_09_buf_0``,
                                ``spare_10_ao22_0``           ``spare_08_nor_0``
new path at SS, flow            +153.4 ps                     +102.8 ps
new path in the bound           +76.4 ps                      +21.4 ps
worst path in the bound         +2.95 ps (as at 1.5)          +0.70 ps (+3.47 at 1.6)
==============================  ============================  ==========================
