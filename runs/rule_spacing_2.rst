Rule spacing after the layer fix
================================

On release 1.4 the tile's judged nets (``xtalk_quiet``: scan enables,
clock-gate enables, resets) were routed on M2 to M6 like any signal, while
the clock nets under ``xtalk_clock`` kept to M4 to M6. The rule spacing check
(Rule spacing on release 1.4) failed the tile with 279 pairs of shapes on 15
nets. This record gives the cause, the fix in the tile's route step and what
the same fix needs at the top.

Cause
-----

Most of the tile's violations do not come from pin access at all. On three
scan-enable nets the router gave up the rule for most of the net and wrote
it at the default width and spacing, stretches on M5 and M6 far from any pin
included. A fourth, ``net257``, has 6.5 um of tapered M5 and M6 away from
its pins:

.. list-table:: Tile nets with tapered wire away from their pins on release 1.4
   :header-rows: 1

   * - Net
     - Loads
     - Wire (um)
     - Tapered (um)
     - Violations
   * - ``net251``
     - 32 ``SE`` pins
     - 43.4
     - 43.4
     - 157
   * - ``net321``
     - 32 ``SE`` pins
     - 38.1
     - 29.6
     - 55
   * - ``net245``
     - 32 ``SE`` pins
     - 20.3
     - 16.8
     - 26
   * - ``net257``
     - 8 ``SE`` pins
     - 64.6
     - 8.0
     - 7

Together they hold 245 of the 279 violations. ``net311`` was written whole
as taper too (16.7 um), but found no neighbour close enough to fail. A
healthy net of the same kind, ``net246`` (32 loads, 20.4 um), has 9.5 um of
taper, all of it in the rows of its loads. The router's own summary agrees
with the check: 1,147 um of rule wire written as taper, of which 84.2 um on
34 nets away from pins (the log lines are in Tools, section
Rule hooks).

By the shape that breaks the rule, 127 of the 279 violations are tapered
wire, 122 tapered vias and 28 patches (at the top 3,041, 1,419 and 258 of
4,748), so the patches at via landings are the smallest part, not the
largest as the record of release 1.4 put it.

Four other explanations were ruled out one at a time on the tile:

- The rules are set before the global route, and the global router sees
  them. The guides of 326 of the 363 rule nets change when the rules are set
  after the global route instead, and the rule nets get more guide boxes
  (``net251``: 156 against 110).
- No net that breaks its rule was touched by the repair on the global routes
  or by the hold step. None of the 15 nets has a cell that was moved,
  resized or added between the clock tree and the routed layout, and the
  router's summary of tapered wire is the same before and after the hold
  step.
- The router's taper around pins is a little larger than the check's access
  region. On the rebuilt tile, all but 10 of the 31,048 tapered wires and
  vias of nets that kept their rule lie within 264 nm of their pin's shape
  (one row is 270 nm), and on release 1.4 a via landed up to 229 nm outside
  the box of the cell that it serves. That
  explains the other 34 of the 279 violations (20 vias, 8 patches and 6 wire
  pieces), among them every violation of the clock nets.
- The patches that the router draws where a via lands on M5 are tapered and
  lie far from pins (746 of them more than a row away on the fixed tile).
  Away from pins they break the rule only on the four nets above.

What the failing nets share is their layers. A judged net runs long
stretches on M2 and M3 through the cell rows, beside the cells' own pin
wires, where a free track on each side (54 nm) is hard to find. The clock
nets have the same three-fold spacing but keep to M4 and up, and they break
it only at via landings next to a pin. Moving the judged nets to the clock
layers was then tried, and it removed the long tapers.

Fix
---

The tile's route step sources the rule hooks right after ``xtalk_rules``
and before the global route. The hook holds every net under
``xtalk_quiet`` to the clock layers (``$clock_layers``, M4 to M6), so that
their guides and wires lie there and only the ways into pins use M2 and M3.
It fails the step when it cannot find every judged net by name. The layout
tool's command for this stands in the tools' folder with the other hooks.
Nothing else in the flow changed.

Result
------

Run rule-spacing-2: ``make THREADS=3 tile-final`` at commit 7be9ae5 on the
release-1.4 build (only the route step and the steps after it were redone),
then ``make rule-spacing-tile``. The route step took 80 s with the finish
step and the GDS merge.

.. list-table:: Tile before and after the fix
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Layer fix
   * - ``xtalk_clock`` violations (nets)
     - 9 (5)
     - 8 (4)
   * - ``xtalk_quiet`` violations (nets)
     - 270 (10)
     - 8 (2)
   * - Wire under ``xtalk_quiet`` (um)
     - 3,062.8
     - 3,560.6
   * - Tapered wire of ``xtalk_quiet`` (um)
     - 811.5
     - 297.7
   * - ``xtalk_quiet`` wire on M2 and M3 (um)
     - 635.1
     - 9.7
   * - Tapered wire away from pins, by the router (um, nets)
     - 84.2 (34)
     - 11.4 (11)
   * - Delay cells added by the hold step
     - 14
     - 3
   * - Total wire (um)
     - 72,232
     - 72,603

The check still fails the tile, on 16 pairs of shapes::

  xtalk_clock clknet_0__02409_ M2 tapered (35.184, 72.567) 0.018 / 0.054 side _01600_
  xtalk_clock clknet_leaf_4__02383_ M2 tapered (17.469, 69.993) 0.018 / 0.054 side _02380_
  xtalk_quiet net225 M3 tapered (3.123, 42.684) 0.018 / 0.054 side _00668_
  xtalk_quiet net358 M6 tapered (18.108, 35.952) 0.032 / 0.096 side net1127

Ten of them are tapered ``VIA23`` and ``VIA34`` landings between 7 and
229 nm outside the box of the cell whose pin they serve. Three of these
vias, with six of the pairs, are where release 1.4 had them. The other six lie on one tapered M6
stretch of ``net358``, 6.6 um long from 12.54 to 19.12 um at y = 35.98 um,
which starts 58 nm from the box of one of its cells. So the fix does not reach the goal
that no net breaks its rule.

The check itself is unchanged. Its selftest on the rebuilt DEF still fails
the moved wire (five new ``xtalk_clock`` violations) and fails the garbled
and the missing DEF on inputs.

Sign-off
--------

``signoff run signoff/ttr_tile.toml --out build/signoff/ttr_tile`` on the
rebuilt tile took 18 minutes and passed::

  PASS  routing      6 of 6 items passed, 630 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  drc          3 of 3 items passed, 938 s
  PASS  power        3 of 3 items passed, 1040 s
  PASS  slack        30 of 30 items passed, 221 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ttr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

.. list-table:: Tile sign-off before and after the fix
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Layer fix
   * - Setup at SS (ps)
     - +51.5
     - +45.4
   * - Hold, worst corner (ps)
     - +9.9
     - +11.2
   * - Power at TT, ``workload`` (mW)
     - 8.4318
     - 8.4223
   * - Cell area (um2), cells placed
     - 2,131.5, 13,650
     - 2,137.0, 13,672
   * - Vias
     - 148,378
     - 155,150
   * - Router and kit DRC
     - 0, pass
     - 0, pass
   * - Crosstalk bound, setup and hold (ps)
     - +11.9, +1.7
     - +16.2, +2.0

Every goal of the tile still holds, but the layout is not the release's. The
worst setup path is now the carry chain from ``energy_s8`` to ``hit_s9``
(``g_reading[4].u_gain.energy_s8[1]`` to ``g_cell[2].u_combine.hit_s9``) at
+45.4 ps, 6.1 ps under release 1.4's worst path, which ran from
``gain_s4[36]`` to ``g_reading[3].u_gain.high_s5[16]``. The judged nets now climb to M4 from
every pin, which costs 6,772 vias, and the repair on the global routes added
22 cells more than before. Power fell by 0.01 mW. The crosstalk bound was
timed with ``make xtalk-timing-tile`` on this sign-off's extraction, at the
timer's default of four threads. The
flat timing of the whole design and the top with this tile were not run
again.

Attempts that failed
--------------------

Each attempt ran the tile's route step from the clock tree to the first
detailed route at three threads, in a scratch folder, and was judged by the
check on its DEF.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tapered away from pins (um, nets)
     - Violations (clock, judged)
     - Why it was dropped
   * - Release 1.4's step, repeated
     - 84.2 (34)
     - 9, 270
     - reference, the same as the release
   * - Every rule net routed first
     - 131.6 (67)
     - 44, 65
     - the rule nets then crowd each other, and other SE nets (``net345``,
       ``net246``, ``net309``) lost most of their rule instead
   * - Detailed route without timing
     - 109.2 (33)
     - 28, 181
     - no gain, and the scan enables are held constant in the ``func`` mode,
       so their slack could not have been the reason
   * - The 12 nets with under a quarter of their paths under the rule
       rerouted alone after the route
     - 27.5 (31)
     - 9, 48
     - ``net251`` and ``net321`` kept their rule, but ``net245`` went whole
       to taper
   * - The same, those nets routed first
     - 30.2 (32)
     - 9, 28
     - ``net245`` went whole to taper again
   * - Three rounds of rerouting every rule net with tapered metal beyond a
       row
     - 47.4 (29)
     - 5, 166
     - some 95 nets a round and no convergence, ``net251`` lost its rule
       again in the third round
   * - Layer fix, then rerouting the nets with tapered wire beyond a row
     - 10.6 (10)
     - 8, 8
     - no gain over the layer fix alone
   * - Layer fix, with every rule net marked against automatic tapering
     - 11.4 (11)
     - 8, 8
     - the router does not keep that mark, and its log says so

Open points
-----------

The check's access region for a standard cell is its placed box, and the
router's taper reaches up to 264 nm from the pin. We left the region as it
is. The router documents no size for its taper, and the check leaves out a
whole tapered piece once it touches the region, so a region grown by one row
would also hide the M6 stretch of ``net358``, which is no pin access. A
region that follows the router should judge each shape by its distance to
the pin instead.

At the top the same hook must be sourced after both ``xtalk_rules`` calls
of the route step (the second one rules the nets that the tree's repair
adds), with the top's clock layers (M4 to M7), and ``RULE_HOOKS`` must count
among the inputs of the top's route step. That alone will not be enough.
Of the 128 nets that break their rule at the top, 56 (2,431 violations) did
not exist after the first detailed route. They are nets of the repair on the
extracted wires. The worst of them, ``net10909`` (342 violations), is a
three-pin repeater net of 102.2 um with 42.7 um tapered. Nets that the
repair rerouted lose their rule in the same way. ``net3583`` had 0.2 um
tapered after the first detailed route and 20.6 um in the final layout. The
router's summary of tapered wire away from pins rose from 286.7 um on 101
nets after the first detailed route to 902 um on 233 nets after the rounds
with the noise cures, and to 1,815 um on 321 nets in the round that was
undone. The routed repair rounds must give the nets that they make or
reroute the rule and the layer range before they route them, and the top's
check must be run again after that. The top was not rebuilt for this record.
