Flat timing of the whole design, third run
==========================================

The flat timing script used to judge only the enable and broadcast groups
and printed the worst path of the whole design as a note. From commit
41cf804 on it also fails on any negative setup or hold slack of any
constrained path of the flat design, in both modes and at both corners,
with every tile instance on its own extracted parasitics, and the summary
names the worst path of each session.

Run ``make hier-flat`` on the routed top of flow commit f088f39 and the
routed tile of 9c17e13, the layout that top-signoff-5 signed off, four timer
threads, 32 seconds for the four sessions.

::

  flat timing of the whole design and of the enable and broadcast groups (slack in ps)

  item                                func SS       func FF      shift SS      shift FF
  unannotated drivers                       0             0             0             0
  setup enable_sram                     316.9         532.6        9425.9        9641.6
  hold enable_sram                      124.7          34.0         124.7          34.0
  setup enable_tile_gates               303.1         559.6        9412.1        9668.6
  hold enable_tile_gates                207.7         102.1         207.7         102.1
  setup enable_top_gates                144.0         455.3        9253.0        9564.3
  hold enable_top_gates                 173.9          87.6         173.9          87.6
  setup enable_all_ends                 144.0         455.3        9253.0        9564.3
  hold enable_all_ends                   32.8          11.8          32.8          11.8
  setup broadcast_walk_data             375.6         623.8        9484.6        9732.8
  hold broadcast_walk_data              141.2          58.9         141.2          58.9
  setup broadcast_walk_break            434.1         648.9        9543.1        9757.9
  hold broadcast_walk_break             131.8          46.5         131.8          46.5
  setup broadcast_drawer_data           363.8         609.5        9472.8        9718.5
  hold broadcast_drawer_data            133.1          52.0         133.1          52.0
  setup broadcast_gain_data             356.7         609.3        9465.8        9718.3
  hold broadcast_gain_data              129.5          46.7         129.5          46.7
  setup broadcast_offset_data           398.9         637.6        9507.9        9746.6
  hold broadcast_offset_data            132.3          47.7         132.3          47.7
  setup whole_design                      6.7         197.1        6437.5        6706.1
  hold whole_design                      12.0           4.3          12.0           4.3

  setup whole_design, func SS: 6.7 ps, u_feeder.g_tower[7].tower_s1[19]$_DFF_P_/QN -> u_tile7/tower_s2[19]$_DFF_P_/D
  setup whole_design, func FF: 197.1 ps, link_data[10] -> u_feeder.g_tower[0].tower_s1[10]$_DFF_P_/D
  setup whole_design, shift SS: 6437.5 ps, u_tile6/break_s4[0]$_DFF_P_/QN -> scan_out[25]
  setup whole_design, shift FF: 6706.1 ps, link_data[10] -> u_feeder.g_tower[0].tower_s1[10]$_DFF_P_/D
  hold whole_design, func SS: 12.0 ps, scan_in[36] -> u_table_store.drawer_s6[25]$_DFF_P_/SI
  hold whole_design, func FF: 4.3 ps, u_table_store.walk_s3[97]$_DFF_P_/QN -> u_table_store.g_row[2].walk_s4[78]$_DFF_P_/SI
  hold whole_design, shift SS: 12.0 ps, scan_in[36] -> u_table_store.drawer_s6[25]$_DFF_P_/SI
  hold whole_design, shift FF: 4.3 ps, u_table_store.walk_s3[97]$_DFF_P_/QN -> u_table_store.g_row[2].walk_s4[78]$_DFF_P_/SI

  PASS flat timing of the whole design and of the enable and broadcast groups (slack in ps): 4 sessions, 0 failures

The whole design meets setup by +6.7 ps at SS, on the path from the feeder's
link register of tower 7 into tile 7's stage-2 register, and hold by +4.3 ps
at FF, on a scan path between the table store's walk copies. The enable and
broadcast groups are unchanged from hier-checks-2.

Seen to fail
------------

The same sessions on copies of both mode constraints with the period cut by
10 ps (881 ps, func only) and the hold uncertainty raised from 8 to 13 ps:

::

  setup whole_design                -3.3 FAIL         187.1        6437.5        6706.1
  hold whole_design                       7.0     -0.7 FAIL           7.0     -0.7 FAIL
  FAIL func SS setup whole_design: -3.3 ps, u_feeder.g_tower[7].tower_s1[19]$_DFF_P_/QN -> u_tile7/tower_s2[19]$_DFF_P_/D, 4 ends below 0
  FAIL func FF hold whole_design: -0.7 ps, u_table_store.walk_s3[97]$_DFF_P_/QN -> u_table_store.g_row[2].walk_s4[78]$_DFF_P_/SI, 5 ends below 0
  FAIL shift FF hold whole_design: -0.7 ps, u_table_store.walk_s3[97]$_DFF_P_/QN -> u_table_store.g_row[2].walk_s4[78]$_DFF_P_/SI, 5 ends below 0
  FAIL flat timing of the whole design and of the enable and broadcast groups (slack in ps): 4 sessions, 3 failures

The target exited 2. The enable and broadcast groups stayed positive in that
run, as their margins are over 10 ps.
