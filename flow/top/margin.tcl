source flow/top/settings.tcl
read_db $::env(RESULTS)/4_cts.odb
source flow/libraries.tcl
source flow/top/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the placed top with its clock trees, globally routed with each signal layer's usable capacity a share below the
# flow's own; the flow leaves layer_adjustment of each layer to detailed routing
set reduction 0.10
if {[info exists ::env(MARGIN_CASE)]} {
  source $::env(MARGIN_CASE)
}
set adjustment [expr {1.0 - (1.0 - $layer_adjustment) * (1.0 - $reduction)}]
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $adjustment

set report $::env(MARGIN_REPORT)
file delete -force $report
global_route -allow_congestion -congestion_report_file $report -verbose

# the router writes the report only where edges are over capacity
set over 0
if {[file exists $report]} {
  set file [open $report]
  set over [regexp -all {violation type:} [read $file]]
  close $file
}
puts [format "routing margin: usable capacity %.0f%% below the flow's (adjustment %.3f), %d gcell edges over capacity" \
  [expr {100 * $reduction}] $adjustment $over]
if {$over > 0} {
  error "the routing margin is not met: $over gcell edges over capacity"
}
