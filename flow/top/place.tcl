source flow/top/settings.tcl
read_db $::env(RESULTS)/2_pdn.odb
source flow/libraries.tcl
source flow/top/rc.tcl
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
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# south strip: each channel port gets one buffer straight beneath its pin, in the strip's lowest two rows by
# turns, and each slice pin a diode above it in the top row, so that every net runs straight up from port to slice;
# the slices space their south pins for this
set strip_bottom [[$block getCoreArea] yMin]
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
proc place_in_row {inst centre row} {
  global strip_bottom row_orients
  set y [expr {$strip_bottom + $row * 3780}]
  set x [expr {($centre - [[$inst getMaster] getWidth] / 2) / 480 * 480}]
  $inst setOrient [dict get $row_orients $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# port buffers, and their nets once the diodes are on, are left as they are, so that buffer_ports adds no second
# buffer and repairs put nothing into the strip; inputs get a delay cell for hold at the fast corner
set port_cells {}
foreach bterm [$block getBTerms] {
  if {![string match ch* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set name port_[regsub -all {\W} [$bterm getName] _]
  set cell [expr {[$bterm getIoType] eq "INPUT" ? $port_delay_cell : $port_buffer_cell}]
  insert_buffer -net [$bterm getNet] -buffer_cell $cell -buffer_name $name -net_name $name
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getInst] ne "NULL" && [[[$iterm getInst] getMaster] getName] eq $cell} {
      lappend port_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [$iterm getInst]]
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
set row 0
foreach entry [lsort -integer -index 0 $port_cells] {
  place_in_row [lindex $entry 1] [lindex $entry 0] $row
  set row [expr {1 - $row}]
}

# stage registers: each slice's dispatch and event stage stays in the rows just above the slice's own pins,
# which the placer otherwise pushed up to 1,000 um aside to make room for the hazard table
foreach slice $slices {
  regexp {(\d+)$} [$slice getName] -> index
  set box [$slice getBBox]
  set bottom [expr {[$box yMax] + $gap_rows * 3780}]
  set region [odb::dbRegion_create $block stage$index]
  odb::dbBox_create $region [expr {[$box xMax] - round($stage_width * 1000)}] $bottom [$box xMax] \
    [expr {$bottom + $stage_rows * 3780}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region stage$index]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_(dispatch|events)$index\\." [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "stage$index: $members cells above [$slice getName]"
}

# the lockup latches where the chains enter the slices stand beside the slices' scan pins from the start, held
# there through global placement, which would otherwise buffer the long net from a latch placed near the port
proc lockup_place {slice chain} {
  set pin [$slice findITerm "scan_in\[$chain\]"]
  return [list [[$pin getBBox] xMin] [expr {[[$slice getBBox] yMax] + 2 * 3780}]]
}
set lockup_latches {}
foreach slice $slices {
  regexp {(\d+)$} [$slice getName] -> index
  for {set chain 0} {$chain < 4} {incr chain} {
    set port [expr {4 * $index + $chain}]
    set latch [$block findInst "u_scan_lockup_$port.u_cell"]
    if {$latch eq "NULL" || [[$latch findITerm Q] getNet] ne [[$slice findITerm "scan_in\[$chain\]"] getNet]} {
      error "the lockup latch of scan_in\[$port\] does not drive [$slice getName]/scan_in\[$chain\]"
    }
    $latch setLocation {*}[lockup_place $slice $chain]
    $latch setPlacementStatus FIRM
    lappend lockup_latches $latch
  }
}

# global placement
# the south strip is closed to the placer, which would spread the hazard and ingress logic into it; at 0.75 the
# global route over the north strip overfilled 1,710 gcell edges, against 1,970 at 0.85
set strip_blockage [odb::dbBlockage_create $block 0 $strip_bottom [[$block getDieArea] xMax] [expr {$strip_bottom + $south_rows * 3780}]]
global_placement -timing_driven -density $place_density {*}[router_options global_placement]
odb::dbBlockage_destroy $strip_blockage
foreach latch $lockup_latches {
  $latch setPlacementStatus PLACED
}

# the timing-driven placement buffers the tie nets into trees of its own, which carry a constant: the flow's timer
# leaves them untimed, while sign-off found chains of single-drive buffers over 1.4 mm of wire and 7% over the slew
# limit at the slow corner; every buffer fed by a tie cell goes, with those that it feeds; the spares' ties are
# left as they are
proc tie_buffers {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && $inst ni $found} {
        lappend found $inst
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [lmap inst $found {$inst getName}]
}
set names [tie_buffers]
if {[llength $names]} {
  remove_buffers {*}$names
}
puts "buffers on tie nets removed: [llength $names]"

# the scan flip-flops without a reset have their clear tied high, about 3,000 pins: a tie cell for each would take
# 16,700 um2, so the tied pins share a tie cell in groups of at most $tie_fanout within a square of $tie_bin um;
# the spares keep their own
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}
proc cluster_ties {master_name} {
  global tie_fanout tie_bin
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set bin [expr {round($tie_bin * 1000)}]
  set ties 0
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master || [$tie isDoNotTouch]} {
      continue
    }
    set net [[output_iterm $tie] getNet]
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups "[expr {$x / $bin}],[expr {$y / $bin}]" $iterm
      }
    }
    dict for {key loads} $groups {
      for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
        set inst [odb::dbInst_create $block $master tie_[incr ties]_[$tie getName]]
        set tied [odb::dbNet_create $block tie_[$inst getName]]
        [output_iterm $inst] connect $tied
        set chunk [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
        foreach load $chunk {
          $load disconnect
          $load connect $tied
        }
        $inst setLocation {*}[[[lindex $chunk 0] getInst] getLocation]
        $inst setPlacementStatus PLACED
      }
    }
    # a tie that still drives a port, such as a scan output before the chains, stays
    if {[llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  return $ties
}
foreach master {sg13g2_tiehi sg13g2_tielo} {
  puts "$master cells after grouping the tied pins: [cluster_ties $master]"
}
estimate_parasitics -placement
repair_design
detailed_placement

# antenna diodes: the slices' abstracts carry no antenna areas, so each net that crosses a slice's edge gets
# a diode beside the slice's input pin, or beside each gate that the slice drives; the clock pin gets its own
# after the tree, and the scan pins theirs beside their lockup latches
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach slice $slices {
  set edge [$slice getBBox]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [regexp {^(clk|scan_in|scan_out)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set column [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMax] <= [$edge yMin] + 1000} {
      set inst [odb::dbInst_create $block $diode antenna_$diodes]
      [$inst findITerm A] connect $net
      place_in_row $inst $column 2
      incr diodes
      continue
    }
    set places {}
    if {[$iterm isInputSignal]} {
      lappend places [list [$pin xMin] [expr {[$edge yMax] + 3780}]]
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
foreach entry $port_cells {
  set_dont_touch [get_nets -of_objects [get_cells [[lindex $entry 1] getName]]]
}
detailed_placement

# scan chains and the scan enable tree
foreach {clock indexes} $scan_chains {
  set ports {}
  foreach index $indexes {
    lappend ports "scan_in\[$index\]" "scan_out\[$index\]"
  }
  puts "scan chains on $clock: [scan_stitch $clock $ports] flip-flops"
}
# each slice's chains enter through a latch that is open while the top's clk is low, which the RTL holds, and leave
# through one that is open while it is high, which is added here; both stand beside the slice's pins. The slice
# clocks its flops later than the top clocks its own, so its first flop can't take the next scan_in bit early, and
# scan_out never changes ahead of the top's clock
set clock_net [[$block findBTerm clk] getNet]
set lockups 0
foreach slice $slices {
  regexp {(\d+)$} [$slice getName] -> index
  set above [expr {[[$slice getBBox] yMax] + 2 * 3780}]
  for {set chain 0} {$chain < 4} {incr chain} {
    set port [expr {4 * $index + $chain}]
    set pin [$slice findITerm "scan_in\[$chain\]"]
    set latch [$block findInst "u_scan_lockup_$port.u_cell"]
    if {[[$latch findITerm Q] getNet] ne [$pin getNet]} {
      error "a cell has come between the lockup latch of scan_in\[$port\] and [$slice getName]/scan_in\[$chain\]"
    }
    scan_diode scan_antenna_in_$port [$pin getNet] [lockup_place $slice $chain]
    set pin [$slice findITerm "scan_out\[$chain\]"]
    set place [list [[$pin getBBox] xMin] $above]
    if {[$pin getNet] eq "NULL"} {
      $pin connect [odb::dbNet_create $block [$slice getName]_scan_out_$chain]
    }
    set inner [$pin getNet]
    set outer [odb::dbNet_create $block scan_out_${port}_latched]
    scan_lockup scan_lockup_out_$port sg13g2_dlhq_1 $inner $outer $clock_net $place
    scan_diode scan_antenna_out_$port $inner $place
    scan_output $block "scan_out\[$port\]" $outer
    incr lockups 2
  }
}
global_connect
puts "scan lockup latches: $lockups"
# every port gets a buffer, and scan_en its buffer tree, with the case analysis lifted; the SDC is read again
# because the timer does not follow the chains' database edits, which drops the exceptions on the scan ports
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports
repair_design
read_sdc $::env(SDC)

# port nets are kept from repair, which otherwise moved logic onto seven host inputs beside their buffers
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
detailed_placement
optimize_mirroring
check_placement -verbose

# setup on ideal clocks, since at a density of 0.75 the host ready path came out 0.03 ns short; buffers stay,
# because the repair took 299 out, among them the reset tree's, whose recovery checks it does not weigh, and timed
# in full its result missed by 2.4 ns and was taken back whole; the repair stops 0.35 ns short and leaves the rest
# to the repairs after the tree, since carried to the end at sign-off's wire figures it upsized 3,930 cells and
# added 743 buffers (15,800 um2), and the routed top met setup with 0.77 ns to spare
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -setup_margin -0.35
detailed_placement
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
