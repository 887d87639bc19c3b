# a clock at 1.5 ns, which no path across the routed levels meets
create_clock -name clk -period 1.5 [get_ports clk]
create_clock -name tck -period 50.0 [get_ports jtag_tck]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
