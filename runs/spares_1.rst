Spares in the base layers
=========================

Release 1.2 puts spare cells into both levels, so that a later fix can be
made in metal alone, and keeps release 1.1's function, outline, pins and
goals. This record gives the runs that placed them, what they cost against
release 1.1, and the three attempts that the tile's power goal took.

Where the spares go
-------------------

``flow/spares.tcl`` cuts each core into a grid (2 x 4 cells of about 20 um
in the tile, 4 x 12 cells of 37.8 x 29.8 um at the top) and puts one cluster
at the centre of each grid cell that holds registers of the level, or beside
the macro that covers the centre. A cluster has its own high and low tie, and
every spare input sits on one of them. The mix and the reasons for it are in
the integration notes (section "Spare cells").

==================== ============= ===========
Figure               Tile          Top
==================== ============= ===========
clusters             8             24
spares               128           312
flops                16            48
inverters            16            48
buffers              16            24
delay cells          16            48
NAND2, NOR2          16, 16        24, 24
AO21, OA21           8, 8          24, 24
XOR2, XNOR2          8, 8          24, 24
tie cells            16            48
farthest register    13.7 um       23.8 um
reach                20 um         25 um
==================== ============= ===========

The counts are those of the floorplan checks (``make tile-check``, ``make
top-check``) on the placed databases of release 1.2, which also found every
spare input on its own cluster's tie, no spare output connected and every
spare locked.

Each of the three faults of the checks' switch (``CHECK_SPARE_FAULT``) was
seen to fail the spares verdict at both levels, on databases that pass
without it::

  FAIL spares   cluster missing at (10.4, 10.5) um; tower_s2[50]$_DFF_P_ 24.9 um from a cluster    (drop_cluster, tile)
  FAIL spares   spare_c00_inv_0/A on no net, not spare_c00_lo                                        (float_input)
  FAIL spares   spare_c00_inv_0/Y drives spare_fault_net; spare_c00_buf_0/A on spare_fault_net, ...  (connect_output)

The scan-chain verdicts leave free spare flops out of their count, and a
spare flop put on a chain fails them. The hierarchy skew check and the top's
clock report leave out a spare flop only while its clock pin is on its
cluster's low tie and its output drives nothing. On a copy of the tile
netlist whose ``spare_c00_flop_0`` drives a net, the skew check failed in
each of the eight tiles (``make hier-skew HIER_TILE_NETLIST=...``, func SS)::

  FAIL func SS unclocked sinks: 8 sinks without a clock arrival, 168 free spare flops left out,
       first u_tile0/spare_c00_flop_0/CLK, u_tile1/spare_c00_flop_0/CLK, ...

The tile's power goal
---------------------

The spares' own leakage is small (0.16 uW in the tile, 0.40 uW at the top,
from sign-off's power per instance), but each way of placing them moved the
rest of the layout, and the tile had only 0.009 mW to spare in release 1.1.

================ ================================================ ====== ====== ======= ======
Run              Change                                           Power  Setup  Hold    Tree
                                                                  (mW)   (ps)   (ps)    cells
================ ================================================ ====== ====== ======= ======
release-1.1      no spares                                        8.431  +39.1  +10.6   233
tile-spares-1    clusters inserted at the start of placement      8.501  +36.1  +11.3   239
                 repair, among the unlegalised cells
tile-spares-2    clusters legalised into free sites after repair, 8.444  +29.9  +11.0   233
                 every other cell held
tile-spares-3    as tile-spares-2, leaf clock clusters up to      8.438  +29.5  +11.0   196
                 30 um in place of 20 um
================ ================================================ ====== ====== ======= ======

In tile-spares-1 the clusters pushed registers aside, and the tree builder
answered with 21 more BUFx8 and 3 more BUFx12: the clock tree took
0.062 mW more, nearly all of the 0.070 mW rise. tile-spares-2 keeps the
placement of the logic as repair left it (own logic 65.58% of the core, as in
release 1.1, and the spares 0.55%). Its tree had release 1.1's mix within
two buffers, and the tile read 8.444 mW, 0.004 mW over the goal, spread
over wire lengths that the occupied free sites had changed. At 20 um the
diameter and not the 24-sink limit bounded the tile's leaf clusters, so
tile-spares-3 let them span 30 um: 196 tree buffers in place of 233, and
8.438 mW. It is kept, 0.002 mW under the goal, and it signed off with
``--record`` (SIGNOFF PASS, 27 checks). The power, setup and hold of
tile-spares-2 and -3 are from ``signoff run --only power,slack``.

The top
-------

top-spares-1 placed its clusters like tile-spares-1 and took that tile's
views. Its sign-off stopped at the electrical check: ``rebuffer5563/A`` read
0.340 ns of slew at SS against 0.32 ns, at the end of a 146 um net from the
feeder strip to tile 6 that the router had laid in short jogs on M4 and M5.
The repair on extracted wires had found it and left it ("2 pins are past
their library's limit ... rebuffer5563/A"). The route step now gives such a
load a buffer halfway along its net and routes only the two nets again
(``flow/top_route.tcl``). On top-spares-2's layout no load needed one; the
step was tried on a copy of that routed database with one load taken as
failing, where it placed the buffer and routed the two nets in 1.6 s with no
violation.

top-spares-2, with tile-spares-3's views and the clusters legalised into
free sites, signed off with ``--record`` (SIGNOFF PASS, 29 checks):

================================ ============ ============
Figure                           Release 1.1  Release 1.2
================================ ============ ============
top's own power at TT, workload  20.187 mW    20.448 mW
setup at SS                      +59.4 ps     +23.5 ps
hold at FF                       +5.9 ps      +5.9 ps
routed cells                     30,203       32,764
drop on VDD, VSS                 1.24%, 1.49% 1.13%, 1.49%
================================ ============ ============

Of the 2,561 cells more, 360 are spares and ties. The rest come from the
repair on extracted wires: its first round put 2,171 buffers on 1,835 nets
for 146 slews of its own estimate. In release 1.1 the same round, with
2,236 buffers, lost setup and was undone, and here it was kept. We take
these buffers for the main cause of the 0.26 mW and the 36 ps of setup that
the top gave up, but the two were not separated by a run. The goals still
hold (20.6 mW, +15 ps).

Cost of the spares
------------------

================================ ============ ============
Figure                           Tile         Top
================================ ============ ============
cells (release 1.1 to 1.2)       13,520 to    30,203 to
                                 13,671       32,764
spare and tie cells              144          360
spares' leakage at TT            0.16 uW      0.40 uW
share of the core                0.55%        0.09%
own logic at placement           65.58%       \-
                                 (65.58%)
power (release 1.1 to 1.2)       8.431 to     20.187 to
                                 8.438 mW     20.448 mW
================================ ============ ============

The size is now 142,132 routed cells (8 x 13,671 + 32,764), against
138,363 in release 1.1.
