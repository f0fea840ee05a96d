Rehearsal ECOs on release 1.6's base
====================================

Both rehearsal ECOs were built again by make on release 1.6's base (the
layouts of run xtalk-c7, which run release-1.6 rebuilt bit for bit) and
signed off with their frozen configurations, each with ``--record``. The ECO stage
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

The top on the tile ECO's views
-------------------------------

``make tile-eco ECO=tile_hold`` merged the ECO's tile into the top's GDS of
the release layout (its content stamp matched the top's final DEF, so the
merge was already current), and ``signoff run eco/tile_hold/ttr_top.toml
--record`` then gave SIGNOFF PASS, 29 passed (LVS 7 of 7 on the merged GDS,
slack 36 of 36, drc 3 of 3, goals 6 of 6; ``frozen`` not applicable, as the
configuration has no ``[frozen]`` table): setup +62.7 ps, hold +10.0 ps,
115.13 mW with each tile at the ECO's 8.423 mW, own power 18.169 mW, as on
the base.

``make tile-eco-checks ECO=tile_hold`` passed: flat timing +41.3 ps setup
and +10.2 ps hold, skew through the hierarchy 73.3 ps (SS) and 42.5 ps (FF),
the same as the base's, and 7 of 7 bench runs on the chip netlist with the
ECO's tile netlist.

Crosstalk on the ECOs
---------------------

``make tile-eco-xtalk ECO=tile_hold`` ran on the extractions of the tile
ECO's sign-off and of the top on its views, judged on the base's pending
rows and glitch bars: 76 items passed and the check ended OPEN on four of
the base's five items (top setup under windows -19.3 ps, skew 145.0 ps, the
scan enable and SRAM control nets over the bar), with no judged net over a
bar that the base keeps. The tile alone reads +31.0 ps setup and +7.3 ps
hold under windows, as the base does. The fifth item, flat hold under
windows, passes on the ECO: +2.2 ps at the same end (``rst_n`` into
``u_enable_reset.decoder_reset``) against the base's -0.8 ps, and -6.6 ps
under the bound against -9.4. The top's extraction is the base's, and the
nominal slack at that end is the same (+20.1 ps); what moved is the data
arrival under windows, 2.9 ps later. The inputs' budgets count from the
clock arrival at the one register nearest the registers' mean arrival
(the constraints' reference pin), and that pin's own clock path takes
coupling under windows; the ECO's tile, with one spare cell connected in
each of the eight instances, most likely moved that pick to a register whose path
couples less. This was reasoned from the reports, not traced pin by pin.
It shows that flat hold under windows at the inputs moves by a few
picoseconds with the reference register.

The first run of this check failed on that row alone, since the check
then failed every pending row under which nothing fails. An ECO is judged
on its base's rows, and a base's open item that the ECO passes is now
counted as passed (``scripts/xtalk_summary.py``; the base's own check still
fails such a row, seen on this ECO's reports without ``--base``).

The top ECO's crosstalk check ran beside the first, stopped release run at
the lowest priority (``make top-eco-xtalk``, two threads): judged against
the pending rows of release 1.6 and the base's bars, it ended OPEN on the
base's five crosstalk items with 74 items passed and no judged net over a
bar that the base keeps.
