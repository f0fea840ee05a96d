Cells of the enable and the table broadcast
===========================================

Run ``make hier-cost HIER_DIR=build/enable-cost-1 THREADS=4`` on the routed
top of flow commit f088f39 and the routed tile that tile-signoff-2 signed off,
about two seconds. The script reads each level's routed database and follows
every enable clone, every row copy and every tile input through its buffers
and inverters to the first pin of anything else. A repeater counts as used
when it leads to a functional end, and not only to the next scan input.

Top, from ``build/enable-cost-1/reports/enable_cost_top.txt``::

  group                     cells  area um2   reps   rep um2   used  used um2   wire um
  enable clones                 5      1.82     35      3.91     32      3.72    1097.2
  break_s3                    720    262.44   1825    144.36   1775    141.06   58537.9
  walk_s4                    1024    373.25   2598    215.74   2524    211.16   86737.7
  drawer_s7                   160     58.32    548     52.07    508     49.47   16768.0
  row copies                 2576    938.95   6446    515.91   6188    498.72  197680.4
  all                        2593    943.92   6481    519.82   6220    502.44  198777.6
  all, share of the top's logic: 9074 of 31243 cells, 33.5% of its area, 26.0% of its 764128 um of signal wire

Tile, from ``enable_cost_tile.txt`` (repeater columns only)::

  port            reps   rep um2   used  used um2  wire um depth  ends; used repeaters by maker
  pipe_enable        3      0.26      3      0.26    244.6     2  29 clock gate ENA; input 1, rebuffer 2
  walk_break       540     52.17    540     52.17   2121.7     3  180 register D; hold 360, input 180
  walk_data        768     68.09    768     68.09   2907.7     3  256 register D; hold 512, input 256
  enable tree with its gates: 32 cells, 7.87 um2, 0.4% of the tile's logic area, 0.2% of its core
  table inputs but tower_data: 1630 repeaters, 146.88 um2, 6.6% of the tile's logic area, 4.7% of its core; hold 1070, input 560

The logic cell counts and areas (31,243 cells and 4,367.4 um2 at the top,
14,624 and 2,213.5 um2 in the tile) match the sign-off reports, so the
script leaves out fill, taps and decaps as sign-off does.

Every used repeater at the top was placed by timing, slew or wire repair,
or by synthesis for the scan cell's inverted output. The hold buffers at the
top all sit on scan hops. In the tile, every used table input bit has an
input buffer and one or two hold buffers, two on each ``walk_data`` and
``walk_break`` bit.

``spine_enable`` stands at (54.8, 62.0) um and ``row_enable[3]`` at
(61.7, 224.8) um, both away from most of their loads. The flat timing of
these nets is in hier-checks-3.

Not counted: the clock tree behind the row copies' gates. The tile's
``tower_data`` inputs are listed but left out of the total, because they are
not broadcast. The wire figure includes the scan hops on the same nets.
