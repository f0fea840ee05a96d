Flat timing and skew through the hierarchy, second run
=======================================================

Run ``make hier-checks THREADS=2`` on the routed top of flow commit f088f39
and the routed tile of 9c17e13 (the views that tile-signoff-2 signed off),
the top and every tile instance on their own extracted parasitics, four
timer threads, about a minute. The same run came out of ``make signoff`` in
a clean checkout (make-signoff-1) with the same table. The enable and
broadcast groups are register to register and carry no exception; the SRAM's
cell arcs are derated 10%, as sign-off derates a typical-only view.

::

  flat timing of the enable and the broadcast (slack in ps)
  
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
  
  PASS flat timing of the enable and the broadcast (slack in ps): 4 sessions, 0 failures

  clock skew through the hierarchy (ps)
  
  item                           func SS       func FF      shift SS      shift FF
  unannotated drivers                  0             0             0             0
  unclocked sinks                      0             0             0             0
  insertion u_tile0                339.8         202.1         339.8         202.1
  insertion u_tile1                363.5         222.9         363.5         222.9
  insertion u_tile2                348.1         206.5         348.1         206.5
  insertion u_tile3                363.3         218.7         363.3         218.7
  insertion u_tile4                338.9         201.3         338.9         201.3
  insertion u_tile5                344.9         205.4         344.9         205.4
  insertion u_tile6                345.0         203.5         345.0         203.5
  insertion u_tile7                350.1         206.1         350.1         206.1
  insertion top                    357.2         210.6         357.2         210.6
  insertion sram                   358.9         210.4         358.9         210.4
  between group means               24.6          21.6          24.6          21.6
  skew                              36.3          33.4          36.3          33.4
  
  PASS clock skew through the hierarchy (ps): 4 sessions, 0 failures

Every group closes at both corners in both modes; the worst is the enable to
the top's own clock gates, +144.0 ps at SS. The clock reaches tile
registers, top registers and SRAM clock pins within 36.3 ps at SS and
33.4 ps at FF, against the limit of 100 ps. Tiles 1 and 3, in the west
column, are the latest, about 6 ps after the top's mean.

Over the whole flat design, which the scripts note but do not judge, the
worst setup is +6.7 ps at SS on ``u_tile7/tower_s2[19]`` (inside a tile) and
the worst hold +4.3 ps at FF on a scan input of the table store's walk
copies. Every hold end inside the tiles thus has at least +4.3 ps flat; how
much of the tile's own +10.5 ps is left there was not measured.

These are our own scripts, not sign-off's: sign-off times the top by the
tile's timing models, not flat.
