set design merge_top

# floorplan, in rows of 3.78 um and sites of 0.48 um
set south_rows 7
set north_rows 40
set gap_rows 1
set channel_sites 42
set centre_channel_sites 76
set edge_sites 42
set north_pins {host_* clk rst_n}
set west_pins {jtag_* scan_*}
set utilization 0.68

# power grid
set taps 5
set supply_pin_layer TopMetal2

# placement and routing
set signal_layers Metal2-Metal5
set scan_chains {clk {16 17 18 19} tck {20}}
