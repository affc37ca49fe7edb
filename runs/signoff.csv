name,figure,value
pea_column,bench_cycles,4496
pea_column,bench_lane_busy_pct,63.1
pea_column,cell_area_um2,12200.2
pea_column,core_area_um2,21864.9
pea_column,die_area_um2,22490.1
pea_column,excepted_endpoints,0
pea_column,exceptions,2
pea_column,hold_slack_ns,0.006455
pea_column,period_ns,0.8888
pea_column,power_mw,70.1639
pea_column,setup_slack_ns,0.010461
pea_column,synth_cells,67209
pea_column,timed_endpoints,63972
pea_column,wire_length_um,424737
pea_drain,bench_cycles,4496
pea_drain,bench_lane_busy_pct,63.1
pea_drain,cell_area_um2,4953.25
pea_drain,core_area_um2,15045.6
pea_drain,die_area_um2,15612
pea_drain,excepted_endpoints,0
pea_drain,exceptions,2
pea_drain,hold_slack_ns,0.00997
pea_drain,period_ns,0.8888
pea_drain,power_mw,36.2157
pea_drain,setup_slack_ns,0.010027
pea_drain,synth_cells,37436
pea_drain,timed_endpoints,17852
pea_drain,wire_length_um,190491
pea_drain_eco,bench_cycles,4496
pea_drain_eco,bench_lane_busy_pct,63.1
pea_drain_eco,cell_area_um2,5017.33
pea_drain_eco,core_area_um2,15045.6
pea_drain_eco,die_area_um2,15612
pea_drain_eco,excepted_endpoints,0
pea_drain_eco,exceptions,2
pea_drain_eco,hold_slack_ns,0.00987
pea_drain_eco,period_ns,0.8888
pea_drain_eco,power_mw,36.2761
pea_drain_eco,setup_slack_ns,0.009868
pea_drain_eco,synth_cells,39043
pea_drain_eco,timed_endpoints,17884
pea_drain_eco,wire_length_um,195868
