Olivine-TTR plan
================

Olivine-TTR is the Level-1 tower processor of a tile-calorimeter trigger
receiver. It takes one readout drawer of eight towers per enabled cycle from
the link, calibrates each of the 48 photomultiplier readings, corrects their
time for walk, combines the two sides of each of the 24 cells, and sends one
20-bit result per tower to the trigger serializers. Eight identical tiles each
process one tower of the drawer. The top holds the link feeder, the table store
with its four SRAMs, the packet decoder and the output merge. The detector uses
eight of these chips for its 24 drawers.

What the ports do is specified in the interface page. This page explains how
the block is built and where its main sizes and margins come from.

Clock and throughput
--------------------

There is one clock, ``clk``. The bunch-crossing rate is 40.08 MHz and the
block runs at 28 times that, so the period is the smaller of 1/1.122 GHz
(0.8913 ns) and 1/(28 x 40.08 MHz) (0.8911 ns). We time at 0.891 ns. The
crossing sequencer enables 24 of the 28 cycles in every crossing, one drawer
per enabled cycle, so the block returns 24 x 8 = 192 towers per crossing.

Scan shift runs at 100 MHz (10 ns) in the ``shift`` mode. There is no other
clock and no clock-domain crossing.

The enable
~~~~~~~~~~

``link_enable`` is registered once at the top (``enable_q``). An enabled port
cycle loads the link register at its end, and every later stage, the SRAM
access and every tile register one cycle later, when ``enable_q`` is high. A
disabled cycle therefore moves nothing at either time. The enable register is
cloned in the RTL, one copy for each tile row and one for the spine, each
placed next to its loads. All copies take the same port, so the logic is still
registered once, and none of these paths has a multicycle or false-path
exception.

Clock gating uses the kit's integrated clock gate behind ``ttr_clock_gate``,
with the enable on its enable pin and ``scan_en`` on its test enable. The
enable net therefore ends on a few hundred clock-gate enables rather than on
every flop.

Reset
~~~~~

``rst_n`` is registered once and cloned like the enable. It drives control
state only: valid and ready bits, the drawer count, the packet decoder, the
written-row mask, the bank select and the output register. Datapath registers
have no reset, and the tile has no reset port. Reset wins over the enable,
because the gates in front of reset registers open on enable or reset. The
minimum reset is one cycle of ``rst_n`` low.

Pipeline
--------

Every stage advances once per enabled cycle. The latency is 12 stages against
the limit of 16.

===== ====== ==============================================================
Stage Level  Work
===== ====== ==============================================================
1     top    link register and its packet copy, enable, gap and reset
             registers; drawer count and bank form the table address
2     top    SRAM read of all four tables, or a packet write; tower data
             held in the tile
3     top    SRAM data and the active breakpoints registered once per tile
             row; tower data held in the tile
4     tile   input registers
5     tile   gain partial products reduced; walk breakpoint compares
6     tile   gain final add, round half up, saturate; segment select
7     tile   walk slope times amplitude offset
8     tile   walk correction and cell offset applied, time clamped
9     tile   per cell, two-side time average, energy sum and window
             compare in one stage
10    tile   tower energy over the hit cells, start layer
11    tile   classification, tile output register
12    top    output merge drives ``trig_data``
===== ====== ==============================================================

Each broadcast field reaches the tile one stage before the stage that uses it,
from a register copy at the top, so tiles carry only their own tower's offsets.
The walk row is registered once at stage 3 beside its SRAM and copied for
each row at stage 4, which crosses the stack as often as four stage-3 copies
would and saves 768 flops. The drawer word runs down a short shared pipe in
the spine and is copied for each row at stage 7. Without this, fields registered at stage 4 but used at stages 6 to 11
would need about 890 carry flops in each tile.

Table store
-----------

Four ``fakeram7_64x256`` macros (64 words of 256 bits) sit behind
``ttr_sram``. Address bit 5 is the bank and bits 4 to 0 the drawer, so each
table holds two copies of 24 drawers.

=============== ============================================================
Instance        Contents
=============== ============================================================
``u_gain_a``    gains of towers 0 to 3
``u_gain_b``    gains of towers 4 to 7
``u_cal``       cell time offsets and the drawer word
``u_walk``      walk curve, ``WALK_SEGMENTS`` segments
=============== ============================================================

The walk breakpoints are common to all drawers and live in two register copies
at the top. Their row copies reload only when the bank that stage 2 reads
differs from the one that they hold, or a bank was written or reset ended
since their last load, so through the data words of an orbit their gates
stay shut. A drawer's table row is read once and may wait several disabled
cycles before stage 3 takes it, so the macro must hold ``rd_out`` while
``ce_in`` is low. The kit has no model for this macro, and we use our own,
which holds ``rd_out`` then and during a write.

Packets write only the shadow bank and data words read only the active one, in
word order at the same stage, so a packet write and a data read never meet on
one SRAM in one cycle.

The packet decoder, the breakpoint banks and the SRAM write data take a gap
word from the packet copy, a register of the link word's low 288 bits that
loads only on enabled gap words, at the same edge as the link register. They
act on it only while the link register holds that gap word, and their long
nets from the feeder strip to the SRAM stack stay still while tower data
flows.

Floorplan
---------

Tile
~~~~

The tile is a 2:1 rectangle whose core is sized so that its cells after scan
replacement, with taps, fill 62% of it. The floorplan script computes it from
the synthesized netlist. With 1,751 um2 of cells, 174 um2 more for the scan
cells and 21 um2 of taps, the core needs 1,946 / 0.62 = 3,139 um2, and the
die comes to 40.5 by 81.0 um (3,280.5 um2), with a core of 39.42 by 79.92 um
(3,150.4 um2). The architecture's first floorplan assumed 24,000 cells and
47.4 by 94.8 um, but the tile synthesizes to about 11,500 cells, and the
whole design routes at about 148,000 cells (148,626 in release 1.0) against
the first estimate of 206,000. Nothing was padded or cut to meet it. The
specification's limits hold the outlines at RTL freeze as goals, at most
3,281 um2 for the tile and 55,114 um2 for the top. The tile routes and supplies on M1 to M6,
with its power pins on its M6 straps. All its pins lie on the east edge, which
faces the spine, on M4 and M6, grouped by interface, with the enable and clock
pins at mid-height. The tile has 735 signal pins with ``WALK_SEGMENTS`` at 16:
120 tower, 60 gain, 24 offset, 64 drawer, 256 walk, 180 breakpoint and 20
result bits, the clock, the enable and nine scan pins.

Top
~~~

The tiles stand in two columns of four on either side of a central spine. The
west column holds tiles 0 to 3 and the east column tiles 4 to 7, south to north,
with 5.4 um channels between tiles. This is the smallest channel that keeps
the tile rows a whole number of the tile's M6 strap pitch apart. The top is
153.36 by 359.37 um: its height follows from four tiles, three channels, the
feeder strip and the merge strip, and its width from two tiles and the spine. East tiles are mirrored about the vertical
axis so that every pin edge faces the spine.

The spine is 70.2 um wide and holds the four SRAMs in one stack at
mid-height. The first floorplan's 56 um left only 2.16 um of logic behind each
SRAM, and the global route overflowed on 10,093 gcell tracks beside the
stack, so we widened it (see the runs). ``u_gain_a`` and
``u_cal`` face west, and ``u_gain_b`` and ``u_walk`` are mirrored to face east.
Each has a logic strip on its pin side for the stage-3 registers and the hold
buffers on its inputs. The stack is 4 x 46.8 = 187.2 um tall, and over it only
M5 and M7 run north, so each broadcast bit crosses the stack once (one stage-3
copy per tile row) and the tower data for rows 2 and 3 runs on M7 over the
tiles.

A 14 um feeder strip along the south edge holds the link register under the
``link_data`` pins, which spread over the whole width. ``link_enable``,
``link_gap`` and ``rst_n`` enter at the west end of the feeder strip, next to
the link register's clock gates. The merge registers sit under the
``trig_data`` pins at the spine's north end. ``clk`` enters at the west end of
the channel between tile rows 1 and 2, which leads straight to the spine's
centre where the clock trunk starts. The top routes signals up to M7, and M8
and M9 carry power only.

Spare cells
~~~~~~~~~~~

Both levels keep spare cells in their base layers for fixes in metal alone,
about 1% of their cells. Each core is cut into a grid, and each grid cell
that holds registers gets a cluster of spares at its centre: 2 x 4 cells of
about 20 um in the tile (8 clusters of 16 spares), and 4 x 12 cells of
37.8 by 29.8 um at the top (26 clusters of 13 in release 1.3, 24 in release
1.2, as the placement fills the grid cells), so that no register is more
than about 14 um from a cluster in the tile or 23 um at the top. The grid
cells of the top that lie wholly in a tile or an SRAM hold no top registers
and get none. The mix is given in the integration notes (section "Spare
cells"). The spares are placed after placement repair, in free sites with
every other cell held, so the tile keeps its 62% at scan replacement and its
placed utilization of 65.6% for its own logic, and the spares add 0.55%.

Timing budgets
--------------

Tile ports are budgeted against the mean clock arrival. The top's share of
the 0.891 ns period is listed, and the tile gets the rest.

================= ============ =============================
Tile port         Top's share  SDC delay at the tile (ps)
================= ============ =============================
data inputs       60%          input 534.6
``pipe_enable``   40%          input 356.4
``result_data``   70%          output 623.7
scan ports        30%          267.3 in ``func``, 3000 in ``shift``
================= ============ =============================

The enable's worst path runs from its clone at the spine's centre through the
tile's enable tree to the farthest clock gate, and we expect it to need about
450 ps. Each broadcast bit fans out from one stage-3 register per tile row to
the two tiles of that row, about 250 ps. Setup uncertainty is 27 ps and hold
uncertainty 8 ps, with 5% derates on cells and nets, early and late.

Power
-----

Each rail may drop 3% in all. The tile is held to 0.5% and the top to 2.5%,
since a tile's own drop adds to the top's and the tiles carry the highest
power density. The top counts 4 mW for each SRAM. It is fed at bump pads on
M9, 16 um wide on a 50 um grid for each rail, VDD and VSS offset by 25 um.

Release 1.1 holds the power at TT on the ``workload`` run to 20.6 mW in the
top's own cells and 8.44 mW in each tile, 20% and 5% below release 1.0's
25.8 and 8.88 mW, with at least 15 ps of setup at SS and 5 ps of hold at FF
at each level and in flat timing. In release 1.0 most of the top's power was
wire: the link words, the broadcast and the SRAM read data cross the die in
every enabled cycle. What is left to gain lies in nets that switch without
need, in clocks of registers whose data does not change, and in the hold
cells on inputs that change in every cycle. The run records "Where release
1.0's power goes" and "Power recovery for release 1.1" give the split and
the changes.

Crosstalk
---------

Sign-off times each net with its coupling capacitance as if every neighbour
were quiet. From release 1.4 an own check, ``make xtalk`` (``flow/xtalk.mk``),
bounds what crosstalk can cost, on sign-off's own extraction of the final
layouts, which keeps each coupling capacitance of 0.1 fF and more between its
two nets. ``make signoff`` runs it after the other own checks.

Delay bound. The extraction is read twice into the timer: late arrivals take
every coupling capacitance twice and early arrivals none, on data and clock
nets alike. Every neighbour is so taken to switch against the net at the worst
moment. One clock net cannot be late and early in the same cycle, so common
clock path pessimism is removed as in sign-off. Each level alone (the top on
the tile's timing views) and the whole design flat are timed in both modes,
setup at SS and hold at FF. This window-less figure stays in every report as
the upper bound; from release 1.5 the targets are judged with switching
windows.

Switching windows. In the bound's own session of each level, mode and corner,
every net gets a window for each transition, from the earliest early arrival
at any of its pins to the latest late arrival plus the transition, folded onto
the clock period (891 ps in function, 10 ns in shift). A clock net gets both
of its edges. The arrivals already carry the bound's cost (early arrivals with
no coupling, late ones with twice of it), so each window is wider than the
real one and contains it, and one pass is enough. A net that the timer gives
no arrival is either held by case analysis or a tie cell, and then never
switches, or is taken to switch at any time. In function mode ``scan_en`` is
held at 0 and with it every scan enable net; in shift mode it is held at 1;
in both, the spare clusters' tie nets and tied-off inputs are constant. Each
report gives the counts, and the screen gives them by kind of pin. No net of
release 1.4 was left without an arrival.

``scripts/xtalk_windowed_spef.py`` then writes a copy of the extraction in
which a coupling capacitance between two nets whose windows share an instant
stays a coupling, and one between nets that never switch together is
grounded on each net's own node. The copy is read with the bound's factors,
so a neighbour counts twice late and not at all early only where its window
overlaps the net's own, and once, as extracted, elsewhere. Flat, a tile net
takes the union of its windows in the eight tiles. The report lists the worst
paths under windows with their slack under windows, under the bound and on
the extraction as it is, and their cost under each. Because the windowed
capacitance of every net lies between the extraction's and the bound's, every
end's windowed cost must lie between nothing and its cost under the bound;
the check asserts this for every constrained end (to 0.05 ps) and fails where
it does not hold.

Skew through the hierarchy, under windows and under the bound, is the worst
pair of sinks, the late arrival at one against the early arrival at the
other, less the late-minus-early arrival (the smaller of rise and fall) of
the last clock pin that their paths share. That pin's own spread is common
to both sinks in one cycle, so it is credited, while everything below it is
not.

Glitch screen. A net held by its driver (the victim) gets from each
neighbour *a* a peak estimated, as a share of VDD, by

    V_a = (R_a C_a / t_a) (1 - exp(-t_a / (R_a C_tot))),
    R_a = R_drv + (sum_k R_k C_a,k) / C_a

the peak of a single-pole victim that holds its capacitance ``C_tot``
through ``R_a`` while the neighbour's ramp, of full duration ``t_a``, comes
through the coupling ``C_a``. Each term lies below both the Devgan metric
``R_a C_a / t_a`` and the charge-sharing ratio ``C_a / C_tot``. ``R_drv`` is
the driver's holding resistance, from its Liberty delay tables (the steepest
rise of delay with load at the smallest input transition, divided by ln 2; the
SRAM's model, whose delay does not grow with load, by its transition over the
log of its slew marks; a tie cell counts as the smallest inverter of its
flavour, an input port as the driving cell of the constraints). ``R_k`` is the wire resistance from the
driver to the node ``k`` that the extraction puts a coupling on, so ``R_a``
is the coupling-weighted resistance behind which the neighbour acts.
``C_tot`` is the net's extracted wire capacitance; pin capacitance is left
out, which can only raise the estimate. ``t_a`` is the neighbour's fastest
edge at its driver (the early, coupling-free transition from 10 to 90%, over
0.8). A neighbour without an edge (a tie cell, an undriven net) is quiet;
any other neighbour that the timer gives no edge takes the fastest edge of
the level. Without windows the terms of all neighbours are summed, so that
every neighbour switches the same way at the same instant, and the worse of
SS and FF counts; this stays in the report as the upper bound. Under windows
a net is held only outside its own windows, and at each instant of that time
only the neighbours whose windows hold the instant are summed. The worst such
instant of any mode and corner is the net's glitch, and the bar is judged on
it. A net without an arrival is held at any time, and a net under 5% of VDD
without windows keeps that figure under windows.

The bar is 25% of VDD. A balanced static CMOS input switches near half the
supply, and its unity-gain points lie above a third of it at 0.63 to 0.77 V;
a quarter leaves room for the model's errors and for supply noise (the static
drop alone is up to 1.5%). What a glitch over the bar does depends on the pin:

======================== ==============================================================
Pin                      Glitch over the bar
======================== ==============================================================
clock                    a false edge: registers or a tile capture out of turn
clock-gate enable        latched while the clock is low, it adds or drops a gated pulse
reset                    resets the control state of the table store, decoder, valid
                         pipe or merge for a cycle
scan enable              one capture takes the scan input in place of the data
SRAM clock and control   a false or lost read or write, or a wrong address
register data            a wrong value only if it lands in the capture window
======================== ==============================================================

The first five kinds must stay under the bar. Register data pins over it are
listed with their setup slack at SS and hold slack at FF under the bound; a
net takes the most severe kind of its loads, through buffers and inverters.

Census. At each level the nets are counted by the share of their wire
capacitance that is coupling, with their length and routed layers, the clock
nets apart, and the nets with the most coupling and the highest share are
named.

The clock nets' coupling is also split by where it comes from
(``make xtalk-layers``). For each clock wire, the nearest wire on each side on
the same layer is taken, and its parallel run at each spacing is multiplied by
the extraction rules' coupling per um at that spacing, in the context of the
metal above and below. What the SPEF holds beyond that estimate is counted as
coupling from the other layers. The SPEF writes each coupling capacitance
under both of its nets, and the split takes it once for each. The target
fails on a missing or unparsed input, on a clock wire that overlaps another
net's wire, and when more than 5% of the clock nets, or of a sample of signal
nets, are estimated over 1.2 times their SPEF coupling plus 0.1 fF. Its
selftest moves the tile's clock wires one track onto their neighbours, drops
M5 from the rules, and removes the DEF, and each run must fail.

Rule spacing. Sign-off holds every net to the LEF spacing alone, so an own
check (``make rule-spacing``) reads each routed DEF and measures, for every
net under a non-default rule, the spacing of its wires, vias and patches to
every other net's metal and pins on the same layer against the rule. The
router draws a rule net at the default rule within reach of its pins (the
taper), so a tapered shape that lies wholly within one row (0.27 um) of one
of its own net's pins is counted, not judged; any other metal, a tapered
stretch that runs on beyond that reach too, is judged. Power and ground do
not switch and are counted apart. The check fails on a violation that
``signoff/pending`` does not list (key ``rule-spacing:LEVEL:RULE``), on an
input that it cannot read, and on a pending row under which nothing fails.
Its selftest moves one rule wire of the tile one pitch, garbles a DEF line
and removes the DEF, and each run must fail.

What the layout does against crosstalk. Both levels lay the clock rule as
soon as the tree stands, and the tree builder balances the tree on the rule
wire's resistance and capacitance, fitted to release 1.4's sign-off
extraction of the clock nets under the rule (``make clock-rule-rc``). The
tile's clock nets keep three times the spacing and the top's five times, two
free tracks to either side, since five sixths of the top's clock coupling
come from neighbours on the same layer. Right after the top's tree, the
clock cell above each register that ends more than 8 ps after the median
(its clock gate, else its buffer) takes the next drive of its kind. The
judged nets keep three times the spacing on the clock layers (M4 and up),
their one- and two-fold drivers are made four-fold, and at the top the
judged nets longer than 40 um get repeaters before the global route. Scan
enable, which is held in both modes and so gains nothing from windows, is a
class of its own there: eight-fold drivers from 10 um and repeaters every
30 um, a bound taken from the glitch formula above (on release 1.5 the
screen's estimate for these nets came to k L (R_drv + r L / 2), with
r = 0.024 kohm and k = 0.0025 per kohm and um, which keeps an eight-fold
driver under 20% up to about 55 um of routed wire). The reset port's tree is
judged as the reset registers' outputs are. Every net that a later repair
adds or rebuffers takes its rule and driver floor before it is routed.

After each level's route a further step extracts the layout with
sign-off's own extraction (the layout tool's keeps under half of the
coupling), takes the switching windows as the check does, and repairs in
rounds: slew on the extraction as it is, then the glitch screen of the
check on that extraction, with every judged net held at every instant
(the step's windows span both corners at once), whose nets over 22% get an
eight-fold driver and, where their pins span over 20 um, the farther half of
their loads behind a new eight-fold buffer; then setup and hold on the
windowed copy under the bound's factors, routing only what it changed. Where
an end misses hold under windows with less than 30 ps of setup under windows
to give, delay cells cannot mend it, so the data nets of its worst hold path
take the judged nets' spacing and are routed again. The top runs three such
rounds and then rounds that only mend slew and cure, repairing timing again
where they cure, up to seven in all and until one changes nothing; the tile
runs two. Each round's cost (cells by kind, resized cells, area) is written
to ``reports/9_xtalk_rounds.txt``.

What the hierarchical extraction leaves out:

- The top's wires over a tile and the tile's own upper wires. The tile routes
  signals on M2 to M6 and the top over a tile on M7 only. Sign-off extracts
  the top with the tile as an obstruction and the tile with nothing above
  M6, so the coupling between top M7 and tile M6 is in neither extraction.
  The extraction rules bound it by the capacitance of a wire to a full plane
  on the next layer: at most 0.064 fF/um for an M7 wire over M6 and the same
  for an M6 wire under M7 (the rules' widest spacing). The census counts
  each level's length on these layers, and the figure it gives bounds the
  missing coupling; the timing under the bound does not include it.
- Couplings under 0.1 fF, which the extraction grounds, count once, not twice
  or not at all.
- Inductive coupling and coupling through the supply, which the extraction
  has no model for.

The make target fails on a missing or unparsed SPEF, on one that holds no
coupling capacitance, on a net table that does not match it, on a driver
without a delay table, on an extracted net without a row in the windows
(neither with windows, nor held, nor taken to switch at any time), on a
windowed cost outside its bound, and on a missed bar. ``make xtalk-selftest``
runs the screen on copies of the tile's SPEF with the clock root net's
coupling raised fiftyfold and with all couplings grounded, and on a missing
file, and passes only if each run fails on the item that its bad input
breaks. It also moves one neighbour's window onto the edge of a held net at
the top, the end of the net's own window, choosing the pair where this raises
the net's glitch most, and the screen must then fail on that net. No single
neighbour puts a held net of release 1.4 over 25%, so that run uses a bar
halfway between the net's glitch and its glitch with the move, and a control
run at the same bar with the windows as they are must not fail the net.
``make xtalk`` runs the selftest after the screen. A target that three attempts miss stays open
with a row ``xtalk:LEVEL:ITEM`` in ``signoff/pending``, and the check fails
on a row under which nothing fails.

Test
----

Full scan uses SDFHx1, which has only an inverted output, so each cell inverts
and a chain inverts when its length is odd. Each tile has four chains and the
top's own flops form eight more. Every chain ends at a port of its own level,
and the top takes each tile chain straight to its own port pair. Each chain
output is ANDed with ``scan_en``, so ``scan_out`` reads 0 in functional mode
in both the RTL and the netlist.
