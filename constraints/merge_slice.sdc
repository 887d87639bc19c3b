set mode func
if {[info exists ::env(TIMING_MODE)]} {
    set mode $::env(TIMING_MODE)
}

# clk
if {$mode eq "shift"} {
    set period 40.0
} else {
    set period 7.692
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
if {$mode eq "func"} {
    # function holds scan shift and the reset bypass off
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "shift"} {
    # shift holds scan shift and the reset bypass on
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# north interface
set north_inputs [get_ports -filter "direction == input" {disp_* cfg_* bist_*}]
set north_outputs [get_ports -filter "direction == output" {evt_* bist_*}]
set_input_delay {*}$clk_arrival -max 4.0 $north_inputs
set_input_delay {*}$clk_arrival -min 0.0 $north_inputs
set_output_delay {*}$clk_arrival -max 4.0 $north_outputs
set_output_delay {*}$clk_arrival -min 0.0 $north_outputs

# south interface
set south_inputs [get_ports -filter "direction == input" flash_*]
set south_outputs [get_ports -filter "direction == output" flash_*]
set_input_delay {*}$clk_arrival -max 4.0 $south_inputs
set_input_delay {*}$clk_arrival -min 0.0 $south_inputs
set_output_delay {*}$clk_arrival -max 4.0 $south_outputs
set_output_delay {*}$clk_arrival -min 0.0 $south_outputs

# scan
if {$mode eq "shift"} {
    set scan_budget 25.0
} else {
    set scan_budget 4.0
}
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$clk_arrival -max $scan_budget $scan_inputs
set_input_delay {*}$clk_arrival -min 0.0 $scan_inputs
set_output_delay {*}$clk_arrival -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports scan_out*]

# reset
# release of the asynchronous rst_n is bounded by one clk period, and removal is left to the synchronizer
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
