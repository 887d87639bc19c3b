source flow/top/settings.tcl
read_db $::env(RESULTS)/4_cts.odb
set corners {slow fast}
source flow/libraries.tcl
source flow/top/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set reports $::env(RESULTS)/reports

# worst setup at edge-triggered registers, apart from the lockup latches, which borrow
proc flop_setup {{file ""}} {
  set paths [find_timing_paths -path_delay max -to [all_registers -edge_triggered -data_pins] -sort_by_slack \
    -group_path_count 1000 -endpoint_path_count 1]
  if {$file ne ""} {
    set channel [open $file w]
    foreach path $paths {
      puts $channel [format "%s\t%.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $channel
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# hold repair pads the endpoint's own net, which at an output port is kept from repair; and with both corners loaded
# the port budgets count from another register than in sign-off's sessions of one corner. A session of the fast
# corner alone, in each mode, lists the port paths under the hold margin. A channel port's own cell, kept in its
# place beneath the slice's pin, becomes the next longer delay cell; any other path gets a delay cell, an output
# before the cell that drives its port, an input before the pin where its path ends
proc mend_port_hold {list} {
  set block [ord::get_db_block]
  set file [open $list]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set inserted 0
  set swapped 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line kind name slack
    if {$kind eq "output"} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set pins [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    } else {
      set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      # a delay cell before a register's pin slows every path into it
      set setup [get_property $pins slack_max]
      if {[llength $pins] == 1 && [string is double -strict $setup] && $setup < $::port_hold_setup_floor} {
        continue
      }
    }
    if {[llength $pins] != 1} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pins]]]
    set net [[$inst findITerm [get_property $pins lib_pin_name]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set port_cell [expr {[string match port_* [$inst getName]] ? $inst : ""}]
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match port_* [[$iterm getInst] getName]]} {
          set port_cell [$iterm getInst]
        }
      }
    }
    if {$port_cell ne ""} {
      set master [[$port_cell getMaster] getName]
      if {[dict exists $::port_hold_steps $master]} {
        $port_cell setDoNotTouch 0
        $port_cell swapMaster [[ord::get_db] findMaster [dict get $::port_hold_steps $master]]
        $port_cell setDoNotTouch 1
        incr swapped
      }
      continue
    }
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [$net isDoNotTouch]} {
      continue
    }
    lassign [$inst getLocation] x y
    set cell hold_port_[incr inserted]
    insert_buffer -buffer_cell $::port_hold_cell -load_pins $pins -buffer_name $cell -net_name $cell \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  puts "port paths under the hold margin at the fast corner: [llength $lines], $inserted given a delay cell, $swapped port cells made longer"
}

# global route
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $reports/5_congestion.rpt -verbose
write_guides $::env(RESULTS)/5_1_first.guide
estimate_parasitics -global_routing
puts "setup to flip-flops on the first global routes: [flop_setup]"
report_wns
report_tns
report_worst_slack -min

# repair on the global routes
global_route -start_incremental
# margins for single nets, whose estimate misses the extraction by 14% at the median
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $route_setup_target
repair_timing -hold -hold_margin $hold_margin
repair_timing -recover_power 100
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repaired.rpt -verbose
write_guides $::env(RESULTS)/5_1_repaired.guide
estimate_parasitics -global_routing
puts "setup to flip-flops on the repaired global routes: [flop_setup $reports/5_1_setup_ends.tsv]"
report_wns
report_tns
report_worst_slack -min
write_db $::env(RESULTS)/5_1_grt.odb
write_def $::env(RESULTS)/5_1_grt.def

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

# one round of repair on the routed wires at sign-off's corners, since the estimate on the global routes misses
# single nets (one trunk flop's load read 314 fF routed against 300): extraction, repair, and the nets of each new,
# resized or moved cell routed again
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(RESULTS)/routed.spef
corner_parasitics $::env(RESULTS)/routed.spef
puts "setup to flip-flops on the routed wires: [flop_setup $reports/5_2_setup_ends.tsv]"
write_db $::env(RESULTS)/5_2_routed.odb
set ::env(PORT_HOLD_DB) $::env(RESULTS)/5_2_routed.odb
set ::env(PORT_HOLD_SPEF) $::env(RESULTS)/routed_fast.spef
set ::env(PORT_HOLD_LIST) $reports/5_2_port_hold.txt
file delete -force $::env(PORT_HOLD_LIST)
foreach mode {func shift} {
  set ::env(TIMING_MODE) $mode
  exec {*}$::env(PNR_SIDE_RUN) flow/top/port_hold.tcl > $::env(RESULTS)/5_2_port_hold_$mode.log 2>@1
}
unset ::env(TIMING_MODE)
report_wns
report_worst_slack -min
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
# the lockup latches stand at zero by borrowing, which the repair would take for its worst ends and stop at; they
# are left out of this repair alone
set_false_path -to [get_pins -of_objects [all_registers -level_sensitive] -filter "direction == input"]
repair_timing -setup -setup_margin $routed_setup_margin
read_sdc $::env(SDC)
repair_timing -hold -hold_margin $routed_hold_margin
mend_port_hold $reports/5_2_port_hold.txt
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair on the routed wires: [llength $touched] nets routed again"
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/5_route_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/5_antennas_eco.rpt

# the repair can leave an input port 650 to 900 um from its first gate, whose Metal5 then breaks the antenna
# ratio (host_cpl_ready and scan_in[3] at 1,525 and 1,688), and repair_antennas passes over nets of a port: a diode
# beside each gate that the check names, and one more pass
set file [open $reports/5_antennas_eco.rpt]
set gates [regexp -all -inline -line {^\s+Pin:\s+(\S+)/(\S+)} [read $file]]
close $file
set diode [[ord::get_db] findMaster sg13g2_antennanp]
remove_fillers
foreach {line inst_name pin_name} $gates {
  set inst [$block findInst $inst_name]
  set net [[$inst findITerm $pin_name] getNet]
  set cell [odb::dbInst_create $block $diode ${inst_name}_antenna]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$cell findITerm A] connect $net
  $net setDoNotTouch $held
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "diodes at the gates of long port nets: [expr {[llength $gates] / 3}]"
detailed_placement
filler_placement $fill_cells
global_connect
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/5_route_antenna_drc.rpt -verbose 1
check_antennas -report_file $reports/5_antennas_final.rpt

# the router's antenna cure refills its gaps with decap cells, some over other fillers, and decap Metal1 breaks
# the kit's rule M1.b, so every filler is placed again
remove_fillers
filler_placement $fill_cells

# rows across the band of the slices too, so that the core is rows from its south edge to its north edge, as
# sign-off's placement check reads them by index; the band holds no cell and no filler, since this comes last
set block [ord::get_db_block]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set first [lindex $rows 0 1]
set row_height [[$first getSite] getHeight]
set bottom [lindex $rows 0 0]
set taken [lmap entry $rows {lindex $entry 0}]
set added 0
for {set y $bottom} {$y <= [lindex $rows end 0]} {incr y $row_height} {
  if {$y in $taken} {
    continue
  }
  set index [expr {($y - $bottom) / $row_height}]
  odb::dbRow_create $block ROW_$index [$first getSite] [lindex [$first getOrigin] 0] $y \
    [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL [$first getSiteCount] [$first getSpacing]
  incr added
}
puts "rows added under the slices: $added"
check_placement -verbose

write_db $::env(RESULTS)/5_route.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

# timing on extracted wires, as sign-off reads them
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(RESULTS)/final.spef
corner_parasitics $::env(RESULTS)/final.spef
puts "setup to flip-flops on the final wires: [flop_setup]"
report_design_area
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/5_route_setup.rpt
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells u_slice*]] -group_path_count 10 -format full_clock_expanded > $reports/5_route_slices.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/5_route_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded > $reports/5_route_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_electrical.rpt
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay min -corner fast -format end
report_checks -path_delay min -corner slow -format end
