Release 1.3
===========

Release 1.3 is commit 78c0bb3. Run release-1.3 was ``make signoff`` in a
fresh clone of that commit, with ``build/`` a link to an empty cache folder
and an empty home folder, at the Makefile's six threads. It built both levels
from the RTL to GDS, ran ``signoff run --release`` on the tile and then on
the top, ran every own check and built the hand-off views with their
read-back check. It took 47.6 minutes, with three sign-off runs of the
rehearsal ECOs on the machine for its first half, and ended with exit 0.
Nothing was pending.

Both levels came out bit for bit as in the runs that wrote the record: the
tile's final DEF and GDS equal to tile-margin-30's and the top's DEF and GDS
to top-cures-3-record's, whose ``--record`` runs wrote ``runs/signoff.csv``.
The rehearsal ECOs (``runs/eco_rehearsal_2.rst``) started from those layouts.
What changed from release 1.2, and why, is in ``runs/routed_repair_1.rst``.

Sign-off
--------

Tile, ``build/signoff/ttr_tile``::

  PASS  slack        30 of 30 items passed, 209 s
  PASS  drc          3 of 3 items passed, 857 s
  PASS  power        3 of 3 items passed, 1275 s
  PASS  ir           2 of 2 items passed, 1319 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... cell_area_um2=2130.9 wire_length_um=71849 power_mw=8.4329 period_ns=0.891 setup_slack_ns=0.043418 hold_slack_ns=0.011131 ...
  SIGNOFF PASS ttr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Top, ``build/signoff/ttr_top``::

  PASS  slack        36 of 36 items passed, 143 s
  PASS  power        3 of 3 items passed, 349 s
  PASS  ir           2 of 2 items passed, 560 s
  PASS  drc          3 of 3 items passed, 809 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=2980 wire_length_um=7.2299e+05 power_mw=113.98 period_ns=0.891 setup_slack_ns=0.092543 hold_slack_ns=0.008404 own_power_mw=16.939
  SIGNOFF PASS ttr_top: 31 passed; not applicable: frozen, antenna, faults

From the top's items: setup +92.5 ps at SS (``link_data[259]`` into the
table store's ``table_address[3]``), hold +8.4 ps at FF (the scan input of
``merge_s12[50]`` in the output merge), drop 1.18% on VDD and 1.49% on VSS,
114.0 mW at TT of which 16.94 mW in the top's own cells, the slowest data
edge 298.5 ps against 320 ps at SS (``rebuffer3789/A``), and no DRC marker in the deck's sampled
windows. ``goals`` held the top's own power to 20.30 mW and its setup to
+45 ps, and ``rebuilt`` the committed spare tables (``doc/spares``) to the
ones just built.

Targets
-------

================================== ============ ============ ============ ============
Target                             Limit        Release 1.1  Release 1.2  Release 1.3
================================== ============ ============ ============ ============
top setup at SS                    +45 ps       +59.4        +23.5        +92.5
top hold at FF                     +5 ps        +5.9         +5.9         +8.4
whole design flat, setup at SS     +30 ps       +34.7        +15.1        +39.5
whole design flat, hold at FF      +5 ps        +6.5         +10.1        +10.1
top's own power at TT, workload    20.30 mW     20.19 mW     20.45 mW     16.94 mW
tile power at TT, workload         8.44 mW      8.431 mW     8.438 mW     8.433 mW
tile setup at SS, hold at FF       +15, +5 ps   +39.1, +10.6 +29.5, +11.0 +43.4, +11.1
================================== ============ ============ ============ ============

The limits are release 1.3's: the top's setup and own power are goals of
its sign-off configuration, the flat setup bar is the flat timing check's
(``HIER_SETUP_TARGET``), and the tile's goals and the hold bars are held
from release 1.1. Every target is met.

Worst ends
----------

=============== ======================================== ======================================== ========================================
Figure          Release 1.1                              Release 1.2                              Release 1.3
=============== ======================================== ======================================== ========================================
top setup, SS   ``packet_s1[146]`` to the table store's  ``g_tower[7].tower_s1[63]`` to tile 7's  ``link_data[259]`` to the table store's
                break clock gate ``u_gate_break0``       ``tower_data[63]``                       ``table_address[3]``
top hold, FF    ``walk_s3[29]`` to ``g_row[2]``'s        ``g_row[1]``'s ``walk_s4[153]`` to its   ``g_half[0].merge_s12[25]`` to
                ``walk_s4[29]``                          ``offset_east_s3[23]`` (scan input)      ``g_half[1].merge_s12[50]`` (scan input)
flat setup, SS  in tile 4, ``gain_s4[26]`` to            ``g_tower[7].tower_s1[32]`` to tile 7's  in tile 1, ``energy_s8[1]`` to
                ``high_s5[16]``                          ``tower_s2[32]``                         ``g_cell[0]``'s ``hit_s9``
flat hold, FF   ``rst_n`` to ``decoder_reset``           ``g_row[0]``'s ``break_s3[83]`` to       ``break_bank1[121]`` to
                                                         ``gain_west_s3[1]`` (scan input)         ``break_bank0[121]`` (scan input)
=============== ======================================== ======================================== ========================================

The flat ends of releases 1.1 and 1.2 come from ``make hier-flat`` run again
on those releases' routed files after release-1.3; their slacks equal the
recorded ones.

Cells and wire
--------------

The top's cells by kind, from sign-off's power per instance (fill and taps
left out), and the routed wire length:

======================== ============ ============ ============
Kind                     Release 1.1  Release 1.2  Release 1.3
======================== ============ ============ ============
registers                4,896        4,896        4,896
logic (synthesis names)  5,522        5,515        5,879
setup repair buffers     15,664       15,318       4,222
(``rebuffer``)
limit repair buffers     283          2,540        404
(``load_slew``)
hold buffers             1,850        2,133        1,308
input and output cells   1,128        1,141        1,198
clock tree               390          376          297
other (remap, named)     470          485          516
spares and ties          \-           360          390
SRAMs and tiles          12           12           12
top cells in all         30,215       32,776       19,122
top wire length          732.7 mm     738.8 mm     723.0 mm
tile cells               13,520       13,671       13,648
tile wire length         72.8 mm      72.0 mm      71.8 mm
design, routed cells     138,363      142,132      128,294
======================== ============ ============ ============

"design, routed cells" counts the top's placed cells (macros left out) and
eight tiles. Release 1.3's top has 13,654 fewer cells than release 1.2's,
11,096 of them setup repair buffers that the noise cures had made the
placement's repair put in, and 2,136 limit repair buffers of the repair on
extracted wires.

Own checks
----------

========================= ======================================================
Check                     Result
========================= ======================================================
``tile-check``            every item passes, at scan replacement and placement,
                          spares included: 8 clusters, 128 spares, 16 ties,
                          farthest register 13.7 um
``top-check``             every item passes: 1,207 ports, 960 link, 288 packet
                          copy and 160 merge register bits in their places,
                          24 M9 straps in 6 pad groups, eight top chains of
                          612, 26 clusters, 338 spares, 52 ties, farthest
                          register 22.2 um
``checks``                scan shift through all 4 tile chains and all 40 top
                          chains with their polarity; four-state reset on RTL
                          and the routed netlists; four random-start resets;
                          SLVT 4.3% of 13,648 tile cells, 3.6% of 19,110 top
                          cells
``hier-checks``           flat timing: whole design +39.5 ps setup at SS and
                          +10.1 ps hold at FF, against targets of +30 and +5 ps,
                          both modes; every enable and broadcast group passes,
                          worst +222.2 ps setup and +14.0 ps hold; skew 55.4 ps
                          at SS, 41.9 ps at FF, 180 free spare flops left out
``chip-gatesim``          7 of 7 bench runs pass on the routed chip netlist
``views``                 71 items pass, the spare tables among them; the
                          models lie within 0.2 ps of the netlists
========================= ======================================================

``make top-final`` wrote the table of the routed repair's rounds
(``reports/9_routed_rounds.txt``)::

   round  result  setup_ps  hold_ps  pins_at_limits  limit_buffers  hold_buffers  resized  noise_nets
  routed       -    89.177    4.721               1              -             -        -           -
       1    kept    89.177   10.013               0              0           140        1           0

One round, kept: it mended hold and put in no limit buffer, and the setup
slack that it found is the one it left. The outcome no longer rests on where
a round lands against the repair's margin.

After the run, ``make tile-image`` and ``make top-final-images`` in the
checkout that wrote the record drew the routed tile and top for the README;
their layouts are the release's, bit for bit.

Not covered
-----------

The DRC deck sampled windows at both levels (36 of 45 in the tile, 116 of 576 at the top), ASAP7 has no LVS
deck, the SRAM has no layout and a typical Liberty view only, and
equivalence holds ``scan_en`` at 0, with some compare points on random
cycles. The top has no crosstalk analysis, and the layout tool's noise cures
are off at the top (``runs/routed_repair_1.rst``).
