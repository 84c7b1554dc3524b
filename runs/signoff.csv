name,figure,value
sfe_part,bench_page_interval_cycles,31.74
sfe_part,cell_area_um2,2588.05
sfe_part,core_area_um2,11035.9
sfe_part,die_area_um2,11150.3
sfe_part,excepted_endpoints,0
sfe_part,exceptions,1
sfe_part,hold_slack_ns,0.0116
sfe_part,period_ns,1
sfe_part,power_mw,21.2483
sfe_part,setup_slack_ns,0.041374
sfe_part,synth_cells,13975
sfe_part,timed_endpoints,32502
sfe_part,wire_length_um,163384
