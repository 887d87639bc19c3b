set design merge_top

# floorplan, in rows of 3.78 um and sites of 0.48 um
# outline: the routed top of release 1.2 took 422,200 um2 of own and spare cells; at 68% they need 620,900 um2
# of rows, 33.6 rows of 18,471 um2 across the 4,886 um die; the south strip holds the 1,208 port cells and as
# many diodes in three rows and spare groups in a fourth, and the north strip gets the other 30 rows and one more,
# so that a global route at 10% less capacity holds no edge over
set south_rows 4
set north_rows 31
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

# spare cells: groups of this mix, at most spare_distance um (x plus y) from any point of the north strip and of
# the south strip beneath the slices, and so from every cell, port cells included; the south strip has no clock,
# so its groups hold no flip-flop
set spare_mix {sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_nand2_1 1
  sg13g2_nor2_1 1 sg13g2_inv_2 2 sg13g2_dlygate4sd3_1 1}
set spare_mix_south {sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1
  sg13g2_inv_2 2 sg13g2_dlygate4sd3_1 1}
set spare_distance 150.0
set spare_groups 47
set spare_reach cells
set spare_rows 3
set spare_tie_fanout 8

# power grid
set taps 5
set supply_pin_layer TopMetal2
# TopMetal1 straps between the slices' supply pins, and the rails of their net that each feeds by a via stack:
# one in four, which feeds a rail every 212 um
set band_strap_width 5.5
set rail_stack_step 4
# the rows along the north edge whose rails keep one stack in two, every 106 um: at one in four the worst current
# density of release 1.3's first layout, 42.7% of the DC limit, lay on a rail there; at every stack the global route
# at 10% less capacity held an edge over
set north_dense_rows 4
set north_rail_stack_step 2

# placement and routing
set signal_layers Metal2-Metal5
# the share of each layer's tracks that global routing leaves to detailed routing, as the platform sets it; at
# 50% of Metal2, 30% of Metal3 and 15% above the placement ended 0.93 ns short and its repair gave up
set layer_adjustment 0.05
# at 0.75 the first global route held 24 gcell edges one track over, over the north band of u_slice1, where the
# dispatch trunk to u_dispatch0 left the crowded strip for the slices' Metal5; over 31 north rows the global route
# at 10% less capacity held 0 to 9 edges over at 0.70 to 0.74, all in the gcells of the slices' north band and
# edge beneath the strip's west half, and none at 0.68
set place_density 0.68
# at the fast corner the port budgets count from the register nearest the mean clock arrival; a later slice clock
# moves hold from the channel inputs to the outputs, and with the inputs on a delay cell of 0.13 ns and the outputs
# on plain buffers the two kept 0.187 and 0.086 ns, too little together for 0.124 ns at each, so the outputs take a
# delay cell of 0.1 ns (0.14 ns kept); each input's cell costs 0.30 ns of its 3.5 ns budget at the slow corner,
# against 0.63 ns with sg13g2_dlygate4sd3_1
set port_buffer_cell sg13g2_dlygate4sd1_1
set port_delay_cell sg13g2_dlygate4sd2_1
# tied pins that share a tie cell, and the square that they lie in
set tie_fanout 8
set tie_bin 30.0
set scan_chains {clk {16 17 18 19} tck {20}}
# the top's equivalence check runs without the pulse rule, since the slices are black boxes to it, so its chains
# keep the order of their locations
set scan_complement_last 0

# clock trees
set tree_cluster 8
set tree_buffer_distance 1000.0
# trunks at the flow's own spacing: with the tree builder's double spacing they took two tracks each where they
# dropped into the slices' north band, which held the global route at 10% less capacity 1 to 9 edges over there
set tree_ndr none
# the repair after the tree aims well above zero: the estimate prices the tree at the per-layer figures of crowded
# signal wires, and the routed top came out 0.5 to 0.8 ns above the global routes' slack; at 0 and 0.3 ns its
# worst flip-flop kept 0.69 to 0.94 ns routed, with the queue's enables on one weak buffer
set cts_setup_margin 0.7
# the SDC's hold uncertainty is on top of this; at 0.1 the global-route repair of release 1.1 padded 660 ends,
# most of them port paths that met hold, at 0.05 the routed top kept 0.045 ns at the fast corner, and at 0.08 the
# host inputs of the outline of release 1.3 kept 0.116 ns
set hold_margin 0.11
# port paths that a session of the fast corner alone finds under the hold margin on the routed wires get this cell,
# or, at a channel port, its port cell becomes the next of these; the repair's session, with both corners, read the
# outputs of host_cpl_data 0.04 to 0.08 ns higher
set port_hold_cell sg13g2_dlygate4sd1_1
set port_hold_steps {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# sign-off's extraction can choose another register nearest the mean clock arrival, 0.053 ns earlier at the fast
# corner (scan_in[1] to its lockup latch read +0.113 ns there and +0.17 ns here), so port paths are held to this
# much more; an input's delay cell goes in only where the pin keeps this much setup
set port_hold_allowance 0.06
set port_hold_setup_floor 1.2

# routing
# detailed routing starts only if setup on the global routes misses by less than this; their repair goes to zero,
# which the lockup latches, borrowing, stand at
set route_slack_limit 0.35
set route_setup_target 0.0
# the repair on the routed wires aims at this much setup, with the lockup latches left out: after the tree's
# repair to +0.7 ns the routed top kept +0.73 to +0.96 ns, and the repair on the extracted wires takes it above
# +0.9 ns with the sizes of a few hundred cells
set routed_setup_margin 0.9
# and this much hold, which sign-off's single corners read as the flow does on paths between registers; the
# repairs before it stop at hold_margin, so that they pad no more than needed on estimated wires
set routed_hold_margin 0.14
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
