name,figure,value
sfe_part,bench_page_interval_cycles,31.74
sfe_part,bench_power_window_from_ns,613.8
sfe_part,bench_power_window_to_ns,3126.2
sfe_part,cell_area_um2,2774.78
sfe_part,core_area_um2,11035.9
sfe_part,die_area_um2,11150.3
sfe_part,excepted_endpoints,0
sfe_part,exceptions,1
sfe_part,hold_slack_ns,0.012322
sfe_part,period_ns,0.833333
sfe_part,power_mw,23.133
sfe_part,setup_slack_ns,0.06524
sfe_part,synth_cells,13957
sfe_part,timed_endpoints,32512
sfe_part,wire_length_um,171553
sfe_top,bench_page_interval_cycles,31.74
sfe_top,bench_power_window_from_ns,613.8
sfe_top,bench_power_window_to_ns,3126.2
sfe_top,cell_area_um2,5136.9
sfe_top,core_area_um2,62237.6
sfe_top,die_area_um2,63594.8
sfe_top,excepted_endpoints,704
sfe_top,exceptions,16
sfe_top,hold_slack_ns,0.004957
sfe_top,max_delays_ns,26.8333
sfe_top,period_ns,0.833333
sfe_top,power_mw,37.4419
sfe_top,setup_slack_ns,0
sfe_top,synth_cells,23891
sfe_top,timed_endpoints,94869
sfe_top,wire_length_um,456229
