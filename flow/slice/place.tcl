source flow/slice/settings.tcl
read_db $::env(RESULTS)/2_pdn.odb
source flow/libraries.tcl
source flow/slice/rc.tcl
read_sdc $::env(SDC)
source flow/scan.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# the macros' read data go straight into their capture registers; their Liberty limits each output to
# 6.4e-14 pF, far below any wire, and repair would otherwise buffer every read path
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]]

# global placement; with the wire figures of sign-off's extraction the timing-driven placement packed the merge
# datapath beside u_bank3's pins, where five gcell edges of the first global route were one track over
global_placement -timing_driven -routability_driven -density 0.6
estimate_parasitics -placement
repair_design
detailed_placement

# scan chains and the scan enable tree
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
puts "scan chains: [scan_stitch clk $ports] flip-flops"
# every port gets a buffer, and scan_en its buffer tree, with the case analysis lifted; the SDC is read again
# because the timer does not follow the chains' database edits, which drops the exceptions on the scan ports
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports
repair_design
read_sdc $::env(SDC)
detailed_placement
optimize_mirroring
check_placement -verbose

# reports: the clock group as a whole, then the SRAM read paths, then register to register
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
file mkdir $reports
report_design_area
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/3_place_setup.rpt
report_checks -path_delay max -from [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -group_path_count 10 -fields {cap fanout} > $reports/3_place_sram.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 20 -format end > $reports/3_place_registers.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -from [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -format end

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
