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

# tck
create_clock -name tck -period 50.0 [get_ports jtag_tck]

# both clocks
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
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
set tck_arrival [at_mean_arrival tck]

# host port, north edge
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$clk_arrival -max 3.1 $host_inputs
set_input_delay {*}$clk_arrival -min 0.0 $host_inputs
set_output_delay {*}$clk_arrival -max 3.1 $host_outputs
set_output_delay {*}$clk_arrival -min 0.0 $host_outputs

# channel groups, south edge
set channel_inputs [get_ports -filter "direction == input" ch*]
set channel_outputs [get_ports -filter "direction == output" ch*]
set_input_delay {*}$clk_arrival -max 3.5 $channel_inputs
set_input_delay {*}$clk_arrival -min 0.0 $channel_inputs
set_output_delay {*}$clk_arrival -max 3.5 $channel_outputs
set_output_delay {*}$clk_arrival -min 0.0 $channel_outputs

# tap, west edge
set_input_delay {*}$tck_arrival -max 20.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck_arrival -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tck_arrival -max 20.0 [get_ports jtag_tdo]
set_output_delay {*}$tck_arrival -min 0.0 [get_ports jtag_tdo]

# scan, west edge
set scan_inputs [get_ports {scan_en scan_mode scan_in[0:19]}]
set scan_outputs [get_ports {scan_out[0:19]}]
set_input_delay {*}$clk_arrival -max 20.0 $scan_inputs
set_input_delay {*}$clk_arrival -min 0.0 $scan_inputs
set_output_delay {*}$clk_arrival -max 20.0 $scan_outputs
set_output_delay {*}$clk_arrival -min 0.0 $scan_outputs
set_input_delay {*}$tck_arrival -max 20.0 [get_ports {scan_in[20]}]
set_input_delay {*}$tck_arrival -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$tck_arrival -max 20.0 [get_ports {scan_out[20]}]
set_output_delay {*}$tck_arrival -min 0.0 [get_ports {scan_out[20]}]
if {$mode eq "func"} {
    # the chains carry no function data, and the shift budgets can't be met in a function cycle; hold stays, since
    # the lockup latches take scan_in in every cycle, and it is what the flow, which times function only, repairs
    # for shift
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# resets
# release of the asynchronous rst_n is bounded by one clk period, and removal is left to the synchronizers
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# release of the asynchronous jtag_trst_n is bounded by one tck period, and the TAP stays in Test-Logic-Reset while TMS is high
set_max_delay 50.0 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# tck and clk crossings
# the MBIST start toggle and the settings it qualifies cross to clk, bounded by one clk period
set_max_delay $period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# the MBIST handshake flags and the status they qualify cross back to tck, bounded by one clk period
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
