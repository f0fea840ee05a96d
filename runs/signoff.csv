name,figure,value
ttr_tile,bench_cycles,3007
ttr_tile,bench_latency_cycles,12
ttr_tile,bench_towers_per_crossing,192
ttr_tile,cell_area_um2,2135.81
ttr_tile,core_area_um2,3150.45
ttr_tile,die_area_um2,3280.5
ttr_tile,excepted_endpoints,0
ttr_tile,exceptions,2
ttr_tile,hold_slack_ns,0.01095
ttr_tile,period_ns,0.891
ttr_tile,power_mw,8.42269
ttr_tile,setup_slack_ns,0.049102
ttr_tile,synth_cells,11469
ttr_tile,timed_endpoints,9630
ttr_tile,wire_length_um,72664.9
ttr_tile-eco-tile_hold,bench_cycles,3007
ttr_tile-eco-tile_hold,bench_latency_cycles,12
ttr_tile-eco-tile_hold,bench_towers_per_crossing,192
ttr_tile-eco-tile_hold,cell_area_um2,2135.81
ttr_tile-eco-tile_hold,core_area_um2,3150.45
ttr_tile-eco-tile_hold,die_area_um2,3280.5
ttr_tile-eco-tile_hold,excepted_endpoints,0
ttr_tile-eco-tile_hold,exceptions,2
ttr_tile-eco-tile_hold,hold_slack_ns,0.011427
ttr_tile-eco-tile_hold,period_ns,0.891
ttr_tile-eco-tile_hold,power_mw,8.42317
ttr_tile-eco-tile_hold,setup_slack_ns,0.049104
ttr_tile-eco-tile_hold,synth_cells,11469
ttr_tile-eco-tile_hold,timed_endpoints,9630
ttr_tile-eco-tile_hold,wire_length_um,72677.1
ttr_top,bench_cycles,3007
ttr_top,bench_latency_cycles,12
ttr_top,bench_towers_per_crossing,192
ttr_top,cell_area_um2,3265.12
ttr_top,core_area_um2,54010.2
ttr_top,die_area_um2,55113
ttr_top,excepted_endpoints,0
ttr_top,exceptions,2
ttr_top,hold_slack_ns,0.009982
ttr_top,own_power_mw,18.1689
ttr_top,period_ns,0.891
ttr_top,power_mw,115.125
ttr_top,setup_slack_ns,0.062653
ttr_top,synth_cells,11279
ttr_top,timed_endpoints,33104
ttr_top,wire_length_um,744673
ttr_top-eco-tile_hold,bench_cycles,3007
ttr_top-eco-tile_hold,bench_latency_cycles,12
ttr_top-eco-tile_hold,bench_towers_per_crossing,192
ttr_top-eco-tile_hold,cell_area_um2,3265.12
ttr_top-eco-tile_hold,core_area_um2,54010.2
ttr_top-eco-tile_hold,die_area_um2,55113
ttr_top-eco-tile_hold,excepted_endpoints,0
ttr_top-eco-tile_hold,exceptions,2
ttr_top-eco-tile_hold,hold_slack_ns,0.009982
ttr_top-eco-tile_hold,own_power_mw,18.1689
ttr_top-eco-tile_hold,period_ns,0.891
ttr_top-eco-tile_hold,power_mw,115.129
ttr_top-eco-tile_hold,setup_slack_ns,0.062653
ttr_top-eco-tile_hold,synth_cells,11279
ttr_top-eco-tile_hold,timed_endpoints,33104
ttr_top-eco-tile_hold,wire_length_um,744673
ttr_top-eco-top_hold,bench_cycles,3007
ttr_top-eco-top_hold,bench_latency_cycles,12
ttr_top-eco-top_hold,bench_towers_per_crossing,192
ttr_top-eco-top_hold,cell_area_um2,3265.12
ttr_top-eco-top_hold,core_area_um2,54010.2
ttr_top-eco-top_hold,die_area_um2,55113
ttr_top-eco-top_hold,excepted_endpoints,0
ttr_top-eco-top_hold,exceptions,2
ttr_top-eco-top_hold,hold_slack_ns,0.009982
ttr_top-eco-top_hold,own_power_mw,18.1689
ttr_top-eco-top_hold,period_ns,0.891
ttr_top-eco-top_hold,power_mw,115.125
ttr_top-eco-top_hold,setup_slack_ns,0.062653
ttr_top-eco-top_hold,synth_cells,11279
ttr_top-eco-top_hold,timed_endpoints,33104
ttr_top-eco-top_hold,wire_length_um,744691
