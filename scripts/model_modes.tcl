set corner $::env(CORNER)
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $platform/lib/${sram}_[dict get $sram_corners $corner].lib

# the top reads the slices' merged views in every mode, so that only its own mode changes
if {$level eq "merge_top"} {
  read_lef $::env(BLOCK_LEF)
  read_liberty $::env(BLOCK_LIB)
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# The level's constraints as its views are written from them, without the input driver, in the mode asked for.
# A mode other than func and shift leaves scan_en and scan_mode free, as the merged views are written.
set file [open $::env(SDC)]
set lines [lsearch -all -inline -not -glob [split [read $file] "\n"] {*set_driving_cell*}]
close $file
set sdc [file rootname $::env(OUT)].sdc
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file
set ::clock_tree_built 1
read_sdc $sdc
write_timing_model -library_name ${level}_$corner $::env(OUT)
