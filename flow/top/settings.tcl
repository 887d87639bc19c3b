set design merge_top

# floorplan, in rows of 3.78 um and sites of 0.48 um
# own cells at 68%: 331,900 um2 need 488,100 um2 of rows, 29 rows across the 4,456 um die
# the south strip holds only the 1,208 port buffers and as many diodes (15,300 um2), a third of 3 rows
set south_rows 3
set north_rows 26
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

# clock trees
set tree_cluster 8
set tree_buffer_distance 1000.0
set hold_margin 0.1

# routing
# detailed routing starts only if setup on the global routes misses by less than this
set route_slack_limit 0.1
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
