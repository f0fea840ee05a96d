Crosstalk under switching windows: release 1.4 read again, and the attempts of release 1.5
==========================================================================================

Release 1.5 judges the crosstalk check with switching windows (the plan's
"Crosstalk" section): a neighbour counts twice late and not at all early
only where its window overlaps the net's own, and a net is held, for the
glitch screen, only outside its own windows. The bound without windows stays
in every report beside the windowed figure. This record reads release 1.4
with the windowed check, names which of its ten open items were switchings
that cannot happen and which are real, and gives every attempt of release
1.5 with its figures, failed ones too. Figures come from ``make xtalk`` on
sign-off's own extraction of each layout.

Release 1.4 with windows
------------------------

Run xtalk-1.4-windowed: ``make xtalk`` at commit 42b70ca on the layouts of
run release-1.4 (commit 80977aa, bit for bit the same as its record runs).

The windows are wide. Each net's window runs from its earliest early arrival
to its latest late arrival plus its transition, and the arrivals carry the
bound's cost, so half of the tile's nets are switching during a quarter of
the period or more. Of the top's 992,506 coupling entries at SS in function
mode (each capacitance stands under both of its nets, as the census counts
it), 873,684 join nets whose windows overlap (80.8 of 81.8 pF); only 1.0 pF
counts once instead of twice. No net was left without an arrival:
in function mode 805 top nets are held at 0 and 94 at 1 (``scan_en`` and its
buffer tree, the spare clusters' ties, tied-off inputs), in shift mode 286
and 597. Every end's windowed cost lay between nothing and its cost under the
bound (16,548 top ends and 49,380 flat ends compared, to 0.05 ps).

.. list-table:: Release 1.4: timing under windows and under the bound (ps, ends below 0 in brackets)
   :header-rows: 1

   * - Level
     - Setup, extracted
     - Setup under windows
     - Setup under the bound
     - Hold, extracted
     - Hold under windows
     - Hold under the bound
   * - tile
     - +49.7
     - +18.3
     - +11.9
     - +9.9
     - +6.6
     - +1.7
   * - top
     - +80.4
     - -108.8 (70)
     - -114.0 (78)
     - +8.9
     - -32.4 (1,280)
     - -39.5 (2,122)
   * - flat
     - +49.7
     - -125.6 (126)
     - -131.6 (141)
     - +8.9
     - -32.4 (1,121)
     - -39.5 (2,147)

Shift mode at FF reads -12.6 ps under windows at the top (83 ends), against
-39.5 ps under the bound: its period of 10 ns leaves the windows sparse.
Skew through the hierarchy under windows is 138.7 ps at SS in function mode
(141.1 under the bound) and 81.5 ps at FF, against the limit of 100 ps.

The windows clear the top's five reset nets, and three other judged nets:

.. list-table:: Release 1.4: judged nets over the glitch bar of 25% of VDD
   :header-rows: 1

   * - Kind of pin
     - Over the bar without windows
     - Impossible switchings (windowed glitch)
     - Real, over the bar under windows
   * - clock
     - 2
     - ``clknet_1_0_0_clk`` (24.6%)
     - ``clknet_0__06103_`` (25.4%), the trunk of 192 um on M7 and M6
   * - clock-gate enable
     - 8
     - ``_00681_`` (41.4% to 11.8%), ``_11143_`` (17.9%)
     - 6: ``net6757`` (33.0%), ``net3599``, ``net10947``, ``net10727``,
       ``_06790_``, ``net3750`` (25.7%)
   * - reset
     - 5
     - all 5: ``net55`` (44.6% to 0.2%), ``net56`` (4.2%), ``net54``
       (7.3%), ``net6756`` (17.0%), ``net10841`` (24.6%)
     - none
   * - scan enable
     - 5
     - none, since ``scan_en`` is held in both modes and its nets are held
       at every instant
     - 5: ``net5521`` (35.7%), ``net5509``, ``net5554``, ``net5534``,
       ``net5520`` (25.4%)
   * - SRAM clock and control
     - 14
     - 6: ``net10922``, ``net10885``, ``net10893``, ``net10900``,
       ``net10886``, ``_11129_`` (20.1% to 24.6%)
     - 8: ``net10882`` (31.9%), ``net10903``, ``net11023``, ``net10895``,
       ``net10909``, ``net4208``, ``net10913``, ``net10898`` (25.9%)

So of release 1.4's ten open items, the reset glitches were impossible
switchings; setup, hold and skew at the top and flat, and the clock,
clock-gate enable, scan enable and SRAM glitches are real. The windowed
setup miss is the same feeder-to-tile tower path as before
(``u_feeder.g_tower[2].tower_s1[90]`` to ``u_tile2/tower_data[90]``, 317 ps
of cost on an arrival of 1,108 ps). The worst windowed hold end moved to the
SRAM write data (``u_feeder.packet_s1[33]`` to ``u_gain_b``'s ``wd_in[33]``,
-32.4 ps), with the scan shift paths of the table store just behind.

The real glitches share one shape: a judged net of 46 to 111 um held by a
repair buffer, with 1 to 2.8 kohm of its own wire behind a driver of 1 to
5 kohm. The census by layer (run xtalk-layers-1.4) shows that 85% of the
top's clock coupling comes from neighbours on the wire's own layer, so three
times the spacing left most of it in place.

The windowed check was seen to fail on bad inputs. ``make xtalk-selftest``
moved one neighbour's window onto the edge of a held net at the top (on
release 1.4 ``net3116`` onto reset ``net56``, which it raised from 4.2% to
14.1%), and the screen failed that net at a bar between the two, where a
control run with the windows as they were did not. An ECO's reports are
judged on the base's bars (``--base``): a copy of xtalk-b5's top screen with
one SRAM control net added over the bar failed on that net, and the same
reports judged against themselves passed.

Attempts of release 1.5
-----------------------

Each attempt was judged at global route and then by the windowed check on
its routed layout. Sign-off's figures come from ``--only slack,electrical``
runs on attempts.

xtalk-b1 (``runs/xtalk_2.rst``) lays the clock rule as soon as each level's
tree stands and balances the tree on the rule wire's values, and gives the
nets of every routed repair their rules and driver floor. The top came out
of a new placement (the tile's models changed), with sign-off setup
+103.7 ps and hold +7.1 ps and the top's clock coupling at 24.9%; under the
bound it read worse (setup -158.5 ps, hold -44.2 ps, skew 154.4 ps), with
fewer glitches (0, 7, 3, 1 and 9). It ran before the windowed check and was
not read with windows.

xtalk-b2 puts a new step after release 1.4's route (9_xtalk): the routed
layout is extracted as sign-off extracts it, the windows are taken as the
check takes them, and setup and then hold are repaired once on the windowed
copy. Setup under windows went from -108.8 to -67.3 ps at the top (18 ends)
and hold from -32.4 to -15.6 ps (38 ends); sign-off read +77.0 ps setup and
+10.3 ps hold, and one hold cell's input over the slew limit
(``hold12501/A``, 405 ps at SS against 320). The setup repair's changes to
the tree for near misses took skew under windows from 138.7 to 147.5 ps.

xtalk-b3 runs that step in three rounds, each extracting the layout that the
round before left, mends slew on the extraction as it is first, and keeps
the setup repair off the tree. On release 1.4's route the top's setup under
windows came to -1.7 ps (one end, the SRAM write data ``wd_in[108]``), hold
to -16.9 ps in function mode and +4.6 ps in shift mode, flat setup to
-25.9 ps; sign-off read +77.4 ps setup and +10.4 ps hold with every slew and
capacitance limit met. Skew under windows stayed at 148.1 ps, and the step's
own repair buffers put new scan enable nets over the glitch bar (2, 4, 1, 8
and 6 judged nets over it). The worst hold ends left were the link inputs
into the feeder (``link_data[211]``, -16.9 ps) and the SRAM write data, whose
paths also have little setup under windows, so the hold repair could not pad
them (RSZ-0064 in each round).

xtalk-b4 takes xtalk-b1's clock steps and the rule hooks of run
rule-spacing-2 (the judged nets held to the clock layers) to both levels,
gives the top's clock nets five times the spacing, makes the judged nets'
weak drivers four-fold from 15 um on, puts repeaters on judged nets over
40 um before the global route, and runs xtalk-b3's three rounds after the
route. The global route closed after giving up the rule on 11 nets
(GRT-0273), and the rounds took the top's setup under windows from -165.2 to
-22.3 ps and hold to -2.4 ps (the layout step's own reading, with the link
and scan inputs' extra hold uncertainty). The detailed route of the last
round did not close (2,094 violations, DRT-9910), and the finishing step
stopped on 1,367 router markers, so this layout was never signed off.

xtalk-b5 is xtalk-b4 with one more measure in each round: where an end
misses hold under windows while its setup under windows is under 30 ps, delay
cells cannot mend it, so the data nets of its worst hold path take the judged
nets' spacing and are routed again (88 nets in the first round, none after).
Its rounds routed clean, and it is release 1.5's layout. The tile is that of
xtalk-b4 (tile run 1.5, SIGNOFF PASS with ``--record``).

.. list-table:: The top in xtalk-b5's rounds, under windows as each round found it (the layout step's reading, ps)
   :header-rows: 1

   * - Round
     - Setup (ends below 0)
     - Hold at FF (ends below 0)
     - Cells added or changed, nets routed again
   * - 1
     - -165.2 (195)
     - -31.3 (926)
     - 4,888 (2,339 new), 11,176
   * - 2
     - -46.0 (130)
     - -9.0 (11)
     - 386 (88 new), 4,360
   * - 3
     - -6.0 (12)
     - -16.2 (4)
     - 893 (240 new), 4,497
   * - 4 (slew only)
     - \-
     - \-
     - 5 (1 new), 1,110

The check then read the final layout at +6.3 ps setup and +4.8 ps hold under
windows, without the layout step's extra hold uncertainty at the inputs.

Release 1.5 against release 1.4
-------------------------------

Figures of both releases from their sign-off runs and ``make xtalk`` on
them (release 1.4 read with the windowed check of commit 42b70ca). Glitch
counts are judged nets over 25% of VDD, by kind of pin: clock, clock-gate
enable, reset, scan enable, SRAM clock and control.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - top sign-off setup / hold (ps)
     - +80.8 / +8.9
     - +48.4 / +9.5
   * - tile sign-off setup / hold (ps)
     - +51.5 / +9.9
     - +49.2 / +10.9
   * - flat setup / hold (ps)
     - +44.2 / +10.0
     - +39.6 / +10.0
   * - setup under windows, tile / top / flat (ps)
     - +18.3 / -108.8 / -125.6
     - -0.6 / +6.3 / -2.4
   * - hold under windows, tile / top / flat (ps)
     - +6.6 / -32.4 / -32.4
     - +7.2 / +4.8 / +4.7
   * - setup under the bound, tile / top / flat (ps)
     - +11.9 / -114.0 / -131.6
     - -5.3 / -1.3 / -7.8
   * - hold under the bound, tile / top / flat (ps)
     - +1.7 / -39.5 / -39.5
     - +1.8 / +2.1 / +1.0
   * - skew at SS under windows / under the bound (ps)
     - 138.7 / 141.1
     - 106.8 / 112.0
   * - skew at midpoints, SS / FF (ps)
     - 40.7 / 30.4
     - 47.5 / 34.4
   * - top glitches over the bar, under windows
     - 1, 6, 0, 5, 8 (20)
     - 0, 1, 1, 8, 4 (14)
   * - top glitches over the bar, without windows
     - 2, 8, 5, 5, 14 (34)
     - 0, 3, 4, 15, 5 (27)
   * - tile glitches over the bar
     - none (worst 18.1%)
     - none (worst 17.4%)
   * - coupling on the top's clock nets
     - 26.1% of their capacitance
     - 14.4%
   * - top own power / tile power (mW)
     - 17.305 / 8.432
     - 18.478 / 8.416
   * - top cells: flops, clock gates, hold cells, buffers, inverters, logic
     - 4,948, 28, 1,603, 3,465, 7,478, 2,253 (19,775)
     - 4,948, 28, 3,360, 4,302, 7,862, 2,223 (22,723)
   * - tile cells
     - 13,650
     - 13,696
   * - wire, top / tile (mm)
     - 730.0 / 72.2
     - 741.7 / 72.4
   * - wire under the rules, top: clock / judged (mm)
     - 11.2 / 14.9
     - 10.8 / 17.1
   * - tracks that the rules' spacing takes beyond plain wires, top (mm)
     - 22.4 (clock, three times) / 29.9
     - 43.0 (clock, five times) / 34.2
   * - rule spacing: nets that break their rule, tile / top
     - 15 / 128 (checked as release 1.4's check read it)
     - 3 / 243

The census of release 1.5's run prints the clock rule's tracks as for three
times the spacing (21.5 mm); the figure above takes the top's five times.

What stays open
---------------

- Tile setup under windows misses by 0.6 ps at one end, a carry path of the
  select logic whose cost is 50.3 ps; the clock rule at the tree and the
  judged nets' layer range moved the tile's extracted setup from +49.7 to
  +46.2 ps. Only one tile layout was made in this release, so this is a
  regression of a met target after one attempt, not a target that three
  attempts missed. Flat setup under windows misses by 2.4 ps on the same
  path in ``u_tile5``.
- Skew under windows is 106.8 ps, against 100: the tree's two halves part at
  its first buffer, and the step that would split it later was not tried.
- 14 judged nets of the top stay over the bar under windows (27 without),
  eight of them scan enable nets, which windows cannot relieve because
  ``scan_en`` is held in both modes.
- Rule spacing: the router writes rule wire as taper beyond the pins' reach
  at the top (243 nets), most of it under the congestion that five times the
  clock spacing and the repeaters brought; the check judges it.
- The bound under windows takes each net's window from the bound's own
  arrivals and does not iterate; two nets that cannot switch in the same
  cycle for logical reasons still count as switching together.
