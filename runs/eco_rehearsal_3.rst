Rehearsal ECOs on release 1.4's base
====================================

Release 1.4 changed the routing of both levels and, through the tile's new
views, the top's placement, so both rehearsal ECOs were built again by make
on release 1.4's base and signed off again with their configurations
(``eco/tile_hold``, ``eco/top_hold``), each with ``--record``. The stage, the
procedures and the configurations are unchanged; both patches follow their
level's worst hold end at FF on the new base. The bases are the routed
databases of commit 80977aa, bit for bit those that release-1.4 signed off.
The crosstalk check then ran on each ECO's layout (``make tile-eco-xtalk``,
``make top-eco-xtalk``).

Tile
----

The tile's worst hold end at FF moved from the scan input of
``tower_s2[62]`` to the scan input of ``break_s4[4]`` (+9.9 ps), since the
hold step under the crosstalk bound padded other ends. ``make tile-eco
ECO=tile_hold`` took ``spare_c03_delay_0`` (HB4xp67), 9.3 um away.

================================ ==================== ==================== ==================
Figure                           Release 1.3 ECO      Base (release 1.4)   ECO (eco-tile-hold-3)
                                 (eco-tile-hold-2)
================================ ==================== ==================== ==================
end                              ``tower_s2[62]/SI``  \-                   ``break_s4[4]/SI``
hold at FF at the end, stage     +11.8 to +65.5 ps    +10.2 ps             +73.2 ps
setup at SS at the end, stage    +764.2 to +633.5 ps  +752.9 ps            +601.2 ps
tile hold at FF (worst end)      +11.2 ps             +9.9 ps              +10.9 ps
tile setup at SS                 +43.4 ps             +51.5 ps             +51.5 ps
tile power at TT                 8.4334 mW            8.4318 mW            8.4319 mW
cells added, removed, resized    0, 0, 0              \-                   0, 0, 0
cells moved                      0                    \-                   0
nets rerouted (sign-off)         3                    \-                   5
================================ ==================== ==================== ==================

The stage touched three nets (the spare's tie, the end's net and the
spare's new output); sign-off's ``frozen`` counts five rerouted, since the
router moved two neighbouring wires as well. Sign-off of
``eco/tile_hold/ttr_tile.toml`` with ``--record``::

  PASS  frozen       3 of 3 items passed, 86 s
  PASS  slack        30 of 30 items passed, 362 s
  PASS  power        3 of 3 items passed, 1016 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ttr_tile-eco-tile_hold: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

``frozen`` found 0 changes in ``base_layers``, ``pins`` and ``outline``, and
0 cells added, removed, resized or moved. The worst hold end after the ECO
is the scan input of ``g_reading[0].u_correct.time_s6[1]`` (+10.9 ps). A run
of the same configuration without ``--record``, before it, gave the same
figures (SIGNOFF PASS, 29 checks with ``record``).

The top then took the tile ECO's views with its own base layout
(``eco/tile_hold/ttr_top.toml``, run eco-tile-hold-top-3)::

  PASS  slack        36 of 36 items passed, 184 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ttr_top-eco-tile_hold: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` found the tile ECO's passing run; setup +80.8 ps, hold +8.9 ps,
114.3 mW in all and 17.31 mW of the top's own, as on the base views. A first
run of this configuration, started while the tile ECO's ``--record`` run was
rewriting its folder, failed ``levels`` ("no run of its own has judged this
GDS") and read the macros' power without the tiles (46.9 mW in all); it was
run again once the tile's run had ended.

``make tile-eco-checks ECO=tile_hold`` repeated the flat timing on the new
views (+44.2 ps setup at SS and +10.0 ps hold at FF for the whole design,
skew 39.3 and 27.9 ps, as on the base) and the chip netlist run (7 of 7
bench runs pass).

Top
---

The top's worst hold end at FF moved from the output merge to address bit 4
of the gain SRAM ``u_gain_a`` (+8.9 ps), from ``table_address[4]`` through
the buffer ``load_slew11239``, 20 um below the pin. The patch follows it and
picks its spare near that buffer, since the SRAM's centre lies far inside the
macro: ``spare_c08_delay_1`` (HB4xp67), 9.1 um from the buffer.

================================ ==================== ==================== ==================
Figure                           Release 1.3 ECO      Base (release 1.4)   ECO (eco-top-hold-3)
                                 (eco-top-hold-2)
================================ ==================== ==================== ==================
end                              ``merge_s12[50]/SI`` \-                   ``u_gain_a`` SRAM
                                                                           ``addr_in[4]``
hold at FF at the end, stage     +10.4 to +78.9 ps    +10.7 ps             +87.0 ps
setup at SS at the end, stage    +724.8 to +577.6 ps  +589.2 ps            +401.7 ps
top hold at FF (worst end)       +8.6 ps              +8.9 ps              +9.7 ps
top setup at SS                  +92.5 ps             +80.8 ps             +80.7 ps
top's own power at TT            16.940 mW            17.305 mW            17.305 mW
cells added, removed, resized    0, 0, 0              \-                   0, 0, 0
cells moved                      0                    \-                   0
nets rerouted (sign-off)         3                    \-                   148
================================ ==================== ==================== ==================

Sign-off of ``eco/top_hold/ttr_top.toml`` with ``--record``::

  PASS  frozen       3 of 3 items passed, 409 s
  PASS  slack        36 of 36 items passed, 952 s
  PASS  drc          3 of 3 items passed, 3394 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ttr_top-eco-top_hold: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` found 0 changes in ``base_layers``, ``pins`` and ``outline``, and
0 cells added, removed, resized or moved, but counts 148 nets rerouted where
the stage touched 3 (the spare's tie, the address net and the spare's new
output). On release 1.3's base it counted 3. Why the route of three nets
rewired 145 others here was not looked into; the base layers and every cell
stayed. The worst hold end after the ECO
is the scan input of ``g_row[3].break_s3[33]`` (+9.7 ps).

Crosstalk on the ECO layouts
----------------------------

``make tile-eco-xtalk ECO=tile_hold`` (the tile ECO's layout and extraction,
the top on its views, and flat) and ``make top-eco-xtalk ECO=top_hold``
(the top ECO's layout and extraction, with the base tile) both ended OPEN on
the same ten pending items as the base, with every other item passing and
the selftest failing its three bad inputs:

========================================== ============== ============== ==============
Figure                                     Base           Tile ECO       Top ECO
========================================== ============== ============== ==============
tile under the bound, setup / hold         +11.9 / +1.7   +11.9 / +1.7   +11.9 / +1.7
top under the bound, setup / hold          -114.0 / -39.5 -114.0 / -39.5 -114.0 / -39.4
flat under the bound, setup / hold         -131.6 / -39.5 -131.6 / -39.5 -131.5 / -39.4
skew under the bound, SS                   141.1          141.1          141.0
tile glitches over the bar, judged pins    0              0              0
top glitches over the bar, judged pins     34             34             35
========================================== ============== ============== ==============

The top ECO adds one SRAM control net over the glitch bar: the new output
of the delay spare in front of ``addr_in[4]``, ``spare_c08_delay_1_out``,
26.7% of VDD at SS. A delay cell holds its output through 24 kohm at SS,
so a hold fix of this kind on a judged pin trades a hold margin for a
glitch. Otherwise both ECOs leave every crosstalk item where the base has
it.
