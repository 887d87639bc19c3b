set design merge_slice

# floorplan
set rows 323
set sites 2605
set channel 120.0
set macro_halo 4.0
set register_band 40.0
set north_pins {disp_* cfg_* bist_* evt_* scan_* clk rst_n}
set south_pins {flash_*}
set utilization 0.62

# power grid
set pin_band 40.0
set supply_pin_layer TopMetal1

# placement and routing
set signal_layers Metal2-Metal5
set scan_chains 4
