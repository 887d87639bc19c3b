lassign $argv level out
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count 4

# libraries, macro last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# physical, scan, latch, hold, three-state and 16x cells are left to the flow
set_dont_use {
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_buf_16 sg13g2_inv_16
}

# registers keep their names and values
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# design
if {$level eq "merge_top"} {
    set_reset_inputs {rst_n jtag_trst_n}
    read_rtl -top merge_top -blackbox merge_slice $sources
} else {
    set_reset_inputs {rst_n}
    read_rtl -top $level $sources
}
read_sdc -read_dir /opt/signoff constraints/$level.sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v

# counts
set cells [llength [get_cells *]]
set buffers [llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*"]]
set ties [llength [get_cells -quiet -filter "ref_name =~ sg13g2_tie*"]]
set blocks [llength [get_cells -quiet -filter "ref_name == merge_slice"]]
set counts [open $out/counts.txt w]
puts $counts "cells $cells"
puts $counts "logic_cells [expr {$cells - $buffers - $ties - $blocks}]"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "flip_flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_df*"]]"
puts $counts "macros [llength [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]]"
close $counts
report_design_area >> $out/counts.txt
