Power recovery for release 1.1
==============================

Release 1.1 keeps the function, outline, pins and limits of release 1.0 and
aims at 20% less power in the top's own cells and 5% less in the tile, with
setup at least +15 ps at SS and hold at least +5 ps at FF. Run power-1
("Where release 1.0's power goes") showed where the power goes. This record
gives each change that followed, how it was judged, and the ones that failed.

How changes were judged
-----------------------

A full layout of the top takes 10 to 25 minutes here and sign-off's power
check about ten, so every candidate was carried to a routed layout and read
with sign-off's own power check (``signoff run ... --only power,slack`` into
a folder of its own). Placement-stage ideas were read first with
``make power-estimate``, which prices a saved step on the activity of an
earlier sign-off run. Against sign-off on release 1.0's routed top it read
the clock tree, the registers and every group of repeaters within 4%, but the
CRC network seven times too high and the tile's arithmetic about three times
too high, because it carries activity through logic by probability. It was
used only to compare layouts of the same logic.

Runs
----

================ ===== =============================================== ====== ====== ======= ========
Run              Level Change                                          Power  Setup  Hold    Cells
                                                                       (mW)   (ps)   (ps)
================ ===== =============================================== ====== ====== ======= ========
power-1          tile  release 1.0                                     8.877  +41.2  +10.5   14,624
tile-power-1     tile  HB4xp67 input cells, delay cells in hold        8.391  +30.2  +10.3   13,553
                       repair, setup margins 25 to 15 ps
tile-power-2     tile  as tile-power-1, input cells locked on pins     8.431  +39.1  +10.6   13,520
tile-tree-1      tile  leaf clusters up to 30 um (not kept)            \-     \-     \-      \-
power-1          top   release 1.0                                     25.807 +26.5  +8.3    31,634
top-place-1      top   placer's buffering passes off (not kept)        \-     \-     \-      28,174
top-margin-1     top   tree repair margin 40 to 25 ps (not kept)       \-     \-     \-      31,618
top-recover-1    top   power recovery after the tree (not kept)        \-     \-     \-      \-
top-power-1      top   packet copy, breakpoint reloads, tile-power-1   21.269 +32.2  +8.3    32,402
top-power-2      top   as top-power-1 with tile-power-2, delay cells   20.060 +69.4  +7.5    29,524
                       on the link pins and in the routed hold repair
top-pins-1       top   placer's buffers on the pins, as delay cells    \-     +20.2  +10.1   32,792
                       (not kept)
top-pins-2       top   feeder registers under their pins (not kept)    \-     +15.7  +6.8    31,856
top-pins-3       top   a buffer of its own on such pins (not kept)     \-     +15.4  +1.4    32,027
top-power-3      top   placer's buffers on the pins, own sizes         20.417 +64.4  +6.0    30,549
top-hold-1       top   repair's hold uncertainty 14 ps at the link     \-     +63.5  +5.8    30,056
                       registers
top-hold-2       top   and 28 ps at the scan input registers           20.187 +59.4  +5.9    30,203
================ ===== =============================================== ====== ====== ======= ========

Power is sign-off's at TT on the ``workload`` run: the tile's ``power_mw``
and the top's ``power_mw - macro_power_mw``. Setup and hold are sign-off's
worst at SS and FF, but for the top-pins runs and top-hold-1, which were
read only in the layout tool's final report.

The tile
--------

Most of the tile's hold buffers sat on its table inputs, which switch in
nearly every cycle: a BUFx2 input buffer and two BUFx4 (``walk_data``) or
BUFx2 hold buffers, 0.52 mW in all. tile-power-1 gave each table input an
HB4xp67 as its input buffer and let hold repair use the delay cells. The
input and hold cells of the walk row fell from 768 to 359 and from 0.228 to
0.047 mW, and the tile from 8.877 to 8.391 mW.

That tile cost the top 0.6 mW. Its input cells had moved in from the pins,
and the timing model lumps the pin's net into the pin capacitance, which
rose from about 0.8 to between 1.5 and 3.4 fF on the table inputs. The top's
broadcast and link words drive those pins. tile-power-2 locks each input
cell on its pin, as the top does with its input buffers, and the pins read
0.95 fF. The tile rose to 8.431 mW, 0.009 mW under its goal, and the top
gained more than that.

tile-tree-1 let the leaf clusters of the tile's tree span 30 um in place of
20 um, since the diameter and not the 24-sink limit had bounded them (197
leaf buffers for 2,382 registers). It cut the leaves to 166, but the
estimate of the tree's power moved only from 1.708 to 1.690 mW, because the
register clock pins and the wire take most of it. It was not kept.

The top
-------

top-power-1 carried the two RTL changes that "RTL freeze" records under
"Changes after the freeze". The SRAM
write data fell from 2.94 to 0.18 mW, the breakpoint row copies from 0.86 to
0.004 mW, the packet check from 0.73 to 0.10 mW and the clock tree from 3.28
to 2.59 mW, while the packet copy's 288 flops added 0.13 mW.

top-power-2 added the pinned tile and delay cells as the input buffers of the
960 link pins. The link inputs fell from 1.17 to 0.62 mW and from 2,970 to
2,064 cells, and the top held 1,591 hold buffers against 2,644, 1,538 of
them delay cells. The link register took 0.19 mW more, from the slower edges
of the delay cells at its inputs.

================================ ======= ======= ======= ======= =======
Group of nets (mW)               power-1 top-    top-    release Change
                                         power-1 power-2 -1.1
================================ ======= ======= ======= ======= =======
link words to the tiles          5.24    5.06    4.61    4.66    -0.58
clock tree                       3.28    2.59    2.76    2.77    -0.51
SRAM write data                  2.94    0.18    0.16    0.16    -2.78
table broadcast to the tiles     2.54    2.95    2.47    2.47    -0.07
into the table store's registers 1.60    1.65    1.53    1.53    -0.07
link inputs                      1.17    1.22    0.62    0.71    -0.46
packet check and decoder         0.73    0.10    0.09    0.09    -0.64
registers                        7.44    6.65    7.04    6.98    -0.46
everything else                  0.87    0.87    0.78    0.82    -0.05
own cells                        25.81   21.27   20.06   20.19   -5.62
================================ ======= ======= ======= ======= =======

============================== ========== ===========
Cells                          power-1    release-1.1
============================== ========== ===========
top, routed                    31,634     30,203
top flops                      4,606      4,896
top hold buffers               2,644      1,850
tile, routed                   14,624     13,520
tile hold buffers              1,884      747
tile input cells               686        686
whole design                   148,626    138,363
============================== ========== ===========

Release 1.0's link words count with the 0.96 mW of nets that they shared with
the SRAM write data.

The timing model of top-power-2
-------------------------------

The first ``make signoff`` on top-power-2's layout (top-views-1) passed
sign-off but for the record, which had not been renewed yet, and failed two
own checks. The top's layout check still expected 960 registers behind the
link inputs, where the packet copy adds 288, and now counts both. The
read-back check of the views found the top's SS model up to 6.4 ps
optimistic for hold at 18 link inputs (``link_data[46]`` the worst), against
its 2 ps tolerance.

All 18 were among the 76 inputs (25 in release 1.0) whose net the
timing-driven placer had buffered before ``buffer_ports`` ran, which then
leaves such a port alone. The placer's buffer stood beside the registers, up
to 84 um from the pin, because the packet copy pulled the low link registers
towards the spine, where its own loads lie. The model lumps that net into the
pin's capacitance. Three fixes failed at the routed layout:

- top-pins-1 placed the placer's buffers on their pins and made them delay
  cells. The weak cells then drove the long nets to the registers, and the
  top came out with 32,792 cells and +20.2 ps of setup.
- top-pins-2 moved every register that a link input loads back under its
  pin after global placement. The packet check's paths to the SRAMs then ran
  from the west end of the feeder strip, and the routed repair spent its
  20 minutes on them: 31,856 cells, +15.7 ps setup, +6.8 ps hold.
- top-pins-3 put a buffer of its own on each such pin, ahead of the
  placer's. The tree came out with 113 ps of skew on the global routes, and
  the routed repair left scan hops in the table store at +1.4 ps of hold.

top-power-3 places the placer's buffers on their pins with the sizes that
the placer gave them (BUFx2 to BUFx5). The models then lie within 0.2 ps of
the netlist at every port, closer than release 1.0's 1.6 ps. The top's own
power rose to 20.42 mW. Nearly all of the 0.36 mW lies on the link inputs
(0.62 to 0.91 mW, 2,064 to 2,573 cells), where the long nets now run behind
the pinned buffers, with the repeaters and hold cells that repair put on
them. Hold at FF fell to +6.0 ps.

Ideas that failed
-----------------

- top-place-1: the timing-driven placer keeps the buffers of its passes at
  overflow 0.3 and 0.18, some 15,100 of them in release 1.0. With
  ``-keep_resize_below_overflow 0`` repair buffered the settled placement
  instead, and the placed top came out with 28,174 cells against 27,367 and
  +47.6 ps of setup against +75.3. The run was stopped at placement.
- top-margin-1: a setup margin of 25 ps in place of 40 in the repair after
  the tree gave 31,618 routed cells against 31,407 and the same power within
  the estimate's noise, so the margin stays.
- top-recover-1: ``repair_timing -recover_power 100`` on the top after the
  tree changed no cell.

Hold in flat timing
-------------------

Release 1.1 also asks for +5 ps of hold at FF in flat timing of the whole
design, where release 1.0 had +5.3 ps. An input's budget counts from the
mean clock arrival, and in flat timing that mean takes in the registers of
all eight tiles, which the tree reaches earlier than most of the top's own.
On top-power-3's layout the flat run read +1.4 ps at FF from
``link_data[127]`` into the packet copy, against +6.0 ps at the top alone,
and 84 ends below +5 ps.

top-hold-1 gave the registers behind the link inputs 14 ps of hold
uncertainty in repair after the tree and on the routes, 6 ps above the
constraints, and left the constraints as they are. The link inputs then
passed in flat timing, but the new tree hung the first register of scan
chain 37 (``g_row[3].gain_east_s3[18]``) 70 ps after the flat mean at SS,
and its path from ``scan_in[37]`` read -9.8 ps at SS and -2.3 ps at FF.
top-hold-2 gives the registers behind the scan inputs 28 ps as well. Their
hold cells cost no power, because ``scan_in`` stays still in functional
operation.
