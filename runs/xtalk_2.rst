Crosstalk, release 1.5: the clock rule before the tree
======================================================

Release 1.4 lays ``xtalk_clock`` (three times the spacing) on the clock nets
at the route step, after the tree builder has balanced the tree on plain
wires and laid its own rule (``CTS_NDR_0``, twice the spacing) on half of
the levels. The rule then changes the wire under a tree that was balanced
without it, and the top's clock coupling fell only from 30.4 to 26.1% of the
clock wire capacitance. The top's repair on extracted wires also adds and
rebuffers judged nets after the rules were laid, and some of the SRAM
address and strobe nets over the glitch bar came out of it weakly driven.
Attempt xtalk-b1 is the first layout of release 1.5 against both causes.
Figures are from ``make xtalk`` on sign-off's extraction
(``signoff run --only parasitics``) unless a line says otherwise.

Changes
-------

Clock rule before the tree, both levels (``flow/tile_cts.tcl``,
``flow/top_cts.tcl``, ``flow/xtalk_rules.tcl``):

- The tree builder lays no rule of its own (``-apply_ndr none``), and every
  clock net takes ``xtalk_clock`` right after ``clock_tree_synthesis``,
  again after ``repair_clock_nets`` and once more at the end of the clock
  step. Each call counts the clock nets without the rule and those under
  another one. Every count was 0 after the first call, at both levels, and
  no ``CTS_NDR_0`` is left in either DEF.
- The tree is built and placed on the rule wire's R and C. The layout tool
  prices clock trunks by the layer values of the clock layers and leaves
  ``set_wire_rc -clock`` unused, so the clock layers take the rule wire's
  values in the clock step alone. Both are set, so the
  scripts keep their meaning under OpenROAD.
- The values were fitted to release 1.4's sign-off extraction of the clock
  nets that carry the rule, 20 um long or more (``make clock-rule-rc``). The
  fit takes each net's wire capacitance (coupling counted whole) and the sum
  of its resistors against its routed length from the DEF, with the pin
  count as a second term that holds the via stacks at the pins:

  ===== ====== ======== ============ ============= ============== ===========
  Level Nets   Wire um  R ohm/um     R ohm a pin   C fF/um        C fF a pin
  ===== ====== ======== ============ ============= ============== ===========
  tile  68     2,664    18.03        66.4          0.1253         -0.001
  top   227    10,382   14.46        65.9          0.1388         -0.009
  ===== ====== ======== ============ ============= ============== ===========

  The kit's M5 values, which ``clock_wire_rc`` set before, are 19.3 ohm/um
  and 0.1716 fF/um. A plain mean of resistance over length gives 41 and
  46 ohm/um, because it spreads the via stacks over the wire.

Rules on the nets of a routed repair (``xtalk_rules_after_repair``): after
the tile's hold step, after the top's first repair on extracted wires,
after its noise-cure rounds and after its slew buffers, every clock net
without ``xtalk_clock`` and every judged net without ``xtalk_quiet`` takes
its rule, judged nets of 30 um or more driven by a one- or two-fold buffer
or inverter get the four-fold cell, and those nets are routed again with the
other cells and wires held. Because the incremental global route follows
netlist edits and not a change of rule, each such net has one pin taken off
and put back. On release 1.4's routed top the step found 2 of 792 judged
nets without the rule and 52 weak drivers, and routed 88 nets again, with
no violations after 53 s.

Layout
------

``make THREADS=6 tile-final tile-views`` and then ``make THREADS=6
top-final`` ran to the end (logs in ``build/run_logs`` and each level's
``logs``). The tile's new timing models changed the top's synthesis by one
cell, so the top was built again from synthesis, and its placement is not
release 1.4's. Worst setup at SS and hold at either corner, in ps, as each
step reports it:

================================ =================== ===================
Step                             Release 1.4         xtalk-b1
================================ =================== ===================
tile tree, before repair         -114.9 / -181.5     -106.3 / -168.5
tile clock step                  +30.0 / +12.0       +30.4 / +12.0
tile global route                +15.1 / +9.2        +10.1 / +7.0
tile global-route repair         +41.9 / +12.1       +40.4 / +12.0
tile final                       +44.2 / +10.2       +40.9 / +12.1
top placed                       +73.8 / +13.7       +84.0 / +0.2
top tree, before repair          -20.6 / -35.3       +26.7 / -36.6
top clock step                   +62.4 / +8.0        +73.4 / +8.0
top global route                 +32.6 / -4.8        +55.1 / -10.9
top tree on the global routes    +26.5 / +2.4        +58.0 / -4.3
top global-route repair          +67.8 / +5.2        +69.0 / +5.2
top routed, before its repair    +94.4 / +2.5        +94.8 / +3.2
top after the routed repair      +95.1 / +10.0       +94.8 / +10.0
top final                        +68.0 / +10.0       +97.1 / +7.9
================================ =================== ===================

The top's global route ended with no overflow, as in release 1.4 (640
tracks short on 593 gcell edges after its first round of rerouting,
against 728 on 685),
and the tile's showed none. The router gave up the rule on congested nets
(GRT-0273) for 104 nets of the top during the route step, against 80 in
release 1.4, and for none in the tile.

================================= =================== ===================
Figure                            Release 1.4         xtalk-b1
================================= =================== ===================
tile tree buffers, depth          196, 4 to 5         194, 4 to 5
tile tree latency at SS (builder) 175.6 to 184.5 ps   166.0 to 178.4 ps
tile cells, hold cells            13,650, 1,442       13,690, 1,444
tile hold step under the bound    14 cells            0 cells
top tree buffers, depth           319, 4 to 10        363, 4 to 9
top tree latency at SS (builder)  206.5 to 413.0 ps   187.0 to 394.1 ps
top register clock mean, spread   364.2, 39.3 ps      376.7, 46.2 ps
(SS, final)
top cells                         19,775              19,304
top hold cells, buffers,          1,603, 3,465, 7,478 1,547, 3,246, 7,300
inverters
================================= =================== ===================

The step after the repairs found nothing to do at the top in this run. The
first routed repair left 516 judged nets and the noise-cure rounds 534, all
under ``xtalk_quiet`` and with no weak driver, and no load missed its slew
limit. In the tile it made one driver four-fold and routed two nets again.

Crosstalk check
---------------

``make xtalk`` ended ``crosstalk: FAIL`` on one item, the pending row
``xtalk:top:glitch-clock``, under which nothing fails now. The row stays, since the layout stays an
attempt, and the other eight pending rows stay open.

============================================= ====================== ======================
Figure                                        Release 1.4            xtalk-b1
============================================= ====================== ======================
tile under the bound, setup (SS) / hold (FF)  +11.9 / +1.7 ps        +10.3 / +1.0 ps
top on the extraction, setup / hold           +80.4 / +8.9 ps        +103.4 / +7.0 ps
top under the bound, setup                    -114.0 ps (78 ends)    -158.5 ps (232 ends)
top under the bound, hold                     -39.5 ps (2,122 ends)  -44.2 ps (2,235 ends)
flat on the extraction, hold                  \-                     -1.5 ps
flat under the bound, setup                   -131.6 ps (141 ends)   -188.0 ps (309 ends)
flat under the bound, hold                    -39.5 ps (2,147 ends)  -50.8 ps (2,317 ends)
skew under the bound, SS / FF                 141.1 / 90.8 ps        154.4 / 90.3 ps
skew at midpoints, SS / FF                    40.7 / 30.6 ps         58.0 / 34.9 ps
coupling share on clock nets, top / tile      26.1 / 23.5%           24.9 / 23.7%
coupling share of all wire, top / tile        62.1 / 47.3%           62.1 / 47.8%
top wire under xtalk_clock, xtalk_quiet       11.21, 14.94 mm        11.51, 15.50 mm
============================================= ====================== ======================

The census lines of the top::

  coupling is 62.1% of all wire capacitance (80.998 of 130.431 pF); on the 418 clock nets 24.9% (0.388 of 1.557 pF)
  non-default rule xtalk_clock: 392 nets, 11.51 mm of wire, about 23.0 mm of tracks more than plain wires
  non-default rule xtalk_quiet: 536 nets, 15.50 mm of wire, about 31.0 mm of tracks more than plain wires

Glitch screen, nets over the bar at the top (the tile has none in either):

======================== =========== ========
Kind of load pin         Release 1.4 xtalk-b1
======================== =========== ========
clock                    2           0
clock-gate enable        8           7
reset                    5           3
scan enable              5           1
SRAM clock and control   14          9
======================== =========== ========

What the changes did
--------------------

The clock rule before the tree took the top's clock coupling from 26.1 to
24.9% and cleared the two clock nets over the bar. The tree itself came out
larger (44 more buffers) and later at the registers (mean 376.7 against
364.2 ps at SS), so under the bound its two halves part by 154.4 ps against
141.1. The estimates after the clock step price clock wires at plain values
again, since the global-route estimate reads layer values for every net and
neither estimate reads a net's rule. A probe on release 1.4's tile showed
this: the clock nets' estimated wire capacitance was the same with the rule
on and off, on the placement and on the global routes (703.9 and 733.8 fF).
The layout tool's estimate from extraction rules does see the rule (597.2
against 638.7 fF on the same global routes), but it would change every
estimate of the flow and was not tried.

Setup under the bound is worse at the top, on the same feeder-to-tile tower
paths as before. At the tower ends among the ten worst, the slack on the
extraction fell from 178 to 210 ps in release 1.4 to 136 to 165 ps, while
the cost of the bound stayed in the same range (262 to 301 ps, against 243
to 322). The top's global route met its +45 ps aim before
the repair (+55.1 against +32.6 ps), so the repair, which works on failing
paths alone, left more weak stages on these buses, and the top has 471
fewer cells. The new placement and the new tree can't be told apart in this
one run. Hold under the bound is worst now on ``rst_n`` into
``u_enable_reset.table_reset``, which also reads -1.5 ps flat on the
extraction (the top alone +7.0 ps).

The step after the routed repairs had no net to mend at the top in this
run. Five of the nine SRAM control nets still over the bar (``net4240``,
``net4241``, ``net4244``, ``net117``, ``_11118_``) are among the nets whose
rule the router gave up during the route step (GRT-0273). Each keeps the
rule on the net, so the step can't see that its wires were routed plain.
They are 250 to 330 um long, driven at about 1.1 kohm, with 4 to 6 kohm of
wire.

Sign-off
--------

Both levels were signed off in full after ``make xtalk``, the top first
(``build/signoff/ttr_top_full``) and then the tile
(``build/signoff/ttr_tile_full``). Tile::

  PASS  slack        30 of 30 items passed, 177 s
  PASS  drc          3 of 3 items passed, 520 s
  PASS  power        3 of 3 items passed, 554 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... cell_area_um2=2132.3 wire_length_um=72250 power_mw=8.4204 period_ns=0.891 setup_slack_ns=0.048736 hold_slack_ns=0.011467 ...
  SIGNOFF PASS ttr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Top::

  FAIL  rebuilt      0 of 1 items passed, 0 s
          fail doc/spares/ttr_top_spares.csv: differs from build/ttr_top/views/ttr_top_spares.csv
  PASS  slack        36 of 36 items passed, 266 s
  PASS  drc          3 of 3 items passed, 1574 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail ttr_tile: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  goals        6 of 6 items passed, 0 s
  FAIL  record       16 of 18 items passed, 0 s
          fail power_mw: 46.649, recorded as 114.31 (within 2.29)
          fail setup_slack_ns: 0.10372, recorded as 0.08075 (within 0.0178)
  figures: ... cell_area_um2=2986.8 wire_length_um=7.2403e+05 power_mw=46.649 period_ns=0.891 setup_slack_ns=0.10372 hold_slack_ns=0.007132 ... own_power_mw=17.119
  SIGNOFF FAIL ttr_top (not signed off): 28 passed; failed: rebuilt, levels, record; not applicable: frozen, antenna, faults

The top's run came before the tile's, and the tile's extraction-only run
had emptied ``build/signoff/ttr_tile``, so ``levels`` found no passing run
of the new tile GDS and the power counted no tile. With the tile's run in
place, ``--only levels,power,record`` (``build/signoff/ttr_top_levels``)
passed all three at 114.01 mW. ``rebuilt`` fails because the committed spare
table holds release 1.4's places, and the setup figure is 23 ps over the
recorded one. Both stay as they are, since the layout stays an attempt.

=========================== ================ ================
Figure                      Release 1.4      xtalk-b1
=========================== ================ ================
tile setup (SS) / hold (FF) +51.5 / +9.9 ps  +48.7 / +11.5 ps
tile power (TT)             8.4318 mW        8.4204 mW
top setup (SS) / hold (FF)  +80.8 / +8.9 ps  +103.7 / +7.1 ps
top's own power (TT)        17.305 mW        17.119 mW
top power with the tiles    114.31 mW        114.01 mW
=========================== ================ ================

Verdict
-------

xtalk-b1 stays an attempt and release 1.4's layouts stand. It gains at the nominal corners and on the glitch
screen, but setup, hold and skew under the bound are worse at the top and
flat, and the flat hold on the extraction is -1.5 ps. Two causes are open
for the next attempt. The global-route estimate prices the rule's clock
wires as plain ones, so the tree on the global routes is evened out on the
wrong capacitance. The router drops the rule on congested judged nets
without a trace on the net.

Not checked or not done: the own flat and views checks (``make hier``,
``make views-check``) and the chip-level bench, and no run separates the
tree's change from the top's new placement.
