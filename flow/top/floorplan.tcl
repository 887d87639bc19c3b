source flow/top/settings.tcl
source flow/libraries.tcl
source flow/scan.tcl
source flow/spares.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# scan flip-flops, ahead of the grid
puts "scan: [scan_swap] flip-flops swapped"

# slices, west to east
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_slice(\d)$} [$inst getName] -> index]} {
    lappend slices [list $index $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
set slice_width [expr {[[[lindex $slices 0] getMaster] getWidth] / 1000.0}]
set slice_rows [expr {round([[[lindex $slices 0] getMaster] getHeight] / 3780.0)}]

# outline: a plain row at the south and north edges, the south strip, the slices and the north strip,
# with a gap row between the slices and each strip
# the centre channel is wider, to hold the TopMetal1 feeders of the centre tap
set edge [expr {$edge_sites * 0.48}]
set lefts {}
set x $edge
foreach inst $slices {
  lappend lefts $x
  set sites [expr {[llength $lefts] == [llength $slices] / 2 ? $centre_channel_sites : $channel_sites}]
  set x [expr {$x + $slice_width + $sites * 0.48}]
}
set width [format %.2f [expr {[lindex $lefts end] + $slice_width + $edge}]]
set height [format %.2f [expr {(2 + $south_rows + 2 * $gap_rows + $slice_rows + $north_rows) * 3.78}]]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 3.78 $width [expr {$height - 3.78}]" -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# slices in a row above the south strip; rows stay only in the strips
set slice_bottom [expr {(1 + $south_rows + $gap_rows) * 3.78}]
set slice_top [expr {$slice_bottom + $slice_rows * 3.78}]
set north_bottom [expr {$slice_top + $gap_rows * 3.78}]
foreach inst $slices x $lefts {
  place_macro -macro_name [$inst getName] -location [list $x $slice_bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x [expr {$centre_channel_sites * 0.48}] -halo_width_y [expr {$gap_rows * 3.78}] -row_min_width 10

# pins: host inputs above the ingress and completions above the completion unit, clock and reset in the
# middle of the north edge, the TAP and scan at the west end of the north strip, each channel group beneath
# its slice
set centre [expr {$width / 2}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region top:[expr {$centre - 20}]-[expr {$centre + 20}]
lassign $host_input_span near far
set_io_pin_constraint -pin_names [get_ports host_in_*] -region top:[expr {$centre + $near}]-[expr {$centre + $far}]
set_io_pin_constraint -pin_names [get_ports host_cpl_*] -region top:[join $host_completion_span -]
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:$north_bottom-[expr {$height - 3.78}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 10

# each channel port lies straight beneath its slice pin, on the same layer, so the south strip carries no
# wire along the edge
foreach inst $slices {
  set index [lsearch $slices $inst]
  foreach bterm [$block getBTerms] {
    if {![regexp "^ch${index}_(.*)\$" [$bterm getName] -> pin]} {
      continue
    }
    set iterm [$inst findITerm flash_$pin]
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -pin_size [list [expr {[$box dx] / 1000.0}] 0.72] \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] 0] -force_to_die_boundary
  }
}

# spare cells over the north strip, and beneath each slice in the south strip's row next to the slices, which
# holds nothing else; the port cells and diodes fill the rows beneath, and the channels and edge margins hold no
# cell
set core [$block getCoreArea]
set areas [list north [list [expr {[$core xMin] / 1000.0}] $north_bottom [expr {[$core xMax] / 1000.0}] [expr {[$core yMax] / 1000.0}]]]
set strip_bottom [expr {[$core yMin] / 1000.0}]
set strip_top [expr {$strip_bottom + $south_rows * 3.78}]
set rows_at {}
foreach inst $slices {
  set area south[lsearch $slices $inst]
  set box [$inst getBBox]
  lappend areas $area [list [expr {[$box xMin] / 1000.0}] $strip_bottom [expr {[$box xMax] / 1000.0}] $strip_top]
  dict set rows_at $area [list 1 [expr {$strip_top - 3.78 / 2}] $spare_mix_south]
}
place_spares $areas $rows_at

write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
