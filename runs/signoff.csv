name,figure,value
cell_searcher,bench_lanes,3
cell_searcher,bench_pass_cycles,88735
cell_searcher,bench_search_cycles,194788
cell_searcher,cell_area_um2,441071
cell_searcher,core_area_um2,2.85017e+06
cell_searcher,die_area_um2,2.9218e+06
cell_searcher,excepted_endpoints,1308
cell_searcher,exceptions,22
cell_searcher,hold_slack_ns,0.020467
cell_searcher,max_delays_ns,103.333
cell_searcher,pass_lane_cycles,266205
cell_searcher,period_ns,13.333
cell_searcher,power_mw,82.413
cell_searcher,setup_slack_ns,2.48208
cell_searcher,synth_cells,55917
cell_searcher,timed_endpoints,18138
cell_searcher,wire_length_um,1.87737e+06
