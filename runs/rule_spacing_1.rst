Rule spacing on release 1.4
===========================

The route steps of both levels put the crosstalk rules on the clock nets
(``xtalk_clock``) and on the nets that the glitch screen judges
(``xtalk_quiet``), each at three times the layer's spacing, and the clock
tree builder defines its own ``CTS_NDR_0`` at twice the spacing. Sign-off
checks the LEF spacing alone, so ``make rule-spacing`` measures what the
rules ask for. This record gives its first run, on release 1.4's routed
layouts.

How the check counts
--------------------

Every shape of a rule net on a routing layer is measured against every shape
of another net on the same layer: wires, patches and via metal from the
DEF's nets, and the pins of cells, blocks and the design. The distance is
taken edge to edge, corners included, and must reach the rule's spacing on
that layer. A pair of shapes closer than that is one violation.

Three kinds of metal are not judged, and the report counts each of them:

- Power and ground (stripes, rails, their vias, and the cells' supply pins).
  They do not switch, so they do not couple noise onto a rule net.
- Tapered metal in a pin's access region. The router writes ``TAPER`` on the
  wire, vias and patches that it draws under the default rule, and holds them
  to the LEF spacing only. Such a shape is left out when it touches the
  access region of one of its net's own pins. For a standard cell that region
  is the cell's placed box, and for a block's pin (the SRAMs and the tile at
  the top) or a design pin it is the pin's shape grown by one row (0.270 um).
  Tapered metal anywhere else is judged like any other rule metal, and its
  violations are marked ``tapered`` in the report.
- Obstructions of cells and blocks, which belong to no net. At the top the
  wires inside the tile and the SRAMs are not seen, since their LEF views
  hold pins and obstructions alone.

The rules' widths equal the LEF widths on every layer, so the width items
have nothing to measure. A rule that widened a layer would have each of its
nets' wires on that layer checked against the rule width.

Result
------

Run rule-spacing-1.4: ``make rule-spacing`` at commit 9dfcbc8, on the
routed DEFs of the release-1.4 build. Both levels fail. No wire or via drawn
under a rule comes closer than the rule to another net. Every violation is
tapered metal outside the access region of the net's pins.

.. list-table:: Nets and wire under each rule, and violations
   :header-rows: 1

   * - Level
     - Rule
     - Nets
     - Wire under the rule (um)
     - Tapered wire (um)
     - Violations
     - Nets that break the rule
   * - tile
     - ``xtalk_clock``
     - 226
     - 4,115.1
     - 336.0
     - 9
     - 5
   * - tile
     - ``xtalk_quiet``
     - 137
     - 3,062.8
     - 811.5
     - 270
     - 10
   * - top
     - ``xtalk_clock``
     - 348
     - 10,549.0
     - 657.6
     - 69
     - 10
   * - top
     - ``xtalk_quiet``
     - 792
     - 12,544.5
     - 2,397.3
     - 4,679
     - 118

``CTS_NDR_0`` is defined at both levels but no net keeps it in the final
layout, because ``xtalk_clock`` replaces it on every clock net. The check
took 20.6 s on the tile's DEF and 49.5 s on the top's (81 MB), on one
thread. The whole target, with its selftest on three copies of the tile's
DEF, took 2 min 5 s.

Most of the tapered metal outside the pins' regions consists of the router's
small patches at via landings (``RECT ( -12 -28 12 -15 )`` on M5, for
example), drawn at the LEF spacing beside a neighbour. Tapered vias and
wires account for the rest. The worst nets at the top are repeater nets of
the judged class (``net10909`` has 342 violations, and 138 of its 152
tapered pieces lie outside its pins' regions, 98 of them on M5 and M6). Some lines from the reports::

  xtalk_clock clknet_0__02409_ M2 tapered (35.184, 72.567) 0.018 / 0.054 side _01600_
  xtalk_quiet net245 M4 tapered (37.599, 56.532) 0.024 / 0.072 side _01175_
  xtalk_clock clknet_leaf_2__06087_ M5 tapered (41.796, 19.060) 0.024 / 0.072 side _06141_

.. list-table:: Metal that is not judged
   :header-rows: 1

   * - Level
     - Tapered shapes in a pin's region
     - Tapered shapes outside it (judged)
     - Rule metal closer than the rule to power or ground (pairs)
   * - tile
     - 31,550
     - 1,051
     - 121
   * - top
     - 67,534
     - 4,682
     - 253

The selftest moved an M3 wire of ``_02383_`` (``xtalk_clock``) one pitch
(36 nm) on a copy of the tile's DEF. The check failed the ``xtalk_clock``
spacing item with two new violations against ``_06835_`` (0.018 um against
0.054 um), and every other item stayed as the good DEF has it. A DEF with a
section that the check cannot read and a missing DEF both failed on inputs.

Open points
-----------

The violations are left open. They are few against the wire under the rules,
but the judged class at the top holds most of them. Before a fix is chosen
we would like to know why the router tapers metal that far from a pin. Cut
layers, the LEF's end-of-line and corner rules, and the spacing that the
tile's own nets keep to the top's wires over the tile are not checked here.
