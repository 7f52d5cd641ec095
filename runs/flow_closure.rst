Outline, tile LEF and rebuilds
==============================

Three changes to the flow made the frozen design rebuild the same way from
any checkout. None of them changed a layout: the tile's final DEF after
them (commit 9ef62fa, and the release run at 5239c03) has the same sha256
as before, and the top changed only through the placement density and the
hold repair recorded in ``top_density.rst`` and ``top_hold.rst``.

Pinned outlines
---------------

Cause: the tile's outline was computed from each new netlist at 60%
utilization, and the top's from the tile's LEF, so a new synthesis or an
ECO could move both, while the specification's limits now hold them as
die-area goals (2,345 um2 and 49,400 um2).

Fix: both outlines stand in the levels' settings (``DIE_AREA`` and
``CORE_AREA`` in ``flow/sru_tile/config.mk`` and ``flow/sru/config.mk``),
derived once in the specification (Floorplan, Sizes). The top's slot script
reads both and fails if the tile's LEF or the slots give another size. The
tile's outline script is gone.

=====================  =======================  =======================
figure                 before                   after
=====================  =======================  =======================
tile die               33.102 x 70.740 um,      33.102 x 70.740 um,
                       from the netlist         pinned
top die                272.214 x 181.440 um,    272.214 x 181.440 um,
                       from the tile's LEF      pinned
sign-off goals         none                     2,341.6 and 49,390.5 um2
                                                pass
=====================  =======================  =======================

One tile LEF
------------

Cause: the abstract writer covers each used layer of the tile with one
obstruction, pins included, so the top was laid out and signed off with a
copy whose pins were cut out, while the views target kept the covered one.

Fix: the views target (and the placed tile's abstract) cuts the pins out
with ``flow/sru_tile/clear_pins.py``, and the top's layout, its sign-off
and ``make handoff`` all read ``build/sru_tile/views/sru_tile.lef``. The
file has the content of the former copy, so the top's floorplan was not
redone for it.

Rebuilds and portability
------------------------

Cause: each stage's key hashed the whole Makefile, so a comment rebuilt
both levels from synthesis; fixed CPU lists (0-5, 8-11, 12-13) stopped
``make`` on a machine with fewer than 14 cores; and the final views were
picked by comparing file dates.

Fix: a stage's key hashes its input files, its settings and its own recipe
text with the checkout's path taken off. The CPU lists are gone and the
thread counts stay pinned. The top's thread count is a private setting of
its targets, because as a plain target setting it reached the tile's stages
through the prerequisites, changed their keys and placed the tile again.
The signed-off netlist and parasitics are taken where the sign-off report
names the final DEF with the same sha256. The top's scan shift no longer
compares the dates of the stitch logs, since flushing every chain fails on
lengths of another placement.

================================================  ===============  ===============
case                                              before           after
================================================  ===============  ===============
comment added to the Makefile                     both levels      nothing rebuilt
                                                  rebuilt
``make gds-top`` after the tile's sign-off        tile placed      tile kept
                                                  again
``make`` on a machine with fewer than 14 cores    stops            runs
================================================  ===============  ===============

Not run
-------

``make`` was not run on a machine with fewer than 14 cores; the last row
rests on the Makefile naming no CPU. The first row was seen with the stage
messages (``inputs unchanged, kept``) after edits to comments and to other
stages' recipes.
