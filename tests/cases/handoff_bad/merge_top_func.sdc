create_clock -name clk -period 7.692 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 3.1 [get_ports host_in_valid]
