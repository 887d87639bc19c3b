source flow/top/settings.tcl
read_db $::env(RESULTS)/2_pdn.odb
source flow/libraries.tcl
read_sdc $::env(SDC)
source flow/scan.tcl

set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}

set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# port buffers of the channel groups, in the south strip beneath their pins
set south_row [expr {[[$block getCoreArea] yMin] / 1000.0 + 1.89}]
foreach bterm [$block getBTerms] {
  if {![string match ch* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  insert_buffer -net [$bterm getNet] -buffer_cell sg13g2_buf_2 -location [list $x $south_row] \
    -buffer_name port_[regsub -all {\W} [$bterm getName] _] -net_name port_[regsub -all {\W} [$bterm getName] _]
}

# global placement
# the north strip holds nearly all the own cells, at about 76%; lower aims, and room for wires beyond it, spread the
# hazard and ingress logic into the south strip
global_placement -timing_driven -density 0.85 {*}[router_options global_placement]
estimate_parasitics -placement
repair_design
detailed_placement

# antenna diodes: the slices' abstracts carry no antenna areas, so each net that crosses a slice's edge gets
# a diode beside the slice's input pin, or beside each gate that the slice drives
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach slice $slices {
  set edge [$slice getBBox]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set places {}
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set y [expr {[$pin yMin] >= [$edge yMax] - 1000 ? [$edge yMax] + 3780 : [$edge yMin] - 3780 - 3780}]
      lappend places [list [$pin xMin] $y]
    } else {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $slice && [$load isInputSignal]} {
          lappend places [[$load getInst] getLocation]
        }
      }
    }
    foreach place $places {
      set inst [odb::dbInst_create $block $diode antenna_$diodes]
      [$inst findITerm A] connect $net
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      incr diodes
    }
  }
}
global_connect
puts "antenna diodes: $diodes"
detailed_placement

# scan chains and the scan enable tree
foreach {clock indexes} $scan_chains {
  set ports {}
  foreach index $indexes {
    lappend ports "scan_in\[$index\]" "scan_out\[$index\]"
  }
  puts "scan chains on $clock: [scan_stitch $clock $ports] flip-flops"
}
# each slice's chains run from the top's scan inputs to its scan outputs; no lockup latch is needed,
# since no top flip-flop sits between a port and a slice
foreach slice $slices {
  regexp {(\d+)$} [$slice getName] -> index
  for {set chain 0} {$chain < 4} {incr chain} {
    set pin [$slice findITerm "scan_out\[$chain\]"]
    if {[$pin getNet] eq "NULL"} {
      $pin connect [odb::dbNet_create $block [$slice getName]_scan_out_$chain]
    }
    scan_output $block "scan_out\[[expr {4 * $index + $chain}]\]" [$pin getNet]
  }
}
# every port gets a buffer, and scan_en its buffer tree, with the case analysis lifted; the SDC is read again
# because the timer does not follow the chains' database edits, which drops the exceptions on the scan ports
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports
repair_design
read_sdc $::env(SDC)
detailed_placement
optimize_mirroring
check_placement -verbose

# reports: the clock group as a whole, then the hazard loop, the dispatch stages, and register to register
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
file mkdir $reports
report_design_area
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/3_place_setup.rpt
report_checks -path_delay max -to [get_pins {u_hazard.*/D}] -group_path_count 10 -fields {cap fanout} > $reports/3_place_hazard.rpt
report_checks -path_delay max -to [get_pins {u_dispatch*/D}] -group_path_count 10 -fields {cap fanout} > $reports/3_place_dispatch.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 20 -format end > $reports/3_place_registers.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -from [all_registers] -to [all_registers] -format end

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
