Release 1.5
===========

Release 1.5 is commit ef1c2f3. Run release-1.5 was ``make signoff`` in a
fresh clone of that commit, with ``build/`` a link to an empty cache folder
and an empty home folder, at the Makefile's six threads. It built both levels
from the RTL to GDS, the top's repair under crosstalk included, ran
``signoff run --release`` on the tile and then on the top, ran every own
check, the windowed crosstalk check and the rule spacing check among them,
and built the hand-off views with their read-back check. It took 93.8 minutes, with the sign-off runs of the rehearsal ECOs on the
machine for most of it, and ended with exit 0. No sign-off item was
pending; the crosstalk check ended OPEN on the seven rows of
``signoff/pending`` keyed ``xtalk:`` and the rule spacing check OPEN on the
three keyed ``rule-spacing:``.

Both levels came out bit for bit as in attempt xtalk-b5, whose ``--record``
runs wrote ``runs/signoff.csv`` (``runs/xtalk_3.rst``). The rehearsal ECOs
(``runs/eco_rehearsal_5.rst``) started from that attempt's layouts.

Sign-off
--------

Tile, ``build/signoff/ttr_tile``::

  PASS  slack        30 of 30 items passed, 153 s
  PASS  drc          3 of 3 items passed, 774 s
  PASS  power        3 of 3 items passed, 816 s
  PASS  ir           2 of 2 items passed, 838 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... cell_area_um2=2132.1 wire_length_um=72412 power_mw=8.4161 period_ns=0.891 setup_slack_ns=0.049187 hold_slack_ns=0.010939 ...
  SIGNOFF PASS ttr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Top, ``build/signoff/ttr_top``::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        36 of 36 items passed, 237 s
  PASS  power        3 of 3 items passed, 517 s
  PASS  ir           2 of 2 items passed, 960 s
  PASS  drc          3 of 3 items passed, 1395 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=3310.3 wire_length_um=7.4169e+05 power_mw=115.36 period_ns=0.891 setup_slack_ns=0.04836 hold_slack_ns=0.009492 ... own_power_mw=18.478
  SIGNOFF PASS ttr_top: 31 passed; not applicable: frozen, antenna, faults

From the top's items: setup +48.4 ps at SS and hold +9.5 ps at FF, drop
1.20% on VDD and 1.54% on VSS, 115.4 mW at TT of which 18.48 mW in the top's
own cells. ``goals`` held the top's own power to 20.30 mW and its setup to
+45 ps, ``rebuilt`` the committed spare table to the one just built, and
``record`` every main figure to ``runs/signoff.csv``.

Own checks
----------

Every own check passed: the floorplan and spare verdicts of both levels (the
top's farthest register 22.1 um from a cluster), scan shift through all 4
and 40 chains, the four-state reset runs on the RTL and the netlist, the
SLVT share (tile 5.6%, top 16.1%), flat timing (+39.6 ps setup, +10.0 ps
hold) and skew through the hierarchy (46.1 ps at SS), the bench on the chip
netlist (7 of 7 runs), and the read-back of the hand-off views (71 items,
models within 0.1 ps of the netlists). The crosstalk check::

  Crosstalk check: 71 items passed
  OPEN xtalk:flat:setup (...): flat func SS setup under windows: -2.4 ps
  OPEN xtalk:flat:skew (...): flat func SS skew under windows: 106.8 ps
  OPEN xtalk:tile:setup (...): tile func SS setup under windows: -0.6 ps
  OPEN xtalk:top:glitch-clock-gate-enable (...): 1 over the bar of 25%: _08152_
  OPEN xtalk:top:glitch-reset (...): 1 over the bar of 25%: net7416
  OPEN xtalk:top:glitch-scan-enable (...): 8 over the bar of 25%
  OPEN xtalk:top:glitch-sram-control (...): 4 over the bar of 25%
  crosstalk: OPEN

Its selftest saw the screen fail on the raised, grounded and missing SPEFs
and on ``net12415``'s window moved onto the edge of reset net ``_11935_``
(2.4% to 14.2% against a bar of 8.3%, with the control run passing), and
the census by layer fail on its three bad inputs. The rule spacing check::

  OPEN rule-spacing:ttr_tile:xtalk_clock (...): 14 violations on 3 of 224 nets
  OPEN rule-spacing:ttr_top:xtalk_clock (...): 1144 violations on 52 of 296 nets
  OPEN rule-spacing:ttr_top:xtalk_quiet (...): 16128 violations on 191 of 968 nets
  rule-spacing: OPEN

with its selftest failing the moved wire, the garbled DEF and the missing
DEF. The figures against release 1.4 are in ``runs/xtalk_3.rst``.
