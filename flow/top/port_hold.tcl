source flow/top/settings.tcl
read_db $::env(PORT_HOLD_DB)
set corners {fast}
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(PORT_HOLD_SPEF)

# port paths under the hold margin at the fast corner, timed alone as sign-off times it, in the SDC's mode
set file [open $::env(PORT_HOLD_LIST) a]
foreach port [all_outputs] {
  set paths [find_timing_paths -path_delay min -to $port]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < [expr {$routed_hold_margin + $port_hold_allowance}]} {
    puts $file [format "output %s %.3f" [get_full_name $port] [get_property [lindex $paths 0] slack]]
  }
}
foreach port [all_inputs -no_clocks] {
  foreach path [find_timing_paths -path_delay min -from $port -group_path_count 100 -endpoint_path_count 1] {
    if {[get_property $path slack] < [expr {$routed_hold_margin + $port_hold_allowance}]} {
      puts $file [format "input %s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}
close $file
