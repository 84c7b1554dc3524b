name,figure,value
sfe_part,bench_page_interval_cycles,31.74
sfe_part,bench_power_window_from_ns,713.5
sfe_part,bench_power_window_to_ns,3728.5
sfe_part,cell_area_um2,2588.05
sfe_part,core_area_um2,11035.9
sfe_part,die_area_um2,11150.3
sfe_part,excepted_endpoints,0
sfe_part,exceptions,1
sfe_part,hold_slack_ns,0.0116
sfe_part,period_ns,1
sfe_part,power_mw,21.63
sfe_part,setup_slack_ns,0.041374
sfe_part,synth_cells,13975
sfe_part,timed_endpoints,32502
sfe_part,wire_length_um,163384
sfe_top,bench_page_interval_cycles,31.74
sfe_top,bench_power_window_from_ns,713.5
sfe_top,bench_power_window_to_ns,3728.5
sfe_top,cell_area_um2,4732.08
sfe_top,core_area_um2,62237.6
sfe_top,die_area_um2,63594.8
sfe_top,excepted_endpoints,1912
sfe_top,exceptions,16
sfe_top,hold_slack_ns,0.006572
sfe_top,max_delays_ns,27
sfe_top,period_ns,1
sfe_top,power_mw,141.721
sfe_top,setup_slack_ns,0.059072
sfe_top,synth_cells,23358
sfe_top,timed_endpoints,94061
sfe_top,wire_length_um,415326
