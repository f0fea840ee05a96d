``make signoff`` from a clean checkout
======================================

Run ``make signoff`` (``THREADS`` 6) in a fresh clone of commit ef70228,
with an empty ``build/`` and an empty home folder: both levels from the RTL
to GDS, the sign-off command on each, and the own checks. It took 50 minutes
and ended with exit 0.

The GDS of both levels came out bit for bit equal (by SHA-256) to those of
the incremental build in the working tree, on which top-signoff-4 and
top-signoff-5 ran.

======================= ======================================================
Step                    Result
======================= ======================================================
tile to GDS and views   synthesis 11,469 cells; GDS and LEF, Liberty, netlist,
                        SPEF, SDC views
sign-off, tile          SIGNOFF PASS, 27 passed
top to GDS              synthesis 10,694 cells
sign-off, top           SIGNOFF OPEN, 29 passed, open: record (no ttr_top row
                        had been recorded at that commit)
``tile-check``          every item passes, at scan replacement and placement
``top-check``           every item passes, supply layers included
``checks``              scan shift through all 4 tile chains and all 40 top
                        chains with their polarity; four-state reset on RTL
                        and netlist, four random-start resets of the RTL;
                        SLVT 5.8% in the tile, 5.4% at the placed top
``hier-checks``         flat timing and skew pass, the same tables as
                        hier-checks-2
======================= ======================================================

In that run the scan shift and four-state netlist runs of the top read the
placed top's netlist (7_placed), not the routed one; the tile's read the
routed tile. From commit 85905f9 on, ``make checks`` reads the routed top where
it exists. Run so (``make checks`` in the same clean checkout, on the routed
top of f088f39), every check passed: scan shift through all 4 tile and 40 top
chains, the four-state reset on the RTL and the routed netlists, four
random-start resets, and SLVT 5.8% of 14,624 tile cells and 6.3% of 31,243
top cells.
