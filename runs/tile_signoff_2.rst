Tile, sign-off pass
===================

Run ``signoff run signoff/ttr_tile.toml --record`` at commit 9c17e13, on the
routed tile of commit 8339802 (views of f915937), 4 threads, 20 minutes.

After the testbench drove the design's inputs from its own module, the gate
-level runs of the routed tile settled, and the workload gave the power and
static drop that the first run could not measure. Nothing in the layout
changed.

The verdict::

  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      14 of 14 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS ttr_tile: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

================================= ==================== ===============
Figure                            Value                Limit
================================= ==================== ===============
setup slack, SS                   +41.2 ps             at least 0
hold slack, FF                    +10.5 ps             at least 0
static drop                       0.127% (0.89 mV)     0.5%
power, TT, workload               8.88 mW
clock skew at registers           11.8 ps
port skew                         6.9 ps               44.6 ps
clock-pin slew, TT                25.0 ps              60 ps
placed cells                      14,624
utilization                       70.9% (after fill
                                  of the 62% outline)
line and branch coverage          100%, 100%           90%
================================= ==================== ===============

The rtl check rests 293 of 7,166 compare points on 20,000 random cycles, as
its note says. LVS traced the GDS's metal and vias to the cells' pins, as
ASAP7 has no LVS deck, and the DRC deck ran on 36 of the die's 45 windows.
