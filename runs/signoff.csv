name,figure,value
merge_slice,bench_cycles,40232
merge_slice,bench_drain_cycles_per_unit,512
merge_slice,bench_header_to_write_cycles,7
merge_slice,bench_host_cycles_per_sector,64
merge_slice,bench_mbist_from_ns,19430
merge_slice,bench_mbist_to_ns,62482
merge_slice,bench_workload_from_ns,169
merge_slice,bench_workload_to_ns,201507
merge_slice,cell_area_um2,252764
merge_slice,core_area_um2,1.32448e+06
merge_slice,die_area_um2,1.33268e+06
merge_slice,excepted_endpoints,874
merge_slice,exceptions,4
merge_slice,hold_slack_ns,0.069602
merge_slice,max_delays_ns,47.692
merge_slice,period_ns,7.692
merge_slice,power_mw,39.5634
merge_slice,setup_slack_ns,0.624913
merge_slice,synth_cells,8226
merge_slice,timed_endpoints,12081
merge_slice,wire_length_um,1.36049e+06
