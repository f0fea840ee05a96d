Integration notes
=================

``ttr_top`` is a hard block of 153.36 by 359.37 um in ASAP7 with one clock,
``clk``, timed at 0.891 ns (1.122 GHz) in the ``func`` mode and at 10 ns in
the ``shift`` mode. It routes its signals on M2 to M7 and is supplied through
bump pads on M9, with M8 and M9 carrying power only. Inside are eight
instances of the hardened tile ``ttr_tile`` and four ``fakeram7_64x256``
SRAMs. Both levels and their views are built with 16 walk segments, the
count that the interface page's first section says how to set. These notes are for the chip team that places the block and for the
teams that drive its link and read its trigger output.

Pins and budgets
----------------

The pins are those of the routed layout of release 1.0 (commit 80de4a8),
and releases 1.1 to 1.3 keep them. A budget is the maximum input or output delay in
the SDC, the share of the period that lies outside the block, and every
minimum is 0. The delays count from the clock as it reaches the block's
registers (the register nearest the mean arrival, 371.7 ps after the
``clk`` pin at SS in release 1.3), not from the pin. Sign-off drove every input, ``clk``
included, from a ``BUFx2_ASAP7_75t_R`` and loaded every output with 10 fF.

================ ==== ===== ===== ================= =======================
Port             Bits Edge  Layer Position (um)     Budget in ``func`` (ps)
================ ==== ===== ===== ================= =======================
``link_data``    960  south M5    x 1.74 to 151.74  input, 400
``link_enable``  1    west  M4    y 6.11            input, 450
``link_gap``     1    west  M4    y 8.12            input, 450
``rst_n``        1    west  M4    y 10.09           input, 450
``clk``          1    west  M4    y 185.24          clock
``scan_en``      1    west  M4    y 96.49           input, 267.3
``scan_in``      40   west  M4    y 96.59 to 273.90 input, 267.3
``scan_out``     40   west  M4    y 96.73 to 274.04 output, 267.3
``trig_data``    160  north M5    x 42.59 to 110.75 output, 360
``VDD``, ``VSS`` \-   top   M9    bump pads         \-
================ ==== ===== ===== ================= =======================

``link_data`` spreads over the whole width of the south edge, beside the
link register in the feeder strip.
``link_enable``, ``link_gap`` and ``rst_n`` enter at the west end of the
feeder strip, next to the link register's clock gates. Each ``scan_in[n]``
stands beside its ``scan_out[n]``. ``trig_data`` leaves over the spine at
the north edge. In ``shift`` every port has 30% of the 10 ns period,
3,000 ps.

The tile has budgets of its own, which its timing models carry. The top
drives every tile port, so they concern only whoever times or checks the
tile alone. All tile pins are on its east edge, which faces the spine (the
east column is mirrored). The table is for an unmirrored tile of 40.5 by
81.0 um, from the routed tile that tile-signoff-2 signed off. Its budgets
are the top's share of the period, counted the same way from the tile's own
mean clock arrival. ``drawer_data[63:40]`` carries no field and is not read.

================ ==== ====== ====================== =======================
Tile port        Bits Layers y (um)                 Budget in ``func`` (ps)
================ ==== ====== ====================== =======================
``tower_data``   120  M4, M6 1.02 to 12.06          input, 534.6 (60%)
``gain_data``    60   M4, M6 12.64 to 18.13         input, 534.6
``offset_data``  24   M4, M6 18.73 to 20.88         input, 534.6
``walk_break``   180  M4, M6 21.47 to 38.08         input, 534.6
``scan_in``      4    M4, M6 38.60 to 39.76         input, 267.3 (30%)
``scan_en``      1    M4     40.14                  input, 267.3
``clk``          1    M6     40.53                  clock
``pipe_enable``  1    M4     40.91                  input, 356.4 (40%)
``scan_out``     4    M4, M6 41.30 to 42.44         output, 267.3
``walk_data``    256  M4, M6 42.92 to 70.03         input, 534.6
``drawer_data``  64   M4, M6 70.67 to 77.39         input, 534.6
``result_data``  20   M4, M6 77.96 to 80.02         output, 623.7 (70%)
``VDD``, ``VSS`` \-   M6     straps across the tile \-
================ ==== ====== ====================== =======================

Clock
-----

``clk`` enters on M4 at the west edge, in the channel between tile rows 1
and 2, which leads straight to the spine's centre where the clock trunk
starts. There is no other clock and no clock-domain crossing. The SDC allows
27 ps of setup and 8 ps of hold uncertainty and derates cells and wires by
5% early and late. It sets no slew limit on the clock path. Figures are in
ps.

============================================= ===== ===== ===== ==============
Figure                                        SS    TT    FF    Run
============================================= ===== ===== ===== ==============
insertion delay, ``clk`` pin to mean register 371.7 272.4 216.0 release-1.3
port skew (limit 44.6)                        15.2  12.3  12.4  release-1.3
clock pin slew (sign-off limit 60)            \-    51.2  \-    release-1.3
insertion delay into tile registers, lowest   354.6 \-    206.1 release-1.3
insertion delay into tile registers, highest  397.7 \-    235.0 release-1.3
skew through the hierarchy (limit 100)        55.4  \-    41.9  release-1.3
tile alone, ``clk`` pin to mean register      168.7 123.5 98.0  release-1.3
============================================= ===== ===== ===== ==============

The clock arrivals at SS that sign-off gives spread over 33.6 ps at the
top's 4,896 registers and over 13.2 ps at the tile's 2,382 (release-1.3,
42.9 and 13.3 ps in release 1.2). Skew through the hierarchy takes every
register of the top and of all eight tiles and the SRAM clock pins
together. Tile 2 is the latest, 23.5 ps after the top's mean, and tile 4
the earliest, 19.6 ps before it (release-1.3). The free spare flops have
their clock pins on a tie and are not counted.

Power
-----

The block is fed from bump pads on M9, 16 um wide on a 50 um grid for each
rail. The VDD and VSS pads are offset by 25 um in both directions, and their
rows start at the south edge over the feeder strip. Each pad lies over a
group of four M9 straps, 1.6 um wide on a 4 um pitch, which run the full
height of the block. Below them, M8 straps of 0.288 um run east to west
every 2.7 um for each rail, twice as dense as the tiles' straps, and M7
straps of 0.544 um every 5.4 um join M8 to the M6 straps of the top's logic
and of the tiles.
A tile's supply pins are its own M6 straps, 0.288 um wide, one VDD and one
VSS strap every 5.4 um, 15 of each. The pads below are those of the routed
layout of release 1.0, which releases 1.1 to 1.3 keep.

======= ==================== ======================== ====
Rail    Pad centres, x (um)  Pad centres, y (um)      Pads
======= ==================== ======================== ====
``VDD`` 14.18, 64.18, 114.18 9.08 + 50 n, n = 0 to 6  21
``VSS`` 39.18, 89.18, 139.18 34.08 + 50 n, n = 0 to 6 21
======= ==================== ======================== ====

Each rail may drop 3% in all, 2.5% in the top and 0.5% in a tile. The drop
analysis took each pad as an ideal source at 12 points, three along each of
its straps, 252 points for each rail (``signoff/ttr_top.common.toml``). The figures
are from release-1.3.

=================================== =============== ================ ===================
Figure                              Top             Tile             Limit
=================================== =============== ================ ===================
power at TT, ``workload`` bench run 114.0 mW        8.43 mW          \-
the top's own cells                 16.94 mW        \-               \-
leakage at TT                       0.54 mW         0.015 mW         \-
static drop on VDD                  1.18% (8.3 mV)  0.137% (0.96 mV) 2.5% top, 0.5% tile
static drop on VSS                  1.49% (10.4 mV) 0.136% (0.96 mV) 2.5% top, 0.5% tile
=================================== =============== ================ ===================

The top's power takes each tile from its own run. The SRAMs' power is only
what their typical Liberty view gives and the 4 mW that the sign-off
configuration sets for each, so their share is an estimate (see
`Table SRAM`_). Both
rails drop most at the north side of the feeder strip, about 14.5 um from
the south edge.

Crosstalk
---------

Sign-off times every net with its coupling capacitance as if its neighbours
were quiet. The block's own crosstalk check (``make xtalk``, the plan's
"Crosstalk" section) takes the coupling of sign-off's extraction twice for
late arrivals and not at all for early ones where a neighbour's switching
window overlaps the net's own, and once elsewhere, and screens every held
net for glitches against a bar of 25% of VDD. The window-less bound, every
neighbour at its worst time, is reported beside it. In release 1.5 the top
meets setup and hold under windows; the tile and the whole design miss setup
by 0.6 and 2.4 ps on one tile path, skew under windows is 106.8 ps, and 14
of the top's judged nets are over the glitch bar. These items stand open in
``signoff/pending`` with their figures (release-1.5, ``runs/xtalk_3.rst``):

=============================================== ============ ============ ============
Figure (release 1.5)                            Tile         Top          Flat
=============================================== ============ ============ ============
setup under windows, SS (bound)                 -0.6 (-5.3)  +6.3 (-1.3)  -2.4 (-7.8)
hold under windows, FF (bound)                  +7.2 (+1.8)  +4.8 (+2.1)  +4.7 (+1.0)
skew through the hierarchy under windows        \-           \-           106.8 (SS)
judged nets over the glitch bar under windows   0            14           \-
=============================================== ============ ============ ============

The windows come from the bound's own arrivals and are wider than real ones;
a chip team with a timing-window analysis of its own will read the same or
less. The coupling that the hierarchical extraction leaves out is the top's
M7 over the tiles against the tiles' M6. Wires of the chip over the block
are not counted either; the block uses M8 and M9 for its supply grid alone.
The tile's clock nets and the judged nets of both levels keep three times
the layer's spacing and the top's clock nets five times, but the router
tapers some of that wire beyond the pins' reach (``make rule-spacing``).

Link sender and reset
---------------------

The sender drives ``link_data``, ``link_gap`` and ``link_enable`` from the
crossing sequencer, at most 450 ps after the clock edge for the controls and
400 ps for the data. The rules that the block relies on are in the
interface page (Olivine-TTR interface, Configuration). These are the ones
most easily missed:

- Every gap must end with at least one idle (all-zero) word, or the update
  in that gap is lost.
- After a commit, the rest of the gap must be idle, and the next update
  starts in the next gap.
- After reset, all 97 table rows must be written and committed before the
  block returns results.

``rst_n`` is synchronous and active low, and it is sampled on every edge
whatever ``link_enable`` does. One cycle low is enough. Two cycles after
``rst_n`` first goes low, ``trig_data`` shows the empty result for every
tower (Olivine-TTR interface, Reset and ready).

Scan
----

The block has 40 scan chains, and every flip-flop but the free spares is on
one. Chains 4k to
4k+3 run through tile k on its own ports, and chains 32 to 39 hold the top's
own registers. Each scan cell inverts, so a chain of odd length inverts its
data. ``scan_en`` must be 0 in functional operation, which also makes every
``scan_out`` read 0. In ``shift`` the chains shift at up to 100 MHz.

================== ====== ============ =================
Chains             Length Parity       Registers
================== ====== ============ =================
4k, k = 0 to 7     595    odd, inverts chain 0 of tile k
4k+1               596    even, true   chain 1 of tile k
4k+2               595    odd, inverts chain 2 of tile k
4k+3               596    even, true   chain 3 of tile k
32 to 39           612    even, true   the top
================== ====== ============ =================

The lengths are those of the scan reports of release 1.3, the same as in
releases 1.1 and 1.2. The tile has 2,382 scan cells and the top 4,896 of its own
(release 1.0 had 4,606, before the packet copy), 23,952 in all. The spare
flops, 16 in each tile and 52 at the top, are on no chain. The own checks of
release-1.3 shifted every chain on the routed netlists, each with the parity
that its length gives.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later fix can
be made in metal alone. They are placed after placement repair, in clusters
on a regular grid over each core: the core is cut into a grid, and every grid
cell that holds registers of the level gets one cluster at its centre, or
beside the macro that covers the centre. Each cluster has a ``TIEHIx1`` and a
``TIELOx1`` of its own, and every spare input is tied by one of them. No
spare output is connected, the spare flops have their clock input on the low
tie, so they stand off the clock tree and out of the scan chains, and every
spare is locked and kept from repair and the tree builder. The tile is
hardened once, so all eight instances carry its clusters.

===================== ================ ================
Figure                Tile             Top
===================== ================ ================
grid                  2 x 4, 19.7 x    4 x 12, 37.8 x
                      20.0 um          29.8 um
clusters              8                26
spares                128              338
tie cells             16               52
farthest register     13.7 um          22.2 um
share of the core     0.55%            0.09%
leakage at TT         0.16 uW          0.43 uW
===================== ================ ================

A cluster holds these cells. The top's cluster has one buffer, one NAND and
one NOR fewer than the tile's. The mix lets a fix build a register with its
next-state logic, a gate of either polarity, a parity bit or a hold delay.

================ ======================= ==== === ====
Kind             Cell                    Tile Top Tie
================ ======================= ==== === ====
``flop``         ``SDFHx1_ASAP7_75t_L``  2    2   low
``inv``          ``INVx2_ASAP7_75t_L``   2    2   low
``buf``          ``BUFx2_ASAP7_75t_L``   2    1   low
``delay``        ``HB4xp67_ASAP7_75t_R`` 2    2   low
``nand2``        ``NAND2x1_ASAP7_75t_L`` 2    1   high
``nor2``         ``NOR2x1_ASAP7_75t_L``  2    1   low
``ao21``         ``AO21x1_ASAP7_75t_L``  1    1   high
``oa21``         ``OA21x2_ASAP7_75t_L``  1    1   low
``xor2``         ``XOR2x1_ASAP7_75t_L``  1    1   low
``xnor2``        ``XNOR2x1_ASAP7_75t_L`` 1    1   high
================ ======================= ==== === ====

Cluster N is ``spare_cNN``. Its cells are ``spare_cNN_KIND_I``, its ties
``spare_cNN_tiehi`` and ``spare_cNN_tielo`` on the nets ``spare_cNN_hi`` and
``spare_cNN_lo``. The hand-off views list every spare with its cluster,
place and state (``ttr_tile_spares.csv``, ``ttr_top_spares.csv``), and so do
the committed copies in ``doc/spares/``, which sign-off holds equal to the
views it builds. The cluster centres are, in um:

======= =====================================================================
Level   Cluster centres (x, y)
======= =====================================================================
tile    (10.6, 10.7), (30.3, 10.4), (10.5, 30.5), (30.4, 30.4), (10.7, 50.4),
        (30.5, 50.5), (10.5, 70.1), (30.2, 70.5)
top     feeder strip: (20.3, 9.9), (58.0, 15.8), (95.9, 15.8), (133.7, 10.1);
        spine: (58.0, 45.7), (95.9, 45.5), (58.1, 75.4), (95.9, 75.4), (58.1,
        105.0), (108.5, 105.2), (58.2, 127.1), (95.9, 134.7), (45.5, 164.6),
        (95.9, 164.6), (58.1, 194.5), (108.5, 194.5), (58.0, 224.3), (95.8,
        231.9), (45.5, 254.0), (95.9, 254.0), (58.1, 283.7), (95.9, 283.7),
        (58.1, 313.6), (95.9, 313.6); merge strip: (58.1, 343.3), (95.9,
        343.3)
======= =====================================================================

The figures are from release-1.3. The floorplan checks of both levels count
the spares by kind and cluster, and fail on a missing cluster, a spare input
off its cluster's tie, a connected spare output, a spare that is not locked,
or a register farther from every cluster than 20 um (tile) or 25 um (top).

Metal-only ECOs
~~~~~~~~~~~~~~~

``make tile-eco ECO=NAME`` and ``make top-eco ECO=NAME`` apply a patch from
``eco/NAME/patch.tcl`` to the level's routed database as the flow rebuilds it,
route the touched nets again, and write the new layout and its views to
``build/eco/NAME``. A patch names the spares it uses, or asks for the free
spare of a kind nearest to a cell within the cluster reach, and moves pins
between nets. It never adds, removes, moves or resizes a cell. Each ECO signs
off with its own configuration in ``eco/NAME``, whose ``[frozen]`` table holds
the base layers, the pins and the outline of the base layout. A tile ECO
reaches all eight instances through the tile's views, so the top signs off on
the new views with its own layout unchanged, and the flat timing and the
chip netlist run are repeated (``make tile-eco-checks ECO=NAME``).
``eco/README.rst`` describes the procedures, and the two worked examples
there raise the worst hold end of each level with one spare delay cell.

Hand-off views
--------------

``make views`` collects the views of both levels in ``build/views``, taken
from the signed-off databases ``build/ttr_tile/10_final.odb`` and
``build/ttr_top/10_final.odb``. ``manifest.txt`` lists every file with its
size, SHA-256 hash and a short description. Make rebuilds the folder, so it is
never committed.

=============== ============================== ==============================
View            Tile                           Top
=============== ============================== ==============================
GDS             ``ttr_tile.gds``               ``ttr_top.gds``, with the
                                               tile's GDS merged
Abstract        ``ttr_tile.lef``               ``ttr_top.lef``
Timing models   ``ttr_tile_{ss,tt,ff}.lib``    ``ttr_top_{ss,tt,ff}.lib``
Parasitics      ``ttr_tile_{ss,tt,ff}.spef``   ``ttr_top_{ss,tt,ff}.spef``
Netlists        ``ttr_tile.v``,                ``ttr_top.v``,
                ``ttr_tile_physical.v``        ``ttr_top_physical.v``
Constraints     ``ttr_tile_{func,shift}.sdc``  ``ttr_top_{func,shift}.sdc``
Spare cells     ``ttr_tile_spares.csv``        ``ttr_top_spares.csv``
=============== ============================== ==============================

The top's GDS is the one that sign-off reads, and the SRAM stays an empty
cell in it because the kit ships no layout for the macro. Each abstract
blocks every layer that its level uses over the whole outline (M1 to M6 for
the tile, M1 to M9 for the top), and its signal pins lie on the die edge. The
supply pins are the tile's M6 straps and the top's M9 straps.

The top's models are written like the tile's, each in a session of its own
with one corner loaded. The top links the tile by the tile's model of the
same corner and the SRAM by its typical view, derated by 10%. The
constraints for the models are in ``constraints/ttr_top_model.sdc``, which is
the functional SDC without the clock's outside driver and the clock
uncertainty, and with ``scan_en`` left free so that the models keep the scan
paths. The plain netlists leave out fill and tap cells, and the physical ones
hold them with their supply connections. The platform has one set of
extraction rules, so the three SPEF files of a level carry the same
parasitics, apart from the last digits, which differ between extraction runs.
The SDC views are the files of ``constraints/`` as the timer holds
them on the routed layout. Their port budgets name the register nearest to
the mean clock arrival, so they read only with the routed netlist.

Read-back check
~~~~~~~~~~~~~~~

``make views-check`` reads the views back and writes one PASS or FAIL line
for each item into ``build/views/check.txt``, with a verdict at the end.
``make views`` runs it last. The check never starts the flow. It covers:

- every file of the manifest, present, not empty, and with its size and hash;
- each GDS read by KLayout, its top cell within the abstract's outline, and
  the top holding 8 tiles and 4 SRAMs;
- each LEF and Liberty file read by the layout tool, the pins of every model
  equal to those of its abstract, the signal pins on the edge and an
  obstruction on every used layer;
- each netlist linked against the kit's cells, the SRAM and, for the top, the
  tile's views, with a Liberty cell for every instance but the physical ones;
- each SPEF read onto its netlist, with every driver that has a load
  annotated, and each SDC view read onto its netlist;
- each level's SS and FF models timed in place of its netlist under the
  level's functional SDC, port by port.

For the last item the model sits in a wrapper with the level's ports, and the
netlist is timed with its parasitics of the same corner. Both sides count the
port budgets from the clock edge at the ``clk`` port, because the wrapper has
no registers to take a mean arrival from. A port fails where the model's
setup or hold slack is better than the netlist's by more than 2 ps. At ports
whose net inside the level is below 5 fF, the difference stayed within 0.9 ps,
which we take to be the interpolation error of the models' tables.

============ ====== ======= ============================ ============================
Level        Corner Ends    Worst setup optimism (ps)    Worst hold optimism (ps)
============ ====== ======= ============================ ============================
``ttr_tile`` SS     1410    0.0                          0.1 (``result_data[18]``)
``ttr_tile`` FF     1410    0.0                          0.1 (``result_data[12]``)
``ttr_top``  SS     2390    0.2 (``link_data[318]``)     0.1 (``trig_data[70]``)
``ttr_top``  FF     2390    0.2 (``link_data[914]``)     0.2 (``trig_data[80]``)
============ ====== ======= ============================ ============================

The figures are those of release-1.3, where every item of the check passed
(71 items, with the spare tables held against the physical netlists).
The top's inputs need a buffer on their pins for the model to hold. A model
gives each input its net inside the block as one lumped capacitance, so the
outside driver is timed against the whole load, slower than against the
routed net, whose resistance hides part of it. On the layout that
top-signoff-5 signed off, whose input buffers stood some 26 um inside the
top, the SS model was up to 15.3 ps optimistic for hold at ``link_data``,
and on the first layout of release 1.1, where 76 inputs had their first
buffer up to 84 um from the pin, 6.4 ps. The flow now places and locks the
first buffer of every input but ``clk`` on its pin (run records
"top-margins" and "Power recovery for release 1.1").

The tile's table inputs each start at a delay cell (HB4xp67) locked on the
pin, and the top's link inputs at a delay cell or, for the 76 inputs that
the placer had buffered, at that buffer. A tile table pin shows about
0.95 fF in the tile's models.

Table SRAM
----------

The table store is built for ``fakeram7_64x256``. A drawer's row is read
once and can wait several disabled cycles before it is registered, so the
macro must hold ``rd_out`` while ``ce_in`` is low and during a write, as
compiled SRAMs do. A memory that lets its output drift in that time corrupts
the eight towers of the last drawer of every crossing. The simulation model
in ``rtl/models`` behaves this way, and every gate-level run uses it.

The kit ships one Liberty view of the macro, at 0.7 V and 25 C, with no slow
or fast corner and no layout. Sign-off and our flat runs derate its arcs by
10% early and late, where every other cell takes 5%. Every figure that
involves an SRAM pin rests on this view and is an estimate. These are the
ones that matter most:

- The SRAM write data and write enables leave the packet copy in the
  feeder strip. In release 1.1 the top's worst setup path (+59.4 ps at SS)
  ran from it through the packet's CRC check to a breakpoint bank's clock
  gate. In release 1.2 the worst one (+23.5 ps) ran from the tower data of
  the feeder strip into tile 7. In release 1.3 the worst one (+92.5 ps)
  runs from the link input ``link_data[259]`` to the table store's
  ``table_address[3]``, and the SRAM write pins have more.
- The enable reaches ``ce_in`` with +430.9 ps of setup at SS and +29.4 ps
  of hold at FF (release-1.3, flat).
- The read data is registered at stage 3 on the SRAM's clock-to-output
  time.
- Power and drop count 4 mW for each SRAM.

A compiled memory in its place needs its own slow and fast views, and the
top must be timed again on them.

What sign-off did not cover
---------------------------

Both levels pass sign-off at the release bars (release-1.3). These parts
of the hand-off were not checked there, or only in part.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - What was checked, and what was not
   * - DRC
     - The deck ran 258 rules on 116 of the top's 576 windows and on 36 of
       the tile's 45 (release-1.3). Markers in rules that the kit's stock
       blocks also break were not judged: 69,109 in 16 rules at the top and
       22,727 in 11 rules in the tile.
   * - SRAM layout
     - The kit has none. The GDS holds an empty cell, and DRC and LVS took
       the macro as its LEF pins.
   * - LVS
     - ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
       cells' pins, and no device was extracted. Inside the top the tile was
       traced to its pins only.
   * - equivalence
     - Proved with ``scan_en`` = 0 only, and without ``scan_out``. Against
       the RTL, 463 of the top's 21,596 compare points and 296 of the tile's
       7,166 rest on 20,000 random cycles (release-1.3).
   * - gate-level simulation
     - Sign-off ran the bench on the synthesized and routed netlists of
       each level. Our own run (``make chip-gatesim``, release-1.3) ran
       every bench run on the routed top with the routed tile in all eight
       instances, without cell or wire delays.
   * - top timing
     - Sign-off timed the top by the tile's timing models. Flat timing
       across the tiles was run by our own checks (release-1.3, ``make
       hier-checks``).
   * - power and drop
     - Activity comes from a run without cell delays, so glitch power is
       left out. The drop is static, from ideal sources at the pads.
   * - antenna
     - The kit has no antenna rules.
