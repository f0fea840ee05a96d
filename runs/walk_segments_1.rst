Walk segments reach the tiles
=============================

``ttr_top`` instantiated its eight ``ttr_tile`` without a parameter, so the
tiles kept their default ``WALK_SEGMENTS`` of 16 whatever the top's was. At
8 segments the top's breakpoint slices are 84 bits wide and the tile's
``walk_break`` port 180: the tile read b8 to b15 as 0, every reading selected
segment 15, and segment 15 lies in ``walk_data[255:240]``, which the top
fills with zeros above 16 S, so W was 0 for every reading. Commit ce7ef54
passes the top's ``WALK_SEGMENTS`` to all eight tiles
(``ttr_tile #(.WALK_SEGMENTS(WALK_SEGMENTS))``); the table store already
took it, and no other instance has a parameter.

This record holds the runs on that RTL: the new check, the attempted
release run, a rebuild of release 1.6's commit to compare with, and the
sign-off run on the final commit.

The walk segment check
----------------------

``make walk-segments`` runs the testbench, model and cases of the
specification in all seven of sign-off's bench runs on the RTL, with
``ttr_top`` elaborated at 8 and at 12 segments through a second root module
(``tests/walk_segments``) that sets the count by ``defparam`` and prints
what the design and the testbench took. On the RTL before ce7ef54 all 14
runs failed (mismatches as the testbench counts them; the workload runs
also never saw their latency probe)::

  run        8 segments   12 segments
  workload       11,595        11,364
  random 1       67,189        64,144
  random 2       72,035        66,860
  packets         5,053         4,716
  reset           3,797         3,532
  gaps           16,689        18,179
  edges           4,274         5,706

With ce7ef54 all 14 pass, in 20 s at five runs side by side and in about a
minute one after another, as ``make test`` runs them.

At 16 segments the synthesized top is the same file: with the tile's SS
timing view loaded, synthesis writes the tiles by their own cell name
without parameters, and the netlist from ce7ef54's RTL and the one from
the RTL before it have the same sha256 (``fa924d51ce57...``), which is also
that of run rebuild-1.6's ``ttr_top/1_synth.v``. Without the tile's view,
synthesis writes the parameter on each tile instance; ``make tile-segments``
fails on such a netlist.

Run release-1.7-try
-------------------

``make signoff`` (default ``--release``) in a clean checkout of ce7ef54,
``build/`` a link to an empty cache folder, an empty home folder,
``THREADS=12 HIER_THREADS=6``. The CI run of ce7ef54 shared the machine for
its first 12 minutes, run rebuild-1.6 from its 14th minute, and run
walk-mend-1 for its last 18. It took 114
minutes and ended with exit 2: sign-off failed at both levels.

The tile's sign-off failed where it builds the tile's netlist forms into
the top's testbench, and on the override itself::

  FAIL  design       13 of 14 items passed, 87 s
          fail bench/parameters: 8 overrides of the design's parameters: rtl/ttr_top.v:176 ttr_tile #, ...
  ERROR mutants      0 of 1 items passed, 93 s
          error run: the bench does not build: %Error-PINNOTFOUND: rtl/ttr_top.v:177:6: Parameter not found: 'WALK_SEGMENTS'; ...
  ERROR power        0 of 1 items passed, 115 s
  ERROR ir           0 of 1 items passed, 115 s
  ERROR gatesim      0 of 2 items passed, 116 s
  PASS  bench        9 of 9 items passed, 124 s
  ERROR goals        3 of 4 items passed, 0 s
          error power_mw: this run measured no figure power_mw; ...
  FAIL  record       15 of 16 items passed, 0 s
          fail measured: 1 recorded figures were not measured: power_mw
  SIGNOFF FAIL ttr_tile (not signed off): 22 passed; failed: design, mutants, gatesim, power, ir, goals, record; not applicable: frozen, macros, antenna, levels, faults

The mutated tile, the tile's synthesized and routed netlists and the
activity run's netlist are written without parameters, so the top's
``ttr_tile #(.WALK_SEGMENTS(...))`` stops their build. The RTL bench run
through the top passed. Sign-off's help page on levels says so in its
section "A hardened block": the block's RTL stays in the top's design,
"instantiated with no parameter override". The top's sign-off passed every item but two::

  FAIL  levels       0 of 1 items passed, 0 s
          fail ttr_tile: build/signoff/ttr_tile/report.json says FAIL
  FAIL  record       17 of 18 items passed, 0 s
          fail power_mw: 47.744, recorded as 115.12 (within 2.3)
  SIGNOFF FAIL ttr_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, faults

The top's total counts each tile copy with its own run's power, which the
tile's run did not measure (the top's own power, 18.169 mW, is as
recorded). Setup +62.7 ps and hold +10.0 ps at the top, +49.1 / +11.0 ps at
the tile, are release 1.6's. Every own check passed, among them the walk
segment check (14 runs), and the crosstalk and rule spacing checks ended
OPEN on their nine rows as in release 1.6; the views' read-back passed (71
items).

Run rebuild-1.6
---------------

``make tile-final tile-views top-final THREADS=4`` in a clean checkout of
528e584, release 1.6's commit, with an empty build folder and home. It ran
beside release-1.7-try, and its files are the ones that
``tests/carried/release_1_6.sha256`` lists (``make carried-table``). Both
levels of release-1.7-try came out bit for bit the same: the tile's
synthesized, stitched and routed netlists, its DEF, GDS, extraction,
abstract, constraints, timing views and spare table, and the top's
synthesized and stitched netlists, its placed, clock tree and final DEF,
its routed netlist and its GDS.

Sign-off rows and stand-ins
---------------------------

The mend stays, so the nine items that failed for it are rows of
``signoff/pending`` whose reasons start with ``tool:``, each naming what
stands in for it:

- ``make tile-segments`` (``scripts/tile_segments.py``): the tile was
  hardened at the top's ``WALK_SEGMENTS``, its abstract has the 12 (S - 1)
  breakpoint pins, and the top's netlist takes the eight tiles by cell
  name without parameters. It failed on a top summary edited to 8
  segments and on a top netlist synthesized without the tile's timing
  view.
- ``make carried-check``: 20 files of the build against release 1.6's
  build. It failed on a build folder with one line of the top's DEF
  changed and the tile's FF timing view missing.
- ``make chip-gatesim`` for the tile's gate-level runs, as before.

The tile's mutants and drop analysis have no own check beyond the
carried files: they passed on release 1.6, whose tile RTL, netlists and
layout these are, with a top RTL that differed from this one by the
override alone.

Run walk-mend-1
---------------

``make signoff SIGNOFF_FLAGS=`` (sign-off without ``--release``, so that
open items end as OPEN) in a clean checkout of 6865b3c, which holds the
rows and the stand-ins, with an empty build folder and home and
``THREADS=12 HIER_THREADS=6``; release-1.7-try shared the machine for its
first 18 minutes. It took 103 minutes and ended with exit 0.

- Sign-off: SIGNOFF OPEN ttr_tile (22 passed; open: design, mutants,
  gatesim, power, ir, goals, record) and SIGNOFF OPEN ttr_top (29 passed;
  open: levels, record), each open item under its ``tool:`` row. Setup and
  hold at the top +62.7 / +10.0 ps, at the tile +49.1 / +11.0 ps; the top's
  own power 18.169 mW; its total 47.744 mW without the tiles' power.
- Stand-ins: PASS tile segments (hardened and synthesized at 16, 180
  breakpoint pins, eight tiles without parameters); PASS carried, 20 of 20
  files as in ``tests/carried/release_1_6.sha256``; the chip netlist run 7
  of 7.
- Every other own check passed as in release 1.6: walk segments (14 runs),
  scan shift through 4 and 40 chains, the reset runs, SLVT 6.2% / 13.9%,
  flat timing +41.3 / +10.2 ps, skew 73.3 / 42.5 ps, the floorplan and
  spare verdicts and the views' read-back (71 items). The crosstalk check
  ended OPEN on its five rows (72 items passed) and the rule spacing check
  on its four, with release 1.6's figures.

Run s8-probe
------------

``make WALK_SEGMENTS=8 THREADS=12`` of the top's synthesized netlist, and
of the tile's abstract, on 29bf573 in a build folder of its own: the tile
synthesized at 8 segments (9,744 cells against 11,469 at 16), laid out
through its route, crosstalk step and final stage, and its views written;
the top synthesized at 8 (8,932 cells against 11,279) on the tile's SS
view. Synthesis warns that the parameter value has no effect on the
library cell ``ttr_tile`` (it does so at 16 too) and writes the eight
tiles by their cell name without parameters. ``make tile-segments`` passes
on it (84 breakpoint pins). Nothing of it was laid out at the top or signed
off, and the tile's outline and pins stay those planned at 16.

No release
----------

A release needs ``signoff run --release`` to pass at both levels with
nothing open, and the rows above stay open as long as the top passes
``WALK_SEGMENTS`` to the tiles. Release 1.6 stays the last signed-off
release; the build of the current commit repeats its layouts bit for bit.
