name,figure,value
clearwing_sorter,bench_block_cycles,61889
clearwing_sorter,bench_event_latency_ns,2.12443e+06
clearwing_sorter,bench_lanes,8
clearwing_sorter,bench_spikes_per_block,5
clearwing_sorter,cell_area_um2,340588
clearwing_sorter,core_area_um2,1.11026e+07
clearwing_sorter,die_area_um2,1.14223e+07
clearwing_sorter,excepted_endpoints,536
clearwing_sorter,exceptions,11
clearwing_sorter,hold_slack_ns,0.052912
clearwing_sorter,max_delays_ns,48.474
clearwing_sorter,period_ns,8.474
clearwing_sorter,power_mw,192.005
clearwing_sorter,setup_slack_ns,0.167536
clearwing_sorter,spike_capacity,10
clearwing_sorter,synth_cells,12268
clearwing_sorter,timed_endpoints,17921
clearwing_sorter,wire_length_um,1.69525e+06
shank_sorter,bench_block_cycles,61889
shank_sorter,bench_event_latency_ns,2.12443e+06
shank_sorter,bench_lanes,8
shank_sorter,bench_spikes_per_block,5
shank_sorter,cell_area_um2,752274
shank_sorter,core_area_um2,2.42449e+06
shank_sorter,die_area_um2,2.49182e+06
shank_sorter,excepted_endpoints,348
shank_sorter,exceptions,5
shank_sorter,hold_slack_ns,0.027923
shank_sorter,max_delays_ns,48.474
shank_sorter,period_ns,8.474
shank_sorter,power_mw,40.8615
shank_sorter,setup_slack_ns,0.347558
shank_sorter,synth_cells,45721
shank_sorter,timed_endpoints,48276
shank_sorter,wire_length_um,2.09798e+06
