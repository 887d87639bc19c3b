set mode $::env(TIMING_MODE)
set reports $::env(REPORTS)
file mkdir $reports

# cells and macros of one corner, named by CORNER
source flow/libraries.tcl

# both levels as routed, with the slice netlist in place of its timing view
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier merge_top
set slices [get_cells u_slice?]
if {[llength $slices] != 4} {
  error "expected four slice instances, found [llength $slices]"
}

# parasitics of each level from its own extraction
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt

# whole design, ports included
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/hold.rpt
report_check_types -violators > $reports/violators.rpt

# Only paths between registers are judged. A port's budget counts from the mean clock arrival at the top's own
# registers, as sign-off times the top, while this session would take the mean over the slices' registers too.
set starts [all_registers]
set ends [concat [all_registers] [get_cells -filter "ref_name =~ sg13g2_*lgcp_*"]]
set edge_pins [get_pins -of_objects $slices]
report_checks -path_delay max -from $starts -to $ends -through $edge_pins -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded > $reports/edge_setup.rpt
report_checks -path_delay min -from $starts -to $ends -through $edge_pins -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded > $reports/edge_hold.rpt

# worst slack and total negative slack over the endpoints of some paths
proc figures {delay args} {
  set worst [lindex [find_timing_paths -path_delay $delay {*}$args -sort_by_slack -group_path_count 1] 0]
  if {$worst eq ""} {
    return {none 0.0 {}}
  }
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay {*}$args -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  set ends "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
  return [list [get_property $worst slack] $total $ends]
}

set summary [open $reports/summary.txt w]
puts $summary "mode $mode corner $corner"
foreach {name delay scope} [list \
    setup max {} hold min {} \
    register_setup max [list -from $starts -to $ends] register_hold min [list -from $starts -to $ends] \
    edge_setup max [list -from $starts -to $ends -through $edge_pins] \
    edge_hold min [list -from $starts -to $ends -through $edge_pins] \
    edge_any_setup max [list -through $edge_pins] edge_any_hold min [list -through $edge_pins]] {
  lassign [figures $delay {*}$scope] worst total ends
  set result($name) $worst
  if {$worst eq "none"} {
    puts $summary "${name}_wns none"
  } else {
    puts $summary [format "%s_wns %.3f %s" $name $worst $ends]
    puts $summary [format "%s_tns %.3f" $name $total]
  }
}
close $summary
puts [read [open $reports/summary.txt]]

# negative slack between registers fails the run
set failed 0
foreach {name side} {register_setup setup register_hold hold} {
  if {$result($name) eq "none"} {
    puts "FAIL $side: no path between registers"
    set failed 1
  } elseif {$result($name) < 0} {
    puts "FAIL $side [format %.3f $result($name)] ns in $mode at $corner"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "pass flat timing in $mode at $corner"
