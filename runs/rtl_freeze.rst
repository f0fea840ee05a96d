RTL freeze
==========

The RTL is frozen at commit a9dd43a. After this point an RTL change needs a
reason from a sign-off report, a review or a failing test, and this page
records it.

What the freeze rests on:

- the testbench passes all seven runs on the RTL under sign-off's bench check,
  and covers 90% or more of the RTL's lines and branches (sign-off's coverage
  check passes);
- the bench catches 29 of 30 drawn mutants and 20 of 20 in control logic; the
  survivor flips a bit of the gain rounding sum that lies below the bits that
  are dropped, and changes no output;
- the routed tile meets setup and hold at both corners and in both modes, and
  its final netlist is proved equal to the RTL;
- flat timing of the routed top with every tile on its own parasitics closes
  the enable and the broadcast with no exception, and the clock arrives at
  tile registers, top registers and SRAM pins within 40 ps at SS.

The one RTL change after the first synthesis dropped the parameter override
on the tile instances, because the hardened tile's netlist has no parameters
(commit a9dd43a).

Outlines at freeze:

====== ============================ ============================
Level  Die                          Core
====== ============================ ============================
tile   40.500 x 81.000 um, 3,280.5  39.420 x 79.920 um, 3,150.4
top    153.36 x 359.37 um, 55,113   as placed by the floorplan
====== ============================ ============================

Areas in um2. The tile's outline is the 62% outline of its frozen netlist.

Changes after the freeze
------------------------

Release 1.1 changes the top's RTL twice, for power. Both keep the ports, the
function and the latency of 12 enabled cycles, and both rest on the power of
each group of nets that sign-off gave for release 1.0's layout rebuilt from
its commit (``make power-groups``, run power-1 in "Where release 1.0's
power goes", 25.8 mW of the top's own cells at TT on the workload).

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Change
     - Reason in the power report
     - What shows that nothing else changed
   * - Packet copy of gap words (``u_feeder.packet_s1``)
     - The SRAM write data took 2.94 mW, and the nets that it shares with
       the tower data another 0.96 mW, in 2,447 and 865 cells, for data that
       the SRAMs take only from gap words. The packet check and decoder took
       0.73 mW, mostly in the CRC network, on tower data that they never
       judge.
     - the bench's seven runs (``packets`` and ``gaps`` among them), the
       mutants and coverage checks, equivalence of every netlist with the
       RTL, and the bench on the routed chip netlist
   * - Breakpoint reloads (``u_table_store``)
     - The four row copies of the breakpoints (``break_s3``, 720 flops) took
       0.86 mW, clocked in every enabled cycle for data that changes only
       when a bank is written or the read bank moves.
     - as above, and the four-state reset simulation

The packet copy holds the low 288 bits of the link word and loads only on an
enabled gap word, at the same edge as the link register. The packet decoder,
the breakpoint banks and the SRAM write data read it in place of the link
register, and they read either only while the link register holds a gap
word, when both are equal. The long nets from the feeder strip to the SRAM
stack then change only in the orbit gap.

The breakpoint row copies reload when the read bank of stage 2 differs from
the one that they hold, or when a bank was written since their last load.
Reset marks them stale as well, so that they load at the first enabled edge
after reset whatever the read bank is.
