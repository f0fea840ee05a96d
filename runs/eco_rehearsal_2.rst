Rehearsal ECOs on release 1.3's base
====================================

Release 1.3 changed the top's layout throughout and the tile's routing, so
both rehearsal ECOs of ``runs/eco_rehearsal_1.rst`` were built again by make
on release 1.3's base and signed off again with their configurations. The
stage, the procedures and the configurations are unchanged; the patches
follow the worst hold end at FF of the new base (``eco/tile_hold``,
``eco/top_hold``). The bases are the routed databases of commit 78c0bb3,
bit for bit those that release-1.3 signed off.

Tile
----

The tile's worst hold end at FF is still the scan input of
``tower_s2[62]``, fed from ``tower_s2[61]``, now at +11.1 ps, and the patch
is the same. ``make tile-eco ECO=tile_hold`` took the same spare.

================================ ================== ==================== ==================
Figure                           Release 1.2 ECO    Base (release 1.3)   ECO (eco-tile-hold-2)
                                 (eco-tile-hold-1)
================================ ================== ==================== ==================
spare used                       spare_c00_delay_1  \-                   ``spare_c00_delay_1``
                                                                         (HB4xp67), 5.9 um away
hold at FF at the end, stage     \-                 +11.8 ps             +65.5 ps
hold at FF at the end, sign-off  +11.0 to +65.0 ps  +11.1 ps             \-
setup at SS at the end, stage    \-                 +764.2 ps            +633.5 ps
tile hold at FF (worst end)      +11.3 ps           +11.1 ps             +11.2 ps
tile setup at SS                 +29.5 ps           +43.4 ps             +43.4 ps
tile power at TT                 8.4382 mW          8.4329 mW            8.4334 mW
cells added, removed, resized    0, 0, 0            \-                   0, 0, 0
cells moved                      0                  \-                   0
nets rerouted                    3                  \-                   3
================================ ================== ==================== ==================

The end's slacks marked "stage" are the ECO stage's own reading before the
edit and after the route (``eco_watch``); those marked "sign-off", the
worst ends, setup and power are sign-off's. Sign-off's reports list only the
worst ends, so the end's own slack after the ECO is the stage's reading
here. The worst hold end after the ECO is the scan input
of ``tower_s2[44]``. Sign-off of ``eco/tile_hold/ttr_tile.toml`` with
``--record``::

  PASS  frozen       3 of 3 items passed, 88 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ttr_tile-eco-tile_hold: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

``frozen`` found 0 changes in ``base_layers``, ``pins`` and ``outline``, 0
cells added, removed, resized or moved and 3 nets rerouted.

The top then took the tile ECO's views with its own base layout
(``eco/tile_hold/ttr_top.toml``, run eco-tile-hold-top-2): SIGNOFF PASS
with 29 checks, ``levels`` finding the tile ECO's passing run; setup +92.5
ps, hold +8.4 ps and 16.94 mW of own power, as on the base views. ``make
tile-eco-checks ECO=tile_hold`` repeated the flat timing on the new views
(+39.5 ps setup at SS and +10.1 ps hold at FF for the whole design, skew 55.4
and 41.9 ps, as on the base) and the chip netlist run (7 of 7 bench runs
pass).

Top
---

The top's worst hold end at FF moved with the new layout: it is now the scan
input of ``merge_s12[50]`` in the second half of the output merge, +8.4 ps in
both modes, fed from ``merge_s12[25]`` of the first half with no cell
between (release 1.2 had it at the row 1 copy of ``offset_east_s3[23]``).
The patch follows it.

================================ ================== ==================== ==================
Figure                           Release 1.2 ECO    Base (release 1.3)   ECO (eco-top-hold-2)
                                 (eco-top-hold-1)
================================ ================== ==================== ==================
end                              ``offset_east_s3`` \-                   ``merge_s12[50]``
                                 ``[23]`` of row 1                       of half 1
spare used                       spare_c10_delay_0, \-                   ``spare_c25_delay_1``
                                 15.5 um away                            (HB4xp67), 7.4 um away
hold at FF at the end, stage     \-                 +10.4 ps             +78.9 ps
hold at FF at the end, sign-off  +5.9 to +79.2 ps   +8.4 ps              \-
setup at SS at the end, stage    \-                 +724.8 ps            +577.6 ps
top hold at FF (worst end)       +8.7 ps            +8.4 ps              +8.6 ps
top setup at SS                  +23.5 ps           +92.5 ps             +92.5 ps
top's own power at TT            20.449 mW          16.939 mW            16.940 mW
cells added, removed, resized    0, 0, 0            \-                   0, 0, 0
cells moved                      0                  \-                   0
nets rerouted                    3                  \-                   3
================================ ================== ==================== ==================

The worst hold end after the ECO is the scan input of ``merge_s12[18]`` in
the same half. Sign-off of ``eco/top_hold/ttr_top.toml`` with ``--record``::

  PASS  frozen       3 of 3 items passed, 342 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ttr_top-eco-top_hold: 30 passed; not applicable: antenna, rebuilt, faults, record

Times
-----

============================================= ============ ============
Step                                          Tile         Top
============================================= ============ ============
patch and route, in the stage                 1 s          8 s
``make tile-eco`` / ``make top-eco``, with    2.7 min      4.2 min
GDS and views
sign-off of the level                         13.9 min     31.0 min
sign-off of the top on the tile ECO's views   30.6 min     \-
============================================= ============ ============

The three sign-off runs and release-1.3 shared the machine (load about 45
on 15 cores), so the times are long.
