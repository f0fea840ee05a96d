Rehearsal ECOs on release 1.6's base
====================================

Both rehearsal ECOs were built again by make on release 1.6's base (the
layouts of run xtalk-c7, which the stopped release run rebuilt bit for bit
as far as it went) and signed
off with their frozen configurations, each with ``--record``. The ECO stage
now holds the fixed ruled wires' spacing for its route (each shape of a
fixed ruled net within 2 um of the touched cells becomes a blockage at its
rule's spacing, and a second route after the blockages are gone gives the
true count), and the ECOs' rule spacing checks are judged on the base's
report. Both patches keep release 1.5's ends. The tile's is still its worst
hold end at FF; the top's worst hold end on this base is the scan input of
``u_table_store.g_row[2].walk_s4[9]`` (+10.0 ps), and the patch keeps
``u_enable_reset.row_enable[2]`` (+15.0 ps on this base).

======== ================================================= =========== =====================
Level    End                                               Hold at FF  Spare
======== ================================================= =========== =====================
tile     ``g_reading[0].u_correct.time_s6[1]`` scan input  +11.5 ps    ``spare_c04_delay_1``,
                                                                       6.7 um away
top      ``u_enable_reset.row_enable[2]`` scan input       +15.0 ps    ``spare_c16_delay_0``,
                                                                       7.1 um away
======== ================================================= =========== =====================

Each stage touched three nets (the spare's tie, the end's net and the
spare's new output); the tile's route held 3,455 blockages and the top's
2,987, and both routes ended with 0 violations.

============================== ============= ============= ============= =============
Figure                         Tile base     Tile ECO      Top base      Top ECO
============================== ============= ============= ============= =============
hold at FF at the end, stage   +11.5 ps      +68.3 ps      +15.0 ps      +77.4 ps
setup at SS at the end, stage  +752.9 ps     +616.4 ps     +751.3 ps     +600.7 ps
hold at FF, sign-off           +11.0 ps      +11.4 ps      +10.0 ps      +10.0 ps
setup at SS, sign-off          +49.1 ps      +49.1 ps      +62.7 ps      +62.7 ps
own power at TT, sign-off      8.4227 mW     8.4232 mW     \-            18.169 mW
============================== ============= ============= ============= =============

Sign-off
--------

Tile, ``signoff run eco/tile_hold/ttr_tile.toml --record``: SIGNOFF PASS,
28 passed (frozen 3 of 3, slack 30 of 30, drc, power), ``frozen`` with 0
cells added, removed, resized or moved and 3 nets rerouted.

Top, ``signoff run eco/top_hold/ttr_top.toml --record``::

  PASS  frozen       3 of 3 items passed, 270 s
  PASS  slack        36 of 36 items passed, 1204 s
  PASS  power        3 of 3 items passed, 1466 s
  PASS  drc          3 of 3 items passed, 4395 s
  SIGNOFF PASS ttr_top-eco-top_hold: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` found 0 changes in ``base_layers``, ``pins`` and ``outline``, 0
cells added, removed, resized or moved and 3 nets rerouted at each level,
the three that the stage touched. The top's sign-off ran beside the
release candidate's other checks, so its times are long.

Checks on the ECOs
------------------

``make tile-eco-rule-spacing`` and ``make top-eco-rule-spacing`` judged each
ECO's rule spacing on the base's report: every one of the tile ECO's 38
violating shapes and of the top ECO's 21,395 is in the base's report (38 and
21,399 there), so neither ECO adds a shape.

Not run in this session, for lack of time before the release run: the top
on the tile ECO's views (``eco/tile_hold/ttr_top.toml``; a first try ran
on the merged GDS of the layout before the closing step and failed its LVS
for that reason), the tile ECO's crosstalk check, which needs that run's
extraction, and ``make tile-eco-checks``. The top ECO's crosstalk check ran
beside the release run at the lowest priority (``make top-eco-xtalk``, two
threads): judged against the pending rows of release 1.6 and the base's
bars, it ended OPEN on the base's five crosstalk items with 74 items passed
and no judged net over a bar that the base keeps.
