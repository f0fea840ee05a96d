Flat timing and skew through the hierarchy
==========================================

Run ``make hier-checks`` on the routed top of flow commit a751ddf and the
routed tile of 8339802, the top and every tile instance on their own
extracted parasitics, 4 threads, one minute. The enable and broadcast groups
are register to register and carry no exception. The SRAM's cell arcs are
derated 10%, as sign-off derates a typical-only view.

::

  flat timing of the enable and the broadcast (slack in ps)

  item                                func SS       func FF      shift SS      shift FF
  unannotated drivers                       0             0             0             0
  setup enable_sram                     324.9         543.1        9433.9        9652.1
  hold enable_sram                      101.1          22.2         101.1          22.2
  setup enable_tile_gates               296.9         557.4        9405.9        9666.4
  hold enable_tile_gates                215.2         113.2         215.2         113.2
  setup enable_top_gates                153.8         471.5        9262.8        9580.5
  hold enable_top_gates                 180.1          92.4         180.1          92.4
  setup enable_all_ends                 153.8         471.5        9262.8        9580.5
  hold enable_all_ends                   44.9          17.2          44.9          17.2
  setup broadcast_walk_data             403.2         640.6        9512.2        9749.6
  hold broadcast_walk_data              135.0          53.0         135.0          53.0
  setup broadcast_walk_break            384.9         623.3        9493.9        9732.3
  hold broadcast_walk_break             137.0          49.7         137.0          49.7
  setup broadcast_drawer_data           338.7         605.6        9447.7        9714.6
  hold broadcast_drawer_data            133.3          51.6         133.3          51.6
  setup broadcast_gain_data             413.9         638.1        9522.9        9747.1
  hold broadcast_gain_data              123.5          50.6         123.5          50.6
  setup broadcast_offset_data           408.3         641.0        9517.3        9750.0
  hold broadcast_offset_data            130.1          48.9         130.1          48.9

  clock skew through the hierarchy (ps)

  item                           func SS       func FF      shift SS      shift FF
  unannotated drivers                  0             0             0             0
  unclocked sinks                      0             0             0             0
  insertion u_tile0                340.8         205.3         340.8         205.3
  insertion u_tile1                340.7         205.8         340.7         205.8
  insertion u_tile2                343.2         205.3         343.2         205.3
  insertion u_tile3                356.8         216.7         356.8         216.7
  insertion u_tile4                340.4         204.9         340.4         204.9
  insertion u_tile5                343.5         207.7         343.5         207.7
  insertion u_tile6                339.6         203.9         339.6         203.9
  insertion u_tile7                344.0         204.4         344.0         204.4
  insertion top                    353.8         210.9         353.8         210.9
  insertion sram                   355.1         212.6         355.1         212.6
  between group means               17.1          12.8          17.1          12.8
  skew                              36.5          27.7          36.5          27.7

Slack and insertion delay in ps. Every group closes at both corners in both
modes. The clock reaches tile registers, top registers and SRAM clock pins
within 36.5 ps at SS and 27.7 ps at FF, against the limit of 100 ps; tile 3,
at the north-west corner, is the latest.

These are our own scripts, not sign-off's: sign-off times the top by the
tile's timing models, not flat. In a flat run the port budgets of the top's
SDC count from a mean arrival over all sinks, tile registers included, so
the scripts judge only the named register-to-register groups and not the
top's port paths.
