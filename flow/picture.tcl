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

# a placement shows cells and blocks alone, a routing the signal wires over them; the supply grid would hide both
set hidden {TopMetal1 TopMetal2}
if {![info exists ::env(WIRES)]} {
  lappend hidden Metal1 Metal2 Metal3 Metal4 Metal5
}
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$options $::env(IMAGE)
