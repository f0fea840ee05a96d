Top, third routed layout and sign-off
=====================================

Run ``signoff run signoff/ttr_top.toml -j 4`` (46 minutes) on the routed top
of flow commit f2a15a7, with the tile views of f915937.

Between the runs the grid was redrawn within the deck's width limits, two
long repair nets were cleared by keep-outs over the strips above tiles 3 and
7, and the M7 and M8 straps were tightened with the bump rows starting at the
south edge.

=============================== ============= ============= =============
Figure                          Run 1         Run 2         Run 3
=============================== ============= ============= =============
DRC markers                     244           0             0
slew misses                     2             0             0
setup SS / hold FF (ps)         +15.7 / +1.3  +19.1 / +3.5  +18.5 / +4.2
static drop VDD / VSS           not run       1.71% / 2.55% 1.46% / 2.03%
=============================== ============= ============= =============

In run 3 every check's own items pass: slack 36 of 36 (setup +18.5 ps at SS,
hold +4.2 ps at FF, shift setup +6.52 ns), clocks (368 ps of latency, 43 ps
of skew, 26 ps of port skew), power 125.9 mW, static drop within 2.5%, DRC 0
in the 116 sampled windows, gate-level runs, crossings, levels. The verdict
was still FAIL, because the rows for these items in the open list had nothing
left under them and must go; they are removed. ``record`` stays open until a
top run is recorded.

Weak points: hold is +4.2 ps at FF; setup rests on the CRC-to-SRAM
``we_in`` path from the feeder to the SRAM stack (+18.5 ps); the kit's HB
delay cells were freed for hold repair; the M7 straps take about 13% of the
M7 tracks; the drop counts 4 mW for each SRAM and 8.9 mW for each tile; the
top's layout check still expects one wide M9 strap per pad and fails its
supply-layer item; the 7_placed stage lacks the free scan_en setting of the
later stages and reads -67.8 ps there with the new tile views.
