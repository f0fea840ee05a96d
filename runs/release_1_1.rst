Release 1.1
===========

Release 1.1 is commit 0d76e23. Run release-1.1 was ``make signoff`` in a
fresh clone of that commit, with ``build/`` a link to an empty cache folder
and an empty home folder, at the Makefile's six threads. It built both levels
from the RTL to GDS, ran ``signoff run --release`` on the tile and then on
the top, ran every own check and built the hand-off views with their
read-back check. It took 39 minutes and ended with exit 0. Nothing was
pending.

Both levels came out as in the runs that wrote the record: the tile's final
DEF equal to tile-power-2's and the top's to top-hold-2's, whose ``--record``
runs wrote ``runs/signoff.csv`` at commit 0d76e23.

Sign-off
--------

Tile, ``build/signoff/ttr_tile``::

  PASS  slack        30 of 30 items passed, 111 s
  PASS  drc          3 of 3 items passed, 467 s
  PASS  power        3 of 3 items passed, 578 s
  PASS  ir           2 of 2 items passed, 603 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... cell_area_um2=2114 wire_length_um=72845 power_mw=8.431 period_ns=0.891 setup_slack_ns=0.03905 hold_slack_ns=0.010629 ...
  SIGNOFF PASS ttr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, ``build/signoff/ttr_top``::

  PASS  slack        36 of 36 items passed, 200 s
  PASS  power        3 of 3 items passed, 335 s
  PASS  ir           2 of 2 items passed, 592 s
  PASS  drc          3 of 3 items passed, 1028 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=4280.1 wire_length_um=7.3266e+05 power_mw=116.94 period_ns=0.891 setup_slack_ns=0.059415 hold_slack_ns=0.00587 ... own_power_mw=20.187
  SIGNOFF PASS ttr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From the top's items: setup +59.4 ps at SS (``u_feeder.packet_s1[146]``
through the packet check to the clock gate of breakpoint bank 0), hold
+5.9 ps at FF (``walk_s3[29]`` to its row copy in row 2), drop 1.24% on VDD
and 1.49% on VSS, 116.9 mW at TT of which 20.19 mW in the top's own cells,
and no DRC marker in the deck's sampled windows.

Goals of release 1.1
--------------------

================================== ============ ============ ============
Goal                               Limit        Release 1.0  Release 1.1
================================== ============ ============ ============
top's own power at TT, workload    20.6 mW      25.81 mW     20.19 mW
tile power at TT, workload         8.44 mW      8.877 mW     8.431 mW
top setup at SS, hold at FF        +15, +5 ps   +26.5, +8.3  +59.4, +5.9
tile setup at SS, hold at FF       +15, +5 ps   +41.2, +10.5 +39.1, +10.6
whole design flat, setup and hold  +15, +5 ps   +15.8, +5.3  +34.7, +6.5
================================== ============ ============ ============

Every goal is met, the power goals narrowly (0.41 mW and 0.009 mW).

Own checks
----------

========================= ======================================================
Check                     Result
========================= ======================================================
``tile-check``            every item passes, at scan replacement and placement
``top-check``             every item passes: 1,207 ports, 960 link, 288 packet
                          copy and 160 merge register bits in their places,
                          24 M9 straps in 6 pad groups, eight top chains of 612
``checks``                scan shift through all 4 tile chains and all 40 top
                          chains with their polarity; four-state reset on RTL
                          and the routed netlists; four random-start resets;
                          SLVT 5.1% of 13,520 tile cells, 7.2% of 30,203 top
                          cells
``hier-checks``           flat timing: whole design +34.7 ps setup at SS and
                          +6.5 ps hold at FF, against targets of +15 and +5 ps;
                          every enable and broadcast group passes, worst
                          +177.5 ps setup and +13.8 ps hold; skew 55.3 ps at
                          SS, 40.6 ps at FF
``chip-gatesim``          7 of 7 bench runs pass on the routed chip netlist
``views``                 65 items pass; the models lie within 0.1 ps of the
                          tile netlist and 0.2 ps of the top netlist
========================= ======================================================

After the run, ``make hier-cost`` and ``make power-groups`` in the same
checkout gave the enable and broadcast count and the power by group, and
``make top-final-images`` drew the routed top for the README.

Not covered
-----------

The DRC deck sampled windows at both levels (36 of 45 in the tile, 116 of
576 at the top), ASAP7 has no LVS deck, the SRAM has no layout and a typical
Liberty view only, and equivalence holds ``scan_en`` at 0, with some compare
points on random cycles (295 of the tile's 7,166, 463 of 21,596 at the top).
