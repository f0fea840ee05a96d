Release 1.0
===========

Release 1.0 is commit 80de4a8. Run release-1 was ``make signoff`` in a fresh
clone of that commit, with ``build/`` a link to an empty cache folder and an
empty home folder, at the Makefile's six threads. It built both levels from
the RTL to GDS, ran ``signoff run --release`` on the tile and then on the
top, ran every own check and built the hand-off views with their read-back
check. It took 42 minutes and ended with exit 0. Nothing was pending.

The top's GDS came out bit for bit equal (SHA-256 c42b13cc...) to that of
top-margins-c, whose ``--record`` run wrote the figures that release-1
compared, and the tile's (388ee746...) to the one that tile-signoff-2 signed
off.

Sign-off
--------

Tile, ``build/signoff/ttr_tile``::

  PASS  slack        30 of 30 items passed, 124 s
  PASS  drc          3 of 3 items passed, 534 s
  PASS  ir           2 of 2 items passed, 599 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... die_area_um2=3280.5 ... power_mw=8.8766 period_ns=0.891 setup_slack_ns=0.041185 hold_slack_ns=0.0105 ...
  SIGNOFF PASS ttr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, ``build/signoff/ttr_top``::

  PASS  slack        36 of 36 items passed, 260 s
  PASS  ir           2 of 2 items passed, 843 s
  PASS  drc          3 of 3 items passed, 1263 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... die_area_um2=55113 ... cell_area_um2=4325.6 wire_length_um=7.1481e+05 power_mw=126.22 period_ns=0.891 setup_slack_ns=0.026459 hold_slack_ns=0.008308 ...
  SIGNOFF PASS ttr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From the top's items: setup +26.5 ps at SS (``tower_s1[80]`` to
``u_walk.u_macro/we_in``), hold +8.3 ps at FF (a scan hop between the drawer
row copies), drop 1.29% on VDD and 1.85% on VSS, 126.2 mW at TT, 0 router
violations and no DRC marker in the deck's sampled windows (116 of 576).

Own checks
----------

========================= ======================================================
Check                     Result
========================= ======================================================
``tile-check``            every item passes, at scan replacement and placement
``top-check``             every item passes: 1,207 ports, 960 link and 160 merge
                          register bits in their regions, 24 M9 straps in 6 pad
                          groups, M8 over 94.7% of the tiles' M6 straps
``checks``                scan shift through all 4 tile chains and all 40 top
                          chains with their polarity; four-state reset on RTL
                          and the routed netlists; four random-start resets;
                          SLVT 5.8% of 14,624 tile cells, 9.3% of 31,634 top
                          cells
``hier-checks``           flat timing: whole design +15.8 ps setup at SS
                          (``tower_s1[76]`` to ``u_walk`` ``wd_in[76]``), +5.3 ps
                          hold at FF (``link_data[198]`` into the feeder); every
                          enable and broadcast group passes, worst +48.7 ps
                          setup, +10.4 ps hold; skew 53.2 ps at SS, 30.1 ps at FF
``chip-gatesim``          7 of 7 bench runs pass on the routed chip netlist
``views``                 65 items pass; the models lie within 0.2 ps of the
                          tile netlist and 1.6 ps of the top netlist
                          (``link_gap``, hold at FF)
========================= ======================================================

After the run, ``make hier-cost`` in the same checkout (enable-cost-2)
counted the enable and broadcast on the release layout: 9,173 of the top's
31,634 cells, 34.0% of its cell area and 28.3% of its signal wire; the
tile's figures are those of enable-cost-1. ``make top-final-images`` drew
the routed top for the README.

Not covered
-----------

The DRC deck sampled windows at both levels (36 of 45 in the tile, 116 of
576 at the top), ASAP7 has no LVS deck, the SRAM has no layout and a typical
view alone, and equivalence holds ``scan_en`` at 0. The chip netlist runs
have no delays.
