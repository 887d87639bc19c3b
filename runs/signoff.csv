name,figure,value
merge_slice,bench_cycles,49079
merge_slice,bench_drain_cycles_per_unit,512
merge_slice,bench_header_to_write_cycles,7
merge_slice,bench_host_cycles_per_sector,64
merge_slice,bench_latency_after_long_hold,255
merge_slice,bench_latency_after_queue_wait,255
merge_slice,bench_mbist_from_ns,19430
merge_slice,bench_mbist_to_ns,62482
merge_slice,bench_workload_from_ns,169
merge_slice,bench_workload_to_ns,201507
merge_slice,cell_area_um2,259361
merge_slice,core_area_um2,1.32348e+06
merge_slice,die_area_um2,1.33239e+06
merge_slice,excepted_endpoints,870
merge_slice,exceptions,4
merge_slice,hold_slack_ns,0.094105
merge_slice,max_delays_ns,47.692
merge_slice,period_ns,7.692
merge_slice,power_mw,39.6657
merge_slice,setup_slack_ns,0.771409
merge_slice,synth_cells,8221
merge_slice,timed_endpoints,12085
merge_slice,wire_length_um,1.23356e+06
merge_top,bench_cycles,49079
merge_top,bench_drain_cycles_per_unit,512
merge_top,bench_header_to_write_cycles,7
merge_top,bench_host_cycles_per_sector,64
merge_top,bench_latency_after_long_hold,255
merge_top,bench_latency_after_queue_wait,255
merge_top,bench_mbist_from_ns,19430
merge_top,bench_mbist_to_ns,62482
merge_top,bench_workload_from_ns,169
merge_top,bench_workload_to_ns,201507
merge_top,cell_area_um2,428627
merge_top,core_area_um2,6.20612e+06
merge_top,die_area_um2,6.24306e+06
merge_top,excepted_endpoints,1892
merge_top,exceptions,12
merge_top,hold_slack_ns,0.144971
merge_top,max_delays_ns,97.692
merge_top,period_ns,7.692
merge_top,power_mw,185.186
merge_top,setup_slack_ns,0
merge_top,synth_cells,14312
merge_top,timed_endpoints,20516
merge_top,wire_length_um,2.30603e+06
