Enable and table broadcast
==========================

Two kinds of signal in Olivine-TTR fan out from the spine to all eight tiles
in every cycle. The registered ``link_enable`` opens every clock gate of
stages 2 to 12, and the table fields read at stage 2 go to each tile's input
registers. Both are timed as plain one-cycle paths at 0.891 ns. No multicycle
path, false path or path delay touches them, and the only case analysis in
the constraints holds ``scan_en``. The flat run over the top and all eight
tile netlists shows how much room they have.

The enable
----------

``link_enable`` is registered once, in ``u_enable_reset``, into five copies
that sample the port on the same edge. ``row_enable[k]`` drives
``pipe_enable`` of tiles k and k+4 and the three clock gates of the row
copies ``u_table_store.g_row[k]``. ``spine_enable`` drives ``ce_in`` of all
four SRAMs, the shared pipe gates ``u_table_store.u_gate_walk`` and
``u_gate_drawer``, the two gates of the output merge, the packet decoder
and the valid pipe.
The link register's eight gates in the feeder take ``link_enable`` straight
from its port and are not part of this.

Each group of registers hangs off an ``ICGx1`` gate with the enable on
``ENA`` and ``scan_en`` on ``SE``, so few registers need an enable
multiplexer. In the
tile, ``pipe_enable`` enters on M4 at mid-height of the east edge next to
``clk`` and reaches its 29 gates (seven for the input groups in ``ttr_tile``
and 22 in the datapath modules) through an input buffer and two more
buffers. In the flat run of release 1.0 (below) the worst enable path into
a tile, ``row_enable[1]`` to ``u_tile5/u_gate_tower_s3``, has three repeaters
at the top and two in the tile, and takes 318 ps from the clone's clock pin
to ``ENA`` at SS, where the plan expected about 450 ps. Its margin is smaller
than that suggests. The gate sits near the root of the tile's clock tree,
which the top drives early by about the tile's own insertion delay, so it
sees the clock 176 ps before the clone register does, and this gate needs
81 ps of setup at SS.

The tightest enable end is not in a tile. The placer put ``spine_enable`` at
the south end of the spine, at (54.8, 62.0) um beside ``row_enable[0]``, and
its net runs 414 um through 24 repeaters (enable-cost-2, below). Its path to
``u_output_merge.g_half[1].u_gate`` at the north end passes 16 buffers and
inverters and one NAND2, which is the OR of the enable with the merge reset
(gates in front of reset registers open on either), 637 ps in all at SS.
The clock also reaches ``spine_enable`` late, through a chain of five small
buffers that the tree's balancing added, 154 ps after it reaches the merge's
gate, and that end is left with +48.7 ps. ``row_enable[3]`` stands
90 um south of its tiles' pins, next to ``row_enable[2]``.

The table broadcast
-------------------

Every table field reaches the tile one stage before the stage that uses it,
from a register copy for each tile row at the top. The registers of row k are
placed in the spine, and each bit drives the pins of both tiles k and k+4.
Gains and offsets are per tower, so the row holds a west and an east half of
them, one tile each.

=============== ====================================== ======================= ==== ====== =============
Tile port       Row register in ``g_row[k]``           Shared register ahead   Bits Tiles  Tile register
=============== ====================================== ======================= ==== ====== =============
``walk_break``  ``break_s3``                           ``break_bank0``, ``1``  180  2      ``break_s4``
``walk_data``   ``walk_s4``                            ``walk_s3``             256  2      ``walk_s5``
``drawer_data`` ``drawer_s7``                          ``drawer_s3`` to ``s6`` 40   2      ``drawer_s8``
``gain_data``   ``gain_west_s3``, ``gain_east_s3``     \-                      60   1 each ``gain_s4``
``offset_data`` ``offset_west_s3``, ``offset_east_s3`` \-                      24   1 each ``offset_s4``
=============== ====================================== ======================= ==== ====== =============

The pipeline leaves nothing but wire and repeaters on these paths. Because
each field is registered at the top one stage before use, the tiles do not
carry table fields through their stages (about 890 flops a tile, case R11
of the design review). The walk row is registered once beside ``u_walk`` and
copied per row at stage 4, which crosses the stack as often as four stage-3
copies would and saves 768 flops. The drawer word runs down a shared pipe to
stage 6 and is copied at stage 7.

The floorplan does the rest. All tile pins are on the east edge, grouped by
interface, and the east tiles are mirrored, so the two tiles of a row show
the same pins at the same height on either side of the spine. Over the SRAM
stack only M5 and M7 run north. Each bit crosses the stack once on its way to
each row copy, and from there it fans out to the two tiles west and east of
the spine.

Timing in the flat run
----------------------

The ``make signoff`` run of release 1.0 (release-1, commit 80de4a8) timed the
routed top with the routed tile that its own sign-off passed in every
instance, each on its own extracted wires. The SRAM arcs are derated 10%.
Setup is at SS, hold at FF, both in ``func``. Register names are those of the
RTL, and the netlist adds ``$_DFF_P_`` to each.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 30 8 32

   * - Group
     - Ends
     - Setup (ps)
     - Worst setup path
     - Hold (ps)
     - Worst hold path
   * - enable to SRAM ``ce_in``
     - 4
     - +213.6
     - ``spine_enable`` to ``u_walk.u_macro/ce_in``
     - +31.5
     - ``spine_enable`` to ``u_gain_a.u_macro/ce_in``
   * - enable to tile clock gates
     - 232
     - +306.7
     - ``row_enable[1]`` to ``u_tile5/u_gate_tower_s3``
     - +99.6
     - ``row_enable[2]`` to ``u_tile2/u_gate_break_s5``
   * - enable to top clock gates
     - 19
     - +48.7
     - ``spine_enable`` to ``u_output_merge.g_half[1].u_gate``
     - +88.6
     - ``row_enable[2]`` to ``u_table_store.g_row[2].u_gate_break``
   * - enable to every end
     - 373
     - +48.7
     - as the top clock gates
     - +10.4
     - ``row_enable[1]`` to ``u_table_store.g_row[1].break_s3[75]/SI``
   * - ``walk_data``
     - 2048
     - +351.3
     - ``g_row[0].walk_s4[181]`` to ``u_tile0/walk_s5[181]``
     - +61.1
     - ``g_row[1].walk_s4[213]`` to ``u_tile5/walk_s5[213]``
   * - ``walk_break``
     - 1440
     - +424.5
     - ``g_row[2].break_s3[9]`` to ``u_tile6/break_s4[9]``
     - +48.4
     - ``g_row[2].break_s3[96]`` to ``u_tile2/break_s4[96]``
   * - ``drawer_data``
     - 320
     - +301.6
     - ``g_row[0].drawer_s7[25]`` to ``u_tile4/drawer_s8[25]``
     - +57.8
     - ``g_row[2].drawer_s7[37]`` to ``u_tile2/drawer_s8[37]``
   * - ``gain_data``
     - 480
     - +358.7
     - ``g_row[3].gain_east_s3[3]`` to ``u_tile7/gain_s4[3]``
     - +52.5
     - ``g_row[1].gain_east_s3[22]`` to ``u_tile5/gain_s4[22]``
   * - ``offset_data``
     - 192
     - +382.9
     - ``g_row[0].offset_west_s3[18]`` to ``u_tile0/offset_s4[18]``
     - +43.9
     - ``g_row[2].offset_west_s3[3]`` to ``u_tile2/offset_s4[3]``

The broadcast registers are in ``u_table_store``. "Every end" includes the
clones' scan hops, and its worst hold is the hop from ``row_enable[1]`` to
the next cell of its chain. Of the enable's functional ends, the SRAMs have
the least hold margin, +31.5 ps, which rests on the SRAM's typical-only
view. In ``shift`` every group has more than 9.1 ns of setup, and hold is
the same as in ``func``. The worst broadcast path (``drawer_data``,
+301.6 ps) has six repeaters at the top and two in the tile, the tile's
input buffer and one hold buffer.

What it costs
-------------

Run enable-cost-2 counted the cells on the routed databases of release 1.0
(``make hier-cost`` in the checkout of release-1,
``scripts/enable_broadcast_cost.tcl``). A repeater is a buffer or inverter
between a register and the first pin of anything else, counted only where it
leads to a functional end and not to a scan input alone. Wire is that of
every net in the count.

========================================= ===== ========== ========= =================== =========
Item                                      Cells Area (um2) Repeaters Repeater area (um2) Wire (um)
========================================= ===== ========== ========= =================== =========
enable clones                             5     1.82       36        3.76                1,090
row copies of ``walk_break``              720   262.44     1,771     141.02              58,674
row copies of ``walk_data``               1,024 373.25     2,516     209.92              87,174
row copies of ``drawer_data``             160   58.32      511       47.38               16,684
row registers of ``gain_data``            480   174.96     989       69.03               24,619
row registers of ``offset_data``          192   69.98      384       27.55               11,000
one tile, ``pipe_enable`` to its 29 gates 29    7.61       3         0.26                245
one tile, five table inputs to registers  \-    \-         1,630     146.88              9,527
========================================= ===== ========== ========= =================== =========

At the top the copies, the clones, their 12 row gates and the repeaters that
serve them are 9,173 of the 31,634 cells, 34.0% of the top's cell area, and
their nets hold 28.3% of its signal wire. None of those repeaters is a hold
buffer.

In the tile the enable costs little. Its tree and gates take 7.9 um2, 0.25%
of the 3,150.4 um2 core that was sized for 62%. The table inputs cost more.
Every table input bit that has a register gets an input buffer, and because
the tile's own constraints let a table input change at the mean clock
arrival (minimum input delay 0), hold repair added one or two hold buffers
behind it (two on every ``walk_data`` and ``walk_break`` bit). That makes
560 input and 1,070 hold buffers in each tile. They take 4.7% of the core,
about half of the rise from 61.8% after scan replacement (tile-placed-1) to
70.9% routed (tile-signoff-2). In the flat run they give the broadcast most
of its hold margin at FF. On the worst ``walk_break`` path the two hold
buffers account for 35 ps of its 48.4 ps.

Release 1.1
-----------

Release 1.1 keeps the enable and the broadcast as they are, with two
changes around them. The breakpoint row copies (``break_s3``) now load only
when the read bank moves, a bank is written or reset ends, so the gates
``g_row[k].u_gate_break`` take ``row_enable[k]`` together with that reload
term, and ``walk_break`` holds through the data words. Each table input of
the tile now starts at a delay cell on its pin, which gives the hold that two
hold buffers gave before.

In flat timing of release 1.1's layout (release-1.1, ``make hier-checks``)
every group passes with no exception. The enable reaches every end with at
least +177.5 ps of setup at SS and +13.8 ps of hold at FF (the SRAMs'
``ce_in`` is the thinnest for hold), and the broadcast groups keep between
+285.1 and +347.7 ps of setup at SS and between +48.6 and +64.8 ps of hold
at FF.

``make hier-cost`` on that layout counts 8,968 of the top's 30,203 cells for
the copies, clones, row gates and their repeaters, 34.0% of its cell area
and 28.3% of its signal wire, much as in release 1.0. In the tile the five
table inputs other than ``tower_data`` now take 622 cells, 560 delay cells
at the pins, 41 hold buffers and 21 repeaters, against 1,630 before.
