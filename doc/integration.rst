Integration notes
=================

These notes are for the chip team that places Olivine-TTR and for the teams
that drive its link and read its trigger output.

Link sender
-----------

The sender drives ``link_data``, ``link_gap`` and ``link_enable`` from the
crossing sequencer, 450 ps after the clock edge at most for the controls and
400 ps for the data. The rules that the block relies on are in the interface
page. The ones most easily missed are these:

- every gap must end with at least one idle (all-zero) word, or the update in
  that gap is lost;
- after a commit, the rest of the gap must be idle, and the next update starts
  in the next gap;
- after reset, all 97 table rows must be written and committed before the
  block returns results.

Table SRAM
----------

The table store is built for ``fakeram7_64x256``. A drawer's row is read once
and can wait several disabled cycles before it is registered, so the macro
must hold ``rd_out`` while ``ce_in`` is low and during a write, as compiled
SRAMs do. A memory that lets its output drift in that time corrupts the eight
towers of the last drawer of every crossing. The simulation model in
``rtl/models`` behaves this way, and every gate-level run uses it.

The kit ships one Liberty view of the macro, with no slow or fast corner.
Timing figures that involve the SRAM pins therefore rest on a typical-only
model, which sign-off derates by 10%, and are estimates.

Tile views
----------

``make tile-views`` writes the tile's abstract and its timing models at the
SS, TT and FF corners into ``build/ttr_tile/views``. Each model is written in
a session of its own with only its corner loaded, and from constraints without
a driving cell on the clock, so that the fast model keeps the fast
clock-to-output delay. The top uses these views as written.

Power
-----

The tile's supply pins are its M6 straps. The top joins them from its M8
straps through via stacks and is fed from bump pads on M9. The top's share of
the static drop is 2.5% of the supply and the tile's 0.5%.

Scan
----

The chip has 40 scan chains. Chains 4k to 4k+3 run through tile k on its own
ports, and chains 32 to 39 hold the top's own registers. Each chain inverts
when its length is odd, and the scan report of each level lists the lengths.
``scan_en`` must be 0 in functional operation, which also makes every
``scan_out`` read 0.
