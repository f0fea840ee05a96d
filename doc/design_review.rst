Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, clock and power plans, and the
design's own hazards. Each fault below was shown with a failing case, and the
plan was changed before the RTL was written. A second reading of the
configuration rules added R14 to R16.

The last column names the testbench run (``+test=...``), script or flow run
that covers the case. Where the run needs a routed layout, the column says so
and the case stays open until the first full layout pass.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A reset inside the four disabled cycles of a crossing, or at power-up
       with ``link_enable`` held low, never reaches registers behind closed
       clock gates. Valid bits, drawer count and bank select stay unknown or
       stale, and towers in flight leave as valid results.
     - high
     - Gates in front of reset registers open on enable or reset. The minimum
       reset is one cycle of the registered reset, whatever the enable does.
       The tile holds no control state and has no reset.
     - ``reset`` run (reset wholly inside disabled cycles, enable held low
       through reset, minimum length); four-state reset simulation
   * - R2
     - After a reset in mid-crossing with bank 1 active, drawer 14 is looked
       up as drawer 0 in a never-written bank 0 and shown as valid for up to a
       whole orbit.
     - high
     - A ready bit, cleared by reset and set at the first flip after reset.
       Until then every data word gives the empty result.
     - ``reset`` run: reset in mid-crossing with bank 1 active, outputs empty
       until the boundary after a full reload and commit, correct after it
   * - R3
     - Drawer 23 is read at the end of a crossing's enabled run, then four
       disabled cycles pass with ``ce_in`` low. With a macro model that lets
       ``rd_out`` go unknown, stage 3 captures garbage for 8 of 192 towers in
       every crossing.
     - high
     - Our model of the SRAM holds ``rd_out`` while ``ce_in`` is low and
       during a write, and the integration notes require this of the macro.
     - ``workload``, ``random`` and ``gaps`` runs (every enabled run ends in
       disabled cycles); gate-level runs use the same model
   * - R4
     - "A disabled cycle changes no state" was false as first written: in the
       first disabled cycle stages 2 to 12 still advanced, and one result per
       crossing showed only in a disabled cycle.
     - medium
     - The rule is stated per port cycle. An enabled cycle moves the link
       register at its end and every later stage one cycle later; a disabled
       one moves nothing. A new result appears in cycle x only when
       ``link_enable`` was high in cycle x - 2.
     - every run samples ``trig_data`` by that rule and checks that it holds
       otherwise; the latency figure is counted in the same frame
   * - R5
     - Results for gap words were undefined. Stage 3 holds a stale or unknown
       table row, so a zero tower could read as not empty, or unknown in RTL.
     - medium
     - A valid bit travels with the tower at the top, and the merge drives
       the empty result (energy 0, class 3, layer 0) for gap words and while
       not ready.
     - every enabled output is checked in gaps; four-state simulation
   * - R6
     - After a full load in gap N and a single-row update plus commit in gap
       N + 1, the flip activates 95 rows that are two swaps old. A commit
       alone does the same.
     - medium
     - A 97-bit written-row mask, cleared at each flip and at reset. A commit
       is accepted only with the mask full, otherwise it is a packet error.
     - ``packets`` run: partial update then commit (no flip), commit alone
       (no flip), full set over two gaps then commit (flip)
   * - R7
     - The raw ``link_enable`` entered at mid-height and had to reach the link
       register's gates in the south strip, using about 400 ps of a 414 ps
       budget.
     - medium
     - ``link_enable``, ``link_gap`` and ``rst_n`` enter at the west end of the
       feeder strip, beside those gates.
     - placed timing of the top at the slow corner, port-to-gate paths
       reported; pin placement check
   * - R8
     - Across the SRAM stack only M5 and M7 run north. Demand there was about
       2,170 wires against about 2,000 usable tracks.
     - medium
     - Stage-3 registers are cloned once per tile row, so each broadcast bit
       crosses the stack once. Tower data for rows 2 and 3 runs on M7 over the
       tiles.
     - global route of the placed top: overflow and congestion map (first
       full pass)
   * - R9
     - With about 3 W/mm2 in the tiles and 50 um bumps, the top's drop was
       estimated at 2.4% against a 2.0% share while the tile used little of
       its 1.0%.
     - medium
     - The split is 0.5% for the tile and 2.5% for the top. Sources are points
       along the strap under each bump pad. Bump or strap pitch is tightened
       if the top misses.
     - sign-off static IR at both levels (first full pass, routed layout)
   * - R10
     - ``scan_out`` tied low in the RTL differs from the stitched netlist in
       functional mode, where the last cell's output shows, so equivalence
       fails on every scan output.
     - medium
     - Every chain output is ANDed with ``scan_en`` at each level, so both
       views read 0 in functional mode.
     - equivalence of the scan-stitched tile netlist in CI; sign-off
       equivalence and RTL checks
   * - R11
     - Table fields registered at stage 4 but used at stages 6 to 11 need
       about 890 carry flops per tile, 7,100 in all, which the flop count did
       not include.
     - low
     - Each broadcast field reaches the tile one stage before its use, from
       the top's row copies. Tiles carry only their own offsets.
     - flop counts at the first synthesis of both levels
   * - R12
     - SDFHx1 inverts at every cell, so a chain inverts only when its length
       is odd. A flush test that expects inversion fails on every even chain.
     - low
     - The flush test takes each chain's length from the scan report and
       expects that parity.
     - scan shift simulation through every chain (first full pass)
   * - R13
     - The top's own flops (about 5,000) in four chains would give chains of
       about 1,270, twice a tile's. The 14,000-cell top estimate left out
       about 5,000 hold buffers on SRAM inputs.
     - low
     - The top has eight chains. Its size is counted again after the first
       placement.
     - scan report; placed cell count of the top
   * - R14
     - Update A's 97 writes are accepted but its commit has a bad CRC. In a
       later gap one row of update B is dropped by a CRC error, and after the
       boundary the rest of B and its commit arrive. With the mask still full
       from A, the bank flips and one drawer runs on A's gains with B's other
       tables.
     - high
     - Every packet error clears the whole written-row mask and cancels the
       commit, so a flip needs all 97 writes accepted since the last error.
     - ``packets`` run, case "commit error then partial update"
   * - R15
     - A commit is accepted in mid-gap and the sender starts the next update
       in the remaining gap words. Those writes land in the bank that is about
       to become active, so the flip activates a mix of two updates.
     - high
     - A row or breakpoint write after an accepted commit in the same gap,
       while that commit stands, is a packet error. It stores nothing and
       cancels the flip.
     - ``packets`` run, case "write after commit"
   * - R16
     - Gap words with nothing to send had no legal encoding, so every idle
       word was a packet error and no update could ever take effect. An
       all-zero word with an all-zero CRC could also write zeros to row 0.
     - high
     - The all-zero gap word is idle and never an error. The opcodes are 1 to
       3, and the CRC starts from 0xFFFF. The sender ends each gap with an
       idle word.
     - ``packets`` run, idle words before, between and after packets;
       every update in the other runs uses idle words

Power changes of release 1.1
----------------------------

Release 1.1 added two structures to the top for power ("RTL freeze",
"Changes after the freeze").
They were reviewed in the same way, by working the cases below through them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R17
     - A packet copy that loads on ``link_gap`` alone also loads in
       disabled cycles, whose ``link_data`` means nothing. At the orbit
       boundary the decoder judges from the copy whether the last gap word
       was idle, and a copy overwritten in the disabled cycles before the
       first data word flips the bank, or keeps it, against the rule. A copy
       that loads on every enabled word leaves the long write-data nets
       switching and saves nothing.
     - high
     - The copy loads on ``link_enable`` and ``link_gap`` together, at the
       edge at which the link register takes the gap word, and every reader
       of the copy acts only while ``gap_word`` says that the link register
       holds a gap word.
     - ``packets`` and ``gaps`` runs, with disabled cycles between gap words;
       equivalence of the netlists with the RTL
   * - R18
     - A breakpoint write into the bank that the gap words read leaves the
       row copies holding the old set if they reload only when the read
       bank moves. After reset in four-state simulation the held bank is
       unknown, and copies that reload only on a bank change may keep an
       unknown set.
     - medium
     - A write marks the copies stale until the next enabled edge, and so
       does reset, so that they load at the first enabled edge after either.
     - ``packets`` run (breakpoint writes and commits), ``reset`` run,
       four-state reset simulation

After the first full layout pass
--------------------------------

The cases that needed a routed layout have their runs (``runs/runs.rst``):

- R1, R5: the four-state reset simulation, on the RTL and on the netlists,
  and four random-start resets (make-signoff-1): no control output unknown
  after reset.
- R8: the global route of the placed top had 3 overflowing tracks, with its
  crowded places drawn in ``doc/images/ttr_top_crowding.png``
  (top-placed-1); the routed top has no routing violation (top-signoff-5).
- R9: static drop 0.127% in the tile (tile-signoff-2) and 1.64% on VDD and
  2.05% on VSS at the top, fed at points under the bump pads
  (top-signoff-5).
- R12: the scan shift simulation through all 40 chains, each with the
  polarity that its length gives (make-signoff-1).
- R13: the top's eight chains hold 575 or 576 cells (top layout check), and
  the top's own logic has 31,243 routed cells (top-signoff-5).
  Release 1.1's packet copy brings them to 612 each (release-1.1).
