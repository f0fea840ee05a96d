Tile, first routed layout and sign-off
======================================

Run ``make tile-final tile-views`` and ``signoff run signoff/ttr_tile.toml
--record`` at commit bf6e07b (flow 8339802, RTL a4b861f for the tile), 6
threads for the layout and 4 for sign-off.

The tile's own clock tree has 229 buffers in five levels, with 175 to 185 ps
of insertion delay and 10 ps of skew at SS. ``scan_en`` has its own tree of 127
buffers. Hold repair added 1,884 buffers (about 13% of the cells): 1,400 on D
inputs, 475 on scan inputs and 88 on clock-gate enables. The layout routes on
M2 to M6 with no router violation.

=================================== ========= ========= =========
Point                               SS setup  FF hold   FF setup
=================================== ========= ========= =========
after the tree and repair (flow)    +38.8     +12.0     +138.5
routed and extracted (flow)         +38.8     +10.8     +143.7
sign-off, ``func``                  +41.2     +10.5     +156.2
=================================== ========= ========= =========

Slack in ps. In ``shift`` the setup slack is above 6.6 ns and the hold slack
+10.5 ps. Sign-off reads a mean clock arrival of 169.6 ps at SS, 11.8 ps of
skew, 6.9 ps of port skew against a bar of 44.6 ps, and 25 ps of clock-pin
slew at TT against 60 ps.

The sign-off report::

  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed
        note: 22161 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  rtl          6 of 6 items passed
        note: not a full proof: 293 of 7166 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed
  FAIL  gatesim      7 of 14 items passed
        fail final/test=workload: fails from seed1, seed2, seed3, ones: a loop with no delay oscillates (see sim.delay_ps)
  ERROR power        0 of 1 items passed
  ERROR ir           0 of 1 items passed
  SIGNOFF FAIL ttr_tile (not signed off): 23 passed; failed: gatesim, power, ir

Every gate-level run passes on the synthesized netlist and stops at once on
the final one, where the simulator does not settle. Power and static drop run
the workload on the final netlist and fail with it, so the tile's drop has
not been measured by sign-off. Our own estimate with OpenROAD's
``analyze_power_grid``, at 22.2 mW with an input activity of 0.25 at TT, was
0.24% on each rail against the limit of 0.5%; it is an estimate only.

The outline at 62% stays 40.5 by 81.0 um (die 3,280.5 um2, core 39.42 by
79.92 um, 3,150.4 um2). After the tree, repair and routing the cells fill
70.9% of the core (2,213.5 um2 in 14,624 cells).
