Metal-only ECOs
===============

Each folder here is one change to a routed level that keeps every base layer:
the cells, their places and the fill stay, and only wires and vias change.
The change uses the spare cells that both levels carry (see the integration
notes, section "Spare cells").

A folder holds:

================= ===============================================================
File              Content
================= ===============================================================
``patch.tcl``     the edit, as a script on the routed database
``ttr_tile.toml`` sign-off configuration of an ECO on the tile
``ttr_top.toml``  sign-off configuration of the top, on the ECO's layout or views
================= ===============================================================

Running one
-----------

``make tile-eco ECO=NAME`` or ``make top-eco ECO=NAME`` rebuilds the level's
routed database from this checkout if needed, applies ``eco/NAME/patch.tcl``,
routes the touched nets again and writes ``build/eco/NAME/ttr_LEVEL`` with the
final database, DEF, GDS, netlist, parasitics and views. A tile ECO also
merges the new tile into the top's GDS (``build/eco/NAME/chip/ttr_top.gds``),
and ``make tile-eco-checks ECO=NAME`` repeats the flat timing and the chip
netlist run on the new tile views. Sign-off then runs on the folder's
configurations, for example::

    make tile-eco ECO=tile_hold
    signoff run eco/tile_hold/ttr_tile.toml
    signoff run eco/tile_hold/ttr_top.toml
    make tile-eco-checks ECO=tile_hold
    make tile-eco-xtalk ECO=tile_hold

``make tile-eco-xtalk`` and ``make top-eco-xtalk`` run the crosstalk check
(``make xtalk``) on the ECO's layout and on the extractions that its sign-off
runs leave in ``build/signoff``.

``make tile-eco-rule-spacing`` and ``make top-eco-rule-spacing`` run the rule
spacing check on the ECO's own DEF (the tile's for a tile ECO, the top's for a
top ECO) and judge it on the base's reports in ``build/checks/rule_spacing``,
which ``make rule-spacing`` writes. Every violating shape must be one that the
base's report lists for the same net and layer at the same place, so an ECO
passes with the base's open items and fails on any shape of its own.

The configurations include the level's limits and shared settings, so the
limits and goals are those of the base layout. Their ``[frozen]`` table starts
from the base's routed DEF and keeps ``base_layers``, ``pins`` and
``outline``. A tile ECO's top configuration has no ``[frozen]`` table: the
top's own layout does not change, and its DEF is the base's file itself,
which sign-off does not compare with itself.

Writing a patch
---------------

A patch is a short script of the procedures in ``flow/eco.tcl``:

============================================ ================================================
Procedure                                    Effect
============================================ ================================================
``eco_pick_spare KIND NEAR ?REACH?``         the free spare of a kind nearest to instance
                                             NEAR, taken off its ties; fails if none is free
                                             within REACH um (the level's cluster reach)
``eco_use_spare NAME NEAR ?REACH?``          a named spare, refused if used or too far
``eco_insert_before PIN SPARE``              a one-input spare put in front of a load pin
``eco_connect PIN NET``                      a pin moved onto a net
``eco_iterm INSTANCE PIN``, ``eco_net NAME`` lookups that fail on a missing name
``eco_watch INSTANCE PIN``                   an end whose setup at SS and hold at FF the
                                             stage reports before the edit and after the
                                             route
============================================ ================================================

Every net whose pins change is routed again: its wires are removed, the global
route adds guides for it alone, and the detailed route runs with the wires of
all other nets marked fixed, so that they stay exactly as the base has them.
Without that the router moves neighbouring wires to give a touched net the
spacing of its routing rule (on release 1.4's top it rewired 145 nets around
three). A new net that a spare drives takes the routing rule of the net it
was cut from. The stage fails on any violation of the routing rules.

The router does not keep a fixed wire's routing rule against the nets that it
routes beside it. On release 1.5 the rehearsals' touched nets came inside the
spacing of fixed clock and scan enable wires (42 shapes in the tile and 31 at
the top). For the route, each shape of a fixed rule net within 2 um of the
touched cells is therefore covered by a blockage that asks for its rule's
spacing. The router counts those blockages against their own wires and
rests, which the log shows as thousands of violations. A second route after
the blockages are removed gives the true count and the antenna cure.

A spare on a judged net (a clock, clock-gate enable, reset, scan enable or
SRAM control net, see the Olivine-TTR plan, section "Crosstalk") must leave no net that
it drives over the glitch bar. A delay cell holds its output weakly, so it
should drive only a short net into a stronger cell, never a judged pin over
a long wire.
A patch may not create, remove, move or resize a cell; sign-off's frozen check
fails if it does.

Rehearsals
----------

``tile_hold`` and ``top_hold`` raise the worst hold end at FF of each level by
a spare delay cell, with the function unchanged. Their runs on release 1.2's
base are recorded in ``runs/eco_rehearsal_1.rst``, those on release 1.3's
base, where the top's patch follows its new worst hold end, in
``runs/eco_rehearsal_2.rst``, and those on release 1.4's base, where both
patches follow their level's new worst hold end (the scan input of
``break_s4[4]`` in the tile, address bit 4 of the SRAM ``u_gain_a`` at the
top), with the crosstalk check on their layouts, in
``runs/eco_rehearsal_3.rst``. The run record "Rehearsal ECOs on release
1.4's base, the route held and the SRAM pin on a buffer" has the top's
patch again, with a spare buffer between the delay cell and the SRAM pin,
and the stage's route with the other wires held fixed.

On release 1.5's base both patches follow their level's worst hold end once
more: the scan input of ``g_reading[0].u_correct.time_s6[1]`` in the tile
and the scan input of ``u_enable_reset.row_enable[2]`` at the top. The top's
end is a flop's scan input rather than an SRAM pin, so its patch takes the
delay cell alone. A patch whose end is an SRAM pin must put a spare buffer of
the same cluster on the pin and let the delay cell drive only the buffer's
input. These runs, with their sign-off and crosstalk checks, are in the run
record "Rehearsal ECOs on release 1.5's base".

On release 1.6's base both patches keep release 1.5's ends, the tile's still
its worst hold end, and the stage holds the fixed ruled wires' spacing for
its route. These runs, with the top on the tile ECO's views, flat timing and
the chip netlist run on them, and the crosstalk and rule spacing checks
judged on the base, are in the run record "Rehearsal ECOs on release 1.6's
base".

Release 1.7 keeps release 1.6's layouts bit for bit. Both patches were built
again on its RTL and pass their own sign-off configurations (the top on the
tile ECO's views included); the run record "Release 1.7" has them.
