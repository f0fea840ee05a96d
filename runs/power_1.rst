Where release 1.0's power goes
==============================

Run power-1 rebuilt release 1.0 from commit 19dff81 (its layout equals that
of commit 80de4a8) with one ``make signoff`` in a clean build folder, and
sorted sign-off's per-instance power at TT on the ``workload`` run into groups
of nets:

.. code-block:: sh

   make signoff
   make power-groups        # build/power/groups_top.txt, groups_tile.txt

``scripts/power_groups.tcl`` follows each cell's output through logic and
repeaters to the pins that it reaches (tile ports, SRAM pins, register pins,
ports) and back through repeaters to what drives it, and names the group
from that. Repeaters are counted by the step that made them, which their
names carry: ``rebuffer`` from the timing-driven placer's buffering passes
and from setup repair, ``load_slew`` from the repair of slew and load limits,
``hold`` from hold repair, ``input`` and ``output`` from port buffering.

The top
-------

The report gives 126.2 mW in all. Of it, 100.4 mW is ``macro_power_mw``, the
eight tiles at their own sign-off's 8.88 mW and the four SRAMs, and 25.8 mW is
the top's own cells: 3.3 mW in the clock tree, 7.4 mW in its 4,606 flops and
15.1 mW in the rest.

=========================================== ===== ===== ======= ================================
Group of nets                               Cells mW    Wire    Repeaters by maker
                                                        (um)
=========================================== ===== ===== ======= ================================
link words to the tiles                     4,695 4.28  136,277 rebuffer 3,132, load_slew 981
clock tree                                  440   3.28  11,681  tree 413, 27 clock gates
SRAM write data                             2,447 2.94  76,949  rebuffer 1,937, load_slew 471
table broadcast to the tiles                6,351 2.54  181,278 rebuffer 3,534, load_slew 282
into the table store's registers            4,009 1.60  115,923 rebuffer 3,203, load_slew 241
link inputs, pins to the link register      2,970 1.17  15,333  hold 1,882, input 939
link words shared with SRAM write data      865   0.96  25,976  rebuffer 726, load_slew 57
packet check, decoder and SRAM controls     1,918 0.73  9,322   rebuffer 329; 1,425 gates
tile results and the output merge           955   0.59  18,949  rebuffer 573, output 160
scan paths                                  1,737 0.12  19,899  hold 759, rebuffer 849
other, enable, control inputs, valid pipe   641   0.16  13,658
=========================================== ===== ===== ======= ================================

The ``rebuffer`` cells, some 15,100 of them, were all in the netlist before
detailed placement: the timing-driven placer keeps the buffering of its
passes at overflow 0.3 and 0.18. Setup repair at placement then added 5
buffers and resized 15,068 cells. Hold repair added 552 buffers at
placement, 1,643 after the tree and 449 more on the routed layout. The delay
cells were free only after the tree, so 938 of the 2,644 hold buffers are
BUFx2 and 47 are BUFx4.

============================================ ===== ======
Registers                                    Flops mW
============================================ ===== ======
link register                                960   1.94
row copies of the walk row (``walk_s4``)     1,024 1.86
row copies of the breakpoints (``break_s3``) 720   0.86
row copies of gains and offsets              672   1.23
row copies of the drawer word                160   0.29
shared walk row and drawer pipe              416   0.74
output merge                                 160   0.28
packet decoder, banks, enable and the rest   494   0.25
============================================ ===== ======

What this says:

- The SRAM write data (2.94 mW, and part of the 0.96 mW that it shares with
  the tower data) switches with the tower data in every enabled cycle,
  although the SRAMs take it only from gap words. The same holds for the CRC
  network of the packet check, which works on every tower word although only
  gap words are checked.
- The breakpoint row copies are clocked in every enabled cycle, and their
  data changes only when a bank is written or the read bank moves. Their
  0.86 mW is all clock-pin power.
- The link words, the broadcast and the read data follow from the floorplan:
  the pins of the link sit on the south edge, and each bit has to reach its
  tile row. Their power is mostly wire.

The tile
--------

The tile's 8.88 mW: 1.72 mW in the clock tree, 4.25 mW in its 2,382 flops
and 2.91 mW in the rest. Of the 14,624 routed cells, 1,884 were hold buffers
(1,008 BUFx4 and 876 BUFx2) and 686 input buffers. They took 0.42 and
0.25 mW, nearly all on the table inputs, whose walk row and tower data
switch in nearly every cycle. Each table input had a BUFx2 input buffer and
one or two hold buffers, because its register sits behind a clock gate,
17 ps after the mean clock arrival at FF (``walk_data[5]``: input buffer
12.8 ps, two BUFx4 34 ps, hold slack +17.2 ps against a repair margin of
12 ps).

================================= ===== =====
Group                             Cells mW
================================= ===== =====
registers                         2,382 4.25
clock tree                        258   1.72
datapath logic and result outputs 9,520 2.31
table inputs and their hold       1,936 0.52
scan paths                        528   0.09
================================= ===== =====

The "into the table store's registers" group at the top holds the SRAM read
data on their way to the row copies, the walk row's copies and the
breakpoint select.

The breakpoint registers ``break_s4`` and ``break_s5`` (360 flops, 0.43 mW)
load a set that changes only at a bank flip. A compare of the 180 bits to
gate them would take some 18 um2 of cells, and the tile's outline, fixed at
3,280.5 um2, has room for about 19 um2 more before the floorplan's rounding
takes the next row width.
