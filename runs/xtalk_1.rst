Crosstalk on release 1.3, and the attempts of release 1.4
==========================================================

Release 1.4 adds an own check of crosstalk (``make xtalk``, the plan's
"Crosstalk" section). This record gives what the check found on release 1.3,
the causes read from it, every attempt to close them with its figures, and
what release 1.4 keeps. All figures are from ``make xtalk`` on sign-off's own
extraction of each layout (``signoff run --only parasitics`` on attempts,
the full sign-off run on releases), the worse of the two modes unless a
column says otherwise.

Release 1.3 under the bound
---------------------------

Run xtalk-1.3: ``make xtalk`` on the build of run release-1.3 (commit
78c0bb3), with the scripts of commit aedc7ce and later.

Census. Coupling is 61.9% of the top's wire capacitance (80.0 of 129.2 pF)
and 47.6% of the tile's (5.6 of 11.7 pF); on clock nets 30.4% at the top and
28.7% in the tile. At the top 6,969 signal nets, with 413 mm of wire, have more
than 60% of their capacitance in coupling. The most coupled net, ``net2681``
(386 um, M7, M6, M5), has 63.9 fF of coupling against 23.6 fF to ground.
The top's clock trunks (``clknet_3_0__f_clk``, ``clknet_0__06085_``, 190 um,
mostly on M7) carry 9 fF of coupling each, a third of their capacitance.

.. list-table:: Timing under the bound, release 1.3 (ps; nominal is sign-off's extraction as it is)
   :header-rows: 1

   * - Level
     - Setup nominal (SS)
     - Setup under the bound
     - Ends below 0
     - Hold nominal (FF)
     - Hold under the bound
     - Ends below 0
   * - tile
     - +43.3
     - +16.9
     - 0
     - +11.1
     - -1.4
     - 3
   * - top
     - +92.4
     - -207.7
     - 187
     - +8.4
     - -36.7
     - 1,781
   * - flat
     - +43.3
     - -224.5
     - 244
     - +8.4
     - -37.6
     - 1,924

Skew through the hierarchy under the bound (the worst pair of sinks, with the
credit of the clock path they share): 155.4 ps at SS and 99.9 ps at FF,
against 58.0 and 43.7 ps at the midpoints of early and late arrivals. The
worst pair parts at ``clkbuf_1_0_0_clk/Y``, the first split of the top's
tree, so the whole of each branch (about 300 ps at SS) counts once late and
once early.

.. list-table:: Glitch screen, release 1.3 (nets over the bar of 25% of VDD, worst estimate)
   :header-rows: 1

   * - Kind of load pin
     - Tile
     - Top
   * - clock
     - 0 (16.6%)
     - 1 of 352 (31.6%)
   * - clock-gate enable
     - 4 of 36 (33.8%)
     - 55 of 114 (66.4%)
   * - reset
     - none in the tile
     - 5 of 16 (46.2%)
   * - scan enable
     - 0 of 92 (23.8%)
     - 62 of 328 (70.6%)
   * - SRAM clock and control
     - none in the tile
     - 20 of 30 (62.2%)
   * - register data (listed)
     - 896 of 6,542 (51.9%)
     - 8,033 of 17,771 (79.2%)

Causes read from the reports
----------------------------

- Setup at the top: the ten worst ends are feeder-to-tile tower paths, into
  tiles 3, 6 and 7. The worst, ``tower_s1[81]`` of tower 7 into
  tile 7, runs through five one- to three-fold inverters that the setup
  repair chose, each driving 10 to 22 fF of which two thirds is coupling,
  with edges of 106 to 159 ps. Under the bound the same stages see 17 to 39
  fF and 166 to 270 ps edges: the data path loses 279 ps, the launch clock
  35 ps, and the tile's setup time grows by 24 ps with the slower edge.
  Cause: long, weakly driven stages on buses whose neighbours switch with
  them (the bits of one tower leave one register bank on one edge).
- Hold at the top and flat: the worst ends are short scan and table paths
  (``gain_east_s3`` to ``drawer_s3/SI``) and the link inputs. Of the 50 ps
  that the bound costs the worst path, 38 ps is the clock: the launch branch
  arrives 22 ps early and the capture branch 16 ps late, on trunk nets of
  which a quarter to a third is coupling. Cause: the clock nets' coupling
  over a deep tree.
- Hold in the tile: three scan and tower paths of about 120 ps, where the
  bound costs 16 to 18 ps.
- Skew: the same clock coupling, over the top's tree of about 370 ps at SS.
- Glitches: the judged nets over the bar are long (70 to 200 um) enable,
  scan enable and SRAM address nets in the spine and feeder strip, held by
  one- to three-fold repair buffers (2 to 9 kohm at SS) and running beside
  other long nets for tens of microns (up to 6.6 fF to one neighbour). In the
  tile the four are branches of the enable, 43 to 204 um long.

Attempts
--------

Each attempt was judged by ``make xtalk`` on sign-off's extraction of its
routed layout (``signoff run --only parasitics``), and the ones that kept
their figures by sign-off's power. The tile and the top changed together in
xtalk-a1, xtalk-a5 and xtalk-a7; the other attempts kept the tile of the one
before. Glitch counts are nets over the bar at the top, by kind: clock,
clock-gate enable, reset, scan enable, SRAM clock and control. Setup and
hold are at the top under the bound (ends below 0 in brackets), nominal is
the top on sign-off's extraction as it is.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change (cause it answers)
     - Top nominal setup / hold
     - Setup under the bound
     - Hold under the bound
     - Skew under the bound (SS)
     - Glitches at the top
     - Verdict
   * - release 1.3
     - \-
     - +92.4 / +8.4
     - -207.7 (187)
     - -36.7 (1,781)
     - 155.4
     - 1, 55, 5, 62, 20
     - tile: hold -1.4, 4 clock-gate enables over the bar
   * - xtalk-a1
     - clock nets at three times the spacing and judged nets at twice, both
       levels (clock coupling, long coupled enables); the top's repair on
       extracted wires with the layout tool's crosstalk terms (weak stages
       on coupled buses)
     - -6.9 / +7.9
     - -130.8 (318)
     - -33.9 (1,236)
     - 172.9
     - 4, 17, 3, 10, 13
     - top misses its +45 ps goal and sign-off's slack: the repair traded
       plain slack for its own crosstalk view (-434 to -173 ps); tile hold
       -4.9 ps
   * - xtalk-a2
     - xtalk-a1 and twice the spacing on the 420 top nets of 150 um or more
       (coupled buses)
     - \-
     - \-
     - \-
     - \-
     - \-
     - global route ended congested (GRT-0116: 13% of the die asked for
       more than detailed routing can fill), and the step stopped
   * - xtalk-a3
     - xtalk-a1 and a slew bound of 150 ps in the global-route repair
       (slow edges on coupled stages)
     - \-
     - \-
     - \-
     - \-
     - \-
     - the repair resized 4,320 cells for 1,825 slews, and the detailed
       route left 1,891 shorts; extraction refused the layout
   * - xtalk-a4
     - xtalk-a1's rules without the crosstalk terms; the global-route setup
       repair on wires of 1.62 times their capacitance, the coupled share
       sign-off reads (weak stages on coupled buses)
     - +68.5 / +7.9
     - -105.4 (26)
     - -54.1 (2,226)
     - 171.6
     - 4, 19, 3, 13, 14
     - setup ends fall from 187 to 26, but hold under the bound falls by
       17 ps
   * - xtalk-a5
     - width doubled on the top's clock and judged nets, judged drivers
       eight-fold, xtalk-a4's repair, and a hold step under the bound on the
       layout tool's extraction (margins 12 ps tile, 20 ps top)
     - +48.9 / +10.6
     - -249.3 (1,149)
     - -100.0 (1,718)
     - 273.6
     - 21, 22, 7, 21, 19
     - the step took 315 delay cells in the tile and 5,152 at the top; the
       tile's power rose to 8.458 mW (goal 8.44); with the wider clock wires,
       laid after the tree was built, skew under the bound rose to 273.6 ps
   * - xtalk-a6
     - xtalk-a5 without the raised capacitance
     - +8.9 / +13.9
     - -189.8 (1,301)
     - -83.0 (882)
     - 296.7
     - 13, 16, 7, 13, 16
     - as xtalk-a5, and the top misses its setup goal
   * - xtalk-a7
     - tile: clock and judged nets at three times the spacing, weak judged
       drivers four-fold, the hold step at 8 ps (14 cells); top: judged nets
       at three times the spacing, weak drivers four-fold, the layout tool's
       noise cures on the judged nets alone
     - +80.2 / +8.7
     - -181.9 (258)
     - -42.2 (2,068)
     - 148.3
     - 1, 6, 5, 3, 7
     - the tile meets every crosstalk target at 8.432 mW; the top's
       glitches fall by five sixths
   * - xtalk-a8
     - xtalk-a7 and the top's clock nets at three times the spacing
     - +80.4 / +8.9
     - -114.0 (78)
     - -39.5 (2,122)
     - 141.1
     - 2, 8, 5, 5, 14
     - own power 17.31 mW
   * - xtalk-a9
     - xtalk-a8, and on the judged nets twice the width, eight-fold drivers
       for three-fold ones and less, and a buffer after each register that
       drives one
     - +46.9 / +6.1
     - -106.7 (177)
     - -46.7 (1,830)
     - 177.5
     - 1, 7, 5, 10, 17
     - the noise-cure rounds took the top's setup to the goal's edge, and
       hold, skew and the glitches came out worse than in xtalk-a8
   * - xtalk-a10
     - xtalk-a8, and no top wire over a tile (an M7 obstruction over each),
       which removes the coupling that neither extraction holds
     - \-
     - \-
     - \-
     - \-
     - \-
     - the 33 nets that crossed the tiles left 124 router markers that the
       finishing step could not mend

Release 1.4 keeps xtalk-a8: the tile of xtalk-a7 and the top of xtalk-a8.
Its figures in the release run are those of the table above (the layouts
are the same, bit for bit), and the crosstalk items that it misses are open
in ``signoff/pending`` with their best figure and cause.

Release 1.4 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - tile under the bound, setup (SS) / hold (FF)
     - +16.9 / -1.4 ps
     - +11.9 / +1.7 ps
   * - top under the bound, setup / hold
     - -207.7 (187 ends) / -36.7 ps (1,781)
     - -114.0 (78) / -39.5 ps (2,122)
   * - flat under the bound, setup / hold
     - -224.5 (244) / -37.6 ps (1,924)
     - -131.6 (141) / -39.5 ps (2,147)
   * - skew under the bound, SS / FF
     - 155.4 / 99.9 ps
     - 141.1 / 90.8 ps
   * - skew at midpoints, SS / FF
     - 58.0 / 43.7 ps
     - 40.7 / 30.6 ps
   * - tile glitches over the bar (clock-gate enable, scan enable)
     - 4, 0
     - 0, 0
   * - top glitches over the bar (clock, clock-gate enable, reset, scan
       enable, SRAM clock and control)
     - 1, 55, 5, 62, 20
     - 2, 8, 5, 5, 14
   * - coupling share of wire capacitance, top / tile
     - 61.9 / 47.6%
     - 62.1 / 47.3%
   * - coupling share on clock nets, top / tile
     - 30.4 / 28.7%
     - 26.1 / 23.5%
   * - top wire over the tiles on M7 (the hierarchical gap)
     - 42 nets, 3.40 mm, at most 217 fF
     - 33 nets, 2.67 mm, at most 171 fF
   * - wire under non-default rules, top (tracks taken beyond plain wires)
     - 4.73 mm of clock roots at twice the spacing (4.7 mm)
     - 11.21 mm of clock (22.4 mm) and 14.94 mm of judged nets (29.9 mm), at
       three times the spacing
   * - wire under non-default rules, tile
     - 0.32 mm of clock roots (0.3 mm)
     - 4.45 mm of clock (8.9 mm) and 3.87 mm of judged nets (7.7 mm)
   * - sign-off setup (SS) / hold (FF), top
     - +92.5 / +8.4 ps
     - +80.8 / +8.9 ps
   * - sign-off setup / hold, tile
     - +43.4 / +11.1 ps
     - +51.5 / +9.9 ps
   * - top's own power, tile power (TT, ``workload``)
     - 16.94, 8.433 mW
     - 17.31, 8.432 mW
   * - top cells: all, flops, clock gates, hold buffers, buffers,
       inverters, logic
     - 19,110: 4,948, 28, 1,308, 3,184, 7,410, 2,232
     - 19,775: 4,948, 28, 1,603, 3,465, 7,478, 2,253
   * - wire length, top / tile
     - 723.0 / 71.8 mm
     - 730.0 / 72.2 mm
