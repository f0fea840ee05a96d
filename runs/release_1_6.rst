Release 1.6
===========

Release 1.6 is commit 528e584. Run release-1.6 was ``make signoff`` in a
fresh clone of that commit, with ``build/`` a link to an empty cache folder
and an empty home folder, at twelve layout threads
(``THREADS=12 HIER_THREADS=6``) and the default ``SIGNOFF_FLAGS``
(``--release``), so that each sign-off run compared its figures with those
of ``runs/signoff.csv`` (written by the ``--record`` sign-off runs on run
xtalk-c7's layouts, the same flow). Nothing else ran on the machine.
It built both levels from the RTL to GDS, the tile's and the top's
repair under crosstalk and the top's closing step included, ran ``signoff
run --release`` on the tile and then on the top, ran every own
check, and built the hand-off views with their read-back check. It took
130 minutes and ended with exit 0. Both sign-off runs passed
every item; of the own checks, the crosstalk check ended OPEN on the five rows of
``signoff/pending`` keyed ``xtalk:`` and the rule spacing check OPEN on the
four keyed ``rule-spacing:``.

Both levels came out bit for bit as in run xtalk-c7 (``runs/xtalk_4.rst``),
on which the rehearsal ECOs were built (``runs/eco_rehearsal_6.rst``).

Sign-off
--------

Tile, ``build/signoff/ttr_tile``::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  electrical   13 of 13 items passed, 141 s
  PASS  slack        30 of 30 items passed, 146 s
  PASS  drc          3 of 3 items passed, 572 s
  PASS  power        3 of 3 items passed, 620 s
  PASS  ir           2 of 2 items passed, 643 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ttr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Top, ``build/signoff/ttr_top``::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  electrical   13 of 13 items passed, 230 s
  PASS  slack        36 of 36 items passed, 230 s
  PASS  power        3 of 3 items passed, 437 s
  PASS  ir           2 of 2 items passed, 714 s
  PASS  drc          3 of 3 items passed, 1295 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ttr_top: 31 passed; not applicable: frozen, antenna, faults

From the top's items: own power 18.17 mW of 115.1 mW at TT, drop 1.54%, the worse of VDD and VSS.


Own checks
----------

Every other own check passed: the floorplan and spare verdicts of both levels,
scan shift through all 4 and 40 chains, the four-state reset runs, the SLVT
share, flat timing and skew through the hierarchy, the bench on the chip
netlist and the read-back of the hand-off views. The crosstalk and rule
spacing checks ended OPEN, each only on its own rows of ``signoff/pending``
(an item that fails is open, not failed, when a row there names it; a row
under which nothing fails fails the check)::

  OPEN rule-spacing:ttr_tile:xtalk_clock
  OPEN rule-spacing:ttr_tile:xtalk_quiet
  OPEN rule-spacing:ttr_top:xtalk_clock
  OPEN rule-spacing:ttr_top:xtalk_quiet
  rule-spacing: OPEN
  Crosstalk check: 72 items passed
  OPEN xtalk:flat:hold
  OPEN xtalk:flat:skew
  OPEN xtalk:top:glitch-scan-enable
  OPEN xtalk:top:glitch-sram-control
  OPEN xtalk:top:setup
  crosstalk: OPEN
  PASS views check: 71 items, 0 failed


Against release 1.5
-------------------

Release 1.5's figures are those of run release-1.5 (``runs/release_1_5.rst``
and ``runs/xtalk_3.rst``); release 1.6's are from this run's sign-off
reports, ``make xtalk`` (``build/xtalk/reports``), ``make rule-spacing`` and
the flow's cell reports. Windows are the switching windows of the crosstalk
check; the bound is the same analysis with every aggressor switching at
once, not judged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - sign-off setup / hold, top (ps)
     - +48.4 / +9.5
     - +62.7 / +10.0
   * - sign-off setup / hold, tile (ps)
     - +49.2 / +10.9
     - +49.1 / +11.0
   * - flat setup / hold, no windows (ps)
     - +39.6 / +10.0
     - +41.3 / +10.2
   * - skew through the hierarchy, SS / FF (ps)
     - 46.1 / 33.5
     - 73.3 / 42.5
   * - setup under windows, tile / top / flat (ps)
     - -0.6 / +6.3 / -2.4
     - +31.0 / -19.3 / +6.0
   * - hold under windows, tile / top / flat (ps)
     - +7.2 / +4.8 / +4.7
     - +7.3 / +5.1 / -0.8
   * - setup under the bound (without windows), tile / top / flat (ps)
     - -5.3 / -1.3 / -7.8
     - +25.0 / -23.5 / +1.3
   * - hold under the bound, tile / top / flat (ps)
     - +1.8 / +2.1 / +1.0
     - +1.9 / -0.1 / -9.4
   * - skew at SS under windows / under the bound (ps)
     - 106.8 / 112.0
     - 145.0 / 147.7
   * - top glitches over the bar under windows: clock, clock-gate enable, reset, scan enable, SRAM clock and control
     - 0, 1, 1, 8, 4 (14)
     - 0, 0, 0, 1, 1 (2)
   * - the same without windows
     - 0, 3, 4, 15, 5 (27)
     - 0, 0, 0, 2, 1 (3)
   * - tile glitches over the bar
     - none (worst 17.4%)
     - none (worst 17.3%)
   * - rule spacing breaks, clock rule: tile / top
     - 14 shapes on 3 nets / 1,144 on 52
     - 14 on 3 / 1,606 on 66
   * - rule spacing breaks, judged nets' rule: tile / top
     - none / 16,128 shapes on 191 nets
     - 24 on 2 / 19,793 on 196
   * - top own power / tile power (mW)
     - 18.478 / 8.416
     - 18.169 / 8.423
   * - top cells: flops, clock gates, hold cells, buffers, inverters, logic
     - 4,948, 28, 3,360, 4,302, 7,862, 2,223 (22,723)
     - 4,948, 28, 3,050, 4,097, 7,745, 2,234 (22,102)
   * - tile cells
     - 13,696
     - 13,740
   * - SLVT share, tile / top
     - 5.6% / 16.1%
     - 6.2% / 13.9%
   * - wire, top / tile (mm)
     - 741.7 / 72.4
     - 744.7 / 72.7
   * - wire under the rules, top: clock / judged (mm)
     - 10.8 / 17.1
     - 11.1 / 18.1
   * - tracks that the rules' spacing takes beyond plain wires, top: clock / judged (mm)
     - 43.0 / 34.2
     - 44.4 / 36.2
