Bench runs on the routed chip netlist, first run
================================================

``make chip-gatesim`` simulates the routed top netlist with the routed tile
netlist in all eight tile instances and the SRAM model, four-state from X
and without cell delays. It runs every bench run of the design file, and
refuses a netlist copy that lacks its module, kit cells or scan flops or
that holds a process, and a file list in which ``ttr_top`` or ``ttr_tile``
comes from anything but its netlist copy. It replaces the earlier run that
kept the top as RTL.

Run on the routed top of flow commit f088f39 and the routed tile of
9c17e13, two runs at a time, about 12 seconds in all:

========================= ====== ======================================
Run                       Result Notes
========================= ====== ======================================
``workload``              pass
``random``, seed 1        pass   20,562 cycles, 14,109 results, 0 mismatches
``random``, seed 2        pass   19,945 cycles, 14,108 results, 0 mismatches
``packets``               pass
``reset``                 pass
``gaps``                  pass
``edges``                 pass
========================= ====== ======================================

Seen to fail
------------

A copy of the tile netlist with the output buffer of ``result_data[3]``
swapped for an inverter failed all seven runs, every mismatch in energy
bit 3:

::

  MISMATCH cycle 277 tower 0: trig_data 13860 (layer 0 class 1 energy 14432), expected 13868 (layer 0 class 1 energy 14440)
  BENCH FAIL: 146136 mismatches, 0 test failures

A copy of the top netlist with the output buffer of ``trig_data[5]`` swapped
for an inverter failed all seven runs from cycle 4. A missing netlist, the
top RTL given as the top netlist, the synthesized tile (no scan cells) given
as the tile netlist, the top RTL added to the file list and an empty run
list each stopped the target before any run.

Not covered
-----------

The runs have no cell or wire delays, so they show function only; timing
rests on sign-off and the flat timing runs.
