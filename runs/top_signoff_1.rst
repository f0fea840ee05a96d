Top, first routed layout and sign-off
=====================================

Run ``signoff run signoff/ttr_top.toml`` on the first routed top
(``make top-final``), with the tile's routed views of commit 8339802, whose
timing models had no arcs to ``scan_out``. The top's clock tree, routing and
finish scripts are those of the commit that adds them, with the first power
grid (16 um straps on M9 under the bump pads).

The top's own tree joins the eight tile clock pins, the four SRAM clock pins
and the top's registers. Sign-off reads 374 ps of mean clock arrival at SS,
37 ps of skew among the top's registers, 19 ps of port skew and 40 ps of
clock-pin slew at TT. Flat timing with every tile on its own parasitics
(``make hier-checks``) gives 40.4 ps of skew between tile registers, top
registers and SRAM clock pins at SS, and 35.5 ps at FF, against 100 ps.

============================ ========= ========= =========
Figure                       SS        TT        FF
============================ ========= ========= =========
setup slack, ``func`` (ps)   +15.7     +140.1    +189.1
hold slack, ``func`` (ps)    +12.9     +7.8      +1.3
setup slack, ``shift`` (ns)  +6.54     +6.63     +6.69
============================ ========= ========= =========

The top's own logic has 10,697 cells at synthesis and 30,293 placed, with
4,606 registers; with the eight routed tiles (14,624 cells each) the design
has about 147,300 placed cells. The die is 153.36 by 359.37 um at 68.3%
utilization, with 791 mm of signal wire up to M7 and no router violation.

The verdict::

  SIGNOFF FAIL ttr_top (not signed off): 21 passed; failed: gatesim,
  crossings, power, ir, drc, electrical, constrained, levels, record

  FAIL  crossings    32 crossings with no [[crossing]] entry: u_tile0.scan_out[3]
        (asynchronous) to scan_out[3] (clk) ...
  FAIL  constrained  32 endpoints are unconstrained: scan_out[0], scan_out[10] ...
  FAIL  electrical   slew/func/SS: 2 pins over; worst wire53172/A 0.5513 ns (at most 0.32)
  FAIL  drc          rule/M7.W.2: 238 of 'Max. horizontal width of M7 : 640nm'
                     rule/M9.W.5: 6 of 'Max. width of M9 : 2000nm'
  FAIL  gatesim      synth and final: the design's inputs keep stale values
  ERROR power, ir    the workload fails on the final netlist
  FAIL  levels       ttr_tile: no run of its own has judged this GDS

Causes and what followed:

- ``scan_out[31:0]``: the tile's timing models were written with ``scan_en``
  held at 0, so they had no arc to ``scan_out``. The model constraints now
  leave ``scan_en`` free (commit f915937), and the models have the arcs.
- Gate-level runs, power and drop: the simulator that sign-off uses does not
  wake gates behind an input written through a virtual interface, and wakes
  the ``scan_en`` to ``scan_out`` gates on every write. The testbench now
  drives the inputs from its own module (commits e6e5ba3 and 9c17e13); the
  synthesized top and the routed tile then pass every gate-level run.
- DRC: the M9 straps under the bump pads were 16 um wide, against a maximum
  width of 2 um on M9, and the M7 pieces of the via stacks from the tiles' M6
  to the top's M8 broke the maximum horizontal width of M7 (640 nm). The grid
  now stands each pad on four M9 straps 1.6 um wide at a 4 um pitch, and
  joins M6 to M8 through M7 straps 0.544 um wide at a 10.8 um pitch. These
  take about 5% of the M7 tracks that the plan had kept for signals.
- Slew: two long repair nets exceed 320 ps.
- Levels: the tile's own run had not passed when this run was made.
