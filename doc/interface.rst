Olivine-TTR interface
=====================

Olivine-TTR takes one readout drawer of eight towers per enabled cycle from the
link, and returns one 20-bit trigger result per tower a fixed number of enabled
cycles later. Calibration tables arrive in-band as packets during the orbit gap.
This page gives everything that can be seen at the ports of ``ttr_top`` and of
the tile ``ttr_tile``. The reference model and the testbench are written from
it alone.

We write S for ``WALK_SEGMENTS``, the number of walk-curve segments, 8 to 16
(16 in this release). S is set once for both levels, by the define
``TTR_WALK_SEGMENTS``: ``rtl/ttr_segments.vh`` gives it the value 16 unless
the build defines it for all sources, and ``ttr_top`` and ``ttr_tile`` each
take S from it and have no parameter for it. Signed fields are two's
complement. ``floor`` rounds toward minus infinity.

Top-level ports
---------------

================= ====== ===== =========================================================
Port              Width  Dir   Meaning
================= ====== ===== =========================================================
``clk``           1      in    clock, 0.891 ns in ``func``, 10 ns in ``shift``
``rst_n``         1      in    synchronous reset, active low
``link_enable``   1      in    crossing sequencer enable; the word on ``link_data`` is
                               taken only in a cycle with ``link_enable`` high
``link_gap``      1      in    orbit-gap marker for the word in the same cycle
``link_data``     960    in    one drawer (data word) or one packet (gap word)
``trig_data``     160    out   tower t result at [20t+19:20t]
``scan_en``       1      in    scan shift enable, 0 in functional operation
``scan_in``       40     in    scan chain inputs
``scan_out``      40     out   scan chain outputs, 0 while ``scan_en`` is 0
================= ====== ===== =========================================================

A cycle with ``link_enable`` high is an *enabled cycle*, and the word presented
in it is an *enabled word*. An enabled word with ``link_gap`` high is a *gap
word*, otherwise it is a *data word*. In a cycle with ``link_enable`` low,
``link_gap`` and ``link_data`` are ignored, and no state changes.

Data word
~~~~~~~~~

Tower t (0 to 7) occupies ``link_data[120t+119:120t]``. Inside a tower, reading
r = 2 x depth + side (depth c = 0 to 2, side 0 or 1) occupies bits
[20r+19:20r] of the tower field:

======== ======= ========================================================
Bits     Field   Meaning
======== ======= ========================================================
[11:0]   A       pedestal-subtracted amplitude, unsigned, ADC counts
[19:12]  T       TDC time, unsigned, 25/256 ns per count
======== ======= ========================================================

Result
~~~~~~

``trig_data[20t+19:20t]`` carries tower t:

======== ============ =====================================================
Bits     Field        Meaning
======== ============ =====================================================
[15:0]   energy       unsigned, 0.25 GeV per count
[17:16]  class        0 prompt, 1 delayed, 2 late start, 3 empty
[19:18]  start_layer  depth (0 to 2) of the first hit cell
======== ============ =====================================================

The *empty result* is energy 0, class 3, start_layer 0 (20'h30000).

Timing of results
-----------------

Let e0 be the enabled cycle in which a word is presented, and e1, e2, ... the
enabled cycles that follow it. The result of that word appears on
``trig_data`` in cycle e10 + 2 and stays there until the next result replaces
it. In a stream in which every cycle is enabled, this is 12 cycles from
``link_data`` to ``trig_data``, and we quote the latency as 12 enabled cycles.

Equivalently, ``trig_data`` can change in cycle x only when ``link_enable`` was
high in cycle x - 2, or in cycle r0 + 2 of a reset (see `Reset and ready`_). Every word
gives exactly one result. A data word gives a computed result when it is
*valid* (the block is ready, see below), and the empty result otherwise. Every
gap word gives the empty result.

On the regular pattern of 24 enabled cycles in every 28, the block returns 24
drawers, 192 towers, in every bunch crossing.

Datapath
--------

Every tower of a valid data word is computed alone, from its six readings, the
tables of its drawer in the active bank, and the active breakpoints. The drawer
index of a data word is its position among the data words since the last gap
word, modulo 24, counting from 0. After reset, before the first gap, data words
count from 0 as well.

Tables
~~~~~~

Each table row is 256 bits. Rows are written by packet (see below).

========= ==================================================================
Table     Row contents for one drawer
========= ==================================================================
0 gain_a  towers 0 to 3: tower t at [60t+59:60t]
1 gain_b  towers 4 to 7: tower t at [60(t-4)+59:60(t-4)]
2 cal     cell time offsets and the drawer word
3 walk    walk curve: segment k at [16k+15:16k]
========= ==================================================================

In a tower's 60-bit gain field, reading r's gain G is at [10r+9:10r], unsigned
Q5.5 (1/32 per count). Bits [255:240] of the gain rows are not used.

In the cal row, the time offset O of cell c (0 to 2) of tower t is at
[8(3t+c)+7 : 8(3t+c)], signed, in TDC counts. Bits [255:192] are the drawer word:

=========== ====== ======================================================
Cal bits    Field  Meaning
=========== ====== ======================================================
[199:192]   D      drawer time offset, signed, TDC counts
[207:200]   WL     in-time window low edge, signed, TDC counts
[215:208]   WH     in-time window high edge, signed, TDC counts
[231:216]   H      cell energy threshold, unsigned, 0.25 GeV per count
[255:232]          not used
=========== ====== ======================================================

A walk segment k (0 to S-1) is {slope[7:0], intercept[7:0]}: slope signed in
1/256 TDC count per ADC count, intercept unsigned in TDC counts. Bits above
16S are not used.

The breakpoint set holds b1 to b(S-1), 12-bit unsigned amplitudes, bj at
[12(j-1)+11 : 12(j-1)]. We take b0 = 0. Breakpoints are meant to ascend, but any
values give a defined result.

Per reading
~~~~~~~~~~~

For reading r with amplitude A, time T, gain G, and cell offset O of its cell:

1. Energy: E = min(65535, floor((A x G + 16) / 32)). This is the product in
   Q5.5 rounded half up, then saturated to 16 bits.
2. Segment: k is the largest j in 0 to S-1 with j = 0 or A >= bj.
3. Walk: d = A - bk (0 to 4095), p = slope_k x d (signed),
   W = intercept_k + floor(p / 256).
4. Corrected time: t = clamp(T - W - O, -512, 511), computed without overflow
   and then limited to the signed 10-bit range.

Per cell
~~~~~~~~

For cell c with readings r = 2c (side 0) and 2c + 1 (side 1):

- time: tau = floor((t0 + t1) / 2) - D
- energy: Ec = min(65535, E0 + E1)
- hit: Ec >= H and tau >= WL
- late: tau > WH

Per tower
~~~~~~~~~

- energy = min(65535, sum of Ec over the hit cells)
- if no cell is hit: the empty result (energy 0, class 3, start_layer 0)
- otherwise start_layer s is the lowest hit cell, and the class is 1 (delayed)
  if cell s is late, else 2 (late start) if s > 0, else 0 (prompt).

Configuration
-------------

Banks
~~~~~

Every table and the breakpoint set exist in two banks. The *active bank* is
read for data words. Packets write the other bank, the *shadow bank*. The
active bank flips at an orbit boundary when an update has been committed (see
`Flip rule`_). Reset makes bank 0 active.

Packet format
~~~~~~~~~~~~~

Each gap word is either *idle* or one *packet*. A gap word whose bits
[287:0] are all zero is idle. It writes nothing and is never an error. Any
other gap word is a packet. Bits [959:288] of a gap word are ignored.

=========== ========= ==================================================
Bits        Field     Meaning
=========== ========= ==================================================
[255:0]     payload   row data, or the breakpoint set in [12(S-1)-1:0]
[260:256]   drawer    0 to 23 (write row only)
[263:261]             ignored
[265:264]   table     0 gain_a, 1 gain_b, 2 cal, 3 walk (write row only)
[267:266]             ignored
[271:268]   opcode    1 write row, 2 write breakpoints, 3 commit
[287:272]   crc       CRC-16 of bits [271:0]
=========== ========= ==================================================

The CRC is CRC-16/IBM-3740 (also known as CRC-16/CCITT-FALSE, check value
0x29B1): polynomial x^16 + x^12 + x^5 + 1 (0x1021), initial value 0xFFFF, no
reflection and no final inversion, taken over bits 271 down to 0 in that order
(bit 271 first). The ignored header bits are covered by the CRC.

Packet rules
~~~~~~~~~~~~

A packet is *accepted* when none of the errors below applies, and then:

- write row (1): stores the payload into row ``drawer`` of table ``table`` in
  the shadow bank, and sets that row's bit in the written-row mask;
- write breakpoints (2): stores the breakpoint set into the shadow bank, and
  sets the mask's breakpoint bit;
- commit (3): marks the update committed for the next boundary.

The *written-row mask* has 97 bits, one for each table row of the 24 drawers
(4 x 24) and one for the breakpoint set.

A packet error occurs for a packet whose:

======================================= ====================================
Case                                    Outcome
======================================= ====================================
CRC does not match                      nothing stored
opcode is 0 or 4 to 15                  nothing stored
write row with drawer 24 to 31          nothing stored
commit while the mask is not full       not committed
write row or breakpoints after an       nothing stored; the commit is
accepted commit in the same gap, while  cancelled
that commit stands (no packet error
since)
is the last gap word before a boundary  see `Flip rule`_
======================================= ====================================

Every packet error clears the whole written-row mask and cancels any commit
accepted since the last boundary. An update therefore takes effect only if all
97 writes and the commit were accepted after the last packet error.

A commit that follows an accepted commit in the same gap is accepted again and
changes nothing. Two writes to one row, or two breakpoint writes, before a
commit are both accepted, and the later one is kept. Disabled cycles inside a
gap, between packets or before the boundary, have no effect.

An update may span several gaps. The mask is kept from gap to gap and is
cleared only by a packet error, a flip, or reset.

Flip rule
~~~~~~~~~

An *orbit boundary* is a data word whose previous enabled word was a gap word.
At a boundary:

- if a commit was accepted in the gap and not cancelled, and the last gap word
  was idle, the active bank flips before the boundary word is read, so the
  boundary word and every later data word read the new tables, and the
  written-row mask is cleared;
- if the last gap word was a packet, that is a packet error: the bank does not
  flip and the mask is cleared. The last packet is processed like any other
  (a write may reach the shadow bank), but its effect is lost.

In every case, the commit mark is cleared at the boundary. The sender must end
every gap with at least one idle word.

Because data words only read the active bank and packets only write the shadow
bank, a packet write and a data read never meet on one row. Within a data word
the tables and breakpoints always come from one bank.

Reset and ready
---------------

``rst_n`` is sampled on every clock edge, whatever ``link_enable`` does. The
minimum reset is one cycle with ``rst_n`` low. Let r0 be the first and r the
last cycle of a run of cycles with ``rst_n`` low. The reset covers cycles r0 to
r + 1:

- words presented in those cycles are dropped: they store nothing, commit
  nothing, are not counted as drawers and give no result;
- in cycle r0 + 1, ``trig_data`` still follows `Timing of results`_. From
  cycle r0 + 2 it shows the empty result for every tower, and no result of a
  word presented before the reset appears after that;
- bank 0 becomes active, and the mask, the commit mark and the drawer count are
  cleared;
- the *ready* bit is cleared.

The first cycle after the reset is r + 2, and a word presented there is taken
normally. Table contents and breakpoints are not reset.

While ready is clear, every data word is invalid and gives the empty result.
Ready is set at the first flip after reset, and the boundary word of that flip
is the first valid one. So after reset the sender must load all 97 rows and
commit before results return.

Tile ports
----------

Every ``ttr_tile`` port is on its east edge. The top drives one tower's slice of
each table; breakpoint, walk and drawer fields are broadcast to all tiles.
``pipe_enable`` is the top's registered ``link_enable``.

================ ============= ===========================================
Port             Width         Meaning
================ ============= ===========================================
``clk``          1             clock
``pipe_enable``  1             advances every tile register when high
``tower_data``   120           tower field of the link register
``gain_data``    60            the tower's six gains
``offset_data``  24            the tower's three cell offsets
``drawer_data``  64            the drawer word
``walk_data``    256           the walk row
``walk_break``   12(S-1)       the active breakpoint set
``result_data``  20            the tower's result before the output merge
``scan_en``      1             scan shift enable
``scan_in``      4             scan chain inputs
``scan_out``     4             scan chain outputs, 0 while ``scan_en`` is 0
================ ============= ===========================================

With ``pipe_enable`` high, the tile registers ``tower_data`` into its stage 2
and advances every other stage. Each table field is registered by the tile one
stage ahead of the stage that uses it:

================ ===================
Port             Tile register stage
================ ===================
``tower_data``   2
``gain_data``    4
``offset_data``  4
``walk_break``   4
``walk_data``    5
``drawer_data``  8
================ ===================

``result_data`` is the stage-11 register. The top registers it at stage 12,
through the output merge.

Scan
----

Every flip-flop is on a scan chain in the layout. In ``shift`` mode
(``scan_en`` high) the chains shift at up to 100 MHz. Each scan cell inverts,
so a chain of odd length inverts its data. ``scan_out`` is the last cell's
output ANDed with ``scan_en``, so it reads 0 in functional operation.

======== ================================================
Chains   Connected to
======== ================================================
0 to 31  tile k has chains 4k to 4k+3 on its own ports
32 to 39 the top's own registers
======== ================================================
