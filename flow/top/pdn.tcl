source flow/top/settings.tcl
read_db $::env(RESULTS)/1_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
set core_bottom [expr {[[$block getCoreArea] yMin] / 1000.0}]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
set slice_edges [lsort -integer -index 0 [lmap inst $slices {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
set slice_top [expr {[[[lindex $slices 0] getBBox] yMax] / 1000.0}]
set north_bottom [expr {$slice_top + $gap_rows * 3.78}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# taps: a VDD and a VSS pad of TopMetal2 at the north edge, the pair centred at (2i+1)/10 of the width; at 12 um the
# cuts beneath a pad and the TopMetal1 strap down from it took 10.6 of the top's 12.6 mV of VSS drop
set tap_width 20.0
set tap_gap 5.0
set tap_depth 20.0
set centres {}
for {set tap 0} {$tap < $taps} {incr tap} {
  lappend centres [expr {round($width * (2 * $tap + 1) / (2.0 * $taps) / 0.01) * 0.01}]
}
foreach net_name {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach centre $centres {
    set x [expr {$net_name eq "VDD" ? $centre - $tap_gap / 2 - $tap_width : $centre + $tap_gap / 2}]
    odb::dbSBox_create $swire [$tech findLayer TopMetal2] [expr {round($x * 1000)}] \
      [expr {round(($height - $tap_depth) * 1000)}] [expr {round(($x + $tap_width) * 1000)}] [$die yMax] STRIPE
  }
}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# a TopMetal1 pair beneath each tap; straps defined later give way where they meet
foreach centre $centres {
  add_pdn_stripe -grid core -layer TopMetal1 -width $tap_width -spacing $tap_gap -pitch 100.0 \
    -offset [expr {$centre - ($tap_width + $tap_gap) / 2}] -number_of_straps 1 -starts_with POWER
}

# narrow TopMetal1 pairs down the edge margins and the channels; the centre channel has the feeders
set gaps [list 0 [lindex $slice_edges 0 0]]
foreach left [lrange $slice_edges 0 end-1] right [lrange $slice_edges 1 end] {
  lappend gaps [lindex $left 1] [lindex $right 0]
}
lappend gaps [lindex $slice_edges end 1] [$die xMax]
foreach {from to} $gaps {
  add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 3.0 -pitch 100.0 \
    -offset [expr {($from + $to) / 2000.0 - 4.0}] -number_of_straps 1
}

# TopMetal1 midway between each slice's own supply pins, down into its north band
foreach inst $slices {
  lassign [$inst getLocation] origin
  set centres {}
  foreach net_name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend centres [expr {($origin + ([$box xMin] + [$box xMax]) / 2) / 1000.0}]
      }
    }
  }
  set centres [lsort -real $centres]
  set step [expr {[lindex $centres 1] - [lindex $centres 0]}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $band_strap_width -pitch [expr {2 * $step}] \
    -offset [expr {[lindex $centres 0] + $step / 2}] -number_of_straps [expr {[llength $centres] / 2}]
}

# TopMetal2: as many pairs over the north strip as end 5 um short of the taps, one over the slices' north bands
# and one over the south strip; lines wider than 5 um keep 5 um apart (TM2.bR)
set pair_pitch 30.0
set pairs [expr {int(($height - $tap_depth - 5.0 - $north_bottom + 5.0) / $pair_pitch)}]
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch $pair_pitch \
  -offset [expr {$height - $tap_depth - $pairs * $pair_pitch - $core_bottom}] -number_of_straps $pairs
add_pdn_stripe -grid core -layer TopMetal2 -width 12.0 -spacing 6.0 -pitch 100.0 -starts_with POWER \
  -offset [expr {$slice_top - 37.0 - $core_bottom}] -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 3.0 -pitch 100.0 -offset 0.2 -number_of_straps 1

add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# slices: their TopMetal1 supply pins join the band straps
define_pdn_grid -name slices -macro -cells {merge_slice}
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins -failed_via_report $::env(RESULTS)/pdn_failed_vias.rpt

# the straps between the slices' pins keep their stacks to the rails on one rail of their net in rail_stack_step,
# one rail further south from each strap to the next: the TopVia1 pad of a stack takes three Metal5 tracks, and a
# stack on every rail left 11 of the 14 Metal5 tracks of a gcell along each strap, every 26.5 um, where the global
# route overfilled the north strip; the south strip, with no wires along it, keeps them all, since with one in four
# the rail between its two rows of port cells was fed every 424 um and dropped 1.4% beneath slice 0
set strap_width [expr {round($band_strap_width * 1000)}]
set core_bottom_dbu [[$block getCoreArea] yMin]
set south_top_dbu [expr {$core_bottom_dbu + $south_rows * 3780}]
# the north_dense_rows rows along the north edge hold the host ingress queues and draw about twice the power
# of a row further south (1.0 against 0.5 mW at the MBIST peak), and the rails there carried the largest currents
# of the grid into their stacks: their rails keep a stack at one band strap of their net in north_rail_stack_step
set north_dense_dbu [expr {[[$block getCoreArea] yMax] - round(($north_dense_rows + 0.5) * 3780)}]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1" && [$shape getDX] == $strap_width} {
        lappend straps [$shape xMin]
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  set kept 0
  set removed 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {[[$via getTopLayer] getName] eq "TopMetal2"} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set strap [lsearch -bisect -integer $straps $x]
      if {$strap < 0 || $x > [lindex $straps $strap] + $strap_width} {
        continue
      }
      set rail [expr {round((([$shape yMin] + [$shape yMax]) / 2 - $core_bottom_dbu) / 3780.0) / 2}]
      if {($rail + $strap) % $rail_stack_step == 0 || [$shape yMax] < $south_top_dbu ||
          (([$shape yMin] + [$shape yMax]) / 2 > $north_dense_dbu && ($rail + $strap) % $north_rail_stack_step == 0)} {
        incr kept
      } else {
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
  puts "$net_name: [llength $straps] straps between the slices' pins, $kept vias of their stacks kept, $removed removed"
}

# supply pins: the taps alone
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $supply_pin_layer && [$shape yMax] == [$die yMax]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
  puts "$net_name: [llength [$bterm getBPins]] taps on $supply_pin_layer"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULTS)/2_pdn.odb
write_def $::env(RESULTS)/2_pdn.def
