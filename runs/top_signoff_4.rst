Top, fourth routed layout: recorded run and SIGNOFF PASS
========================================================

Two whole runs of ``signoff run signoff/ttr_top.toml -j 4`` on the routed top
of flow commit f088f39, with the tile views that tile-signoff-2 signed off
(9c17e13):

- top-signoff-4, with ``--record`` (about 50 minutes): every check passed
  except ``record``, whose open row had nothing left under it. Its 15
  figures were written to ``runs/signoff.csv`` and committed with the
  row's removal in 79bee1a.
- top-signoff-5, the same layout with the open list empty (about 42
  minutes): **SIGNOFF PASS ttr_top: 30 passed**; not applicable: frozen,
  antenna, rebuilt, faults. ``levels`` read the tile's own PASS on the same
  GDS and RTL.

The GDS (SHA-256 dd2de63d...) is the one that ``make signoff`` rebuilt bit
for bit in a clean checkout (make-signoff-1).

Since top-signoff-3 the detailed placement step leaves scan_en's setup
paths out of repair, as the later steps do. Repair there had taken the
scan_en-to-scan_out paths through the tiles' models (about 360 ps) for out
of reach and stopped early; the placed top now reads +71.6 ps at SS in place
of -73.5 ps. The flow's own final slack (+6.7 ps setup at SS, +4.3 ps hold
at FF) is close to the third layout's (+5.8, +4.6); sign-off reads this
layout 9.7 ps thinner in setup and 2.1 ps in hold than the third.

=============================== ============= ============= =============
Figure                          Run 3         Run 4         Run 5
=============================== ============= ============= =============
verdict                         FAIL          FAIL (record) PASS
setup SS / hold FF (ps)         +18.5 / +4.2  +8.8 / +2.1   +8.8 / +2.1
static drop VDD / VSS           1.46% / 2.03% same as run 5 1.64% / 2.05%
power at TT, workload (mW)      125.9         127.1         127.1
DRC markers (sampled windows)   0             0             0
=============================== ============= ============= =============

Excerpts of run 5's report (``build/signoff/ttr_top/report.json``)::

  slack  setup/func/SS   0.008821 ns, u_feeder.g_tower[1].tower_s1[63]$_DFF_P_/QN
                         to u_walk.u_macro/wd_in[183]
  slack  hold/func/FF    0.002126 ns, u_table_store.drawer_s6[7]$_DFF_P_/QN
                         to u_table_store.g_row[0].drawer_s7[7]$_DFF_P_/D
  slack  hold/func/SS    0.011371 ns (a scan input of the table store)
  slack  setup/shift/SS  6.5426 ns
  clocks port_skew/func/SS 0.013 ns (at most 0.04455); slew/func/TT 41.5 ps
         (at most 60), 0 of 4606 pins over
  ir     drop/VDD 1.637 % (at most 2.5), 11.5 mV; drop/VSS 2.0456 %, 14.3 mV
  power  127.1 mW on the run test=workload, mode func, corner TT
  size   10685 cells (at most 42000), buffers and ties aside
  routing 0 of 33464 signal nets open, 0 violations, 0 shorts, 0 nets above M7
  drc    ran 258 rules on 116 of the die's 576 windows, 0 judged markers
  record 15 figures within 2% of runs/signoff.csv

The top's own logic has 31,243 routed cells (taps, fillers and decaps left
out), so the whole design has about 148,200 (8 x 14,624 + 31,243).

Weak points:

- hold is +2.1 ps at FF on a register-to-register path inside the table
  store, and setup +8.8 ps at SS on the feeder's write data into the walk
  SRAM, whose Liberty view is typical only and derated 10%;
- the DRC deck ran on sampled windows, 116 of 576, as sign-off chooses;
- the drop counts 4 mW for each SRAM and 8.9 mW for each tile;
- the M7 straps take about 13% of the M7 tracks, and M8 covers 94.7% of the
  tiles' M6 strap length (it starts 4.6 um east of the west column's straps);
- the kit's HB delay cells were freed for hold repair.
