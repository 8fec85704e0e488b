name,figure,value
pfl_tile,bench_region_interval_cycles,56
pfl_tile,bench_region_latency_cycles,83
pfl_tile,cell_area_um2,4695.74
pfl_tile,core_area_um2,6365.04
pfl_tile,die_area_um2,6721.85
pfl_tile,excepted_endpoints,0
pfl_tile,exceptions,4
pfl_tile,hold_slack_ns,0.00986
pfl_tile,period_ns,0.68
pfl_tile,power_mw,4.02158
pfl_tile,setup_slack_ns,0.02446
pfl_tile,synth_cells,27938
pfl_tile,timed_endpoints,22308
pfl_tile,wire_length_um,153856
pfl_top,bench_event_cycles,578
pfl_top,cell_area_um2,10069.4
pfl_top,core_area_um2,32075.1
pfl_top,die_area_um2,95753
pfl_top,excepted_endpoints,457
pfl_top,exceptions,13
pfl_top,hold_slack_ns,0.008083
pfl_top,max_delays_ns,10.68
pfl_top,period_ns,0.68
pfl_top,power_mw,122.212
pfl_top,setup_slack_ns,0.04585
pfl_top,synth_cells,37352
pfl_top,timed_endpoints,85792
pfl_top,wire_length_um,782948
pfl_top_eco,bench_event_cycles,578
pfl_top_eco,cell_area_um2,10078.9
pfl_top_eco,core_area_um2,32075.1
pfl_top_eco,die_area_um2,95753
pfl_top_eco,excepted_endpoints,457
pfl_top_eco,exceptions,13
pfl_top_eco,hold_slack_ns,0.008083
pfl_top_eco,max_delays_ns,10.68
pfl_top_eco,period_ns,0.68
pfl_top_eco,power_mw,122.214
pfl_top_eco,setup_slack_ns,0.04585
pfl_top_eco,synth_cells,38109
pfl_top_eco,timed_endpoints,85792
pfl_top_eco,wire_length_um,783893
pfl_top_eco2,bench_event_cycles,578
pfl_top_eco2,cell_area_um2,10089.4
pfl_top_eco2,core_area_um2,32075.1
pfl_top_eco2,die_area_um2,95753
pfl_top_eco2,excepted_endpoints,457
pfl_top_eco2,exceptions,13
pfl_top_eco2,hold_slack_ns,0.008083
pfl_top_eco2,max_delays_ns,10.68
pfl_top_eco2,period_ns,0.68
pfl_top_eco2,power_mw,122.213
pfl_top_eco2,setup_slack_ns,0.04585
pfl_top_eco2,synth_cells,37544
pfl_top_eco2,timed_endpoints,85792
pfl_top_eco2,wire_length_um,784261
