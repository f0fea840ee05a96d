First synthesis and the walk-curve size
=======================================

Run ``make tile-sizes`` at commit 6746345, and the top's synthesis in
``make top`` at commit 9e5f8d1. Slow-corner Liberty of the LVT, RVT and SLVT
families, registers kept as written.

The plan sized the tile at about 24,000 cells and the top's own logic at
about 14,000. We synthesized the tile at three walk-curve sizes:

================= ======== ========== ===========
``WALK_SEGMENTS`` Cells    Registers  Area (um2)
================= ======== ========== ===========
16                11,469   2,382      1,751
12                10,559   2,198      1,607
8                 9,744    2,014      1,470
================= ======== ========== ===========

Every size lies far below 24,000, so 16, the largest that the plan allows,
is the nearest, and we keep it. With it the tile is at 48% of its estimate.
The registers are close to plan (2,382 against about 2,600), while the
combinational logic is much smaller than estimated: the multipliers are 10 by
12 and 8 by 12 bits, and the breakpoint compares and segment select are
narrow. We did not pad the design or change its function to reach the
estimate.

The top's own logic came to 10,691 cells with 4,606 registers and 27 clock
gates, against 14,000 cells and about 5,000 registers planned. The register
counts confirm that no table field is carried through the tile beyond one
stage (design review R11): the tile holds its own tower, gains and cell
offsets, and each broadcast field arrives one stage before its use.

Threshold mix of the tile at 16 segments: LVT 30.1%, RVT 63.5%, SLVT 6.4%.
