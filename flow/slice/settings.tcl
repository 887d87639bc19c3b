set design merge_slice

# floorplan
# 62% over the outline: 226,000 um2 of placed cells and 600,400 um2 of macros need 1,332,900 um2; the macro
# column and its pin channels (1,045.4 um) with 12 rows below and 31.9 um above make 297 rows, so 1,178.9 um wide
# north of u_bank0, Metal4 and Metal5 are the top's across the whole slice; at 20.6 um there the top's global route
# sent wires down over u_bank0, where no vertical track is free
set rows 297
set sites 2456
# rows between the core's south edge and u_bank3, for the port registers of the flash pins beneath the macro column
set south_rows 12
# pin channels: at 120 um the global route overfilled 628 gcell edges where a pair's 300 nets leave the
# channel eastwards, at 140 um 88, each by one track
set channel 140.0
set macro_halo 4.0
set register_band 40.0
# the top's nets cross the slice on Metal5 from u_bank0's south halo to the north edge, and on Metal4 above
# u_bank0; the north pins stay over the logic column, where their wires reach rows that keep Metal4
set north_pins {disp_* cfg_* bist_* evt_* scan_* clk rst_n}
# the top puts a port buffer or delay cell and an antenna diode beneath each south pin, in a strip of three rows;
# at the placer's 1.1 um the strip overfilled and its wires crossed, at 2.4 um its densest stretch is 81% full
set pin_spacing 2.4
set north_pin_spacing 1.44

# Metal4 stays open to the top over the logic column as well, down to u_bank0's south halo, so that the top's nets
# reach the Metal5 band beside u_bank0 there and not only in the channels; with 40 um of it at the east edge the
# top's global route held 8,840 gcell edges over their adjusted capacity, with 380 um 5,552
set corridor 380.0

# the through band: the boxes, in database units, that each layer leaves to the top
proc through_band {block} {
  global macro_halo corridor
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *bank0* [$inst getName]]} {
      set box [$inst getBBox]
      set south [expr {[$box yMin] - round($macro_halo * 1000)}]
      set east [expr {[$die xMax] - round($corridor * 1000)}]
      return [list \
        Metal4 [list [list 0 [$box yMax] [$die xMax] [$die yMax]] [list $east $south [$die xMax] [$box yMax]]] \
        Metal5 [list [list 0 $south [$die xMax] [$die yMax]]]]
    }
  }
  error "no u_bank0 in [$block getName]"
}
set south_pins {flash_*}
set utilization 0.62

# spare cells: groups of this mix, at most spare_distance um (x plus y) from any point of the logic column and of
# the bands across the macro column; 24 groups of 189 um2 are 1.9% of the placed cells
set spare_mix {sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_nand2_1 1
  sg13g2_nor2_1 1 sg13g2_inv_2 2 sg13g2_dlygate4sd3_1 1}
set spare_distance 200.0
set spare_groups 24
# groups of three rows tipped the global route over at the pin channels' east ends (16 gcell edges, each by one
# track), and of one row by one edge; the slice's route has next to no margin there
set spare_rows 2
set spare_tie_fanout 8

# power grid
set pin_band 40.0
set supply_pin_layer TopMetal1
# the core grid keeps this far from a macro; at the placement halo of 4 um the via stacks onto the rail along
# a macro's south edge fell inside it, and that rail was fed from its east end alone
set grid_halo 1.0

# placement and routing
set signal_layers Metal2-Metal5
# the share of each layer's tracks that the final global route leaves to detailed routing, as the platform sets it;
# placement and the tree keep a larger reserve
set layer_adjustment 0.05
set scan_chains 4
# flip-flops of reset value 1, which synthesis keeps as their complement, end each chain: the routed slice's
# equivalence check, which judges pulses, left one undecided where it fed the scan input of another flip-flop
set scan_complement_last 1

# clock tree
set tree_cluster 8
# longest wire between cells of the tree; at 200 um the tree had 15 to 18 levels and 1.6 ns of latency, at
# 1,000 um 7 to 9 levels and 1.4 ns, with equal skew
set tree_buffer_distance 1000.0
# the read path leaves about 0.32 ns after clock to A_DOUT, so each macro is clocked at least this much earlier
set macro_lead 0.2
set macro_buffer_delay 0.25
set macro_clock_buffer sg13g2_buf_8
# hold of the macros' inputs is up to about 1 ns at the slow corner; at 0.1 the routed slice kept 0.052 ns at
# u_bank3's data inputs at the fast corner, whose short nets the global routes read slower than routed
set hold_margin 0.15

# routing
# detailed routing starts only if setup on the global routes misses by less than this
set route_slack_limit 0.1
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
