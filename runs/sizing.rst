Cell counts and the lane count
==============================

The plan estimates 226,000 placed cells: eight tiles of 26,000 and 18,000
at the top. The lane count ``LANES`` (1 or 2) was to be set after the first
synthesis of each level to bring the total nearest that figure, with no
padding and no cut in function.

First synthesis
---------------

The tile was synthesized at both lane counts before the layout flow
existed, and both levels again through the committed flow at ``LANES = 2``
(commit 02ca8e2, ``make check-top-floorplan``, slow corner, 1000 ps).

===========================  ==========  =========  ==========  ==================
netlist                      ``LANES``   cells      registers   source
===========================  ==========  =========  ==========  ==================
tile, trial synthesis        1           7,175      946         trial, before 02ca8e2
tile, trial synthesis        2           9,961      1,261       trial, before 02ca8e2
tile, flow synthesis         2           9,087      1,145       02ca8e2
tile, placed                 2           9,791                  02ca8e2
top, flow synthesis          2           15,029     4,326       02ca8e2
top, placed                  2           23,849                 02ca8e2
===========================  ==========  =========  ==========  ==================

The placed counts leave out taps and fill. The trial tile had four padding
stages in its reducer, which were removed when the result offset went from
26 to 22 cycles, and the flow keeps every register by name.

Decision
--------

.. code-block:: text

   LANES = 2:  8 x 9,791 + 23,849  = 102,177 placed cells
   LANES = 1:  about 8 x 7,200 + 19,000 = 76,600 (tile from the trial,
               top less one fraction lane of about 3,500 and the second
               lane's launch registers)

``LANES = 2`` is nearer the estimate, and it is also the only count that
meets the throughput goal of 249 coefficients per microsecond, so the
package keeps it.

The design stays far from the estimate with ``LANES`` set: 102,177 placed
cells against 226,000, 45% of it. The tile is 9,791 cells against 26,000
(38%), and the top 23,849 against 18,000 (132%). The tile's two 28 x 28
lanes and its one Barrett reducer are all that the function needs, so no
cell was added to reach the figure, and nothing was cut. The top is larger
than planned mainly because its launch registers are copied for every tile
(1,440 flops) and placement adds buffers on the long wires between the
strips and the tiles (15,029 cells after synthesis, 23,849 placed).

At release 1.0 (commit 5239c03) the routed levels hold 10,277 cells in
each tile and 28,249 at the top, 110,465 in all, 49% of the estimate. The
top's count moved with two layout changes: the platform's placement
density in place of 0.40 took it from 28,428 to 26,762 after the clock
tree (``top_density.rst``), and the hold repair after routing added 1,487
delay buffers (``top_hold.rst``).
