Rehearsal ECOs on release 1.5's base
====================================

Both rehearsal ECOs were built again by make on the release 1.5 candidate
(commit 625b307) and signed off with their frozen configurations, each with
``--record``. The stage, the procedures and the configurations are those of
release 1.4's rehearsals, with the other wires held fixed for the route. On
the new base the worst hold end at FF has moved at both levels, so both
patches follow it again. Layout runs used ``THREADS=4`` and the crosstalk
runs three threads.

The new ends
------------

The ends come from sign-off's hold report at FF of the base (the same end in
``func`` and ``shift``):

======== ================================================= =========== ===========================
Level    End                                               Hold at FF  Start
======== ================================================= =========== ===========================
tile     ``g_reading[0].u_correct.time_s6[1]`` scan input  +10.9 ps    ``g_reading[1].u_correct``
                                                                       ``.time_s7[6]``
top      ``u_enable_reset.row_enable[2]`` scan input       +9.5 ps     ``g_row[2].break_s3[150]``
======== ================================================= =========== ===========================

The top's end is no longer an SRAM pin, and ``load_slew11239`` plays no part
in it. Its patch therefore takes the delay spare alone and puts it straight
in front of the scan input, as the tile's does. The comments of both patches
keep the ends of the earlier releases and add these.

The stage took ``spare_c04_delay_1`` (HB4xp67) 6.7 um from the tile's end
and ``spare_c16_delay_1`` (HB4xp67) 0.7 um from the top's. Each touched three
nets (the spare's tie, the end's net and the spare's new output), and the
router finished with 0 violations at both levels.

Sign-off
--------

Tile, ``signoff run eco/tile_hold/ttr_tile.toml --record``::

  PASS  frozen       3 of 3 items passed, 84 s
  PASS  slack        30 of 30 items passed, 90 s
  PASS  power        3 of 3 items passed, 739 s
  PASS  drc          3 of 3 items passed, 846 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ttr_tile-eco-tile_hold: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Top, ``signoff run eco/top_hold/ttr_top.toml --record``::

  PASS  slack        36 of 36 items passed, 237 s
  PASS  frozen       3 of 3 items passed, 282 s
  PASS  power        3 of 3 items passed, 417 s
  PASS  drc          3 of 3 items passed, 1621 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ttr_top-eco-top_hold: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` found 0 changes in ``base_layers``, ``pins`` and ``outline``, 0
cells added, removed, resized or moved, and 3 nets rerouted at each level,
which are the three that the stage touched.

============================== ============= ============= ============= =============
Figure                         Tile base     Tile ECO      Top base      Top ECO
============================== ============= ============= ============= =============
hold at FF at the end, stage   +11.4 ps      +69.3 ps      +10.7 ps      +55.6 ps
setup at SS at the end, stage  +752.9 ps     +613.0 ps     +745.6 ps     +638.3 ps
stage, worst setup / hold      +39.6 / +11.4 +39.6 / +12.1 +44.4 / +10.0 +44.4 / +10.0
hold at FF, sign-off           +10.9 ps      +11.6 ps      +9.5 ps       +9.6 ps
setup at SS, sign-off          +49.2 ps      +49.2 ps      +48.4 ps      +48.4 ps
own power at TT, sign-off      8.4161 mW     8.4166 mW     18.478 mW     18.479 mW
nets rerouted (``frozen``)     \-            3             \-            3
============================== ============= ============= ============= =============

After the ECO the tile's worst hold end is the scan input of
``g_reading[5].u_gain.energy_s7[3]`` (+11.6 ps), and the top's the scan input of
``u_table_store.g_row[3].offset_west_s3[17]`` (+9.6 ps).

The top on the tile ECO's views (``eco/tile_hold/ttr_top.toml``, run
eco-tile-hold-top-5) was signed off after the release run, with
``--record``::

  SIGNOFF PASS ttr_top-eco-tile_hold: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Crosstalk
---------

``make xtalk`` on the base ends FAIL, not OPEN, so the ECO checks are judged
against a base that does not pass itself::

  Crosstalk check: 71 items passed
  FAIL xtalk:tile:setup: tile func SS setup under windows: -0.6 ps, g_reading[3].u_select.reached_s5[14]$_DFF_P_/QN -> g_reading[3].u_select.distance_s6[11]$_DFF_P_/D, 1 ends below 0 (total -0.6 ps)
  FAIL xtalk:top:glitch-reset: top glitch reset: 31 nets, worst 33.9% of VDD (net7416), 1 over the bar of 25%: net7416
  FAIL xtalk:flat:hold: pending row under which nothing fails
  FAIL xtalk:top:glitch-clock: pending row under which nothing fails
  FAIL xtalk:top:hold: pending row under which nothing fails
  FAIL xtalk:top:setup: pending row under which nothing fails
  crosstalk: FAIL

Five items are open under their pending rows (flat setup and skew, and the
top's glitches on clock-gate enables, scan enables and SRAM control). The
pending list still holds release 1.4's rows. Four of them now have nothing
failing under them, and two items fail that have no row: the tile's setup
under windows and one reset net at the top. Neither comes from an ECO, and
neither was changed here, since both belong to the release's own crosstalk
review.

``make top-eco-xtalk ECO=top_hold`` ended on the same verdict, with the same
five open and six failing items as the base and 73 items passing, which
include the comparison with the base's glitch bars. Every timing, skew and
glitch figure is that of the base (top glitches over the bar: 1 clock-gate
enable, 1 reset, 8 scan enable and 4 SRAM control nets), and the only
changes are the one new net in the extraction and 14 more coupled pairs.
These runs read the pending list of commit 625b307, which still held
release 1.4's rows. Judged again against the release's list (commit
ef1c2f3) by ``scripts/xtalk_summary.py`` on the same reports, the base ends
``crosstalk: OPEN`` with 71 items passed, and the top ECO ``crosstalk:
OPEN`` with 73, the comparison with the base's glitch bars among them.

``make tile-eco-xtalk ECO=tile_hold`` ran after that sign-off. Judged
against the release's pending list and the base's glitch bars it ends
``crosstalk: OPEN`` with 73 items passed and the same seven open items as
the base, and its selftest fails on all of its bad inputs.

Rule spacing
------------

The rule spacing check ran on the base and on each ECO's final DEF (the tile
ECO with its own abstract in the top). The base fails three items, and both
ECOs add violations to them:

============================= ============== ============== ==============
Item                          Base           Tile ECO       Top ECO
============================= ============== ============== ==============
tile ``xtalk_clock``          14 on 3 nets   36 on 6 nets   14 on 3 nets
tile ``xtalk_quiet``          0              20 on 4 nets   0
top ``xtalk_clock``           1144 on 52     1144 on 52     1174 on 54
top ``xtalk_quiet``           16128 on 191   16128 on 191   16129 on 192
============================= ============== ============== ==============

Every added violation lies between a touched net and a fixed neighbour under
a rule. In the tile the new output ``spare_c04_delay_1_out`` runs inside the
spacing of the clock nets ``clknet_0__02402_`` (M6) and
``clknet_leaf_0__02397_`` (M3) and of the scan enable net ``net1352`` (M4
vias), and the spare's tie ``spare_c04_lo`` comes inside that of
``clknet_leaf_0_clk`` on M4. At the top the tie ``spare_c16_lo`` does so
beside ``clknet_0__06090_`` and ``clknet_leaf_20_clk`` on M3 and M5. The
router reported the same kind of place (the spacing of a non-default rule
not kept at 15 places in the tile and 8 at the top beside fixed wires), since
the held route cannot move a rule net's neighbour away. Sign-off's own
routing check holds rule nets to the LEF's spacing and passes them.

What failed or stayed open
--------------------------

The base's crosstalk check fails, as listed above, and the top ECO's check
fails on the same items. Both ECOs add rule spacing violations beside fixed
clock and scan enable wires (42 in the tile, 31 at the top), which were not
repaired. A fix would let the router move a rule net's neighbour, or pick a
spare whose tie and output route clear of the clock wires. The flat timing and the chip netlist run on the tile ECO's views
(``make tile-eco-checks``) were not run.
