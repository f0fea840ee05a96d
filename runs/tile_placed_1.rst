Tile, first placement
=====================

Run ``make tile`` at commit 6746345 (RTL a4b861f), 6 threads.

The outline follows from the synthesized area, the scan cells and the taps
at 62% utilization, as the floorplan script prints it::

  cell area 1751.10 um2, scan growth 173.65 um2, taps 21.61 um2
  core target (1751.10 + 173.65 + 21.46) / 0.62 = 3139.05 um2
  die 40.500 x 81.000 um, 3280.50 um2
  core 39.420 x 79.920 um, 3150.45 um2
  utilization after scan replacement 61.78%

This is smaller than the plan's 47.4 by 94.8 um, because the tile has fewer
cells than estimated (see the first-synthesis record). All 735 pins are on
the east edge, 481 on M4 and 254 on M6, with ``clk`` and ``pipe_enable`` at
mid-height.

After placement and repair at the slow corner, with scan cells, 29 clock
gates, 5% derates and 27 ps of setup uncertainty, the worst setup slack is
+73.1 ps and the hold slack +14.2 ps, with ideal clocks. The tile has 12,491
cells at 64.8% utilization. The named paths:

================================ ============ ======
Path group                       Slack (ps)   Levels
================================ ============ ======
gain multiply, stage 5           +73.1        20
segment select, stage 6          +82.0        21
walk multiply, stage 7           +85.4        23
cell combine, stage 9            +90.7        22
``result_data`` outputs          +78.0        3
gain add and saturate, stage 6   +121.2       20
walk correction, stage 8         +159.6       20
``pipe_enable`` to clock gates   +269.1       1
================================ ============ ======

Scan stitching by location gave four chains of 595, 596, 595 and 596 cells,
so chains 0 and 2 invert. Equivalence of the stitched netlist with the RTL,
``scan_en`` held at 0, was proved.

Not checked in this run: hold at the fast corner and in ``shift``, which come
after the clock tree, and the static drop, which needs a routed layout.
