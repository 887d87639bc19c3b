Outline at about 4:1
====================

The outline at RTL freeze was 3.24:1 (4,456.8 x 1,375.9 um), where the requirements ask for about 4:1. Both levels
were laid out again on 25 December 2026 from the same synthesized netlists, at the utilization targets of RTL freeze
(Specification, Floorplan, Outline at about 4:1). Each run below built the slice and the top from their netlists in
a build folder of its own, in about two minutes; the first five judged the top at global route.

Runs
----

========================================= ============================ ================ ==========================
layout                                    top global route             top routed       cause and next step
========================================= ============================ ================ ==========================
slice 294 rows, through band over         stopped, GRT-0116: 6,927     not routed       vertical wires in the
``u_bank0`` open on Metal5 only; top 29   edges over, edges without                     channels beside slice 1
north rows, channels 40 and 50 um         a free track in channel 0-1                   full: open Metal4 over
                                                                                        the logic column
as above, Metal4 open 40 um at the        8,840 edges over, none       -0.47 ns at      a corridor of 40 um
slice's east edge, 30 north rows          without a free track         global route     feeds too few nets
Metal4 open 120 um                        8,840 edges over             DRC 0, setup     placed utilization 0.627
                                                                       met              of the strips, under the
                                                                                        check's 0.63
Metal4 open 380 um (the logic column),    5,552 edges over             DRC 0, setup     as above; 29 rows next
30 north rows                                                          met
29 north rows                             stopped, GRT-0116: wires     not routed       place with room for wires
                                          down over ``u_bank0``
29 rows, placement with room for wires    6,154 edges over             DRC 0            flat timing at the
                                                                                        corners' parasitics:
                                                                                        -0.408 ns on the trunk
and the staggered stacks of record 14     6,865 edges over             DRC 0, flat      buffer chains on the
                                                                       -0.408 ns        dispatch trunk: repair
                                                                                        on the routed wires
and one repair on the routed wires        6,865 edges over             DRC 0, flat      clock tree check: slice 1
                                                                       +0.077 ns        0.323 ns ahead of the top
and three clock buffers at each slice's   stopped, GRT-0116: wires     not routed       deepen the north band
clock pin                                 down over ``u_bank0``
slice 297 rows (north band 31.9 um),      5,662 edges over, none       DRC 0, flat      kept (f77773d)
no clock buffers, repair with 0.15 ns     without a free track         +0.049 ns, clock
in hand                                                                tree passed
========================================= ============================ ================ ==========================

Through band
------------

With Metal5 alone open over ``u_bank0``, the top reached the band only from the channels beside slice 1, and their
vertical edges ran out of tracks:

.. code-block:: text

   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 137% near (1828.8, 1108.8) um.
   With 8851 tracks over 115% and 8 gcell edges short of free tracks ...

With Metal4 open over the logic column, the band carried the nets that cross a whole slice: 88 to 92 at the middle
of slice 1, against 497 in the north strip and 43 in the slice's north band (routed DEF of the 380 um run). Of the
622 nets that crossed there, only 110 ran from west of slice 1 to its logic column, and the rest belong to the
strip's own logic, which fills the strip from end to end (the hazard table from 900 to 2,900 um, the ingress from
3,500 to 4,700 um). Those nets can use only the tracks that they reach anywhere. At 20.6 um of north band the global
route sent wires down over ``u_bank0``, where no vertical track is free, whenever the placement changed (29 rows
without room for wires, and again with clock buffers at the slices' pins). At 31.9 um it did not.

Timing on the routed wires
--------------------------

Flat timing with sign-off's maximum RC found the dispatch trunk to slice 0 0.408 ns short, through five single-drive
buffers of about 1.2 ns each that the repair at global route had strung on the path:

.. code-block:: text

   0.549    2.956 ^ u_dispatch.stage_beat_data[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1.121    4.077 ^ rebuffer3262/X (sg13g2_buf_1)
   ...
   1.555    9.332 ^ rebuffer6543/X (sg13g2_buf_1)
  -0.408   slack (VIOLATED)

A setup margin of 0.3 ns at global route left -0.269 ns, and leaving out the single-drive buffer made the global
route miss by 0.46 ns. The route stage now extracts the routed top, scales its capacitance by 1.12 and 0.88 as
sign-off does, repairs with 0.15 ns in hand, and routes the nets of the 16 changed cells again. Flat timing then
passed with +0.049 ns.

Antennas of port nets
---------------------

The layout of f77773d left two input port nets over the antenna ratio after its last routing pass, which CI's route
check counts: ``host_cpl_ready`` (1,525 on Metal5) and ``scan_in[3]`` (1,688), whose first gates the repairs had
left 650 and 880 um from their pins. A pass of ``repair_antennas`` put diodes on ten other nets and none on these,
so the route stage now puts a diode beside each gate that the check names and routes those nets again. At 9289119
the check finds none, and flat timing gives +0.051 ns.

Load on the routed wires
------------------------

The top's sign-off run at 9289119 passed every check up to its DRC but electrical, with one pin over its load at
the slow corner in both modes:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_dispatch.stage_beat_unit[14]$_DFF_P_/Q 314.2 fF (at most 300)

The repair on the routed wires had repaired timing alone. It now repairs slew and load first, with the 15% in hand
that the repair at global route keeps; it buffered 8 nets and resized 12 cells (de8998d). That run was stopped
during its DRC, and the run on de8998d replaced it.

Before and after
----------------

============================== ============================ ============================
figure                         RTL freeze (record 13)       de8998d
============================== ============================ ============================
die                            4,456.8 x 1,375.9 um, 3.24:1 4,886.4 x 1,266.3 um, 3.86:1
die area                       6,131,500 um2                6,187,700 um2
slice                          1,084.8 x 1,228.5 um         1,178.9 x 1,130.2 um
slice die area                 1,332,700 um2                1,332,400 um2
top north strip                32 rows                      29 rows
utilization, placed            slice 0.626, top 0.647       slice 0.626, top 0.659
utilization, routed            slice 64.0%, top 68.6%       slice 64.0%, top 70.8%
top global route, edges over   141                          5,662, none without a track
adjusted capacity
slice global route, edges over 646                          274, at the pin channels'
adjusted capacity                                           mouths
router DRC, antennas           0, 0                         0, 0
top routed wire length         1,992,700 um                 2,952,600 um
flat timing, flip-flops, func  +0.167 ns                    +0.048 ns
slow
flat timing, flip-flops, hold  +0.080 ns                    +0.064 ns
fast
IR drop at 1.25 x 0.25 W       VDD 1.26%, VSS 1.16%         VDD 1.04%, VSS 1.18%
current density, worst         21.7%                        31.1%
============================== ============================ ============================

Open
----

The top's global route holds 5,662 gcell edges over their adjusted capacity, each with a free track, and the slice's
274 at the mouths of its pin channels. Detailed routing ends without violations at both levels. At 4:1 the north
strip cannot hold the busiest cuts at the router's adjustments without more rows, and more rows would take the top's
utilization below its target. The top's margin in flat timing is 0.048 ns, and in sign-off 0.046 ns.
