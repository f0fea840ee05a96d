name,figure,value
ttr_tile,bench_cycles,3007
ttr_tile,bench_latency_cycles,12
ttr_tile,bench_towers_per_crossing,192
ttr_tile,cell_area_um2,2213.54
ttr_tile,core_area_um2,3150.45
ttr_tile,die_area_um2,3280.5
ttr_tile,excepted_endpoints,0
ttr_tile,exceptions,2
ttr_tile,hold_slack_ns,0.0105
ttr_tile,period_ns,0.891
ttr_tile,power_mw,8.87664
ttr_tile,setup_slack_ns,0.041185
ttr_tile,synth_cells,11469
ttr_tile,timed_endpoints,9630
ttr_tile,wire_length_um,76177.2
ttr_top,bench_cycles,3007
ttr_top,bench_latency_cycles,12
ttr_top,bench_towers_per_crossing,192
ttr_top,cell_area_um2,4325.61
ttr_top,core_area_um2,54010.2
ttr_top,die_area_um2,55113
ttr_top,excepted_endpoints,0
ttr_top,exceptions,2
ttr_top,hold_slack_ns,0.008308
ttr_top,period_ns,0.891
ttr_top,power_mw,126.219
ttr_top,setup_slack_ns,0.026459
ttr_top,synth_cells,10694
ttr_top,timed_endpoints,31942
ttr_top,wire_length_um,714809
