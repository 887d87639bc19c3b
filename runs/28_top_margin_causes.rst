Causes of the top's area and routing margin
===========================================

The causes found in the measurement of release 1.2 (Area and routing of the top at release 1.2) were taken on one at
a time, and each idea was judged at placement or global route before detailed routing. The first runs kept the
outline and the placement of release 1.2 and changed the stages after it; the later ones were made on the outline of
release 1.3 (Specification, Floorplan, Outline of release 1.3), after its review. Every run took the top from the
stage named through routing at 8 threads, on 26 December between 07:45 and 09:20. Setup is the flow's worst slack
to edge-triggered registers on the routed wires at the slow corner, given apart for data pins, recovery checks and
the slices' pins, and the margin is the number of gcell edges over capacity in the global route of the placed top
with the clock trees at 10% less usable capacity (``make routing-margin``).

Global route against routing
----------------------------

On the placement of release 1.2, three estimates of the wires on the global routes were tried against the
routed top's extraction:

================================================ ============ ========= ====================================
estimate on the global routes                    global route routed    result
================================================ ============ ========= ====================================
per-layer figures (release 1.2)                  +0.166       +0.783    0.62 ns apart
the kit's extraction rules as a forecast         +0.148       +0.204    0.06 ns apart; repairs aimed higher
                                                                        on the forecast (up to 1.1 ns) left
                                                                        +0.47 to +0.56 routed
clock trees without the double spacing rule      +0.201       +0.757    0.56 ns apart
the tool's own pricing of clock trunks           +0.154       +0.745    0.59 ns apart, +0.48 after the
                                                                        repair on the routed wires
================================================ ============ ========= ====================================

The forecast from the kit's rules agrees with the extraction at the nominal corner, but it carries no corner
scaling, so it reads the slow corner's wires 12% light: a repair that met its target on the forecast missed it by
0.3 to 0.4 ns routed. The per-layer figures are kept. They are those of sign-off's scaled extraction for signal
wires, and the difference on the global routes is pessimistic. It is given in signoff/pending with these three
attempts.

Outline, density and the clock trees' spacing
---------------------------------------------

======================================== ====== ========= ========= ========= ======
run, 31 north and 4 south rows           margin data      recovery  slices'   hold
                                                                    pins
======================================== ====== ========= ========= ========= ======
density 0.72, double spacing on trunks   9      +0.823    +0.713    +0.880    +0.13
density 0.68, double spacing             3      +0.655    \-        \-        +0.12
density 0.72, double spacing on half     1      +0.839    +2.362    +0.826    +0.13
density 0.70, double spacing on half     0      +0.823    +0.625    +0.696    +0.12
density 0.74, double spacing on half     7      +0.424    \-        \-        \-
density 0.71, double spacing on half     \-     +0.790    +0.658    +0.901    \-
======================================== ====== ========= ========= ========= ======

The edges left over at 10% less capacity all lay in the slices' north band below slice 1 (x of 1,735 to 2,030 um,
y of 1,116 to 1,137 um), where the band has 7 to 11 horizontal tracks a gcell, and the top's clock trunk
``clknet_2_0_0_clk`` with its double spacing was among the nets through each. Release 1.2's top, at 29 north rows,
left 14 edges there and along the strip. A density of 0.70 and trunks at the flow's own spacing cleared them.

Repairs after the tree
----------------------

With the outline, the density and the trunks settled, the setup repair after the tree was aimed higher:

==================================================== ====== ========= ========= ========= ======
run (density 0.70)                                   margin data      recovery  slices'   hold
                                                                                pins
==================================================== ====== ========= ========= ========= ======
repair after the tree to +0.3 ns                     2      +0.938    +1.026    +0.724    +0.12
the same, trunks at single spacing                   0      +0.898    +1.032    +0.681    +0.12
the same, channel inputs on ``sg13g2_dlygate4sd2_1``  \-    +0.755    +1.276    +1.173    +0.10
to +0.5 ns, global-route repair to 0                 \-     +0.774    +1.671    +1.065    +0.10
to +0.7 ns, global-route repair to 0                 0      +0.957    +1.830    +1.157    +0.13
==================================================== ====== ========= ========= ========= ======

The worst data path of the runs at +0.3 ns ran from ``u_hazard.entry_valid[8]`` into the ingress queue's enables
(``u_ingress.g_queue[1].stored[74]``), through a ``sg13g2_buf_4`` that drove 0.46 pF at a slew of 0.72 ns. The
repair on the routed wires never reached it: aimed at +0.9 ns, it took the lockup latches, which stand at zero by
borrowing, for its worst ends and stopped (RSZ-0062 in the log) with nothing changed. The repair after the tree
reaches such nets on the estimate, so it now aims at +0.7 ns.

The slices' pins are reached from the channel inputs through their delay cells. The long delay cell took 0.63 ns
of the 3.5 ns port budget at the slow corner, and ``sg13g2_dlygate4sd2_1`` takes 0.30 ns and leaves the inputs 0.14
ns of hold at the fast corner (0.29 ns before). Hold at the output ports was left at 0.02 to 0.10 ns in some runs,
because repair buffers the endpoint's own net, which is kept from repair at a port: the route stage now puts a
``sg13g2_dlygate4sd1_1`` before the driver of each output that still misses the hold margin.

Wire figures, the last repair and the channel outputs
-----------------------------------------------------

On the layout of these settings (``make``, 08:52) the check of the wire figures read the top's summed estimate
5.5% over its extraction, beyond its 5%: more rows and single-spaced trunks had changed the wires that the figures
of release 1.1 were fitted to. ``make layer-rc-merge_top`` fitted them again (Metal4 0.174 to 0.134 fF/um, Metal2
0.150 to 0.138, Metal3 0.234 to 0.218, the clock trunks 0.151 to 0.163 fF/um), and the top was laid out again from
its placement. With the new figures the routed top kept +0.731 ns of setup on the recovery checks of
``u_events3`` and +0.793 ns on data, and the repair on the routed wires, aimed at +0.9 ns, changed nothing: it took
the lockup latches, which stand at zero by borrowing, for its worst ends and stopped (RSZ-0062). The route stage now
leaves the latches out of that repair alone, with a false path that the SDC read after it takes back, and the
repair took the top to +0.930 ns with the sizes of a few hundred cells.

Hold at the channel outputs then stood at +0.086 ns at the fast corner (``u_slice1/flash_prog_data[3]`` to
``ch1_prog_data[3]``), and at the channel inputs at +0.187 ns. Both count from the register nearest the mean clock
arrival, so a later slice clock moves hold from the inputs to the outputs, but together they keep 0.273 ns, too
little for the 0.124 ns of release 1.2 at each. The outputs' port cells are now ``sg13g2_dlygate4sd1_1`` in place of
``sg13g2_buf_1``, which kept +0.140 ns at both. The route stage also times the routed top in a session of the fast
corner alone, as sign-off does, and puts a delay cell before each port path that misses the routed hold margin
there, since the repair's own session, with both corners, counted the port budgets from another register and read
the host outputs 0.04 to 0.08 ns higher.

============================================ ====== ========= ========= ========= ======
run (new figures, outputs on delay cells)    margin setup     hold      own cells util.
============================================ ====== ========= ========= ========= ======
density 0.70                                 3      +0.903    +0.148    \-        \-
density 0.69                                 1      +0.906    +0.139    \-        \-
density 0.68                                 0      +0.907    +0.140    421,300   65.2%
============================================ ====== ========= ========= ========= ======

Setup is the flow's worst to flip-flops, recovery included, on the final wires, and hold the fast corner's worst in
a session of that corner alone. The layout at 0.68 is the first layout of release 1.3 (Release 1.3, first layout).

Taken back
----------

The reset synchroniser, placed freely at the west end of the strip, was fixed at the middle of the north strip, and
in a second run the buffers that the placement strings on its net were removed for the repairs to rebuild.
Recovery came out at +0.572 and +0.527 ns, against +0.625 to +1.830 ns without either change, because the
repairs build the same chains from the new place, and both changes were taken back.
