Crosstalk in release 1.6: the readings of release 1.5 and every attempt
=======================================================================

Release 1.5 left ten rows in ``signoff/pending``. This record reads where
the two timing misses of release 1.5 come from, stage by stage, and gives
each attempt of release 1.6 at each open item with its figures, failed ones
too. Figures are from ``make xtalk`` and ``make rule-spacing`` on sign-off's
own extraction of each layout unless a line says otherwise.

Readings of release 1.5
-----------------------

The readings come from ``make xtalk-stages`` (``scripts/stage_reading.tcl``
and ``scripts/stage_coupling.py``) on the layouts of run release-1.5: the
flat design at SS in the functional mode, once on the nominal extraction and
once on the windowed copy that the crosstalk check reads, with each net's
coupling and the part of it that the windows keep.

Skew under windows
~~~~~~~~~~~~~~~~~~

The worst pair was the scan flop ``u_feeder.g_tower[1].tower_s1[49]`` (late)
against ``u_tile6/tower_s4[12]`` (early). Their clock paths share the root
buffer and ``clkbuf_1_0_0_clk`` and part at its output, 86 ps into the tree,
so almost all of both paths counts.

================================ ============ ============ =====================
Part of the 106.8 ps             Late path    Early path   Pair
================================ ============ ============ =====================
nominal arrival at the sink      382.7 ps     325.4 ps     57.3 ps apart
derates (1.05 late, 0.95 early)  +19.1 ps     -16.3 ps     35.4 ps
coupling under windows           +17.4 ps     -14.3 ps     31.7 ps
credit at the shared pin                                   -17.7 ps
skew under windows                                         106.8 ps
================================ ============ ============ =====================

The coupling is spread thinly: 0.2 to 2.1 ps late a stage on the top's
trunks at five times the spacing, 3.4 ps on the net behind the feeder's
one-fold clock gate (``_06087_``), and 0.9 to 2.0 ps a stage inside the
tile at three times the spacing. No single net or layer stands out, and most
of each stage's coupling is to data nets whose windows overlap the clock's
rising edge. The largest single part is the nominal spread of the top's own
registers, 329.3 to 375.4 ps at their midpoints. The latest registers hang
behind the feeder's tower gates 0 and 1 (375.4 and 371.8 ps against a median
of 353.8 ps): their one-fold gates drive their branches' roots through
6.7 kohm, the slowest stage of the tree (37 ps). With two-fold gates on the
routed layout the late sink came 15.6 ps sooner, with three-fold 18.8 ps.

The tile's path
~~~~~~~~~~~~~~~

``g_reading[3].u_select.reached_s5[14]`` to ``distance_s6[11]`` in
``u_tile5`` lost 50.3 ps to the windows. At the launching flop's output the
late arrival was already 25.5 ps later than nominal, most of it from the
launch clock's coupling in the tile's tree. Along the carry chain most
stages lost well under a picosecond; the largest steps were 14.7 ps at one
AOI21 and 4.7 ps at one AND3, and the capture clock's early arrival took the
rest. The cost therefore sits in the tile's clock tree and is spread along
the chain, not in one aggressor, and the tile had no repair that saw it.

Runs
----

Every attempt below is a run of the whole flow on the commit named, with the
layout tool at four to six threads (results do not depend on the count).
The tile's step and the screen came first; from run xtalk-c1 on, every top
starts from the same tile, so every top in this table has the same
synthesis, placement and tree, and differs from release 1.5's in all three:
the tile's new timing views moved a handful of cells in the top's synthesis,
and the tree built on the new placement came out 25 ps deeper (latency 188
to 396 ps at SS against 176 to 370) with 343 clock nets against 296.

========== ======= ========================================================
Run        Commit  What it adds
========== ======= ========================================================
xtalk-c0t  9308a43 the tile's repair under windows (tile alone)
xtalk-c0s  5ded4a4 late branches on release 1.5's routed top, in its
                   crosstalk step (top alone, on release 1.5's tile)
xtalk-c1   3530252 both levels: the tile's step, late branches at the tree,
                   the scan enable class, the reset port's tree judged, the
                   screen in every round with cures by the design repair
xtalk-c2   903bc1d xtalk-c1 with the routed tree evened out, ruled wires
                   kept through the rounds, cures by drive and split, cures
                   ahead of the timing repair
xtalk-c3   dc69ea9 xtalk-c2 with the leaf clock rule at three times
xtalk-c4   7c43cd5 xtalk-c3 with the repair's new judged nets cured at once
xtalk-c6   a07a79f xtalk-c2 with up to seven rounds and the step's screen
                   holding the judged nets at every instant
xtalk-c7   96b3e33 xtalk-c6 with slew and capacitance closed on the
                   extraction after the step (9_close)
========== ======= ========================================================

Run xtalk-c5 (xtalk-c4 with seven rounds) was stopped in its fourth round
once xtalk-c3 and xtalk-c4 had shown the leaf rule's cost. The top's
``--record`` run on xtalk-c6 failed ``electrical``: one repair buffer
(``load_slew9196``) read 320.9 ps of slew against the limit of 320, left by
the step's last round. xtalk-c7 adds a step after the crosstalk step that
mends slew and capacitance alone on the extraction of the layout as it
stands until a round changes nothing; on xtalk-c6's layout it resized five
cells and added one buffer in one round, and the next round found nothing.
Release 1.6's candidate was xtalk-c7; release 1.6's run (`release-1.6`_,
in ``runs/release_1_6.rst``) built its layouts bit for bit.

Tile setup under windows
~~~~~~~~~~~~~~~~~~~~~~~~

The tile now has the top's step after its route (``flow/tile_xtalk.tcl``,
9_xtalk): the routed tile is extracted by the open extraction that sign-off
runs, its windows are taken as the check takes them, and setup (margin
8 ps, for the 2 ps by which the path reads worse flat) and hold (margin
3 ps) are repaired on the windowed copy, in two rounds. The first try
repaired hold with the repair's own padding of narrow ends and took 444
delay cells for 3 ps of margin; with missed ends alone it took 2.

================================= =========== ===========
Tile (func SS / FF), ps           release 1.5 xtalk-c0t
================================= =========== ===========
sign-off setup / hold             +49.2/+10.9 +49.1/+11.0
setup on the extraction as it is  +46.2       +46.2
setup under windows               -0.6        +31.0
setup under the bound             -5.3        +25.0
hold under windows                +7.2        +7.3
hold under the bound              +1.8        +1.9
================================= =========== ===========

The first round resized 393 cells and added 44 (42 slew buffers, 2 hold
cells); the second found nothing to do. Flat, the tile's path no longer
binds: flat setup under windows is set by the top's ends in every run below.
One attempt closed this item.

Skew under windows
~~~~~~~~~~~~~~~~~~

The reading put the largest part of the skew in the nominal spread of the
top's registers, with the feeder's tower gates the slowest stage of the
tree, so the first attempt speeds the late branches: the clock cell nearest
above each register that ends more than 8 ps after the median (its clock
gate, else the buffer that drives it) takes the next drive of its kind, the
gates' larger drives freed for this alone (``speed_late_branches`` in
``flow/top_clock.tcl``). On release 1.5's routed top (xtalk-c0s, in its
crosstalk step) it made three gates two-fold and took skew under windows
from 106.8 to 101.9 ps (midpoints 47.5 to 45.0 ps), but the link inputs,
whose hold cells were already in place, lost their setup (flat -10.8 ps
under windows, 2,370 cells added in the first round). From xtalk-c1 on it
runs right after the tree, before any repair.

The second attempt evens out the routed tree on extracted wires after the
routed repair (the layout tool's tree repair, judged by skew). On xtalk-c2
its one round was undone: by its own measure skew rose from 85.3 to 143 ps.

The third attempt gives the nets that clock flops alone the plain three
times the spacing (``xtalk_clock_leaf``), the trunks, gates and block pins
keeping five times, since the leaves cost the skew pair under a picosecond
a stage and the global route gave up the rule on leaf nets under
congestion. It took the nets whose rule the global route gave up from 58 to
24 and the skew at midpoints from 77.7 to 60.7 ps, but skew under windows
only from 144.8 to 136.6 ps, and the top's sign-off setup fell from +62.0 to
+39.8 ps, under its goal, so the rule was dropped.

=========== ============ ============= ============== ===================
Run         Skew under   Skew at       Between group  Latest / earliest
            windows, SS  midpoints     means          (windows)
=========== ============ ============= ============== ===================
release 1.5 106.8        47.5          31.5           feeder tower 1 /
                                                      ``u_tile6``
xtalk-c0s   101.9        45.0          31.7           feeder tower 0 /
                                                      ``u_tile6``
xtalk-c1    142.5        76.1          61.0           SRAM ``u_cal`` /
                                                      ``u_tile0``
xtalk-c2    144.8        77.7          61.8           SRAM ``u_cal`` /
                                                      ``u_tile0``
xtalk-c3    136.6        60.7          48.4           table store row 2 /
                                                      ``u_tile0``
xtalk-c6    145.7        77.5          62.1           SRAM ``u_cal`` /
                                                      ``u_tile0``
xtalk-c7    145.0        76.7          61.6           SRAM ``u_cal`` /
                                                      ``u_tile0``
=========== ============ ============= ============== ===================

The tree of xtalk-c1 and later is the weaker draw: at the tree it already
reached the top's registers 33 ps later than release 1.5's (mean 380 against
347 ps), and on the global routes one leaf net under the feeder's gate 3 had
931 ps slews where the route gave up its rule. The late branches then found
two table store gates to strengthen and two BUFx12 leaves with no stronger
step. Skew under windows stays open.

Judged nets over the glitch bar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's fourteen nets over the bar and their causes:

- Eight scan enable nets (worst ``net5426``, 28.7%): 32 to 70 um of routed
  wire and 1.0 to 2.0 kohm of it, behind drivers of 0.8 to 3.0 kohm
  (``rebuffer*`` from the setup repairs, ``max_length*`` from the repeaters
  at 40 um). ``scan_en`` is held in both modes, so windows relieve nothing.
- ``net7416``, reset (33.9%): the ``rst_n`` port's tree into the two
  ``merge_reset`` registers, 92 um behind a BUFx12f that the design repair
  put in (``load_slew7416``). The flow's judged nets left the reset port's tree out
  (only the reset registers' outputs were in), so it took neither the rule
  nor the length bound.
- ``_08152_``, clock-gate enable (34.1%): 58 um from a logic gate
  (``_14495_``, 1.6 kohm), which no driver floor reaches.
- Four SRAM control nets (worst ``net9481``, 28.5%): 38 to 88 um, two of
  them behind the 40 um repeaters and two from logic gates at 2.4 kohm.

The fixes, at the stage that made each net:

- Scan enable is a net class of its own (``xtalk_scan_enable_tree`` in
  ``flow/xtalk_rules.tcl``), laid before the global route: eight-fold
  drivers from 10 um and repeaters every 30 um of estimated wire, on the
  ruled layers. The bound comes from the screen's own formula: on release
  1.5 its glitch for these nets came to k L (R_drv + r L / 2), with
  r = 0.024 kohm and k = 0.0025 per kohm and um (the 90th percentile of the
  307 nets over 10 um), which keeps an eight-fold driver under 20% of VDD up
  to about 55 um of routed wire. On xtalk-c1 it took 107 repeaters and made
  331 drivers eight-fold.
- The reset port's tree joins the judged nets, as the screen takes it.
- Every round of both levels' crosstalk steps runs the check's own screen
  on its extraction and cures the nets over 22%: an eight-fold driver where
  the driver is a weaker buffer or inverter, and, where the pins span more
  than 20 um, the farther half of the loads behind a new eight-fold buffer.
  The cures come ahead of the round's timing repair, which sees their cells,
  and a later round that cures repairs timing again.

=========== ===== ================ ====== ========== ============ =======
Run         Clock Clock-gate       Reset  Scan       SRAM control Worst
                  enable                  enable
=========== ===== ================ ====== ========== ============ =======
release 1.5 0     1                1      8          4            34.1%
xtalk-c1    0     0                1      0          1            32.9%
xtalk-c2    0     1                1      0          1            32.5%
xtalk-c6    0     0                0      1          0            25.4%
xtalk-c7    0     0                0      1          1            40.0%
=========== ===== ================ ====== ========== ============ =======

The scan enable class closed its kind at once (worst 21.6% and 20.7%).
The first cures, by the design repair's repeaters, reached one of eight nets,
and since they came after the round's timing repair they left SRAM write
enables 32 ps short under windows. The screen in the step then missed the
last three nets of xtalk-c2 (``net10490``, reset, read 0.0% in the step and
31.1% in the check): the step's windows span both corners at once, so a net
that the check holds between its per-corner windows looked busy all period.
From xtalk-c6 on the step's screen holds every judged net at every instant
(the screen's ``--held`` option), as the check holds scan enable; read so,
the step's screen of xtalk-c2's last round puts exactly those three nets
over 22%. On xtalk-c6 the step's screen found 19 nets over 22% in its first
round, then 10, 5, 2, 2, 5 and 2; the check finds one net over the bar,
``net10288`` (scan enable, 25.4%), and the worst SRAM control net at 23.9%.
The seventh round's cures and repair were routed after its screen. The
closing step of xtalk-c7 then routed 1,100 nets again around five resized
cells, and one SRAM control net (``net10304``), at 21.5% in the step's last
screen, came out at 40.0%: 52 um behind a 3.0 kohm driver. The step that
closes slew does not screen what it reroutes.

The rules kept
~~~~~~~~~~~~~~

On release 1.5's top the judged nets broke their spacing 1,800 times after
the first detailed route, 3,606 times after the routed repairs and 16,128
times after the crosstalk step; the clock nets 1,115, 1,715 and 1,144
times. The router keeps a rule's spacing only where it can and writes the
rest as taper (its DRT-9920 and DRT-9919): after the first route 427 um of
ruled wire could not keep the rule away from pins, after the crosstalk step
2,150 um. Most of the growth therefore came with the routes of the repairs.

- Routing the ruled nets first (the router's ``-first_nets``), in every
  detailed route: rerouting every ruled net of release 1.5's first route so
  took its violations from 1,115 to 739 (clock) and 1,800 to 490 (judged),
  but left the route 1,005 violations short of closing; in the tile's flow
  it made things worse (clock 14 to 162 shapes, judged 24 to 166), since
  with timing loaded the router sets a first net's spacing by its slack.
  Dropped.
- A rule spacing repair at the end of the crosstalk step: the check runs on
  the layout, plain neighbours closer than a rule are routed again, and
  ruled nets too close to another cell's pin too, against blockages that
  hold every ruled shape's spacing nearby (the ECO stage's method). In the
  tile two passes took the violations from 42 to 216 and then to 62 (23 and
  39). Dropped.
- Ruled nets whose pins stay the same keep their wires through the
  crosstalk rounds (at the top, 407 of them in xtalk-c2's first round):
  the judged nets' violations stayed where they were (23,903 on xtalk-c1,
  23,750 on xtalk-c2), so the taper comes from the nets that the repairs and
  the cures make, not from the ones they touch. In the tile it gained
  nothing either (17 and 25 against 14 and 24) and is off there.
- The leaf clock rule at three times (above) took the nets whose rule the
  global route gave up from 58 to 24, at the setup cost given above.

The ECO stage now keeps the fixed ruled wires' spacing: each shape of a
fixed ruled net within 2 um of the touched cells becomes, for the ECO's
route, a blockage of its size that asks for its rule's spacing, and a second
route after the blockages are gone gives the true count. The rehearsals on
release 1.5's base then added no shape beyond the base's (42 and 31 before),
and ``make tile-eco-rule-spacing`` and ``top-eco-rule-spacing`` judge an
ECO's rule spacing on its base's report (``scripts/rule_spacing_base.py``,
seen to fail on the base's report with one shape left out).

The margin that the repair under windows spends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each round of the top's step now writes its cost to
``reports/9_xtalk_rounds.txt``. On xtalk-c6:

===== ======================================= ======= ============
Round Cells added                             Resized Area (um2)
===== ======================================= ======= ============
1     1,254 hold, 734 rebuffer, 17 glitch     1,026   +173.8
2     144 hold, 9 glitch, 2 slew              12      +11.1
3     24 hold, 5 glitch                       8       +2.6
4     4 hold, 2 glitch, 1 slew                2       +0.6
5     50 rebuffer, 24 hold, 2 glitch          25      +7.9
6     14 hold, 4 glitch                       3       +1.7
7     17 hold, 2 glitch, 1 slew               2       +1.4
===== ======================================= ======= ============

Almost all of the cost is in the first round, on the first extraction, where
1,298 ends missed hold at FF under windows by up to 34.3 ps (the link inputs
and the SRAM write data) and 76 missed setup at SS by up to 108.9 ps. The top
ended with 3,050 hold cells against release 1.5's 3,360 and its sign-off
setup at +62.6 ps against +48.4; both moved with the new placement and tree
as much as with the step, so the share of each is not known. No cell was
taken out again: the rounds after the first add little, and a removal of hold
cells that no end under windows needs was not tried.

The top's timing under windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's top met setup and hold under windows (+6.3 and +4.8 ps). On
the new tree every run's step met them in its own view before its last
round, and the check then read them after that round's changes were routed:

=========== ========= =============== ============== =============== =======
Run         Sign-off  Top setup /     Flat setup /   Hold cells,     Cells
            setup     hold, windows   hold, windows  top
=========== ========= =============== ============== =============== =======
release 1.5 +48.4     +6.3 / +4.8     -2.4 / +4.7    3,360           22,723
xtalk-c1    +60.5     -31.8 / +2.5    -31.4 / -3.0   3,067           22,094
xtalk-c2    +62.0     -3.1 / -7.2     +3.2 / -7.2    3,039           22,301
xtalk-c3    +39.8     -14.5 / +2.6    +1.3 / +1.3    3,343           23,221
xtalk-c4    +47.2     -40.7 / -0.4    not run        3,283           22,908
xtalk-c6    +62.6     -19.5 / +5.6    +6.3 / +1.9    3,050           22,101
xtalk-c7    +62.7     -19.3 / +5.1    +6.0 / -0.8    3,050           22,102
=========== ========= =============== ============== =============== =======

On xtalk-c1 the last two rounds cured without a timing repair after them,
which left the SRAM write enables 32 ps short; from xtalk-c2 the cures come
ahead of the repair. xtalk-c2 ended on a round whose extraction read +4.6
and +0.7 ps and whose changes then broke hold on four SRAM write data ends;
xtalk-c6 allows seven rounds, met hold and flat timing, but its seventh
round still changed the layout after its last look (+4.0 ps setup there)
and seven link inputs into the feeder end 19.5 ps short. On xtalk-c7 the
closing step's routes took flat hold under windows from +1.9 to -0.8 ps on
eight ends from ``rst_n``. The top's setup and the flat hold under windows
stay open.

.. _release-1.6: release_1_6.rst
