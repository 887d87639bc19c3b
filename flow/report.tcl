source $::env(SETTINGS)
read_db $::env(RESULTS)/5_route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(RESULTS)/final_$corner.spef

# worst setup and hold of one mode at one corner, as the flow leaves the layout
set mode $::env(TIMING_MODE)
set reports $::env(RESULTS)/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/final_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_${mode}_${corner}_hold.rpt
set flops [find_timing_paths -path_delay max -to [all_registers -edge_triggered -data_pins] -sort_by_slack]
set file [open $reports/final_${mode}_${corner}.tsv w]
puts $file [join [list $design $mode $corner [format %.3f [sta::worst_slack -max]] \
  [format %.3f [get_property [lindex $flops 0] slack]] [format %.3f [sta::worst_slack -min]]] "\t"]
close $file
