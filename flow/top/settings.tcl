set design merge_top

# floorplan, in rows of 3.78 um and sites of 0.48 um
# outline: the routed top's own cells took 405,800 um2 with the clock trees, repairs and diodes; at 68% they need
# 596,700 um2 of rows, 32.3 rows of 18,470 um2 across the 4,886 um die, so the north strip has 29 rows
# the south strip holds only the 1,208 port buffers and delay cells and as many diodes (21,800 um2), 39% of 3 rows
set south_rows 3
set north_rows 29
set gap_rows 1
# rows above each slice's logic column, where its north pins lie, that hold its dispatch and event stage: 178 cells
# of 11,300 um2 in 10 rows of 430 um at 69%; spread over the whole slice, their wires to the pins met at the
# column's west edge and overfilled the strip there
set stage_rows 10
set stage_width 430.0
# the channels beside the centre carry the through nets between the strips and the slices' Metal5 band, on
# Metal2 and Metal4; at 20 um they held about 57 usable tracks each
set channel_sites 84
set centre_channel_sites 104
set edge_sites 42
# the die's width over its height, from the outline between the host buffer manager and the channel sequencers
set aspect {3.8 4.2}
set north_pins {host_* clk rst_n}
# host pins over the logic that takes them: the placer puts the ingress 1,100 to 2,350 um east of the centre
# and the completion unit in the west 800 um wherever the pins lie, and with both groups within 600 um of the
# centre their wires ran along the whole north strip and doubled its overflow
set host_input_span {1100.0 2350.0}
set host_completion_span {100.0 800.0}
set west_pins {jtag_* scan_*}
set utilization 0.68

# spare cells: groups of this mix, at most spare_distance um (x plus y) from any point of the north strip, and
# one beneath each channel and edge margin in the south strip; 31 groups of 189 um2 are 1.4% of the routed cells
set spare_mix {sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_nand2_1 1
  sg13g2_nor2_1 1 sg13g2_inv_2 2 sg13g2_dlygate4sd3_1 1}
set spare_distance 150.0
set spare_groups 31
set spare_rows 3
set spare_tie_fanout 8

# power grid
set taps 5
set supply_pin_layer TopMetal2
# TopMetal1 straps between the slices' supply pins, and the rails of their net that each feeds by a via stack:
# one in four, which feeds a rail every 212 um
set band_strap_width 5.5
set rail_stack_step 4

# placement and routing
set signal_layers Metal2-Metal5
# the share of each layer's tracks that global routing leaves to detailed routing, as the platform sets it; at
# 50% of Metal2, 30% of Metal3 and 15% above the placement ended 0.93 ns short and its repair gave up
set layer_adjustment 0.05
# at 0.75 the first global route held 24 gcell edges one track over, over the north band of u_slice1, where the
# dispatch trunk to u_dispatch0 left the crowded strip for the slices' Metal5; with the channel outputs on plain
# buffers, 0.70 held 10 and 0.65, 0.68 and 0.72 none
set place_density 0.72
# the tree balances the slices against the top's registers at the slow corner; at the fast one the slices are
# clocked after the top's reference register, so the channel inputs reached the slices 0.05 ns short of hold
# through a plain buffer, and the outputs, with this cell, kept 0.44 ns; the cell adds 0.21 ns at the fast
# corner, and 0.5 ns at the slow one against 3.5 ns of budget
set port_buffer_cell sg13g2_buf_1
set port_delay_cell sg13g2_dlygate4sd3_1
# tied pins that share a tie cell, and the square that they lie in
set tie_fanout 8
set tie_bin 30.0
set scan_chains {clk {16 17 18 19} tck {20}}

# clock trees
set tree_cluster 8
set tree_buffer_distance 1000.0
# the SDC's hold uncertainty is on top of this; at 0.1 the global-route repair padded 660 ends, most of them
# port paths that met hold, and at 0.05 the routed top kept 0.045 ns at the fast corner
set hold_margin 0.08

# routing
# detailed routing starts only if setup on the global routes misses by less than this; the global routes read the
# long nets that detour into the slices' band 40 to 60% above their extraction, so their repair stops at -0.3 ns
# and the repair on the routed wires closes the rest
set route_slack_limit 0.35
set route_setup_target -0.3
# the repair on the routed wires keeps this much setup in hand, since sign-off's extraction reads a net's
# capacitance up to 1.8 times the flow's
set routed_setup_margin 0.15
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
