source flow/slice/settings.tcl
read_db $::env(RESULTS)/1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, Metal5 straps across the whole slice, TopMetal1 straps north to south
# Metal5 straps lie between the rails, every eighth row, where they leave room for the rails' via stacks;
# a VDD strap lies just east of the macro column, where the logic rows begin
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 30.24 -offset 1.89 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 52.94 -offset 24.85 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macros: Via4 from the Metal5 straps to their Metal4 supply stripes
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo $grid_halo
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen -dont_add_pins -failed_via_report $::env(RESULTS)/pdn_failed_vias.rpt

# supply pins: the TopMetal1 straps where they cross the band along the north edge
set block [ord::get_db_block]
set top [[$block getDieArea] yMax]
set band_bottom [expr {$top - round($pin_band * 1000)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $supply_pin_layer || [$shape yMax] < $top} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$shape getTechLayer] [$shape xMin] $band_bottom [$shape xMax] $top
      $pin setPlacementStatus FIRM
    }
  }
  puts "$net_name: [llength [$bterm getBPins]] pins on $supply_pin_layer"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# through band: the top's nets cross the slice on Metal5 from u_bank0's south halo to the north edge, and on Metal4
# above u_bank0 and in the east corridor, so the slice's own signals keep off those layers there; cells stay
# beneath, and the blockage follows the grid, which it would otherwise cut
set tech [ord::get_db_tech]
set die [$block getDieArea]
foreach {layer boxes} [through_band $block] {
  foreach box $boxes {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
  }
}

write_db $::env(RESULTS)/2_pdn.odb
write_def $::env(RESULTS)/2_pdn.def
