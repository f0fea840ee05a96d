Runs
====

The RTL was frozen at commit a9dd43a (`rtl-freeze`_); since commit e56c9a5
the walk segment count is one define that both levels read (`release-1.7`_),
after the runs of `walk-segments-1`_. One row for each run
that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) in the ``func`` mode unless the row says otherwise, with
ideal clocks before the clock tree. Hold is the worst at either corner.
Commits are those of the flow and RTL that the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile-sizes
     - ttr_tile
     - 6746345
     - synthesis, ``WALK_SEGMENTS`` 16, 12, 8
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1751 (16)
     - `first-synthesis`_
   * - tile-placed-1
     - ttr_tile
     - 6746345
     - detailed placement with repair
     - +73.1
     - 0
     - +14.2 (SS)
     - \-
     - \-
     - 3280 die
     - `tile-placed-1`_
   * - top-spine-56
     - ttr_top
     - before 9e5f8d1
     - global route
     - \-
     - \-
     - \-
     - 10,093
     - \-
     - \-
     - `top-placed-1`_
   * - top-placed-1
     - ttr_top
     - 9e5f8d1
     - global route after placement
     - +77.2 (placed), +5.0 (routed globally)
     - 0
     - +4.7 (FF)
     - 3
     - \-
     - 55,113 die
     - `top-placed-1`_
   * - tile-signoff-1
     - ttr_tile
     - bf6e07b
     - routed, GDS, sign-off
     - +41.2
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 3280 die
     - `tile-signoff-1`_
   * - tile-signoff-2
     - ttr_tile
     - 9c17e13
     - sign-off PASS
     - +41.2
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 3280 die
     - `tile-signoff-2`_
   * - top-signoff-1
     - ttr_top
     - a751ddf, earlier grid
     - routed, GDS, sign-off
     - +15.7
     - 0
     - +1.3 (FF)
     - 0
     - 244
     - 55,113 die
     - `top-signoff-1`_
   * - hier-checks-1
     - flat
     - a751ddf
     - flat timing and skew of the routed top
     - +153.8
     - 0
     - +17.2 (FF)
     - \-
     - \-
     - \-
     - `hier-checks-1`_
   * - top-signoff-3
     - ttr_top
     - f2a15a7
     - routed, GDS, sign-off (all items pass; record open)
     - +18.5
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 55,113 die
     - `top-signoff-3`_

   * - top-signoff-4
     - ttr_top
     - f088f39
     - routed, GDS, sign-off with ``--record`` (all but record pass)
     - +8.8
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 55,113 die
     - `top-signoff-4`_
   * - top-signoff-5
     - ttr_top
     - f088f39
     - the same layout, sign-off: SIGNOFF PASS
     - +8.8
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 55,113 die
     - `top-signoff-4`_
   * - hier-checks-2
     - flat
     - f088f39
     - flat timing and skew of the routed top
     - +144.0
     - 0
     - +11.8 (FF)
     - \-
     - \-
     - \-
     - `hier-checks-2`_
   * - make-signoff-1
     - both
     - ef70228
     - ``make signoff`` in a clean checkout: both levels to GDS, same GDS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `make-signoff-1`_
   * - enable-cost-1
     - both
     - f088f39
     - cells, area and wire of the enable and the table broadcast
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `enable-cost-1`_
   * - hier-checks-3
     - flat
     - 41cf804 (scripts), f088f39 (layout)
     - flat timing of the whole design, judged
     - +6.7
     - 0
     - +4.3 (FF)
     - \-
     - \-
     - \-
     - `hier-checks-3`_
   * - chip-gatesim-1
     - both
     - 2f6ff32 (target), f088f39 (layout)
     - every bench run on the routed chip netlist: 7 of 7 pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `chip-gatesim-1`_

   * - views-check-1
     - both
     - 0b42c58 (views), f088f39 (layout)
     - hand-off views and their read-back: the top's model fails at link_data
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `views-check-1`_
   * - top-margins-a
     - ttr_top
     - 85d557f
     - routed, GDS: routed repair at 15 ps setup, 10 ps hold
     - +19.8
     - 0
     - +5.7 (FF)
     - 0
     - \-
     - 55,113 die
     - `top-margins`_
   * - top-margins-b
     - ttr_top
     - 1bc837b
     - routed, GDS, sign-off: input buffers on their pins; drop fails
     - +32.0
     - 0
     - +4.1 (FF)
     - 0
     - \-
     - 55,113 die
     - `top-margins`_
   * - top-margins-c
     - ttr_top
     - 2c556d6
     - routed, GDS, sign-off with ``--record``: SIGNOFF PASS
     - +26.5
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 55,113 die
     - `top-margins`_

   * - release-1
     - both
     - 80de4a8
     - release 1.0: ``make signoff`` in a clean checkout, SIGNOFF PASS at both levels at the release bars, every own check and the views pass
     - +26.5
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 55,113 die
     - `release-1`_
   * - enable-cost-2
     - both
     - 80de4a8
     - cells, area and wire of the enable and the table broadcast on the release layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release-1`_
   * - power-1
     - both
     - 19dff81
     - release 1.0 rebuilt with ``make signoff``; power by group of nets at both levels (tile 8.877 mW, top own 25.807 mW)
     - +26.5
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 55,113 die
     - `power-1`_
   * - tile-power-1
     - ttr_tile
     - before 0201a88
     - routed, power and slack: delay cells as table input buffers and in hold repair, margins 15 ps; 8.391 mW
     - +30.2
     - 0
     - +10.3 (FF)
     - 0
     - \-
     - 3280 die
     - `power-2`_
   * - tile-power-2
     - ttr_tile
     - 0201a88
     - as tile-power-1 with the input cells locked on their pins; 8.431 mW
     - +39.1
     - 0
     - +10.6 (FF)
     - 0
     - \-
     - 3280 die
     - `power-2`_
   * - tile-tree-1
     - ttr_tile
     - not kept
     - tree with leaf clusters up to 30 um: 166 leaves against 197, tree estimate 1.690 against 1.708 mW
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `power-2`_
   * - top-place-1
     - ttr_top
     - not kept
     - placement without the placer's buffering passes: 28,174 cells against 27,367, stopped
     - +47.6 (placed)
     - 0
     - \-
     - \-
     - \-
     - \-
     - `power-2`_
   * - top-margin-1
     - ttr_top
     - not kept
     - routed with a tree repair margin of 25 ps: 31,618 cells against 31,407
     - +16.7 (routed)
     - 0
     - +9.2 (FF)
     - 0
     - \-
     - \-
     - `power-2`_
   * - top-recover-1
     - ttr_top
     - not kept
     - power recovery on the tree step: no cell changed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `power-2`_
   * - top-power-1
     - ttr_top
     - ed3e354
     - routed, power and slack: packet copy and breakpoint reloads with the tile of tile-power-1; own 21.269 mW
     - +32.2
     - 0
     - +8.3 (FF)
     - 0
     - \-
     - 55,113 die
     - `power-2`_
   * - top-power-2
     - ttr_top
     - 0c3772b
     - as top-power-1 with the tile of tile-power-2 and delay cells on the link pins; own 20.060 mW
     - +69.4
     - 0
     - +7.5 (FF)
     - 0
     - \-
     - 55,113 die
     - `power-2`_
   * - top-views-1
     - both
     - d465edb
     - ``make signoff`` on the layout of top-power-2: sign-off passes but for the stale record; the top layout check (link register count) and the views check (model 6.4 ps optimistic at 18 link inputs) fail
     - +69.4
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 55,113 die
     - `power-2`_
   * - top-pins-1
     - ttr_top
     - not kept
     - placer's buffers on the input pins, made delay cells: 32,792 cells
     - +20.2 (routed)
     - 0
     - +10.1 (FF)
     - 0
     - \-
     - \-
     - `power-2`_
   * - top-pins-2
     - ttr_top
     - not kept
     - feeder registers moved under their pins after global placement: 31,856 cells
     - +15.7 (routed)
     - 0
     - +6.8 (FF)
     - 0
     - \-
     - \-
     - `power-2`_
   * - top-pins-3
     - ttr_top
     - not kept
     - a buffer of its own on each such input pin: 32,027 cells
     - +15.4 (routed)
     - 0
     - +1.4 (FF)
     - 0
     - \-
     - \-
     - `power-2`_
   * - top-power-3
     - ttr_top
     - 6a23c58
     - placer's buffers on the input pins with their own sizes: own 20.417 mW, models within 0.2 ps
     - +64.4
     - 0
     - +6.0 (FF)
     - 0
     - \-
     - 55,113 die
     - `power-2`_
   * - top-hold-1
     - ttr_top
     - before d8d6776
     - repair's hold uncertainty 14 ps at the link registers: flat hold -9.8 ps at SS from ``scan_in[37]``
     - +63.5 (routed)
     - 0
     - +5.8 (FF)
     - 0
     - \-
     - 55,113 die
     - `power-2`_
   * - top-hold-2
     - ttr_top
     - d8d6776
     - and 28 ps at the first scan registers; ``--record`` run: SIGNOFF PASS, own power 20.187 mW; flat +34.7/+6.5 ps
     - +59.4
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 55,113 die
     - `power-2`_
   * - release-1.1
     - both
     - 0d76e23
     - release 1.1: ``make signoff`` in a clean checkout, SIGNOFF PASS at both levels at the release bars, every own check and the views pass
     - +59.4
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 55,113 die
     - `release-1.1`_
   * - tile-spares-1
     - ttr_tile
     - before 3ecc0f7
     - spares inserted among the unlegalised cells ahead of placement repair: 8.501 mW, over the goal
     - +36.1
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 3280 die
     - `spares-1`_
   * - tile-spares-2
     - ttr_tile
     - 3ecc0f7
     - spares legalised into free sites after repair, other cells held: 8.444 mW
     - +29.9
     - 0
     - +11.0 (FF)
     - 0
     - \-
     - 3280 die
     - `spares-1`_
   * - tile-spares-3
     - ttr_tile
     - 1125cb5
     - leaf clock clusters up to 30 um; ``--record`` run: SIGNOFF PASS, 8.438 mW, 13,671 cells
     - +29.5
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 3280 die
     - `spares-1`_
   * - top-spares-1
     - ttr_top
     - before 3ecc0f7
     - spares as in tile-spares-1, on its views: slew 0.340 ns at ``rebuffer5563/A``, stopped
     - \-
     - \-
     - \-
     - 0
     - \-
     - 55,113 die
     - `spares-1`_
   * - top-spares-2
     - ttr_top
     - 4b4b7bc
     - spares in free sites, tile-spares-3's views; ``--record`` run: SIGNOFF PASS, own 20.448 mW, 32,764 cells; flat +15.1/+10.1 ps
     - +23.5
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 55,113 die
     - `spares-1`_
   * - eco-tile-hold-1
     - ttr_tile
     - ff8443e
     - metal-only ECO: a spare delay cell at ``tower_s2[62]/SI``, hold there +11.0 to +65.0 ps; SIGNOFF PASS, frozen base layers
     - +29.5
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 3280 die
     - `eco-rehearsal-1`_
   * - eco-tile-hold-top-1
     - ttr_top
     - ff8443e
     - the top on eco-tile-hold-1's views with its own base layout: SIGNOFF PASS, 30 checks; flat +15.1/+10.1 ps, chip netlist 7 of 7
     - +23.5
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 55,113 die
     - `eco-rehearsal-1`_
   * - eco-top-hold-1
     - ttr_top
     - ff8443e
     - metal-only ECO: a spare delay cell at the scan input of ``g_row[1].offset_east_s3[23]``, hold there +5.9 to +79.2 ps; SIGNOFF PASS, frozen base layers
     - +23.5
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 55,113 die
     - `eco-rehearsal-1`_
   * - release-1.2
     - both
     - 576418b
     - release 1.2: ``make signoff`` in a clean checkout, SIGNOFF PASS at both levels at the release bars, every own check and the views pass
     - +23.5
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 55,113 die
     - `release-1.2`_
   * - top-routed-raw
     - ttr_top
     - 30a5d1e
     - release 1.2's top with no repair on extracted wires and no slew step (measurement, ``--only``): hold misses its goal by 1.7 ps; own 20.494 mW; slowest edge 284.9 ps against 320 ps
     - +83.0
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 55,113 die
     - `routed-repair-1`_
   * - top-no-spares
     - ttr_top
     - 30a5d1e
     - release 1.2's top without spares (measurement, ``--only``): the routed repair's round of noise buffers is kept as before; own 20.265 mW
     - +22.5
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 55,113 die
     - `routed-repair-1`_
   * - top-cures-1
     - ttr_top
     - 30a5d1e
     - noise cures off in the repair on extracted wires only (``--only``): own 20.513 mW; flat +25.6 ps inside tile 2
     - +84.8
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 55,113 die
     - `routed-repair-1`_
   * - top-cures-2
     - ttr_top
     - 30a5d1e
     - noise cures off at every top step (``--only``): own 16.916 mW, 18,995 top cells
     - +41.4
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 55,113 die
     - `routed-repair-1`_
   * - top-cures-3
     - ttr_top
     - 30a5d1e
     - top-cures-2 with the global-route and routed repairs at a 45 ps setup margin (``--only``): own 17.039 mW
     - +84.2
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 55,113 die
     - `routed-repair-1`_
   * - tile-margin-25
     - ttr_tile
     - 30a5d1e
     - the tile's global-route repair at a 25 ps setup margin (``--only``): 8.4349 mW
     - +43.5
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 3280 die
     - `routed-repair-1`_
   * - tile-margin-30
     - ttr_tile
     - 99826c1
     - the same at 30 ps; ``--record`` run: SIGNOFF PASS, 8.4329 mW, 13,648 cells
     - +43.4
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 3280 die
     - `routed-repair-1`_
   * - top-cures-3-record
     - ttr_top
     - a21786e
     - top-cures-3 on tile-margin-30's views; ``--record`` run: 29 checks pass, ``rebuilt`` failed on the old spare table (then renewed, passing alone); own 16.939 mW, 19,110 cells; flat +39.5/+10.1 ps
     - +92.5
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 55,113 die
     - `routed-repair-1`_
   * - eco-tile-hold-2
     - ttr_tile
     - 78c0bb3
     - metal-only ECO on release 1.3's base: the spare delay cell at ``tower_s2[62]/SI``, hold there +11.8 to +65.5 ps (stage); SIGNOFF PASS, frozen base layers
     - +43.4
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 3280 die
     - `eco-rehearsal-2`_
   * - eco-tile-hold-top-2
     - ttr_top
     - 78c0bb3
     - the top on eco-tile-hold-2's views with its own base layout: SIGNOFF PASS, 29 checks; flat +39.5/+10.1 ps, chip netlist 7 of 7
     - +92.5
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 55,113 die
     - `eco-rehearsal-2`_
   * - eco-top-hold-2
     - ttr_top
     - 78c0bb3
     - metal-only ECO on release 1.3's base: a spare delay cell at the scan input of ``g_half[1].merge_s12[50]``, hold there +10.4 to +78.9 ps (stage); SIGNOFF PASS, frozen base layers
     - +92.5
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 55,113 die
     - `eco-rehearsal-2`_
   * - release-1.3
     - both
     - 78c0bb3
     - release 1.3: ``make signoff`` in a clean checkout, 47.6 min, SIGNOFF PASS at both levels at the release bars (top goals +45 ps and 20.30 mW), every own check and the views pass; own power 16.939 mW, flat +39.5/+10.1 ps
     - +92.5
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 55,113 die
     - `release-1.3`_
   * - xtalk-1.3
     - both
     - 78c0bb3 (layouts), d91b689 (check)
     - ``make xtalk`` on run release-1.3's build: tile setup +16.9, hold -1.4 ps under the bound; top -207.7 / -36.7 ps; flat -224.5 / -37.6 ps; skew under the bound 155.4 ps; 4 judged tile nets and 143 top nets over the glitch bar
     - +92.5
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 55,113 die
     - `xtalk-1`_
   * - xtalk-a1 to xtalk-a10
     - both
     - before 2c4707c
     - ten attempts at the causes, each judged by ``make xtalk`` on sign-off's extraction (``--only parasitics``); two did not route; the best, xtalk-a7 (tile) and xtalk-a8 (top), became release 1.4
     - see record
     - \-
     - \-
     - \-
     - \-
     - \-
     - `xtalk-1`_
   * - tile-xtalk-record
     - ttr_tile
     - 2c4707c
     - xtalk-a7's tile rebuilt from the commit (bit for bit); ``--record`` run: SIGNOFF PASS, 8.4318 mW; a ``--release`` run with the new ``signoff/pending``: SIGNOFF PASS, 29 checks
     - +51.5
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 3280 die
     - `xtalk-1`_
   * - top-xtalk-record
     - ttr_top
     - 2c4707c
     - xtalk-a8's top rebuilt from the commit (bit for bit); ``--record`` run: SIGNOFF PASS, 30 checks, own power 17.305 mW, 19,775 cells
     - +80.8
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 55,113 die
     - `xtalk-1`_
   * - xtalk-layers-1
     - both
     - 4dd885a
     - ``make xtalk-layers`` on release 1.4: clock coupling 81.8% same-layer in the tile and 84.6% at the top, 92.5% on the top's ``clknet_0_*`` trunks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `xtalk-layers-1`_
   * - eco-tile-hold-3
     - ttr_tile
     - d91b689
     - metal-only ECO on release 1.4's base: the spare delay cell at ``break_s4[4]/SI``, hold there +10.2 to +73.2 ps (stage); SIGNOFF PASS, frozen base layers, 5 nets rerouted; crosstalk as on the base
     - +51.5
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 3280 die
     - `eco-rehearsal-3`_
   * - eco-tile-hold-top-3
     - ttr_top
     - d91b689
     - the top on eco-tile-hold-3's views with its own base layout: SIGNOFF PASS, 29 checks, own power 17.305 mW; flat +44.2/+10.0 ps, chip netlist 7 of 7; crosstalk as on the base (a first run, made while the tile's run rewrote its folder, failed ``levels``)
     - +80.8
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 55,113 die
     - `eco-rehearsal-3`_
   * - eco-top-hold-3
     - ttr_top
     - d91b689
     - metal-only ECO on release 1.4's base: a spare delay cell at ``u_gain_a``'s ``addr_in[4]``, hold there +10.7 to +87.0 ps (stage); SIGNOFF PASS, frozen base layers, 148 nets rerouted (3 touched); one more SRAM control net over the glitch bar
     - +80.7
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 55,113 die
     - `eco-rehearsal-3`_
   * - release-1.4
     - both
     - 80977aa
     - release 1.4: ``make signoff`` in a clean checkout, 52.3 min, SIGNOFF PASS at both levels at the release bars (top goals +45 ps and 20.30 mW), every own check and the views pass, the crosstalk check OPEN on its ten pending items; own power 17.305 mW, flat +44.2/+10.0 ps; layouts bit for bit those of tile-xtalk-record and top-xtalk-record
     - +80.8
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 55,113 die
     - `release-1.4`_
   * - eco-top-hold-4
     - ttr_top
     - 800bc78
     - the top's rehearsal ECO again, the other wires held fixed for the route and a spare buffer between the delay cell and ``addr_in[4]``: hold there +10.7 to +74.2 ps (stage); ``frozen``, ``parasitics`` and ``slack`` only, 4 nets rerouted (4 touched); the same 34 judged nets over the glitch bar as the base
     - +80.8
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 55,113 die
     - `eco-rehearsal-4`_
   * - eco-tile-hold-4
     - ttr_tile
     - 800bc78
     - the tile's rehearsal ECO again, the other wires held fixed for the route: hold at ``break_s4[4]/SI`` +10.2 to +76.2 ps (stage); ``frozen`` and ``parasitics`` only, 3 nets rerouted (3 touched, 5 before); crosstalk as on the base
     - \-
     - \-
     - \-
     - 0
     - 0
     - 3280 die
     - `eco-rehearsal-4`_
   * - xtalk-b1
     - both
     - a09d461
     - release 1.5's first attempt: clock rule laid as the tree stands and the tree built on the rule wire's R and C, rules and driver floor after each routed repair; ``make xtalk``: top setup under the bound -158.5 ps (232 ends), hold -44.2 ps, skew 154.4 ps, glitches over the bar 0, 7, 3, 1, 9; clock coupling 24.9%; sign-off setup +103.7 / hold +7.1 ps, own power 17.119 mW
     - +103.7
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 55,113 die
     - `xtalk-2`_
   * - xtalk-1.4-windowed
     - both
     - 42b70ca
     - release 1.4's layouts under the windowed crosstalk check: the reset glitches were impossible switchings; top setup and hold under windows -108.8 / -32.4 ps, flat -125.6 / -32.4 ps, skew 138.7 ps, 20 judged nets over the bar
     - -108.8
     - -1,953.8
     - -32.4 (FF)
     - 0
     - 0
     - 55,113 die
     - `xtalk-3`_
   * - rule-spacing-1.4
     - both
     - 9dfcbc8
     - the rule spacing check on release 1.4: no wire drawn under a rule breaks it, tapered metal away from pins does (tile 15 nets, top 128)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `rule-spacing-1`_
   * - rule-spacing-2
     - ttr_tile
     - 7be9ae5
     - the tile's judged nets held to M4-M6: violations 279 to 16, SIGNOFF PASS at +45.4 / +11.2 ps; seven trials that did not help
     - +45.4
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 3280 die
     - `rule-spacing-2`_
   * - xtalk-b2
     - ttr_top
     - 9a4e92c
     - one round of repair under windows on sign-off's extraction after release 1.4's route: setup under windows -67.3 ps, hold -15.6 ps; one slew miss at sign-off (``--only slack,electrical``)
     - +77.0
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 55,113 die
     - `xtalk-3`_
   * - xtalk-b3
     - ttr_top
     - 9a4e92c
     - three rounds, slew first and the tree left alone, on release 1.4's route: setup under windows -1.7 ps, hold -16.9 ps, skew 148.1 ps, every limit met
     - +77.4
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 55,113 die
     - `xtalk-3`_
   * - xtalk-b4
     - both
     - b15ae6d
     - xtalk-b1's clock steps, the rule hooks at both levels, five times the clock spacing, repeaters and drivers on judged nets, and the three rounds: the last round's detailed route did not close (2,094 violations), the finishing step stopped on 1,367 markers
     - \-
     - \-
     - \-
     - 11 nets gave up the rule
     - 1,367
     - 55,113 die
     - `xtalk-3`_
   * - xtalk-b5
     - both
     - bf0ee27
     - xtalk-b4 with the data nets of squeezed hold ends spaced: routed clean; top setup / hold under windows +6.3 / +4.8 ps, tile -0.6 ps setup, flat -2.4 ps, skew 106.8 ps, 14 judged nets over the bar; the tile's and the top's ``--record`` runs SIGNOFF PASS (28, 30)
     - +48.4
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 55,113 die
     - `xtalk-3`_
   * - eco-tile-hold-5
     - ttr_tile
     - 63141c0
     - metal-only ECO on release 1.5's base: the spare delay cell at ``g_reading[0].u_correct.time_s6[1]/SI``, hold there +11.4 to +69.3 ps (stage); SIGNOFF PASS, frozen base layers, 3 nets rerouted (3 touched); 42 rule spacing violations over the base's
     - +49.2
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - 3280 die
     - `eco-rehearsal-5`_
   * - eco-tile-hold-top-5
     - ttr_top
     - 63141c0
     - the top on eco-tile-hold-5's views with its own base layout: SIGNOFF PASS 29 (``--record``); the tile ECO's crosstalk check OPEN on the base's seven items, no judged net over the base's bars; ``tile-eco-checks`` not run
     - +48.4
     - 0
     - +9.5 (FF)
     - \-
     - \-
     - 55,113 die
     - `eco-rehearsal-5`_
   * - eco-top-hold-5
     - ttr_top
     - 63141c0
     - metal-only ECO on release 1.5's base: the spare delay cell at ``u_enable_reset.row_enable[2]/SI``, no buffer (no SRAM pin), hold there +10.7 to +55.6 ps (stage); SIGNOFF PASS, frozen base layers, 3 nets rerouted (3 touched); crosstalk as on the base, which fails; 31 rule spacing violations over the base's
     - +48.4
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 55,113 die
     - `eco-rehearsal-5`_
   * - release-1.5
     - both
     - ef1c2f3
     - release 1.5: ``make signoff`` in a clean checkout, 93.8 min, SIGNOFF PASS at both levels at the release bars (top goals +45 ps and 20.30 mW), every own check and the views pass, the crosstalk check OPEN on seven pending items and the rule spacing check on three; own power 18.478 mW, flat +39.6 / +10.0 ps; layouts bit for bit those of xtalk-b5
     - +48.4
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 55,113 die
     - `release-1.5`_
   * - xtalk-c0t
     - ttr_tile
     - 9308a43
     - the tile's repair under windows after its route: setup under windows -0.6 to +31.0 ps, hold +7.3 ps, sign-off +49.1 / +11.0 ps
     - +49.1
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 3280 die
     - `xtalk-4`_
   * - xtalk-c0s
     - ttr_top
     - 5ded4a4
     - late clock branches made stronger in release 1.5's crosstalk step: skew under windows 106.8 to 101.9 ps, flat setup under windows -10.8 ps (2,370 cells added in its first round)
     - +52.0
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 55,113 die
     - `xtalk-4`_
   * - xtalk-c1
     - both
     - 3530252
     - both levels with the tile's step, late branches at the tree, the scan enable class, the reset port's tree judged and the screen in every round: judged nets over the bar 14 to 2, top setup / hold under windows -31.8 / +2.5 ps, skew 142.5 ps on a tree 25 ps deeper
     - +60.5
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 55,113 die
     - `xtalk-4`_
   * - xtalk-c2
     - ttr_top
     - 903bc1d
     - xtalk-c1 with ruled wires kept, cures by drive and split ahead of the timing repair, the routed tree evened out (undone): top -3.1 / -7.2 ps under windows, 3 nets over the bar, skew 144.8 ps
     - +62.0
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 55,113 die
     - `xtalk-4`_
   * - xtalk-c3
     - ttr_top
     - dc69ea9
     - xtalk-c2 with the leaf clock rule at three times: skew 136.6 ps, sign-off setup under the goal
     - +39.8
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 55,113 die
     - `xtalk-4`_
   * - xtalk-c4
     - ttr_top
     - 7c43cd5
     - xtalk-c3 with the repair's new judged nets cured at once: top setup under windows -40.7 ps
     - +47.2
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 55,113 die
     - `xtalk-4`_
   * - xtalk-c6
     - both
     - 19ebfc2
     - xtalk-c2 with seven rounds and the step's screen holding the judged nets: top setup / hold under windows -19.5 / +5.6 ps, flat +6.3 / +1.9 ps, 1 judged net over the bar, skew 145.7 ps; the tile's and the top's ``--record`` runs SIGNOFF PASS
     - +62.6
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 55,113 die
     - `xtalk-4`_
   * - xtalk-c7
     - both
     - 96b3e33
     - xtalk-c6 with slew and capacitance closed after the crosstalk step (``--only slack,electrical`` pass): top setup / hold under windows -19.3 / +5.1 ps, flat +6.0 / -0.8 ps, 2 judged nets over the bar, skew 145.0 ps; the candidate of release 1.6
     - +62.7
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 55,113 die
     - `xtalk-4`_
   * - eco-tile-hold-6
     - ttr_tile
     - 38b71d4
     - metal-only ECO on release 1.6's base: the spare delay cell at ``g_reading[0].u_correct.time_s6[1]/SI``, hold there +11.5 to +68.3 ps (stage); SIGNOFF PASS 28, frozen base layers, 3 nets rerouted (3 touched); no rule spacing shape beyond the base's; then, on the release's base with commit 2486e6b's crosstalk summary, the top on its views SIGNOFF PASS 29, ``make tile-eco-checks`` passed (flat +41.3 / +10.2 ps, 7 of 7 bench runs), crosstalk OPEN on four of the base's five items (flat hold under windows +2.2 ps there)
     - +49.1
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 3280 die
     - `eco-rehearsal-6`_
   * - eco-top-hold-6
     - ttr_top
     - 38b71d4
     - metal-only ECO on release 1.6's base: the spare delay cell at ``u_enable_reset.row_enable[2]/SI``, hold there +15.0 to +77.4 ps (stage); SIGNOFF PASS 30, frozen base layers, 3 nets rerouted (3 touched); no rule spacing shape beyond the base's
     - +62.7
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 55,113 die
     - `eco-rehearsal-6`_
   * - release-1.6-try
     - both
     - 38b71d4
     - ``make signoff`` in a clean checkout with ``--release --record``: sign-off refused the tile's run (SIGNOFF ERROR, a release compares with the record and may not write it); stopped in the top's closing step, its tile and top crosstalk step bit for bit those of xtalk-c7; release 1.6 not signed off
     - \-
     - \-
     - \-
     - \-
     - \-
     - 55,113 die
     - \-
   * - release-1.6
     - both
     - 528e584
     - release 1.6: ``make signoff`` in a clean checkout, 130 min, exit 0, SIGNOFF PASS at both levels at the release bars (top goals +45 ps and 20.30 mW), every own check and the views pass, the crosstalk check OPEN on five pending items and the rule spacing check on four; own power 18.17 mW, flat +41.3 / +10.2 ps; layouts bit for bit those of xtalk-c7
     - +62.7
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 55,113 die
     - `release-1.6`_
   * - release-1.7-try
     - both
     - ce7ef54
     - ``make signoff`` in a clean checkout with ``--release`` on the RTL that passes ``WALK_SEGMENTS`` to the tiles: layouts bit for bit those of rebuild-1.6; SIGNOFF FAIL at the tile (design, mutants, gatesim, power, ir, goals, record: the override, and the tile's netlist forms without parameters in the top's testbench) and at the top (levels, record of the total power); every own check passed, the walk segment check's 14 runs among them; no release
     - +62.7
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 55,113 die
     - `walk-segments-1`_
   * - rebuild-1.6
     - both
     - 528e584
     - release 1.6's commit rebuilt to both levels' GDS and the tile's views, no sign-off; the files of ``tests/carried/release_1_6.sha256``
     - \-
     - \-
     - \-
     - \-
     - \-
     - 55,113 die
     - `walk-segments-1`_
   * - walk-mend-1
     - both
     - 6865b3c
     - ``make signoff SIGNOFF_FLAGS=`` in a clean checkout with the nine ``tool:`` rows and their stand-ins, 103 min, exit 0: SIGNOFF OPEN at the tile (7 items) and the top (2), each under its ``tool:`` row; make tile-segments and make carried-check pass (20 of 20 files as in release 1.6's build), every other own check as in release 1.6; no release
     - +62.7
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 55,113 die
     - `walk-segments-1`_
   * - s8-probe
     - both
     - 29bf573
     - ``WALK_SEGMENTS=8``: the tile through its final stage and views (9,744 synthesis cells), the top to synthesis on the tile's SS view (8,932 cells), the tiles taken by cell name without parameters; make tile-segments passes; not signed off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `walk-segments-1`_

   * - segments-define-1
     - both
     - e56c9a5
     - the working tree of e56c9a5 in a copy of walk-mend-1's build: both levels synthesize to release 1.6's netlists byte for byte and no layout stage is redone; tile equivalence proved; ``make walk-segments`` 14 of 14 (all 14 fail on release 1.6's RTL, and on it with the count on ``ttr_top`` alone); sign-off of the tile's design and bench items passes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release-1.7`_
   * - release-1.7
     - both
     - e56c9a5
     - release 1.7: ``make signoff`` in a clean checkout, 119 min, exit 0, SIGNOFF PASS at both levels at the release bars (tile 29, top 31, record included), every own check and the views pass, the crosstalk check OPEN on five pending items and the rule spacing check on four; ``make carried-check`` 20 of 20 files as in release 1.6's build
     - +62.7
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 55,113 die
     - `release-1.7`_
   * - eco-tile-hold-7
     - ttr_tile
     - e56c9a5
     - metal-only ECO on release 1.7's base (release 1.6's layouts): the spare delay cell at ``g_reading[0].u_correct.time_s6[1]/SI``, +11.5 to +68.3 ps (stage); SIGNOFF PASS 29, frozen base layers, 3 nets rerouted; the top on its views SIGNOFF PASS 30
     - +49.1
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 3280 die
     - `release-1.7`_
   * - eco-top-hold-7
     - ttr_top
     - e56c9a5
     - metal-only ECO on release 1.7's base: the spare delay cell at ``u_enable_reset.row_enable[2]/SI``, +15.0 to +77.4 ps (stage); SIGNOFF PASS 31, frozen base layers, 3 nets rerouted
     - +62.7
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 55,113 die
     - `release-1.7`_

.. _first-synthesis: first_synthesis.rst
.. _tile-placed-1: tile_placed_1.rst
.. _top-placed-1: top_placed_1.rst
.. _tile-signoff-1: tile_signoff_1.rst
.. _rtl-freeze: rtl_freeze.rst
.. _tile-signoff-2: tile_signoff_2.rst
.. _top-signoff-1: top_signoff_1.rst
.. _hier-checks-1: hier_checks_1.rst
.. _top-signoff-3: top_signoff_3.rst
.. _top-signoff-4: top_signoff_4.rst
.. _hier-checks-2: hier_checks_2.rst
.. _make-signoff-1: make_signoff_1.rst
.. _hier-checks-3: hier_checks_3.rst
.. _chip-gatesim-1: chip_gatesim_1.rst
.. _enable-cost-1: enable_cost_1.rst
.. _top-margins: top_margins_1.rst
.. _release-1: release_1.rst
.. _views-check-1: views_check_1.rst
.. _power-1: power_1.rst
.. _power-2: power_2.rst
.. _release-1.1: release_1_1.rst
.. _spares-1: spares_1.rst
.. _eco-rehearsal-1: eco_rehearsal_1.rst
.. _release-1.2: release_1_2.rst
.. _xtalk-1: xtalk_1.rst
.. _release-1.4: release_1_4.rst
.. _eco-rehearsal-3: eco_rehearsal_3.rst
.. _eco-rehearsal-4: eco_rehearsal_4.rst
.. _routed-repair-1: routed_repair_1.rst
.. _eco-rehearsal-2: eco_rehearsal_2.rst
.. _release-1.3: release_1_3.rst
.. _xtalk-layers-1: xtalk_layers_1.rst
.. _xtalk-2: xtalk_2.rst
.. _xtalk-3: xtalk_3.rst
.. _rule-spacing-1: rule_spacing_1.rst
.. _rule-spacing-2: rule_spacing_2.rst
.. _eco-rehearsal-5: eco_rehearsal_5.rst
.. _release-1.5: release_1_5.rst
.. _xtalk-4: xtalk_4.rst
.. _eco-rehearsal-6: eco_rehearsal_6.rst
.. _release-1.6: release_1_6.rst
.. _walk-segments-1: walk_segments_1.rst
.. _release-1.7: release_1_7.rst
