name,figure,value
cell_searcher,bench_lanes,3
cell_searcher,bench_pass_cycles,88735
cell_searcher,bench_search_cycles,245590
cell_searcher,cell_area_um2,475464
cell_searcher,core_area_um2,2.84525e+06
cell_searcher,die_area_um2,2.91688e+06
cell_searcher,excepted_endpoints,3178
cell_searcher,exceptions,34
cell_searcher,hold_slack_ns,0.101635
cell_searcher,max_delays_ns,103.333
cell_searcher,pass_lane_cycles,266205
cell_searcher,period_ns,13.333
cell_searcher,power_mw,83.9411
cell_searcher,setup_slack_ns,0.607237
cell_searcher,synth_cells,57777
cell_searcher,timed_endpoints,28789
cell_searcher,wire_length_um,2.0323e+06
