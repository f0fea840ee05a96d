The top's thin margins: write data, table store hold and the link inputs
=========================================================================

top-signoff-5 signed the top off with +8.8 ps of setup at SS and +2.1 ps of
hold at FF. We read both paths, and a third cause turned up on the way, in
the read-back check of the top's timing model.

The paths
---------

The worst setup path ran from the feeder's link register
``u_feeder.g_tower[1].tower_s1[63]`` to ``u_walk.u_macro/wd_in[183]``, the
table write data, which comes straight from the link register. The bit also
drives tower 1's ``tower_data``, so its net runs from the south strip past
tile 1 and up the spine to the walk SRAM at y = 228 um. The data path held
15 cells (716 ps from ``QN`` to the pin), most of them slew buffers from the
last repair, and the SRAM's clock arrived 35 ps before the register's.

The worst hold path ran from ``u_table_store.drawer_s6[7]`` to
``u_table_store.g_row[0].drawer_s7[7]`` through one inverter (42 ps). The
two registers hang off different clock gates (``u_gate_drawer`` and
``g_row[0].u_gate_table``), and the capture clock came 31 ps later. It is a
skew path that hold repair left at its margin.

The log of the routed repair showed where the setup went. After the
detailed route the top had +57.8 ps of setup and 2,904 pins at or over a
slew or load limit. The repair's rounds mended those pins in turns and took
setup down to +6.7 ps, its 5 ps margin, over 45 rounds. Most of the misses
lay on nets into or over the tiles and on the long nets from the link_data
pins.

The input nets
--------------

The read-back check of the views (``make views-check``) found the top's SS
model up to 15.3 ps optimistic for hold at ``link_data[10]``, and 308 link
inputs over its 2 ps tolerance. The input buffers that ``buffer_ports``
adds lay some 26 um inside the top (median over all inputs, 55 um at the
90th percentile). The feeder strip is a placement region of the link
registers, so the legalizer kept the buffers out of it, and the nets from
the pins to the buffers ran up to 22 fF. A model lumps that net into the
pin's capacitance, so the outside driver is timed slower there than on the
routed net.

What we changed
---------------

Three changes, each judged as follows:

- The routed repair now aims at 15 ps of setup and 10 ps of hold, in place of
  5 and 4 (``tools/top_routed_hooks.tcl``). It acts only after the detailed
  route, so it was judged on a full run from the clock tree (top-margins-a).
- Each input buffer is moved onto its pin, joins the region that it lies
  in, and is locked and kept from repair (``flow/top_detail_place.tcl``).
  This was judged first at placement, on a probe of the buffers' distance
  to their pins (median 25.7 um before joining the region, 1.4 um after),
  and then on a full run from detailed placement (top-margins-b). That run
  failed sign-off's drop check: 17.7 mV (2.53%) on VDD at the buffers in the
  south-east corner, where the two lowest rows, full of buffers, have 10.5 um
  of rail east of the last M5 strap.
- The south edge's buffers now go to its lowest eight rows in turn
  (top-margins-c, from detailed placement).

All three started from the same tile and the same top up to scan stitching,
at six threads. The sign-off figures of top-margins-c come from a whole
sign-off run with ``--record`` on that layout, which passed every item.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-5 (f088f39)
     - top-margins-a (margins)
     - top-margins-b (and pinned buffers)
     - top-margins-c (and eight rows)
   * - placement, setup SS / hold FF (ps)
     - +71.6 / +2.2
     - same
     - +99.8 / +1.5
     - +94.2 / +1.5
   * - clock tree, setup SS / hold FF (ps)
     - +66.6 / +8.1
     - same
     - +72.8 / +8.0
     - +66.4 / +8.0
   * - detailed route, setup (ps), limit misses
     - +57.8, 2,904
     - +57.8, 2,904
     - +84.9, 2,111
     - +84.7, 2,098
   * - rounds of routed repair
     - 45
     - 28
     - 3
     - 4
   * - flow's final report, setup SS / hold FF (ps)
     - +6.7 / +4.3
     - +15.7 / +8.8
     - +20.8 / +5.5
     - +15.8 / +10.1
   * - sign-off setup SS (ps)
     - +8.8
     - +19.8
     - +32.0
     - +26.5
   * - sign-off hold FF (ps)
     - +2.1
     - +5.7
     - +4.1
     - +8.3
   * - sign-off drop VDD / VSS
     - 1.64% / 2.05%
     - not judged
     - 2.53% (fail) / 1.65%
     - 1.29% / 1.85%
   * - routed cells, of which hold buffers
     - 31,243, 1,784
     - 31,403, 1,902
     - 31,939, 3,073
     - 31,634, 2,644
   * - worst model optimism, link_data hold (ps)
     - 15.3 (SS)
     - not run
     - 0.7 (FF)
     - 0.5 (FF)
   * - 7_placed or 9_route to GDS (minutes)
     - about 20 (9_route)
     - 18 (9_route)
     - 5 (7_placed)
     - 6 (7_placed)

Run a did not get a whole sign-off run with the tile's own report beside it,
so its drop and level checks were not judged. In top-margins-c the worst
setup path still runs from the feeder's link register into ``u_walk``, now
to its write enable through the packet's CRC check, a chain of XOR gates
that decides whether the write is accepted (``tower_s1[80]`` to ``we_in``,
+26.5 ps), and the worst hold at FF is a scan
hop between the drawer row copies, ``g_row[1].drawer_s7[33]`` to
``g_row[0].drawer_s7[33]`` (+8.3 ps). Flat timing of the same layout
(``make hier-checks``) reads +15.8 ps of setup at SS and +5.3 ps of hold at
FF over the whole design, the hold on ``link_data[198]`` into the feeder,
and 53.2 ps of skew at SS.

What was not improved
---------------------

Hold stays under 10 ps at FF. The routed repair reached +10.1 ps on its own
extraction, and sign-off read 1.8 ps less. 25 inputs, among them
``link_data[256]`` to ``[260]``, ``link_enable`` and ``link_gap``, got no
input buffer from ``buffer_ports`` and so have none on their pins. The worst
of them in the model check, ``link_gap``, reads 1.6 ps optimistic at FF,
inside the 2 ps tolerance. The write-data net to ``u_walk`` keeps its long
run from the south strip; a register nearer the spine would shorten it, but
the RTL is frozen and no report gives a reason to change it.
