Release 1.7
===========

Release 1.7 is commit e56c9a5. It changes how the walk segment count S
reaches the tiles, and nothing else: the netlists and layouts at 16 segments
are release 1.6's, bit for bit.

The change
----------

Since commit ce7ef54 ``ttr_top`` passed its ``WALK_SEGMENTS`` parameter to
the eight ``ttr_tile`` instances, so that the top gave the interface page's
results at every count from 8 to 16 (run record "Walk segments reach the
tiles"). Sign-off takes a hardened block only when the top instantiates it
with no parameter override, and it builds the tile's netlist forms, which
have no parameter, into the top's testbench; so the tile's design, mutants,
gate-level, power and drop items, its power goal and record, and the top's
levels item and total power could not pass, and stood as nine ``tool:``
rows. Those rows were wrong: the command did what its page on levels says,
and it was the design that broke the page's rule for a hardened block.

Commit e56c9a5 gives the count one source that both levels read:
``rtl/ttr_segments.vh`` defines ``TTR_WALK_SEGMENTS`` as 16 unless the build
defines it, and ``ttr_top``, ``ttr_table_store``, ``ttr_tile`` and
``ttr_walk_select`` take ``WALK_SEGMENTS`` from it as a local parameter.
None of them has a parameter for the count, no instance has an override,
and no elaboration can set the top alone. Both design files list ``rtl`` as
include folder; synthesis and the equivalence reference read the RTL with
that folder and the build's defines (commit 658403e, ``tools/``), and the
flow's ``WALK_SEGMENTS=N`` is now the define. The nine ``tool:`` rows and
their two stand-ins (``make tile-segments``, and ``make carried-check`` in
``make signoff``) were removed; ``make carried-check`` stays as a
comparison with release 1.6's build outside ``make signoff``.

Run segments-define-1
---------------------

The working tree of e56c9a5, in a build folder copied from run walk-mend-1
(commit 6865b3c, whose layouts are release 1.6's):

- Synthesis of both levels gave release 1.6's netlists byte for byte:
  ``ttr_tile/1_synth.v`` sha256 ``a6378ccc09ae...`` and
  ``ttr_top/1_synth.v`` ``fa924d51ce57...``, as listed in
  ``tests/carried/release_1_6.sha256``. ``make tile-final tile-views
  top-final`` then redid no layout stage, since every later stage's inputs
  kept their content.
- The tile's stitched netlist was proved equal to the RTL read with the
  include folder (``make build/ttr_tile/equiv.pass``, EQUIVALENT).
- ``make walk-segments``: 14 of 14 runs pass. Each run prints
  ``walk segments: ttr_top 8, table store 8, tiles 8 8 8 8 8 8 8 8,
  testbench 8`` (or 12), and the check requires that line.
- ``make fourstate-rtl reset-random`` pass.
- ``signoff run signoff/ttr_tile.toml --only design,bench``: design 14 of
  14 and bench 9 of 9 passed, each with the note that nothing failed under
  its pending row (then still listed).

The walk segment check fails on the RTL before the change, in two forms,
each in a copy of the tree with release 1.6's RTL (commit 528e584) and this
commit's check. As release 1.6 has it, the design takes no define: the top,
its table store and the tiles stay at 16 with the testbench at 8 or 12. With
only ``ttr_top``'s default taken from the define, the count reaches the top
and its table store but not the tiles (the fault that ce7ef54 mended). All
14 runs fail in both, on the count line and on the testbench's mismatches::

  run        release 1.6's RTL     count on ttr_top alone
             8 seg.    12 seg.     8 seg.    12 seg.
  workload    5,116     3,111      11,595    11,364
  random 1   49,042    38,236      67,189    64,144
  random 2   49,161    33,647      72,035    66,860
  packets     3,075     3,302       5,053     4,716
  reset       2,573     1,920       3,797     3,532
  gaps        8,326     8,031      16,689    18,179
  edges       5,251     7,554       4,274     5,706

The second column pair repeats, run for run, the counts that
the run record "Walk segments reach the tiles" gives for the RTL before
ce7ef54.

Run release-1.7
---------------

``make signoff`` (default ``SIGNOFF_FLAGS``, ``--release``) in a fresh
clone of e56c9a5, with ``build/`` a link to an empty cache folder and an
empty home folder, at ``THREADS=12 HIER_THREADS=6``. The CI run of the same
commit (``.ci/run`` in another clean clone, empty home, 10 minutes, exit 0)
shared the machine for its first ten minutes, and the rehearsal ECOs below
from its 17th to its 78th minute. It built both levels from the RTL to GDS, ran ``signoff
run --release`` on the tile and then on the top, every own check and the
hand-off views with their read-back check, and took 119 minutes with exit
0. Both sign-off runs passed every item, the record items included, so
every recorded figure of ``runs/signoff.csv`` came out again.

Tile, ``build/signoff/ttr_tile``::

  PASS  design       14 of 14 items passed, 81 s
  PASS  bench        9 of 9 items passed, 104 s
  PASS  mutants      2 of 2 items passed, 128 s
  PASS  gatesim      14 of 14 items passed, 421 s
  PASS  power        3 of 3 items passed, 489 s
  PASS  ir           2 of 2 items passed, 513 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ttr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Top, ``build/signoff/ttr_top``::

  PASS  slack        36 of 36 items passed, 228 s
  PASS  power        3 of 3 items passed, 407 s
  PASS  ir           2 of 2 items passed, 634 s
  PASS  drc          3 of 3 items passed, 1095 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ttr_top: 31 passed; not applicable: frozen, antenna, faults

Figures: tile 8.4227 mW, setup +49.1 ps, hold +11.0 ps; top 115.13 mW
(own 18.169 mW), setup +62.7 ps, hold +10.0 ps; all as release 1.6's.

Every own check passed: the floorplan and spare verdicts of both levels,
scan shift through all 4 and 40 chains, the four-state reset runs, the
walk segment check (14 of 14), the SLVT share (tile 6.2%, top 13.9%), flat
timing (+128.5 ps setup and +18.8 ps hold on the enable and broadcast
groups) and skew through the hierarchy, the bench on the chip netlist (7 of
7) and the read-back of the hand-off views (71 items). The crosstalk check
(72 items passed) and the rule spacing check ended OPEN, each only on its
own rows of ``signoff/pending``, with release 1.6's figures: top setup
under windows -19.3 ps, flat hold under windows -0.8 ps, skew under windows
145.0 ps, one scan enable net (25.4%) and one SRAM control net (40.0%) over
the glitch bar, and 14, 24, 1,606 and 19,793 shapes of tapered metal.

After the run, ``make carried-check`` in the same clone: ``PASS carried: 20
of 20 files as in tests/carried/release_1_6.sha256``. The tile's netlists,
DEF, GDS, extraction and views and the top's netlists, DEF and GDS are
release 1.6's, bit for bit.

Rehearsal ECOs
--------------

Both rehearsal ECOs were built again by make on e56c9a5 in the working
build of run segments-define-1 (``make tile-eco ECO=tile_hold``, ``make
top-eco ECO=top_hold``, ``THREADS=6``) and signed off with their own
configurations, without ``--record``, after ``signoff run
signoff/ttr_tile.toml`` on that build's base tile (SIGNOFF PASS, 29 passed),
whose run the top ECO's levels item reads. Each stage touched three nets at
the same ends as on release 1.6's base (run record "Rehearsal ECOs on release
1.6's base")::

  end                                        hold at FF, stage   sign-off
  tile g_reading[0].u_correct.time_s6[1]/SI  +11.5 to +68.3 ps   +11.4 ps
  top  u_enable_reset.row_enable[2]/SI       +15.0 to +77.4 ps   +10.0 ps

- ``eco/tile_hold/ttr_tile.toml``: SIGNOFF PASS, 29 passed; frozen 3 of 3,
  0 cells added, removed, resized or moved, 3 nets rerouted; 8.4232 mW,
  setup +49.1 ps.
- ``eco/tile_hold/ttr_top.toml`` (the top on the ECO tile's views, the ECO
  tile merged into its GDS): SIGNOFF PASS, 30 passed, levels among them;
  115.13 mW, setup +62.7 ps, hold +10.0 ps.
- ``eco/top_hold/ttr_top.toml``: SIGNOFF PASS, 31 passed, levels among them;
  frozen 3 of 3, 0 cells added, removed, resized or moved, 3 nets rerouted;
  own power 18.169 mW, setup +62.7 ps, hold +10.0 ps.

The ECOs' flat timing, chip netlist, rule spacing and crosstalk
checks (``make tile-eco-checks``, ``tile-eco-rule-spacing``,
``top-eco-rule-spacing``, ``tile-eco-xtalk``, ``top-eco-xtalk``) were not
run again; their figures in the README are those of release 1.6's
rehearsals, on the same base layouts.
