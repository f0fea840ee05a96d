Rehearsal of the metal-only ECO stage
=====================================

The ECO stage had to be used once at each level before a real fix needs it.
Each rehearsal raises the level's worst hold end at FF, as release 1.2's
sign-off found it, with one spare delay cell and no other change, so that
the function and the locked bench stay as they are. Both start from the
routed databases that make builds from release 1.2's files, the same ones
that release-1.2 signed off (equal DEF files). The patches and
configurations are ``eco/tile_hold`` and ``eco/top_hold``.

The stage
---------

``make tile-eco ECO=tile_hold`` and ``make top-eco ECO=top_hold`` read the
base's routed database and its parasitics, time the ends that the patch
names, apply the patch, remove the wires of every touched net, route them
again (incremental global route, detailed route), put fill back where a site
came free, check the routing rules and write the new level to
``build/eco/NAME``. The patch asks ``eco_pick_spare`` for the free delay cell
nearest to the end. It takes the cell off its cluster's tie, puts it in front
of the end's scan input, and the old net now drives the spare.

``eco_pick_spare`` and ``eco_use_spare`` were seen to refuse bad requests on
the tile, with patches kept outside the project::

  Error: tile_eco.tcl, 24 eco: spare_c07_delay_1 is already used
  Error: tile_eco.tcl, 24 eco: the nearest free delay spare, spare_c07_delay_1, is 2.1 um from walk_s5[248]$_DFF_P_, over 1.0 um

Each stopped the stage with exit 2 before anything was routed.

Tile
----

The tile's worst hold end at FF was the scan input of ``tower_s2[62]``,
+11.0 ps in both modes, fed from ``tower_s2[61]`` with no cell between.

================================ ================== ==================
Figure                           Base (release 1.2) ECO (eco-tile-hold-1)
================================ ================== ==================
spare used                       \-                 ``spare_c00_delay_1``
                                                    (HB4xp67), 5.9 um away
hold at FF, ``tower_s2[62]/SI``  +11.0 ps           +65.0 ps
setup at SS, ``tower_s2[62]/SI`` +766.3 ps          +635.0 ps
tile hold at FF (worst end)      +11.0 ps           +11.3 ps
tile setup at SS                 +29.5 ps           +29.5 ps
tile power at TT                 8.4377 mW          8.4382 mW
cells added, removed, resized    \-                 0, 0, 0
cells moved                      \-                 0
nets rerouted                    \-                 3
================================ ================== ==================

The slacks are sign-off's (``timing/func``). The three nets are the end's old
net, the spare's new output net and the low tie net of cluster 0, which lost
a load. ``frozen`` found no change in ``base_layers``, ``pins`` or
``outline``. The tile's worst hold end is now the scan input of
``g_reading[0].u_correct.time_s6[1]``.

Sign-off of ``eco/tile_hold/ttr_tile.toml`` passed all 28 checks that apply
with ``--record``, which wrote its row of ``runs/signoff.csv``::

  PASS  frozen       3 of 3 items passed, 109 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS ttr_tile-eco-tile_hold: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The first run without a row for the record failed only there ("runs/signoff.csv
has no row for ttr_tile-eco-tile_hold"), and passed the other 28.

The eight tile instances take the ECO through the tile's views. The top's
GDS was merged again with the new tile (``build/eco/tile_hold/chip``), and
``eco/tile_hold/ttr_top.toml`` signed off the top on the new views with
its own base layout: SIGNOFF PASS with 30 checks, ``levels`` finding the
tile ECO's passing run and ``record`` matching its row (setup +23.5 ps, hold
+5.9 ps, 117.27 mW, as on the base views). Its first run passed 29 checks and
failed ``frozen`` alone ("frozen.start is the final layout itself"), because
the configuration named the base's DEF as both the start and the final
layout. A copy of the DEF (commit 0a8c6dd) was refused the same way, since the
check compares content. The top's DEF on a tile ECO is the base's file
itself, which shows that the top is unchanged, so the configuration names
that file and has no ``[frozen]`` table (commit ad75a2e). This run took
15.8 minutes. ``make tile-eco-checks ECO=tile_hold``
repeated the flat timing (+15.1 ps setup at SS, +10.1 ps hold at FF for the
whole design, skew 53.1 and 38.1 ps) and the chip netlist run (7 of 7 bench
runs pass).

Top
---

The top's worst hold end at FF was the scan input of the row 1 copy of
``offset_east_s3[23]`` in the table store, +5.9 ps in both modes, fed from
``g_row[1].walk_s4[153]``.

================================ ================== ==================
Figure                           Base (release 1.2) ECO (eco-top-hold-1)
================================ ================== ==================
spare used                       \-                 ``spare_c10_delay_0``
                                                    (HB4xp67), 15.5 um away
hold at FF, the end              +5.9 ps            +79.2 ps
setup at SS, the end             +702.0 ps          +531.9 ps
top hold at FF (worst end)       +5.9 ps            +8.7 ps
top setup at SS                  +23.5 ps           +23.5 ps
top's own power at TT            20.448 mW          20.449 mW
cells added, removed, resized    \-                 0, 0, 0
cells moved                      \-                 0
nets rerouted                    \-                 3
================================ ================== ==================

The top's worst hold end is now ``g_row[1].drawer_s7[12]``. Sign-off of
``eco/top_hold/ttr_top.toml`` passed all 30 checks that apply, ``frozen``
and ``levels`` among them, with ``--record``::

  PASS  frozen       3 of 3 items passed
  PASS  drc          3 of 3 items passed, 1898 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS ttr_top-eco-top_hold: 30 passed; not applicable: antenna, rebuilt, faults, record

Times
-----

============================================= ============ ============
Step                                          Tile         Top
============================================= ============ ============
patch and route, in the stage                 2 s          4 s
``make tile-eco`` / ``make top-eco``, with    6.6 min      2.5 min
GDS and views
sign-off of the level                         14.7 min     31.8 min
============================================= ============ ============

The machine ran the release and other sign-off runs at the same time, so the
times are long. The stage itself is short: the router reads the sound wires
and routes the three nets in under a second at either level. The tile's
``make tile-eco`` also wrote the three timing models and the top's merged
GDS.
