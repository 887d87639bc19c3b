source flow/top/settings.tcl
read_db $::env(RESULTS)/3_place.odb
set corners {slow fast}
source flow/libraries.tcl
source flow/top/rc.tcl
read_sdc $::env(SDC)

set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# clock trees, one for clk and one for tck, within the libraries' fanout limit of 8; the tree builder takes the
# slices' internal latency from their timing views and balances their clock pins against the top's registers
clock_tree_synthesis -sink_clustering_size $tree_cluster -distance_between_buffers $tree_buffer_distance \
  -apply_ndr $tree_ndr {*}[router_options clock_tree_synthesis]
set ::clock_tree_built 1

# the tree balances each slice's clock pin against the stage registers above it, whose clock comes early; routed,
# the slices' registers then led the mean of the top's by 0.31 to 0.35 ns at the slow corner, beyond the 0.3 ns
# that the flat clock check allows, so a buffer before each slice's clock pin makes up part of it
foreach slice [get_cells u_slice*] {
  set pin [get_pins [get_full_name $slice]/clk]
  set inst [[ord::get_db_block] findInst [get_full_name $slice]]
  set x [expr {[[[$inst findITerm clk] getBBox] xMin] / 1000.0}]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name clock_delay_[get_full_name $slice] \
    -net_name clock_delay_[get_full_name $slice] -location [list $x [expr {[[$inst getBBox] yMax] / 1000.0 + 7.56}]]
}
detailed_placement

read_sdc $::env(SDC)
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
report_clock_latency -clock clk -include_internal_latency
report_clock_latency -clock tck
report_clock_skew

# slices against the registers that exchange data with them: the latency inside a slice is its view's
# max_clock_tree_path, looked up at the slew at its clock pin
proc view_table {file arc} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "timing_type : $arc;\\s+cell_rise\\((\\w+)\\) .\\s+values\\(\"(\[^\"\]+)\"\\)" $text -> template values]} {
    error "no $arc in $file"
  }
  regexp "lu_table_template\\($template\\) .\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> slews
  return [list [split $slews ,] [split $values ,]]
}
proc interpolate {table x} {
  lassign $table xs ys
  for {set i 1} {$i < [llength $xs] - 1 && $x > [lindex $xs $i]} {incr i} {}
  set x0 [lindex $xs [expr {$i - 1}]]
  set x1 [lindex $xs $i]
  set y0 [lindex $ys [expr {$i - 1}]]
  set y1 [lindex $ys $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}
set latency_table [view_table [string map [list CORNER $corner] $::env(BLOCK_LIBS)] max_clock_tree_path]
set balance [open $reports/4_cts_slices_clock.rpt w]
puts $balance [format "%-10s %8s %8s %8s %8s %8s" slice pin inside sinks top offset]
foreach slice [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]] {
  regexp {(\d+)$} $slice -> index
  set pin [get_pins $slice/clk]
  set arrival [get_property $pin arrival_max_rise]
  set inside [interpolate $latency_table [get_property $pin slew_max_rise]]
  set arrivals [lmap register [get_pins "u_dispatch$index.*/CLK u_events$index.*/CLK"] {
    get_property $register arrival_max_rise
  }]
  set top [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $balance [format "%-10s %8.3f %8.3f %8.3f %8.3f %8.3f" $slice $arrival $inside [expr {$arrival + $inside}] $top \
    [expr {$arrival + $inside - $top}]]
}
close $balance
puts [exec cat $reports/4_cts_slices_clock.rpt]

# the slices' clock pins get their antenna diodes only now, since the tree builder would take a diode for a sink
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
foreach slice [$block getInsts] {
  if {[[$slice getMaster] isBlock]} {
    set pin [[$slice findITerm clk] getBBox]
    set inst [odb::dbInst_create $block $diode [$slice getName]_clock_antenna]
    [$inst findITerm A] connect [[$slice findITerm clk] getNet]
    $inst setLocation [$pin xMin] [expr {[[$slice getBBox] yMax] + 3780}]
    $inst setPlacementStatus PLACED
  }
}
global_connect

# timing repair behind the trees; hold at both corners
# margins for single nets, whose estimate misses the extraction by 14% at the median
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin

# area back from paths with slack to spare, here and on the global routes: the repairs at sign-off's wire figures
# grew the top's own cells by 16,000 um2, past its strips' utilization target
repair_timing -recover_power 100
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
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
