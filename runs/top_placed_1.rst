Top, first placement and global route
=====================================

Run ``make top top-check top-route top-images`` at commit 9e5f8d1, with the
views of the placed tile from commit 6746345, 6 threads.

The die is 153.36 by 359.37 um. Its height follows the tile (40.5 by 81 um),
with 5.4 um channels, the smallest that keep the tile rows a whole number of
the tile's M6 strap pitch apart.

Spine width
-----------

With the planned 56 um spine, each SRAM has only 2.16 um of logic strip
behind it, and the global route overflowed on 10,093 gcell tracks, most of
them beside the SRAM stack where only M5 and M7 run north. At 70.2 um, with
8.64 um behind each SRAM, the overflow fell to 3:

============== =============== ========
Spine (um)     Strip (um)      Overflow
============== =============== ========
56.0           2.16            10,093
70.2           8.64            3
============== =============== ========

The die keeps the planned width of about 153 um, since the tiles are
narrower than planned.

Timing and size
---------------

At placement, with ideal clocks, the worst setup slack is +77.2 ps at SS and
the worst hold +4.7 ps at FF. After the global route the worst setup slack is
+5.0 ps (at ``u_walk`` ``we_in``). Named paths at placement:

================================================= ========= ========
Path                                              Setup     Hold
================================================= ========= ========
``spine_enable`` to ``u_walk`` ``ce_in``          +389.4    +104.2
``row_enable[3]`` to ``u_tile7/pipe_enable``      +304.2    +129.5
``spine_enable`` to the merge clock gate          +361.0    +45.4
``walk_s4`` row 0 to ``u_tile0/walk_data``        +414.9    +67.9
``break_s3`` to ``u_tile4/walk_break``            +446.1    +71.9
``drawer_s7`` to ``u_tile4/drawer_data``          +437.1    +79.5
``link_enable`` to the link register's gates (R7) +240.4    +40.4
================================================= ========= ========

The top's own cells grew from 10,691 at synthesis to 26,510 after placement,
against 14,000 planned. The registers are unchanged (4,606) and no hold
buffers were needed yet, but repair put about 8,000 buffers and 7,600 more
inverters on the long buses: the link register's fan-out to the tiles and
SRAM write data, the row copies, and the walk row. The clock tree and hold
repair will add more.

The router's forecast of crowded places after the global route is drawn in
``doc/images/ttr_top_crowding.png`` (``make top-images``, by
``flow/top_image.tcl``). It marks the spine beside and below the SRAM stack
and the feeder corners, where the link register's fan-out leaves the feeder
strip. OpenROAD's own congestion heat map did not finish in ten minutes on
this layout, so the router's list of crowded places stands in for it.

Open after this run
-------------------

- The tile's timing models have no arcs to ``scan_out``, so ``scan_out[31:0]``
  are unconstrained at the top.
- Hold at the tile ports is only indicative, because the tile models leave
  out the tile's own clock tree.
- Equivalence of the top's stitched netlist, the static drop and detailed
  routing were not run.
