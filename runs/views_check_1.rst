Read-back check of the hand-off views, first runs
=================================================

``make views`` (commit 0b42c58) built the views of both levels from the
layout that top-signoff-5 signed off (flow commit f088f39, tile of 9c17e13)
in about 75 seconds, and ``make views-check`` read them back.

On that layout the check failed on the top's timing model. Every other item
passed:

::

  FAIL ttr_top ss model against netlist: 2390 ends compared, 308 beyond 2.0 ps, worst link_data[10] hold 15.3, link_data[56] hold 11.8, link_data[24] hold 10.4, link_data[180] hold 9.5, link_data[37] hold 8.7
  FAIL ttr_top ff model against netlist: 2390 ends compared, 357 beyond 2.0 ps, worst link_data[10] hold 9.1, link_data[56] hold 8.1, link_data[24] hold 7.8, link_data[944] hold 7.1, link_data[180] hold 7.0
  FAIL views check: 65 items, 2 failed

All of the failing ends were ``link_data`` inputs, whose nets ran up to
22 fF from the pin to the input buffer. The model lumps that net into the
pin's capacitance, so the outside driver is timed slower than on the routed
net. The path reports for ``link_data[10]`` gave the driver 55 ps in the
model against 33 ps on the netlist. The error grew with the pin's load, from
a median of 0.1 ps under 5 fF to 6.3 ps at 15 to 20 fF. The tile's models
passed, within 0.2 ps. The fix, buffers locked on their pins, is in the run
record top-margins; on that layout every item passes (top-margins-c and
release-1).

Seen to fail
------------

Each bad input was a copy of ``build/views`` with one file changed, checked
with ``make views-check VIEWS_DIR=... VIEWS_WORK=...``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failing line
   * - late arc from clk to ``result_data[19]`` in ``ttr_tile_ss.lib`` made
       20 ps faster, manifest rewritten
     - ``FAIL ttr_tile ss model against netlist: 1410 ends compared, 1 beyond 2.0 ps, worst result_data[19] setup 16.1``
   * - ``ttr_top_ff.spef`` emptied
     - ``FAIL file ttr_top_ff.spef: empty``
   * - ``ttr_top_tt.lib`` cut short
     - ``FAIL Liberty ttr_top_tt: read failed: STA-0164``
   * - a port misspelt in ``ttr_tile_shift.sdc``
     - ``FAIL ttr_tile ttr_tile_shift.sdc read: read failed``, port
       ``drawer_data_typo[0]`` not found

The faster arc shows 16.1 ps rather than 20 because the untouched early arc
then sets the late delay.

Not covered
-----------

The check does not compare the GDS with the DEF, runs no LVS, and does not
time the TT models or the shift mode.
