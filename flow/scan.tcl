# every flip-flop becomes its scan twin; the scan data input stays open until stitching
proc scan_swap {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(dfrbpq?_[12])$} [[$inst getMaster] getName] -> flop]} {
      continue
    }
    set master [[ord::get_db] findMaster sg13g2_s$flop]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $q connect $net
  }
  return $net
}

# chains on one clock, stitched by location: the flops are split into as many stripes as there are
# chains, across the edge that holds the ports, and each chain runs away from that edge and back,
# zigzagging through bands of two rows
proc scan_stitch {clock ports} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [get_cells [all_registers -clock [get_clocks $clock]]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }

  set falling {}
  foreach cell [get_cells -quiet [all_registers -fall_clock [get_clocks $clock]]] {
    dict set falling [sta::sta_to_db_inst $cell] 1
  }

  # along runs with the edge of the scan ports, depth away from it
  set box [[lindex [[$block findBTerm [lindex $ports 0]] getBPins] 0] getBBox]
  set die [$block getDieArea]
  set side_edge [expr {[$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]}]
  if {$side_edge} {
    set edge_high [expr {[$box xMin] > ([$die xMax] + [$die xMin]) / 2}]
  } else {
    set edge_high [expr {[$box yMin] > ([$die yMax] + [$die yMin]) / 2}]
  }
  set band [expr {2 * 3780}]
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$side_edge} {
      lassign [list $y $x] along depth
    } else {
      lassign [list $x $y] along depth
    }
    if {$edge_high} {
      set depth [expr {-$depth}]
    }
    lappend points [list $inst $along [expr {int(floor(double($depth) / $band))}]]
  }
  set points [lsort -integer -index 1 $points]

  set chains [expr {[llength $ports] / 2}]
  set total [llength $points]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $points [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [zigzag [lrange $stripe 0 [expr {$half - 1}]] 0] [zigzag [lrange $stripe $half end] 1]]

    # falling-edge flops lead the chain, so that it changes edge once
    set leading [lmap inst $order {if {[dict exists $falling $inst]} {set inst} else {continue}}]
    set trailing [lmap inst $order {if {[dict exists $falling $inst]} {continue} else {set inst}}]
    set order [concat $leading $trailing]

    if {$::scan_complement_last} {
      set pattern {\$_DFFE?_[PN][PN]1[PN]?_$}
      set plain [lmap inst $order {if {[regexp $pattern [$inst getName]]} {continue} else {set inst}}]
      set order [concat $plain [lmap inst $order {if {[regexp $pattern [$inst getName]]} {set inst} else {continue}}]]
    }

    # a chain never ends on the first stage of a synchronizer
    if {[llength $order] > 1 && [regexp {stage1} [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    lassign [lrange $ports [expr {2 * $chain}] [expr {2 * $chain + 1}]] scan_in scan_out
    set previous [port_net $block $scan_in]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
    scan_output $block $scan_out $previous
    lappend lengths [llength $order]
  }
  return $lengths
}

# bands in order of depth, away from the edge or back towards it, and alternate directions along each band
proc zigzag {points back} {
  set order {}
  set bands [lsort -integer -unique [lmap point $points {lindex $point 2}]]
  if {$back} {
    set bands [lreverse $bands]
  }
  set forward 1
  foreach band $bands {
    set members [lsearch -all -inline -integer -index 2 $points $band]
    set members [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
    foreach point $members {
      lappend order [lindex $point 0]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# the scan output loses its tie cell and takes the last flop's output
proc scan_output {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_logic $old
  }
  $bterm connect $net
}

# the tie and buffers that drove a scan output in the netlist go, and their nets with them; a net that kept its
# name would take the port's name in a written netlist and give the port a second driver
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] != 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_logic $input
  }
}

# a latch on the scan path between two nets, clocked by the given net; a latch with a reset has it tied off
proc scan_lockup {name master data output clock place} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm D] connect $data
  [$inst findITerm Q] connect $output
  if {[$inst findITerm GATE] ne "NULL"} {
    [$inst findITerm GATE] connect $clock
  } else {
    [$inst findITerm GATE_N] connect $clock
  }
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL"} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
    set high [odb::dbNet_create $block ${name}_high]
    [$tie findITerm L_HI] connect $high
    $reset connect $high
    $tie setLocation {*}$place
    $tie setPlacementStatus PLACED
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  return $inst
}

# an antenna diode on a net that crosses a hardened block's edge, whose abstract carries no antenna areas
proc scan_diode {name net place} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
  [$inst findITerm A] connect $net
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  return $inst
}
