source flow/slice/settings.tcl
source flow/libraries.tcl
source flow/scan.tcl
source flow/spares.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# scan flip-flops, ahead of the grid
puts "scan: [scan_swap] flip-flops swapped"

# outline
set block [ord::get_db_block]
set width [format %.2f [expr {$sites * 0.48}]]
set height [format %.2f [expr {$rows * 3.78}]]
# the outer rails and their via stacks must stay inside the outline, hence a margin of one row
set margin 3.78
set top [expr {$height + 2 * $margin}]
initialize_floorplan -die_area "0 0 $width $top" -core_area "0 $margin $width [expr {$height + $margin}]" -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro column, flush with the west edge: bank0 faces bank1 across a pin channel, bank2 faces bank3
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_bank\W*(\d)} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
set macro_height [expr {[[[dict get $banks 0] getMaster] getHeight] / 1000.0}]
set south [expr {$margin + $south_rows * 3.78}]
set bottom [dict create \
  3 $south \
  2 [expr {$south + $macro_height + $channel}] \
  1 [expr {$south + 2 * $macro_height + $channel}] \
  0 [expr {$south + 3 * $macro_height + 2 * $channel}]]
foreach bank {0 1 2 3} {
  set orient [expr {$bank % 2 ? "MX" : "R0"}]
  set y [format %.3f [expr {round([dict get $bottom $bank] / 0.005) * 0.005}]]
  place_macro -macro_name [[dict get $banks $bank] getName] -location "0 $y" -orientation $orient -exact
  [dict get $banks $bank] setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# register bands: each bank's write, capture and BIST registers stay within reach of its pins
# a bank's own registers drive its inputs or take its outputs on nets that no other bank shares,
# which leaves out the clock and tie nets
proc pin_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set others [lmap other [$net getITerms] {expr {[$other getInst] eq $macro ? [continue] : $other}}]
    if {[llength [lsearch -all -inline -not [lmap other $others {[[$other getInst] getMaster] isBlock}] 0]] > 0} {
      continue
    }
    foreach other $others {
      set inst [$other getInst]
      set flop [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
      if {$flop && ([$iterm isOutputSignal] && [$other isInputSignal] || [$iterm isInputSignal] && [$other isOutputSignal])} {
        lappend registers $inst
      }
    }
  }
  return [lsort -unique $registers]
}
foreach bank {0 1 2 3} {
  set macro [dict get $banks $bank]
  set box [$macro getBBox]
  if {$bank % 2} {
    set y1 [expr {[$box yMax] / 1000.0 + $macro_halo}]
    set y2 [expr {$y1 + $register_band}]
  } else {
    set y2 [expr {[$box yMin] / 1000.0 - $macro_halo}]
    set y1 [expr {$y2 - $register_band}]
  }
  set region [odb::dbRegion_create $block bank${bank}_registers]
  odb::dbBox_create $region 0 [expr {round($y1 * 1000)}] [$box xMax] [expr {round($y2 * 1000)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region bank${bank}_registers]
  set registers [pin_registers $macro]
  foreach inst $registers {
    $group addInst $inst
  }
  puts "bank$bank: [llength $registers] registers at its pins"
}

# north pins over the logic column, since the north band is too shallow to carry their wires east on Metal3;
# they keep the order of their names, so that each bus lies together, at an even pitch on the Metal2 tracks
set column_east [expr {[[[dict get $banks 0] getBBox] xMax] / 1000.0 + $macro_halo + 10.0}]
set names [lsort -dictionary [lmap port [get_ports $north_pins] {get_property $port name}]]
set pitch [expr {floor(($width - 10.0 - $column_east) / [llength $names] / 0.48) * 0.48}]
if {$pitch < $north_pin_spacing} {
  error "[llength $names] north pins need [expr {[llength $names] * $north_pin_spacing}] um over the logic column"
}
set x [expr {ceil($column_east / 0.48) * 0.48}]
foreach name $names {
  place_pin -pin_name $name -layer Metal2 -location [list $x $top] -pin_size {0.2 0.72} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts "north pins: [llength $names] at $pitch um from $column_east um"

# south pins on Metal2, spaced for the top's port cells beneath them
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:*
place_pins -hor_layers {Metal3} -ver_layers {Metal2} -corner_avoidance 10 -min_distance $pin_spacing

# spare cells over the logic column, and over the bands across the macro column: south of u_bank3, each pin
# channel and north of u_bank0
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / 1000.0}]
set column_west [expr {[[[dict get $banks 0] getBBox] xMax] / 1000.0 + $macro_halo}]
set areas [list column [list $column_west [expr {[$core yMin] / 1000.0}] [expr {[$core xMax] / 1000.0}] [expr {[$core yMax] / 1000.0}]]]
set south_edge [expr {[$core yMin] / 1000.0}]
set name south
foreach bank {3 2 1 0} {
  set box [[dict get $banks $bank] getBBox]
  set north_edge [expr {[$box yMin] / 1000.0 - $macro_halo}]
  if {$north_edge - $south_edge >= $spare_rows * 3.78} {
    lappend areas $name [list $core_west $south_edge $column_west $north_edge]
  }
  set south_edge [expr {[$box yMax] / 1000.0 + $macro_halo}]
  set name channel$bank[expr {$bank - 1}]
}
lappend areas north [list $core_west $south_edge $column_west [expr {[$core yMax] / 1000.0}]]
place_spares $areas

write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
