Release 1.2
===========

Release 1.2 is commit 576418b. Run release-1.2 was ``make signoff`` in a
fresh clone of that commit, with ``build/`` a link to an empty cache folder
and an empty home folder, at the Makefile's six threads. It built both levels
from the RTL to GDS, ran ``signoff run --release`` on the tile and then on
the top, ran every own check and built the hand-off views with their
read-back check. It took 57 minutes, with other sign-off runs on
the machine at the same time, and ended with exit 0. Nothing was pending.

Both levels came out bit for bit as in the runs that wrote the record: the
tile's final DEF and GDS equal to tile-spares-3's and the top's DEF to
top-spares-2's, whose ``--record`` runs wrote ``runs/signoff.csv``. The
rehearsal ECOs (``runs/eco_rehearsal_1.rst``) started from those layouts.

Sign-off
--------

Tile, ``build/signoff/ttr_tile``::

  PASS  slack        30 of 30 items passed, 305 s
  PASS  drc          3 of 3 items passed, 1020 s
  PASS  power        3 of 3 items passed, 1070 s
  PASS  ir           2 of 2 items passed, 1098 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... cell_area_um2=2132.7 wire_length_um=72007 power_mw=8.4377 period_ns=0.891 setup_slack_ns=0.029511 hold_slack_ns=0.011046 ...
  SIGNOFF PASS ttr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Top, ``build/signoff/ttr_top``::

  PASS  slack        36 of 36 items passed, 349 s
  PASS  power        3 of 3 items passed, 549 s
  PASS  ir           2 of 2 items passed, 1067 s
  PASS  drc          3 of 3 items passed, 1549 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=4472.8 wire_length_um=7.3878e+05 power_mw=117.26 period_ns=0.891 setup_slack_ns=0.023513 hold_slack_ns=0.005857 own_power_mw=20.448 ...
  SIGNOFF PASS ttr_top: 31 passed; not applicable: frozen, antenna, faults

From the top's items: setup +23.5 ps at SS (the tower data of
``u_feeder.g_tower[7].tower_s1[63]`` into tile 7), hold +5.9 ps at FF (the
scan input of the row 1 copy of ``offset_east_s3[23]``), drop 1.13% on VDD
and 1.49% on VSS, 117.3 mW at TT of which 20.45 mW in the top's own cells,
and no DRC marker in the deck's sampled windows. ``rebuilt`` held the
committed spare tables (``doc/spares``) to the ones just built.

Goals held from release 1.1
---------------------------

================================== ============ ============ ============
Goal                               Limit        Release 1.1  Release 1.2
================================== ============ ============ ============
top's own power at TT, workload    20.6 mW      20.19 mW     20.45 mW
tile power at TT, workload         8.44 mW      8.431 mW     8.438 mW
top setup at SS, hold at FF        +15, +5 ps   +59.4, +5.9  +23.5, +5.9
tile setup at SS, hold at FF       +15, +5 ps   +39.1, +10.6 +29.5, +11.0
whole design flat, setup and hold  +15, +5 ps   +34.7, +6.5  +15.1, +10.1
================================== ============ ============ ============

Every goal is met, the tile's power by 0.002 mW and the flat setup by
0.1 ps. ``runs/spares_1.rst`` gives the spares' cost and the attempts.

Own checks
----------

========================= ======================================================
Check                     Result
========================= ======================================================
``tile-check``            every item passes, at scan replacement and placement,
                          spares included: 8 clusters, 128 spares, 16 ties,
                          farthest register 13.7 um
``top-check``             every item passes: 1,207 ports, 960 link, 288 packet
                          copy and 160 merge register bits in their places,
                          24 M9 straps in 6 pad groups, eight top chains of
                          612, 24 clusters, 312 spares, 48 ties, farthest
                          register 23.8 um
``checks``                scan shift through all 4 tile chains and all 40 top
                          chains with their polarity; four-state reset on RTL
                          and the routed netlists; four random-start resets;
                          SLVT 3.7% of 13,671 tile cells, 7.7% of 32,764 top
                          cells
``hier-checks``           flat timing: whole design +15.1 ps setup at SS and
                          +10.1 ps hold at FF, against targets of +15 and +5 ps;
                          every enable and broadcast group passes, worst
                          +174.5 ps setup and +16.1 ps hold; skew 53.1 ps at
                          SS, 38.1 ps at FF, 176 free spare flops left out
``chip-gatesim``          7 of 7 bench runs pass on the routed chip netlist
``views``                 71 items pass, the spare tables among them; the
                          models lie within 0.1 ps of the netlists
========================= ======================================================

After the run, ``make tile-image`` and ``make top-final-images`` in the same
checkout drew the routed tile and top for the README.

Not covered
-----------

The DRC deck sampled windows at both levels (36 of 45 in the tile, 116 of
576 at the top), ASAP7 has no LVS deck, the SRAM has no layout and a typical
Liberty view only, and equivalence holds ``scan_en`` at 0, with some compare
points on random cycles (293 of the tile's 7,166, 463 of 21,596 at the top).
