set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)
source $::env(SETTINGS)

# utilization may stray this far from its target, in parts of one
set tolerance 0.05

set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0

proc judge {name passed detail} {
  global failures
  puts [format "%-5s %-16s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  return [format %.2f [expr {$value / 1000.0}]]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc edge_of {box die} {
  set distances [list \
    top [expr {[$die yMax] - [$box yMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] \
    left [expr {[$box xMin] - [$die xMin]}] \
    right [expr {[$die xMax] - [$box xMax]}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

proc physical_only {master} {
  regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]
}

# cells and blocks; spare cells are placed and kept out like the others, but their area stands apart
set blocks {}
set cell_area 0
set spare_area 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
  } elseif {![physical_only $master]} {
    lappend cells $inst
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set unplaced [llength [lsearch -all -inline -not [lmap inst $cells {$inst isPlaced}] 1]]
set spares [llength [lsearch -all [lmap inst $cells {$inst getName}] spare_*]]
judge placement [expr {$unplaced == 0 && [llength $cells] > 0}] \
  "[expr {[llength $cells] - $spares}] cells and $spares spare cells, $unplaced not placed"

# utilization
set die_area [expr {double([$die dx]) * [$die dy]}]
if {$design eq "merge_slice"} {
  set block_area 0
  foreach inst $blocks {
    set block_area [expr {$block_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set measured [expr {($cell_area + $block_area) / $die_area}]
  set what "cells and macros over the outline"
} else {
  # the north strip alone: the south strip's port cells, diodes and spare row would thin the figure out
  set slice_top 0
  foreach inst $blocks {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
  set row_area 0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $slice_top} {
      set row_area [expr {$row_area + double([[$row getBBox] dx]) * [[$row getBBox] dy]}]
    }
  }
  set north_area 0
  foreach inst $cells {
    if {![string match spare_* [$inst getName]] && [[$inst getBBox] yMin] >= $slice_top} {
      set north_area [expr {$north_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  set measured [expr {$row_area > 0 ? $north_area / $row_area : 0}]
  set what "own cells over the north strip"
}
judge utilization [expr {abs($measured - $utilization) <= $tolerance}] \
  [format "%.3f of %s, target %.2f within %.2f; spares %.0f um2 apart" $measured $what $utilization $tolerance \
    [expr {$spare_area / 1e6}]]

# outline: the top's die between the aspects that the settings give; the slice's follows from the top's
if {[info exists aspect]} {
  set measured_aspect [expr {double([$die dx]) / [$die dy]}]
  judge aspect [expr {$measured_aspect >= [lindex $aspect 0] && $measured_aspect <= [lindex $aspect 1]}] \
    [format "%.2f:1 (%s x %s um), between %.1f:1 and %.1f:1" $measured_aspect [um [$die dx]] [um [$die dy]] {*}$aspect]
}

# keep-outs
set covered 0
foreach inst $cells {
  foreach macro $blocks {
    if {[overlaps [$inst getBBox] [$macro getBBox]]} {
      incr covered
      if {$covered <= 3} {
        puts "      [$inst getName] lies over [$macro getName]"
      }
    }
  }
}
judge keep-outs [expr {$covered == 0}] "$covered cells over [llength $blocks] blocks"

# pin sides
proc expected_edge {name} {
  global design north_pins south_pins west_pins
  foreach {edge patterns} [list top $north_pins bottom [expr {[info exists south_pins] ? $south_pins : {}}] \
                             left [expr {[info exists west_pins] ? $west_pins : {}}]] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  if {$design eq "merge_top" && [regexp {^ch(\d)_} $name]} {
    return bottom
  }
  return ""
}
set misplaced 0
set unexpected 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [expected_edge $name]
  if {$edge eq ""} {
    incr unexpected
    puts "      $name has no side in the settings"
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set wrong [expr {[edge_of $box $die] ne $edge}]
    if {!$wrong && $design eq "merge_top" && [regexp {^ch(\d)_} $name -> slice]} {
      set owner [$block findInst u_slice$slice]
      set wrong [expr {$owner eq "NULL" || [$box xMin] < [[$owner getBBox] xMin] || [$box xMax] > [[$owner getBBox] xMax]}]
    }
    if {$wrong} {
      incr misplaced
      if {$misplaced <= 5} {
        puts "      $name lies on the [edge_of $box $die] edge at [um [$box xMin]] [um [$box yMin]]"
      }
    }
  }
}
judge pin-sides [expr {$misplaced == 0 && $unexpected == 0}] "$misplaced pins off their side, $unexpected without a side"

# supply pins
set supply_faults {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend supply_faults "$net_name has no pins"
    continue
  }
  set centres {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer || [$box yMax] != [$die yMax]} {
        lappend supply_faults "$net_name pin at [um [$box xMin]] is not on the north edge on $supply_pin_layer"
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {$design eq "merge_top" && [llength $centres] != $taps} {
    lappend supply_faults "$net_name has [llength $centres] taps, not $taps"
  }
}
if {$design eq "merge_top" && [llength $supply_faults] == 0} {
  set vdd [lsort -integer [lmap pin [[$block findBTerm VDD] getBPins] {expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}}]]
  set vss [lsort -integer [lmap pin [[$block findBTerm VSS] getBPins] {expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}}]]
  for {set tap 0} {$tap < $taps} {incr tap} {
    set centre [expr {([lindex $vdd $tap] + [lindex $vss $tap]) / 2.0}]
    set wanted [expr {[$die xMin] + (2 * $tap + 1) * [$die dx] / (2.0 * $taps)}]
    if {abs($centre - $wanted) > 500} {
      lappend supply_faults "tap pair $tap centred at [um $centre], not [um $wanted]"
    }
  }
}
judge supply-pins [expr {[llength $supply_faults] == 0}] [expr {[llength $supply_faults] ? [lindex $supply_faults 0] : "VDD and VSS on $supply_pin_layer along the north edge"}]

# macros and slices: orientation and order
set order_faults {}
if {$design eq "merge_slice"} {
  set column {}
  foreach inst $blocks {
    if {![regexp {u_bank\W*(\d)} [$inst getName] -> bank]} {
      lappend order_faults "[$inst getName] is not a bank"
      continue
    }
    set wanted [expr {$bank % 2 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      lappend order_faults "u_bank$bank is [$inst getOrient], not $wanted"
    }
    if {[[$inst getBBox] xMin] != [[$block getCoreArea] xMin]} {
      lappend order_faults "u_bank$bank is not flush with the west edge of the core"
    }
    lappend column [list $bank [[$inst getBBox] yMin]]
  }
  set north_to_south [lmap entry [lsort -integer -decreasing -index 1 $column] {lindex $entry 0}]
  if {$north_to_south ne [lsort -integer $north_to_south]} {
    lappend order_faults "banks from north to south are $north_to_south"
  }
  set what "[llength $blocks] banks"
} else {
  set row {}
  foreach inst $blocks {
    if {![regexp {^u_slice(\d)$} [$inst getName] -> slice]} {
      lappend order_faults "[$inst getName] is not a slice"
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      lappend order_faults "u_slice$slice is [$inst getOrient]"
    }
    lappend row [list $slice [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
  set row [lsort -integer -index 1 $row]
  if {[lmap entry $row {lindex $entry 0}] ne [lsort -integer [lmap entry $row {lindex $entry 0}]]} {
    lappend order_faults "slices from west to east are [lmap entry $row {lindex $entry 0}]"
  }
  for {set index 1} {$index < [llength $row]} {incr index} {
    set channel [expr {[lindex $row $index 1] - [lindex $row [expr {$index - 1}] 2]}]
    if {$channel > 50000} {
      lappend order_faults "channel of [um $channel] um before u_slice[lindex $row $index 0]"
    }
  }
  set what "[llength $blocks] slices"
}
judge macros [expr {[llength $order_faults] == 0 && [llength $blocks] > 0}] \
  [expr {[llength $order_faults] ? [join $order_faults "; "] : "$what in order and orientation"}]

# scan chains
# the data input of a cell that passes the scan data on unchanged in shift: a buffer, an inverter, a delay or a
# lockup latch
proc passes {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {[regexp {^sg13g2_dl[lh]} $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "D"}]
  }
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}
proc next_in_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || [[$inst getMaster] isBlock] && [string match "scan_in*" $pin]} {
      lappend found $iterm
    } elseif {[passes $iterm]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_in_chain [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [passes $iterm]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}
proc driven_from_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate|dl[lh])} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [passes $input] && [driven_from_port [$input getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}
proc trace_chain {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list 0 "scan_in\[$index\] drives nothing"]
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while {1} {
    if {[reaches_port $net "scan_out\[$index\]"]} {
      if {[regexp {stage1} $last]} {
        return [list $length "ends on the synchronizer stage $last"]
      }
      return [list $length ""]
    }
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      return [list $length "breaks after [expr {$last eq "" ? "its input" : $last}] with [llength $next] scan loads"]
    }
    set inst [[lindex $next 0] getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $length "passes into [$inst getName]"]
    }
    set last [$inst getName]
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || $length > 100000} {
      return [list $length "breaks at $last"]
    }
  }
}
set chain_faults {}
set stitched 0
if {$design eq "merge_slice"} {
  set indexes {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    lappend indexes $index
  }
} else {
  set indexes [concat {*}[dict values $scan_chains]]
}
set lengths {}
foreach index $indexes {
  lassign [trace_chain $block $index] length fault
  lappend lengths $length
  incr stitched $length
  if {$fault ne ""} {
    lappend chain_faults "chain $index $fault"
  }
}
# spare flip-flops stay off the chains until a fix puts one on
set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  lappend chain_faults "$stitched of $scan_flops scan flip-flops on chains"
}
if {$design eq "merge_top"} {
  foreach inst $blocks {
    regexp {(\d)$} [$inst getName] -> slice
    for {set chain 0} {$chain < 4} {incr chain} {
      set index [expr {4 * $slice + $chain}]
      set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
      if {$net eq "NULL" || ![driven_from_port $net "scan_in\[$index\]"]} {
        lappend chain_faults "[$inst getName] scan_in\[$chain\] is not driven from scan_in\[$index\]"
      }
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      if {$net eq "NULL" || ![reaches_port $net "scan_out\[$index\]"]} {
        lappend chain_faults "[$inst getName] scan_out\[$chain\] does not reach scan_out\[$index\]"
      }
    }
  }
}
judge scan-chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 2] "; "] : "[llength $indexes] chains of $lengths flip-flops"}]

# routing layers
set layer_faults {}
regexp {^(\w+)-(\w+)$} $signal_layers -> lowest highest
set tech [ord::get_db_tech]
set ceiling [[$tech findLayer $highest] getRoutingLevel]
if {$highest ne "Metal5"} {
  lappend layer_faults "signals routed up to $highest, not Metal5"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $ceiling} {
        lappend layer_faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != 10} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $ceiling} {
      lappend layer_faults "[$net getName] is routed on [$layer getName]"
      break
    }
  }
}
judge routing-layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [lindex $layer_faults 0] : "signals on $signal_layers"}]

# supply spacing between nets: TopMetal1 and TopMetal2 spacing, and 5 um between TopMetal2 lines where one is wider than
# 5 um and they run side by side for over 50 um (TM2.bR)
set rules {TopMetal1 {1640 0 0 0} TopMetal2 {2000 5000 50000 5000}}
set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [dict exists $rules [[$shape getTechLayer] getName]]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
foreach inst $blocks {
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [dict exists $rules [[$box getTechLayer] getName]]} {
          lappend shapes [list [[$box getTechLayer] getName] [[$iterm getNet] getName] \
            [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
      }
    }
  }
}
set spacing_faults {}
set pairs 0
for {set i 0} {$i < [llength $shapes]} {incr i} {
  lassign [lindex $shapes $i] layer net x1 y1 x2 y2
  lassign [dict get $rules $layer] least wide run wide_space
  for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
    lassign [lindex $shapes $j] other_layer other_net u1 v1 u2 v2
    if {$other_layer ne $layer || $other_net eq $net} {
      continue
    }
    set dx [expr {max($x1, $u1) - min($x2, $u2)}]
    set dy [expr {max($y1, $v1) - min($y2, $v2)}]
    if {$dx > 10000 || $dy > 10000} {
      continue
    }
    incr pairs
    if {$dx <= 0 && $dy <= 0} {
      lappend spacing_faults "$layer short between $net and $other_net at [um $x1] [um $y1]"
      continue
    }
    set gap [expr {$dx > 0 && $dy > 0 ? sqrt($dx * $dx + $dy * $dy) : max($dx, $dy)}]
    set needed $least
    if {$wide > 0 && max(min($x2 - $x1, $y2 - $y1), min($u2 - $u1, $v2 - $v1)) > $wide && -min($dx, $dy) > $run} {
      set needed $wide_space
    }
    if {$gap < $needed} {
      lappend spacing_faults "$layer $net and $other_net [um $gap] um apart at [um $x1] [um $y1], [um $needed] needed"
    }
  }
}
judge supply-spacing [expr {[llength $spacing_faults] == 0}] \
  [expr {[llength $spacing_faults] ? "[llength $spacing_faults] faults; [lindex $spacing_faults 0]" : "[llength $shapes] TopMetal1 and TopMetal2 supply shapes, $pairs close pairs"}]

puts "check_floorplan: $failures of [expr {[info exists aspect] ? 10 : 9}] checks failed"
exit [expr {$failures > 0}]
