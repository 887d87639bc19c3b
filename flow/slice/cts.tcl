source flow/slice/settings.tcl
read_db $::env(RESULTS)/3_place.odb
set corners {slow fast}
source flow/libraries.tcl
source flow/slice/rc.tcl
read_sdc $::env(SDC)

set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]]

# the macros leave the clock while the tree is built, and join it afterwards ahead of their capture registers;
# A_BIST_CLK launches A_DOUT in a March read, so it takes the same early clock as A_CLK
set macro_clock_pins {A_CLK A_BIST_CLK}
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set clock_net [[[lindex $macros 0] findITerm A_CLK] getNet]
foreach macro $macros {
  foreach pin $macro_clock_pins {
    [$macro findITerm $pin] disconnect
  }
}

# clock tree: the libraries' fanout limit of 8 binds the tree too
clock_tree_synthesis -sink_clustering_size $tree_cluster -distance_between_buffers $tree_buffer_distance \
  {*}[router_options clock_tree_synthesis]
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# each macro is clocked through a buffer at its clock pin from the nearest ungated net of the tree that has
# room under the fanout limit and comes early enough for macro_lead ahead of the capture registers
proc clock_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}
# inversions from the clock port to the output of a buffer or inverter of the tree, or -1 behind a gate
proc tree_inversions {inst} {
  set inversions 0
  while {1} {
    set master [[$inst getMaster] getName]
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      return -1
    }
    incr inversions [expr {$kind eq "inv"}]
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      return $inversions
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
  }
}
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [tree_inversions $inst] % 2 == 0} {
    set output [[$inst findITerm [expr {[$inst findITerm X] eq "NULL" ? "Y" : "X"}]] getNet]
    lappend tree_nets [list $output [clock_arrival [[$output getFirstOutput] getName /]] [expr {[llength [$output getITerms]] - 1}]]
  }
}
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach macro $macros {
  set arrivals {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend arrivals [clock_arrival [[$load getInst] getName]/CLK]
      }
    }
  }
  set capture [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
  set best ""
  set index 0
  foreach entry $tree_nets {
    lassign $entry net arrival fanout
    if {$fanout < $tree_cluster && $arrival <= $capture - $macro_lead - $macro_buffer_delay} {
      lassign [[$net getFirstOutput] getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $net $arrival $distance $index]
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "no tree net ahead of the capture registers of [$macro getName]"
  }
  lset tree_nets [lindex $best 3] 2 [expr {[lindex $tree_nets [lindex $best 3] 2] + 1}]
  set name [regsub -all {\W} [$macro getName] _]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  [$buffer findITerm A] connect [lindex $best 0]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin $macro_clock_pins {
    [$macro findITerm $pin] connect $net
  }
  set box [$macro getBBox]
  $buffer setLocation [expr {$pin_x - 2000}] [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? $pin_y - 8000 : $pin_y + 4000}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  lappend macro_captures $macro $capture
}
global_connect
detailed_placement
read_sdc $::env(SDC)
estimate_parasitics -placement
foreach {macro capture} $macro_captures {
  foreach pin $macro_clock_pins {
    set lead [expr {$capture - [clock_arrival [$macro getName]/$pin]}]
    puts [format "%s/%s: clock %.3f ns ahead of its capture registers" [$macro getName] $pin $lead]
    if {$lead < $macro_lead} {
      error "[$macro getName]/$pin is clocked [format %.3f $lead] ns ahead of its capture registers, under $macro_lead"
    }
  }
}

# timing repair behind the tree; hold at both corners, with a margin for the macros' inputs
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
report_design_area
report_clock_skew
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/4_cts_setup.rpt
report_checks -path_delay max -from [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -group_path_count 10 -format full_clock_expanded > $reports/4_cts_sram.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/4_cts_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded > $reports/4_cts_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay min -corner slow -format end
report_checks -path_delay min -corner fast -format end
report_checks -path_delay max -format end -group_path_count 3

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
