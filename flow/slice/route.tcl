source flow/slice/settings.tcl
read_db $::env(RESULTS)/4_cts.odb
set corners {slow fast}
source flow/libraries.tcl
source flow/slice/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set reports $::env(RESULTS)/reports

# global route
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $reports/5_congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repaired.rpt
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# detailed routing only on timing that is nearly met
if {[sta::worst_slack -max] < -$route_slack_limit} {
  error "setup slack [format %.3f [sta::worst_slack -max]] ns on the global routes, under -$route_slack_limit"
}

# antennas, then fillers, which route clean when placed ahead of the wires
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
filler_placement $fill_cells
global_connect

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_antennas.rpt

# the through band's obstructions have kept the slice's own wires out; they go before the layout is written,
# since the checker reads the grid's straps and vias inside them as shorts
set block [ord::get_db_block]
set band [through_band $block]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {[dict exists $band $layer] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in [dict get $band $layer]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# the router's antenna cure refills its gaps with decap cells, some over other fillers, and decap Metal1 breaks
# the kit's rule M1.b, so every filler is placed again
remove_fillers
filler_placement $fill_cells
check_placement -verbose

write_db $::env(RESULTS)/5_route.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

# timing on extracted wires with the kit's rules, capacitance 12% up at the slow corner and 12% down at the fast,
# as sign-off reads them
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(RESULTS)/final.spef
corner_parasitics $::env(RESULTS)/final.spef
report_design_area
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/5_route_setup.rpt
report_checks -path_delay max -corner slow -from [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -group_path_count 10 -format full_clock_expanded > $reports/5_route_sram.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/5_route_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded > $reports/5_route_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_electrical.rpt
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay min -corner fast -format end
report_checks -path_delay min -corner slow -format end
