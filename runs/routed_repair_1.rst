The top's lost margin, measured and mended
==========================================

Release 1.2 (commit 576418b) signed off the top at +23.5 ps of setup at SS,
where release 1.1 had +59.4 ps, the whole design flat at +15.1 ps against
+34.7 ps, and the top's own power at 20.45 mW against 20.19 mW. This record
gives the runs that found the cause, the attempts that mended it, and what
each attempt cost. The release run of the result is in
``runs/release_1_3.rst``.

In short: the layout tool's noise cures, which its settings for the top were
meant to leave out and did not, put sharper edges on every net into or over
a hardened block. No limit asks for them (the cells allow 320 ps of slew,
the cures aimed at 71 ps). In timed global placement they grew the top's
cell area by 79% in repair buffers; in the repair on extracted wires one
round put 2,171 buffers in 1,835 nets that were all within their limits,
and took the tower nets from the feeder strip to tile 7 from +84.8 to +23.5
ps at sign-off. That round was kept in release 1.2 and undone in release
1.1 only because it then spent setup below the repair's 15 ps margin. With
the cures off at every top step (``tools/top_layout_hooks.tcl``), the repairs
aimed at the new +45 ps goal and the tile's global-route repair aimed at the
30 ps flat bar, the top reads +92.5 ps and 16.94 mW, and flat timing +39.5
ps.

All runs here are at six threads on the layouts of commit 30a5d1e (release
1.2's flow) with the one change that the row names; sign-off ran with
``--only slack,electrical,power,clocks`` into a folder of its own.

Release 1.2's repair on extracted wires
---------------------------------------

``tools/routed_rounds.py`` on release 1.2's route log (``make top-final``
now writes this table as ``reports/9_routed_rounds.txt``)::

   round  result  setup_ps  hold_ps  pins_at_limits  limit_buffers  hold_buffers  resized  slew_misses  noise_nets
  routed       -    77.760    3.527            2330              -             -        -            -           -
       1    kept    16.593    9.982              36           2171           465      984          146        1604
       2    kept    15.008   10.019               8             82             1       95            5          95
       3  undone    13.063   10.019               2             21             0       18            1          15

``routed_rounds.py`` was seen to fail on two cut copies of this log, one
cut before the repair began ("no repair on extracted wires") and one inside
round 1 ("ends inside a round"), with exit 1 each.

Slacks are the repair's own reading. Before round 1 the routed top met setup
by +77.8 ps and missed hold by 3.5 ps at 2,330 pins "at or over limits". Round
1 mended hold, and put its limit buffers on 146 slews of its own estimate
and on 1,604 nets "into or over blocks that need sharper edges" (the tool's
words). The 146 are slews over the cures' edge target among hardened blocks,
not over the cells' limit: with the cures off (top-cures-1 below) the same
routed top has 0 pins at limits.

Which nets they were
--------------------

``make top-census`` (``scripts/routed_repair_census.tcl``) reads the routed
top before the repair (the route step now saves it as ``9_detailed``), then
the final top, and lists each net that the repair buffered or whose driver it
resized. On release 1.2 (the routed top before repair rebuilt bit for bit in
a copy of the flow, ``save_stage`` ahead of the repair), with slews from the
extracted wires at SS:

================================== ===========================================
Figure                             Nets that the limit repair buffered
================================== ===========================================
nets                               1,608 (of 1,855 changed; 444 got hold
                                   buffers, 5 only a resized driver)
fanout                             1 (576), 2 (912), 3 (107), 4 or more (13)
drivers                            scan flops 585, buffers 533, delay cells
                                   220, inverters 164, logic 106; 971 of the
                                   drivers are repeaters of earlier repairs,
                                   349 table store and 229 feeder registers
routed length                      median 72 um, 564 over 100 um, longest
                                   218 um; 120 mm in all, on M3 27%, M5 28%,
                                   M7 22%, M6 13%, M4 8%, M2 3%
where                              1,364 in the spine between the tile
                                   columns (x from 40 to 115 um of 153),
                                   500 in the feeder strip (y under 60 um)
into or over a block               73 into a tile or SRAM pin, 671 over a
                                   block only, 864 neither by their pins' box
worst load slew before             median 111 ps, 1,539 over 71.3 ps, 72
                                   over 200 ps, highest 290 ps, none over
                                   the 320 ps limit
worst load slew after              median 62 ps, highest 94 ps
================================== ===========================================

The census's slews come from the flow's extraction read back from a SPEF;
on the worst pins they agree with sign-off's within 2% (rebuffer18554/A:
290.1 ps against 284.9 ps). Without the SPEF the timer kept the parasitics
that it had and read 160 ps on the same pin: the route step's slew check had
the same fault and now reads a SPEF too.

Sign-off's slew check on the same layout with the round undone
(top-routed-raw below) passed, 13 of 13 items: the slowest edge was
rebuffer18554/A, 284.9 ps against 320 ps at SS. With the round (release
1.2) it passed with every edge under 113 ps. So the 146 slews were no
violation at sign-off: they came from the repair's own edge target.

Where the 36 ps went
--------------------

``make top-paths`` (``scripts/path_stages.tcl``) splits the worst paths into
their parts, on each layout's own extracted wires (the flow's reading, some
8 ps under sign-off's on release 1.2). The tower bits from ``g_tower[7]`` in
the feeder strip to ``u_tile7`` (ps):

================= ======= ====== ======== ===== ========= ===== ======= ======
Layout, bit       Slack   Launch Clock to Logic Repeaters Wire  Capture Tile's
                          clock  output         (count)         clock   setup
================= ======= ====== ======== ===== ========= ===== ======= ======
1.1, [32]         +211.6  429.5  111.4    22.4  212 (7)   59.7  209.5   38.7
1.2, [32]         +15.0   422.7  73.1     26.1  459 (12)  52.1  207.6   33.0
1.2, [63]         +26.9   431.1  64.9     12.2  469 (14)  43.3  207.6   34.1
top-cures-1, [32] +191.9  422.9  73.1     31.3  237 (8)   90.3  207.5   35.0
1.3, [32]         +222.7  394.6  107.4    36.0  198 (3)   53.2  197.9   60.9
1.3, [63]         +197.3  397.0  90.6     81.2  228 (4)   44.7  197.9   33.4
================= ======= ====== ======== ===== ========= ===== ======= ======

Each path also pays the 27 ps of clock uncertainty and gets back its clock
reconvergence pessimism (10 to 12 ps); the tile's setup is that of its
timing model at the pin, and moves with the tile.

On release 1.2 the worst path crossed twelve to fourteen repeaters where
release 1.1 had seven: the round's BUFx2 load_slew buffers split each tower
net into short pieces for sharp edges, and setup repair then strung
rebuffers round them. The clock, the wire and the tile's own setup barely
moved; about 250 ps went into the repeaters. Release 1.2's flat worst path
(+15.1 ps, ``make hier-flat`` on its routed files) is the same tower bit
[32] carried on inside tile 7 to ``tower_s2[32]``, so it lost the same
repeater delay; release 1.1's flat worst (+34.7 ps) lay inside tile 4
(``gain_s4[26]`` to ``high_s5[16]``). Release 1.1's worst path was
elsewhere (``packet_s1[146]`` to the table store's break clock gate, +55.7
ps by the flow's reading).

Runs
----

Top runs on release 1.2's tile views unless named; sign-off figures (setup
at SS, hold at FF, own power = ``power_mw - macro_power_mw`` at TT on the
workload):

=================== =============================================== ====== ===== ======= =====================
Run                 Change from release 1.2                         Setup  Hold  Own mW  Worst setup end
=================== =============================================== ====== ===== ======= =====================
release-1.1         (release 1.1, for comparison)                   +59.4  +5.9  20.187  table store clock gate
release-1.2         (release 1.2)                                   +23.5  +5.9  20.448  tile 7 tower_data[63]
top-routed-raw      no repair on extracted wires, no slew step      +83.0  +3.3  20.494  tower_s1[53] from
                                                                                         link_data[173]
top-no-spares       spares left out                                 +22.5  +7.2  20.265  tile 7 tower_data[41]
top-cures-1         noise cures off in the repair on extracted      +84.8  +7.1  20.513  tower_s1[53] from
                    wires only                                                           link_data[173]
top-cures-2         noise cures off at every top step               +41.4  +6.1  16.916  tile 7 tower_data[77]
top-cures-3         top-cures-2, global-route and routed repair     +84.2  +6.8  17.039  feeder clock gate
                    at a 45 ps setup margin                                              from link_gap
candidate           top-cures-3 on tile-margin-30's views           +92.5  +8.4  16.939  table_address[3] from
                                                                                         link_data[259]
=================== =============================================== ====== ===== ======= =====================

- top-routed-raw separates the round from everything before it: the routed
  top without any repair on extracted wires already had +83.0 ps, and its
  own power was 20.49 mW, more than release 1.2's. The round itself cost no
  power (its buffers took load off the registers: sequential power 6.96 to
  6.63 mW, combinational 10.74 to 11.03 mW); hold at FF was 1.7 ps under the
  goal, which is why the repair on extracted wires stays.
- top-no-spares separates the spares: without them the round came out the
  same (1,965 buffers in 1,625 nets, 1,450 of them for noise, kept), and so
  did setup (+22.5 ps). The spares were not the cause.
- top-cures-1 mends setup (+84.8 ps) but not power (20.51 mW): the cures had
  done their costly work earlier, in timed global placement, whose repair
  grew the cell area by 79% against 19% without them (3,064 against 2,035
  um2 of placed cells), and left 15,318 rebuffer cells in the final top
  against 3,992.
  Flat timing then read +25.6 ps inside tile 2 (``energy_s8`` to ``hit_s9``,
  a carry chain of 14 MAJ cells), 4 ps under the tile alone, so the 30 ps bar
  needs the tile too. The flat check at its new bar failed there ("FAIL func
  SS setup whole_design: 25.6 ps ..., target 30 ps, 24 ends below it").
- top-cures-2 takes 3.6 mW off the top (20.51 to 16.92 mW; 18,995 top cells
  against 30,300) but leaves one tower net, ``tower_s1[77]`` to
  ``tower_data[77]`` with 123 ps of wire, at +41.4 ps: the global-route
  repair's 15 ps margin left it at +29.6 ps by its reading, while every other
  end was over +90 ps.
- top-cures-3 aims both repairs at the goal: at 45 ps the global-route repair
  resized 1,818 cells and put in 71 buffers on the failing paths (94 cells
  on the candidate), the routed top read +91.4 ps before any repair on
  extracted wires, and that repair's single round added 220 hold buffers and
  nothing else.

The tile
--------

================ ============================================ ====== ===== =======
Run              Change from release 1.2                      Setup  Hold  Power
                                                                           (mW)
================ ============================================ ====== ===== =======
release-1.2      (release 1.2)                                +29.5  +11.0 8.4377
tile-margin-25   global-route repair at a 25 ps setup margin  +43.5  +11.1 8.4349
tile-margin-30   global-route repair at a 30 ps setup margin  +43.4  +11.1 8.4329
================ ============================================ ====== ===== =======

The tile's global-route repair sizes all cells together, for slack and area
(2,915 cells at 30 ps against 2,566 at 15 ps, 400 of them down), so both
margins gave area back and the tile's power fell. Placement, spares and
clock tree stay as in release 1.2. The 30 ps margin is the flat bar, and the
lower power of the two.

With the candidate's top on tile-margin-30's views, flat timing (``make
hier-flat``, bar 30 ps) read +39.5 ps setup at SS (again the tile's carry
chain, now in tile 1) and +10.1 ps hold at FF, both modes.

What moved with it
------------------

- The spares keep their kinds, mix per cluster, grid, reach, ties and lock,
  but the top's new placement puts registers into two more cells of its
  4 x 12 grid (46 ``gain_east_s3`` bits of row 0 near (107, 37) um and 93
  ``walk_s4`` bits of row 2 near (91, 270) um), so the rule gives 26 clusters,
  338 spares and 52 ties in place of 24, 312 and 48. The floorplan check's
  spares verdict asks for a cluster in each such grid cell and passes.
- The slowest edges at the top are now long nets that the cures had split:
  287 ps against 320 ps at SS on rebuffer1216/A (top-cures-3), 298.5 ps on
  rebuffer3789/A in release-1.3. They pass, with 7% in hand.
- The top has no crosstalk analysis, and none was ever run at sign-off; the
  noise cures were the only measure against it, and they are off.
