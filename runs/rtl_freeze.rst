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

None so far.
