Bohol-SRU interface
===================

Bohol-SRU takes each ciphertext coefficient as fifteen 28-bit residues (seven
in the Q basis, eight in the P basis) and returns, for each of the eight P
moduli, the coefficient scaled by t/Q and rounded, fully reduced into [0, p).
This page gives everything that can be seen at the ports of the top (``sru``)
and of the tile (``sru_tile``), and the register map. The reference model in
``model/`` computes exactly what is written here.

The lane count ``LANES`` is a package parameter (1 or 2). This release is
built with ``LANES = 2``.

The unit comes in two parts with the same function: the 1.0 GHz part
(releases 1.1 to 1.5) and the 1.1 GHz grade (release 1.6, top ``sru_1100``
with tile ``sru_tile_1100``). Both have the same pins, pin order and
outline, the same register map and the same streams, so either part drops
into the cluster in place of the other. They differ in the core clock (a
period of 1,000 ps against 909 ps) and in the scan chains. Each part
stitches its chains by its own placement, so their lengths and inversions
are the part's own, and the integration notes give each part's chain table.
Everything on this page that counts cycles holds for both parts.

Top ports
---------

======================  ====  =====  ==========  ================================================
port                    dir   width  clock       use
======================  ====  =====  ==========  ================================================
``clk``                 in    1                  core clock, 1.0 or 1.1 GHz (10 ns in shift)
``rst_n``               in    1      async       core reset, active low
``in_valid``            in    1      clk         input stream valid
``in_ready``            out   1      clk         input stream ready
``in_data``             in    112    clk         input beat, four residues
``out_valid``           out   1      clk         output stream valid
``out_ready``           in    1      clk         output stream ready
``out_data``            out   56     clk         output beat, two results
``apb_pclk``            in    1                  APB clock, 100 MHz, asynchronous to ``clk``
``apb_presetn``         in    1      async       APB reset, active low
``apb_paddr``           in    12     apb_pclk    byte address
``apb_psel``            in    1      apb_pclk
``apb_penable``         in    1      apb_pclk
``apb_pwrite``          in    1      apb_pclk
``apb_pwdata``          in    32     apb_pclk
``apb_prdata``          out   32     apb_pclk
``apb_pready``          out   1      apb_pclk
``apb_pslverr``         out   1      apb_pclk
``scan_en``             in    1      both        scan shift enable, 0 in functional mode
``scan_in``             in    9      both        chains 0 to 7 on ``clk``, chain 8 on ``apb_pclk``
``scan_out``            out   9      both        chain outputs
======================  ====  =====  ==========  ================================================

Both streams follow the usual valid/ready rule: a beat is transferred in a
cycle where valid and ready are both high at a rising edge of ``clk``. A
source must not withdraw a beat it offered until it is taken. A core reset
holds ``in_ready`` and ``out_valid`` low, in the cycles that Resets gives.

Results
-------

For one coefficient with Q residues ``xq[0..6]`` and P residues ``xp[0..7]``
(unsigned 28-bit values, not necessarily reduced), and the constants of the
selected parameter set, the result for P modulus ``j`` is computed as below.
All arithmetic is on unbounded unsigned integers unless a width is given.

.. code-block:: text

   F    = sum over i = 0..6 of xq[i] * frac[i]          below 2^63
   R    = (F + 2^31) >> 32                             below 2^31
   S[j] = sum over i = 0..6 of xq[i] * w[i][j]  +  xp[j] * c[j]  +  R
                                                       below 2^60
   m    = 2^32 + BARRETT[j]
   q    = ((S[j] >> 26) * m) >> 34
   r    = (S[j] - q * MOD[j]) mod 2^30
   r    = r - 2 * MOD[j]   if r >= 2 * MOD[j]
   y[j] = r - MOD[j]       if r >= MOD[j],  else r     (then taken mod 2^28)

``frac[i]`` is 32 bits, ``w[i][j]`` and ``c[j]`` are 28 bits. ``MOD[j]`` and
``BARRETT[j]`` are the registers of the same names. With a modulus that is
odd and lies in (2^27, 2^28), and ``BARRETT[j] = floor(2^60 / MOD[j]) - 2^32``,
the quotient estimate ``q`` is at most two below ``floor(S / p)``, so ``r``
is below ``3p`` before the two corrections and ``y[j] = S[j] mod MOD[j]``
exactly. Other register values give the result of the formula above, which
is defined but not useful.

Input stream
------------

A coefficient arrives as four beats, ``k = 0..3``. Beat ``k`` carries

=========== ==================
bits        residue
=========== ==================
27:0        ``xq[2k]``
55:28       ``xp[2k]``
83:56       ``xq[2k+1]``
111:84      ``xp[2k+1]``
=========== ==================

so beat 3 carries ``xq[6]``, ``xp[6]``, an unused field in bits 83:56
(``xq[7]``, ignored) and ``xp[7]``. Coefficients arrive in order, and a
stream is a sequence of whole blocks of 64 coefficients (256 beats). The
unit counts beats from the last core reset, so the stream source must be
reset with ``rst_n`` or restart at a block boundary after every core reset.

The input buffer holds two blocks. ``in_ready`` is high when the core is out
of reset, the filling bank has room and either ``CTRL.ENABLE`` is set or a
block has been begun and is not complete. ``in_ready`` is high from the
second ``clk`` cycle after the access cycle of the write that enables the
unit, when the filling bank has room. With ``in_valid`` held high and
``out_ready`` held high, the unit accepts one beat every cycle with two
lanes (with one lane, one every two cycles on average: a block at one beat
a cycle, then none while the other bank is read) and loses no cycle at a
block boundary once the first block has been taken.

Output stream
-------------

Results leave in coefficient order, four beats a coefficient. Beat ``k``
carries ``y[2k]`` in bits 27:0 and ``y[2k+1]`` in bits 55:28. The latency
from input to output is not part of the interface, and neither is the
cycle in which ``out_valid`` rises, but no result is lost or repeated while
``out_ready`` is low for any time. With ``out_ready`` held high, the unit
delivers one coefficient every ``8 / LANES`` cycles (250 million a second at
1.0 GHz with two lanes). With ``out_ready`` low one cycle in every ten, it
delivers 90% of that rate.

APB
---

The APB slave follows APB3 with ``PREADY`` and ``PSLVERR``. Every access
takes a setup cycle and at least one access cycle, and usually four to six
``apb_pclk`` cycles, because each access is carried out in the core clock
domain. An access that completes with ``PSLVERR`` high has no effect at all,
and a read that fails returns an undefined ``PRDATA``. Every register is 32
bits wide and word aligned. Reserved bits read as zero and ignore writes.

``apb_pready`` comes from a register and is high for exactly one
``apb_pclk`` cycle per access, the last one. It is low in every other
cycle: in the setup cycle, in the access cycles before the response and in
every cycle in which ``apb_psel`` is low. ``apb_pslverr`` is low whenever
``apb_pready`` is low.

Register map
~~~~~~~~~~~~

=============  ===========  ======  ===========  ====================================================================
offset         name         access  reset        contents
=============  ===========  ======  ===========  ====================================================================
0x000          ID           RO      see below    bits 31:8 identify the unit, bits 7:0 hold ``LANES``
0x004          CTRL         RW      0x00000000   bit 0 ENABLE
0x008          STATUS       RO/W1C  0x00000002   bit 0 RUNNING, bit 1 IDLE, bit 2 OUTPEND (release 1.5), bit 8 ERROR (W1C)
0x00C          PSET         RW      0x00000000   bits 2:0 parameter-set select
0x010          FLAGS        RO      0x00000000   written flags, below
0x014          TROW         RW      0x00000000   bits 5:0 table row for COMMIT and FETCH
0x018          TCMD         WO      reads 0      1 = COMMIT, 2 = FETCH
0x020 + 4k     STAGE[k]     RW      0x00000000   staging bits 32k+31 to 32k, k = 0..7
0x040 + 8j     MOD[j]       RW      0x00000000   bits 27:0 modulus of P modulus j, j = 0..7
0x044 + 8j     BARRETT[j]   RW      0x00000000   bits 31:0 floor(2^60 / MOD[j]) - 2^32
0x088          OUTCOUNT     RO/WC   0x00000000   coefficients delivered, modulo 2^32 (release 1.2)
0x08C          STALLCOUNT   RO/WC   0x00000000   cycles of output held back, saturating (release 1.2)
=============  ===========  ======  ===========  ====================================================================

RO is read-only, RW read and write, WO write-only, W1C cleared by writing 1
to the bit, and RO/WC read-only with a write of any value clearing the
register. The reset column gives the value after a core reset. ID reads 0x535202 in bits
31:8 and LANES in bits 7:0, so 0x53520202 with two lanes. Releases before 1.5,
which have no STATUS.OUTPEND, read 0x535201 there (0x53520102).

STATUS.RUNNING equals CTRL.ENABLE. STATUS.IDLE is high when the input
buffer holds no beat, no group is in the datapath (from its issue to its
last result written into the output buffer) and no modulus load is in
progress. Results still in the output buffer do not clear IDLE.
STATUS.OUTPEND (release 1.5) is high while a beat of a result waits in the
output buffer or on the output port and has not been taken, so IDLE high
with OUTPEND low means that every result has left the unit, and the clock
can then be stopped. The unit has no clock request. While ``clk`` is
stopped it takes no input beat, and an APB access waits with
``apb_pready`` low until ``clk`` runs again. A beat held on the port while ``out_ready`` is low keeps
OUTPEND high. A read returns OUTPEND as it stands in the access cycle (see
"Output stream counters" for that cycle). In that cycle OUTPEND is high
whenever ``out_valid`` is high, and in a read that also returns IDLE high,
OUTPEND is high exactly when fewer beats have been taken than four for each
coefficient accepted since the last core reset. A core reset clears OUTPEND.
STATUS.ERROR is set by every access that completes with ``PSLVERR`` while
the core is out of reset, and is cleared by writing 1 to bit 8. A write of
STATUS with bit 8 low changes nothing.

FLAGS holds the written flags: bit 0 for PSET, bit 1 for TROW, bits 15:8 for
``MOD[7:0]``,
bits 23:16 for ``BARRETT[7:0]`` and bits 31:24 for ``STAGE[7:0]``. A
successful write of a register sets its flag. A core reset clears them all,
a COMMIT or FETCH clears the eight STAGE flags, and nothing else clears a
flag.

Output stream counters
~~~~~~~~~~~~~~~~~~~~~~

OUTCOUNT and STALLCOUNT are in the core domain and show how much the output
stream has delivered and how long it has been held back, so that the cluster
can find the stage that throttles it. Both exist from release 1.2 on. In
release 1.1 their offsets name no register.

* OUTCOUNT counts coefficients delivered since the last core reset or clear,
  modulo 2^32. A coefficient counts in the cycle in which its fourth beat is
  taken (``out_valid`` and ``out_ready`` high). The beats taken since the
  last core reset are numbered 0, 1, 2, 3, 0 and so on, whatever the
  stalls, and a coefficient counts when its beat 3 is taken. A clear does
  not restart this numbering, so after a clear in the middle of a
  coefficient the next count comes at that coefficient's beat 3.
* STALLCOUNT counts ``clk`` cycles in which ``out_valid`` is high and
  ``out_ready`` is low, since the last core reset or clear. It stops at
  0xFFFFFFFF until a clear or a core reset.

The core side carries out each access in one ``clk`` cycle, the access
cycle, which lies after the rising edge of ``apb_penable`` and before
``apb_pready`` rises. At a fixed ratio and phase of the two clocks it lies
a fixed number of ``clk`` cycles after the ``apb_pclk`` edge at which
``apb_penable`` rises. A read returns the counter as it stands in the access
cycle, with every event of the cycles before it and none of that cycle. A
write of any value clears the counter that it names at the end of the access
cycle, so an event in the access cycle itself is lost, and the count starts
again from the next cycle. Writes to these two offsets complete without
``PSLVERR``, set no flag and leave STATUS alone, in every state but core
reset (rule 1). A core reset clears both counters. A clear of one counter
leaves the other as it was.

Table access
~~~~~~~~~~~~

The constant table has 64 rows of 256 bits. Row ``8 * set + i`` holds, for
``i = 0..6``, ``w[i][j]`` in bits ``28j + 27`` to ``28j`` for ``j = 0..7`` and
``frac[i]`` in bits 255 to 224. Row ``8 * set + 7`` holds ``c[j]`` in the same
places, and its bits 255 to 224 are not used. Software writes a row by
writing all eight STAGE words and TROW, then 1 to TCMD (COMMIT). It reads a
row by writing TROW, then 2 to TCMD (FETCH), then reading STAGE, which returns all 256 bits of
the row as written, unused bits included. A COMMIT leaves the STAGE words
as they are. The table keeps its contents through both resets. After
power-up every row is undefined until it is committed.

Error responses
~~~~~~~~~~~~~~~

An access completes with ``PSLVERR`` and changes nothing when:

1. the core is in reset (this access does not set STATUS.ERROR);
2. its address is not word aligned or names no register;
3. it writes ID or FLAGS;
4. it writes PSET, TROW, TCMD, STAGE, MOD or BARRETT while CTRL.ENABLE is
   set or STATUS.IDLE is low;
5. it writes TCMD with a value other than 1 or 2;
6. it writes 1 to TCMD while any STAGE flag is clear, or writes TCMD while
   the TROW flag is clear;
7. it writes CTRL with bit 0 set while CTRL.ENABLE is clear and any of the
   flags of PSET, ``MOD[0..7]`` and ``BARRETT[0..7]`` is clear.

Reads of every register are allowed in every state but the first. A read of
TCMD returns 0.

Rule 5 compares the whole written word. A write of 0x00000101 or 0xFFFF0001
to TCMD therefore fails, and runs neither a COMMIT nor a FETCH.

Enable, disable and configuration
---------------------------------

Configuration (PSET, table rows, moduli and Barrett constants) can change
only while the unit is disabled and idle. A write of CTRL with bit 0 set,
while enabled, changes nothing and completes normally, and so does one with
bit 0 clear while disabled.

Enabling sets CTRL.ENABLE. Before the next group issues, the control then
loads every tile's modulus and Barrett constant (three load cycles), and the
input stream is taken.

Disabling clears CTRL.ENABLE and starts a drain. A block that has begun to
arrive is still taken to its end, and ``in_ready`` then stays low. Every
block in the input buffer is computed with the configuration it was taken
under, and its results are delivered. STATUS.IDLE rises once the last group
has written its results, and configuration can then change. Software
should send data for a new configuration only after enabling again. The
unit may be enabled again before it is idle, and then simply continues.

Requests that meet
~~~~~~~~~~~~~~~~~~

=====================================================  =============================================================
case                                                   outcome
=====================================================  =============================================================
table access against the datapath                      cannot meet: table access needs ENABLE clear and IDLE high
configuration write while enabled or draining          PSLVERR, no effect (rule 4)
disable in the middle of a block                       the block is taken to its end and computed (drain)
STATUS.ERROR set and cleared in one cycle              cannot happen, since both come from APB accesses, which are
                                                       serial; the design lets a set win
enable while a required flag is clear                  PSLVERR, no effect (rule 7)
core reset between two configuration writes            every flag clears, so enable is refused until PSET, the
                                                       moduli and the Barrett constants are all written again,
                                                       and COMMIT or FETCH until TROW is written again
counter clear in the cycle of a counted event          the counter is 0 after the access cycle; the clear wins
counter read in the cycle of a counted event           the read returns the count without that event
core reset while the counters count                    both read 0 after the reset; a beat or a stall at edges 1
                                                       to 3 of ``rst_n``, where ``out_valid`` can still be high,
                                                       is cleared with the rest
APB reset while the counters count                     both go on counting; a counter write cut off by the reset
                                                       may or may not have cleared its counter
=====================================================  =============================================================

Resets
------

The two resets are asynchronous inputs, each synchronized into its own
clock domain by two flops and used as a synchronous reset there. Both clocks
must run while a reset is asserted. Below, edge n of a reset is the n-th
rising edge of the domain's clock that samples the reset input low, and edge
n of a release the n-th that samples it high.

``rst_n`` resets the core domain: the datapath, both buffers, every tile,
and the registers (CTRL, STATUS, PSET, FLAGS, TROW, STAGE, MOD and BARRETT).
Every partial block in both buffers is lost. The table keeps its contents.
The APB side and the handshake stay out of reset, so accesses made while
the core is in reset complete with ``PSLVERR``. The register file counts
as in reset from edge 3 of ``rst_n`` to edge 4 of its release, both
included. An access whose request reaches it in that window fails (rule 1).
An access that was carried out before the reset completes with its normal
response, and a write's effect on the registers is then cleared by the
reset, while a row that a COMMIT wrote stays in the table.

``apb_presetn`` resets the APB side and the core side of the handshake. The
core domain and the streams keep running. An access in progress when
``apb_presetn`` falls gets a response only in the first edges of the reset,
as below, and a write of it may or may not have taken effect.

The ports follow a reset late, because the synchronizers delay it.
``out_valid`` and ``apb_pready`` are registers behind them, and
``in_ready`` is a register gated by the synchronized core reset:

===========================  ==========================  ==========================================
port                         reset                       release
===========================  ==========================  ==========================================
``in_ready``                 as in normal operation at   low until the unit is enabled again
                             edges 1 and 2 of
                             ``rst_n``, low from edge 3
                             on
``out_valid``                as in normal operation at   low until the unit is enabled again
                             edges 1 to 3 of ``rst_n``,
                             low from edge 4 on
``apb_pready``               as in normal operation at   low until an access completes
                             edges 1 to 3 of
                             ``apb_presetn``, low from
                             edge 4 on
===========================  ==========================  ==========================================

An input beat can still be taken at edges 1 and 2 of ``rst_n``, and is
lost with its block. An output beat or an APB response can still be
transferred at edges 1 to 3. Output beats taken there carry correct
results, and the rest of their coefficient is lost. An
access that starts in the first cycle after ``apb_presetn`` rises is held
until edge 3 of the release, then carried out normally.

==================  ======================================================
reset               minimum assertion
==================  ======================================================
``rst_n``           16 ``clk`` cycles
``apb_presetn``     4 ``apb_pclk`` cycles and 16 ``clk`` cycles
==================  ======================================================

These cover the two-flop synchronizers, the registered reset distribution
into the tiles and the deepest pipeline that a reset must clear. Both resets
may be asserted together, in any order.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chains 0 to 7
hold the core-domain registers, with the tiles' chains joined into them, and
chain 8 holds the APB-domain registers. In functional mode ``scan_en`` must
be 0. In release 1.2 the output stream counters' 66 flops were one stretch
of chain 2. Release 1.3 stitches them by placement with every other flop,
so the chains' lengths changed again. Bohol-SRU integration notes give
every chain's length (section "Scan").

Tile interface
--------------

``sru_tile`` serves one P modulus. All eight copies are the same module with
no parameter override. The top drives its inputs from registers, and the
tile registers every input at its pins and drives every output from a
register.

======================  ====  ============  ========================================================
port                    dir   width         use
======================  ====  ============  ========================================================
``clk``                 in    1             core clock
``rst_n``               in    1             synchronous reset, active low, registered in the tile
``bc_valid``            in    1             this slot carries work
``bc_slot``             in    3             slot number, 0 to 7
``bc_q``                in    28 x LANES    ``xq[slot]`` of each lane, lane 0 in the low bits
``bc_p``                in    28 x LANES    ``xp[slot]`` of each lane
``bc_p_take``           in    1             ``bc_p`` carries this tile's own P residue
``bc_const``            in    28            this tile's slice of the row, or a load word
``bc_load``             in    2             load select, below
``bc_round_valid``      in    1             ``bc_round`` carries R of one lane
``bc_round``            in    31            R
``res_valid``           out   1             ``res_data`` carries a result
``res_data``            out   28            ``y[j]`` of one coefficient
``scan_en``             in    1             scan shift enable
``scan_in``             in    8             chain inputs
``scan_out``            out   8             chain outputs
======================  ====  ============  ========================================================

A group of ``LANES`` coefficients occupies eight consecutive cycles at the
tile pins, slots 0 to 7, with ``bc_valid`` high. Groups may follow each
other with no gap, or with any number of empty cycles (``bc_valid`` low)
between them. In slot ``i`` below 7, ``bc_q`` carries ``xq[i]`` of each lane
and ``bc_const`` carries ``w[i][j]``. In slot 7, ``bc_const`` carries
``c[j]`` and ``bc_q`` is ignored. In every slot ``i``, ``bc_p`` carries
``xp[i]`` of each lane, and the top sets ``bc_p_take`` of tile ``j`` in
slot ``j``. The tile keeps that residue and multiplies it by ``c[j]`` in
slot 7. Tile 7 receives ``xp[7]`` in slot 7 itself, so the multiplier takes
the holding register's input in slot 7, not its output.

Let slot 0 of a group be at the tile pins in cycle ``T``. The value R of
lane ``l`` arrives with ``bc_round_valid`` in cycle ``T + ROUND_DELAY +
l * 8 / LANES``, and the tile drives ``y[j]`` of lane ``l`` on ``res_data``
with ``res_valid`` in cycle ``T + RESULT_DELAY + l * 8 / LANES``. Both
delays are package constants (14 and 22). The top sends R exactly at that
time, and the tile adds the R values it receives to its lanes in turn,
lane 0 first.

``bc_load`` loads the tile's modulus registers, in cycles where
``bc_valid`` is low and no group is between its slot 0 and slot 7:

=========  ==========================================================
bc_load    ``bc_const`` carries
=========  ==========================================================
0          nothing to load
1          ``MOD[j]``
2          ``BARRETT[j]`` bits 27:0
3          ``BARRETT[j]`` bits 31:28, in ``bc_const`` bits 3:0
=========  ==========================================================

A tile's modulus registers are cleared by its reset. Results of a group
whose slot 0 comes before all three load cycles are not defined. The top
loads after every enable, before the first group, and no earlier than
``RESULT_DELAY + 8`` cycles after the last group's slot 0, so that no
group in flight sees the load.
