Release 1.4
===========

Release 1.4 is commit 80977aa. Run release-1.4 was ``make signoff`` in a
fresh clone of that commit, with ``build/`` a link to an empty cache folder
and an empty home folder, at the Makefile's six threads. It built both levels
from the RTL to GDS, ran ``signoff run --release`` on the tile and then on
the top, ran every own check, the crosstalk check among them, and built the
hand-off views with their read-back check. It took 52.3 minutes, with
the sign-off runs of the rehearsal ECOs and a CI run on the machine for most
of it, and ended with exit 0. No sign-off item was pending; the crosstalk
check ended OPEN on the ten rows of ``signoff/pending`` keyed ``xtalk:``.

Both levels came out bit for bit as in the runs that wrote the record
(tile-xtalk-record and top-xtalk-record, whose ``--record`` runs wrote
``runs/signoff.csv``), which are those of attempts xtalk-a7 and xtalk-a8. The
rehearsal ECOs (``runs/eco_rehearsal_3.rst``) started from those layouts.
What the crosstalk check found on release 1.3, the attempts and their causes
are in ``runs/xtalk_1.rst``.

Sign-off
--------

Tile, ``build/signoff/ttr_tile``::

  PASS  slack        30 of 30 items passed, 188 s
  PASS  drc          3 of 3 items passed, 800 s
  PASS  power        3 of 3 items passed, 896 s
  PASS  ir           2 of 2 items passed, 926 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... cell_area_um2=2131.5 wire_length_um=72233 power_mw=8.4318 period_ns=0.891 setup_slack_ns=0.051523 hold_slack_ns=0.009886 ...
  SIGNOFF PASS ttr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Top, ``build/signoff/ttr_top``::

  PASS  slack        36 of 36 items passed, 208 s
  PASS  power        3 of 3 items passed, 409 s
  PASS  ir           2 of 2 items passed, 746 s
  PASS  drc          3 of 3 items passed, 1164 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=3039.9 wire_length_um=7.3004e+05 power_mw=114.31 period_ns=0.891 setup_slack_ns=0.08075 hold_slack_ns=0.008876 own_power_mw=17.305
  SIGNOFF PASS ttr_top: 31 passed; not applicable: frozen, antenna, faults

From the top's items: setup +80.8 ps at SS, hold +8.9 ps at FF (address bit
4 of the gain SRAM ``u_gain_a``), from ``table_address[4]``; the worst setup end is
``packet_s1[75]`` into the enable of the table store's clock gate
``u_gate_break0``), drop 1.22% on VDD and 1.43% on VSS, 114.3 mW at TT of
which 17.31 mW in the top's own cells, the slowest data edge 292.3 ps
against 320 ps at SS (``rebuffer2670/Y``), and no DRC marker in the deck's
sampled windows. ``goals`` held the top's own power to 20.30 mW and its
setup to +45 ps, and ``rebuilt`` the committed spare tables (``doc/spares``)
to the ones just built.

Targets
-------

================================== ============ ============ ============ ============
Target                             Limit        Release 1.2  Release 1.3  Release 1.4
================================== ============ ============ ============ ============
top setup at SS                    +45 ps       +23.5        +92.5        +80.8
top hold at FF                     +5 ps        +5.9         +8.4         +8.9
whole design flat, setup at SS     +30 ps       +15.1        +39.5        +44.2
whole design flat, hold at FF      +5 ps        +10.1        +10.1        +10.0
top's own power at TT, workload    20.30 mW     20.45 mW     16.94 mW     17.31 mW
tile power at TT, workload         8.44 mW      8.438 mW     8.433 mW     8.432 mW
tile setup at SS, hold at FF       +15, +5 ps   +29.5, +11.0 +43.4, +11.1 +51.5, +9.9
================================== ============ ============ ============ ============

The limits are release 1.3's and are all held. The crosstalk targets of
release 1.4 are in the next table; the open ones are rows of
``signoff/pending``.

Crosstalk
---------

``make xtalk`` in the release run, on sign-off's extractions of both
levels (``build/xtalk/reports``)::

  PASS xtalk-selftest: the screen failed the raised SPEF
  PASS xtalk-selftest: the screen failed the grounded SPEF
  PASS xtalk-selftest: the screen failed the missing SPEF
  Crosstalk check: 35 items passed
  OPEN xtalk:flat:hold (...): flat func FF hold under the bound: -39.5 ps, ...
  OPEN xtalk:flat:setup (...): flat func SS setup under the bound: -131.6 ps, ...
  OPEN xtalk:flat:skew (...): flat func SS skew under the bound: 141.1 ps, ...
  OPEN xtalk:top:glitch-clock (...): top glitch clock: 374 nets, worst 26.2% of VDD ...
  OPEN xtalk:top:glitch-clock-gate-enable (...): ... worst 41.4% of VDD ...
  OPEN xtalk:top:glitch-reset (...): ... worst 44.6% of VDD ...
  OPEN xtalk:top:glitch-scan-enable (...): ... worst 35.8% of VDD ...
  OPEN xtalk:top:glitch-sram-control (...): ... worst 34.7% of VDD ...
  OPEN xtalk:top:hold (...): top func FF hold under the bound: -39.5 ps, ...
  OPEN xtalk:top:setup (...): top func SS setup under the bound: -114.0 ps, ...
  crosstalk: OPEN

================================================ ============== ==============
Target                                           Release 1.3    Release 1.4
================================================ ============== ==============
tile under the bound, setup at SS / hold at FF   +16.9 / -1.4   +11.9 / +1.7
top under the bound, setup / hold                -207.7 / -36.7 -114.0 / -39.5
flat under the bound, setup / hold               -224.5 / -37.6 -131.6 / -39.5
skew under the bound, SS (limit 100 ps)          155.4          141.1
tile glitches over the bar, judged pins          4              0
top glitches over the bar, judged pins           143            34
================================================ ============== ==============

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
                          register 22.0 um
``checks``                scan shift through all 4 tile chains and all 40 top
                          chains with their polarity; four-state reset on RTL
                          and the routed netlists; four random-start resets;
                          SLVT 5.1% of 13,650 tile cells, 9.5% of 19,775 top
                          cells
``hier-checks``           flat timing: whole design +44.2 ps setup at SS and
                          +10.0 ps hold at FF, against targets of +30 and +5 ps,
                          both modes; every enable and broadcast group passes,
                          worst +188.3 ps setup and +10.0 ps hold; skew 39.3 ps
                          at SS, 27.9 ps at FF
``chip-gatesim``          7 of 7 bench runs pass on the routed chip netlist
``xtalk``                 35 items pass; the ten pending items are open; the
                          screen failed each of the three bad inputs of
                          ``xtalk-selftest`` on its item
``views``                 71 items pass, the spare tables among them; the
                          models lie within 0.3 ps of the netlists
========================= ======================================================

``make top-final`` wrote the table of the routed repair's rounds
(``reports/9_routed_rounds.txt``)::

   round  result  setup_ps  tns_ps  hold_ps  pins_at_limits  limit_buffers  setup_buffers  hold_buffers  resized  slew_misses  noise_nets
  routed       -    94.418   0.000    2.452               0              -              -             -        -            -           -
       1    kept    95.129   0.000    9.470               0              0              0           261        0            0           0
       2    kept    95.132   0.000   10.043               0              0              0            16        0            0           0

The noise cures' two rounds on the 577 judged nets follow the table's repair
in the route step's log: the first was kept (the repair's own count of pins
at its limits, the noise limits among them, fell from 4,242 to 458, and its
setup reading from +95.1 to +67.9 ps), the second undone. The table does not
count them.

After the run, ``make tile-image`` and ``make top-final-images`` in the
checkout that wrote the record drew the routed tile and top for the README;
their layouts are the release's, bit for bit.

Not covered
-----------

The DRC deck sampled windows at both levels (36 of 45 in the tile, 116 of 576
at the top). ASAP7 has no LVS deck, the SRAM has no layout and a typical Liberty
view only, and equivalence holds ``scan_en`` at 0, with some compare points
on random cycles. The crosstalk bound has no timing windows, and the coupling
between the top's M7 over the tiles and the tiles' M6 is bounded in the
census, not timed (``runs/xtalk_1.rst``). Sign-off holds nets with a
non-default rule to the LEF's spacing, not the rule's.
