source flow/top/settings.tcl
read_db $::env(RESULTS)/3_place.odb
set corners {slow fast}
source flow/libraries.tcl
read_sdc $::env(SDC)

set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# clock trees, one for clk and one for tck; the slices' timing views give the latency behind their clock pins,
# which the clk tree allows for
clock_tree_synthesis -sink_clustering_size $tree_cluster -distance_between_buffers $tree_buffer_distance \
  {*}[router_options clock_tree_synthesis]
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -clock clk
report_clock_latency -clock tck

# timing repair behind the trees; hold at both corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
report_design_area
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/4_cts_setup.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells u_slice*]] -group_path_count 10 -format full_clock_expanded > $reports/4_cts_slices.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/4_cts_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded > $reports/4_cts_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -corner fast -format end
report_checks -path_delay min -corner slow -format end

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
