Global route without overflow at 3.86:1
=======================================

Record 18 traced most of the top's overflow to the host nets along the north strip. The runs below found the rest
of it and closed the global route of both levels with no gcell edge over its adjusted capacity. They were made on
25 December 2026 from 16:30 to 17:35, first on copies of the databases of 2945ba8 (the layouts of de8998d) in a
build folder of their own, then with the flow of 1cd74e7. Layout stages ran with four threads and the route stage
with eight, so each result repeats.

What was left
-------------

With the host pins over their logic (record 18, Trial fix), the overflow sat at the west edge of each slice's logic
column, worst over slice 1 from x = 1,800 to 2,100 um, in the north strip and the slice's north band. At x =
2,010 um, 681 wires crossed on Metal3 and Metal5 above the macro column, 106 of them from the top's logic into
slice 1's pins. Each slice's dispatch and event stage lay in four rows across the slice's whole width, while the
slice's north pins lie over its logic column (Specification, Outline at about 4:1), so these wires ran east along
the strip and met at the column's edge. Beneath the north band, the Metal5 over ``u_bank0`` carried 5 to 7 of 17
tracks per gcell row there: the macro closes Metal4, so only a net that crosses a whole macro column reaches it.

The route stage's global route held back 50% of Metal2, 30% of Metal3 and 15% of Metal4 and Metal5 for detailed
routing, a reserve that shortens detailed routing (under a minute here). The platform's own global-route script for
IHP SG13G2 holds back 5% on every layer. At the larger reserve the router stopped its rounds of rip-up after the
seventh and took tracks off the upper layers' grid (GRT-9013); kept to the grid (``-keep_to_tracks``), the layout
with the trial pins ended with 246 gcell edges short of a track.

Fix
---

- The host inputs lie 1,100 to 2,350 um east of the centre, above the ingress, and the completions 100 to 800 um
  from the west edge, above the completion unit (record 18, Trial fix).
- Each slice's dispatch and event stage is held in 10 rows of 430 um above the slice's logic column: 178 cells of
  11,300 um2 at 69%.
- The route stage's global route holds back the platform's 5% on every layer. Placement and the clock tree keep
  their reserve, and so their placements are those of the former settings. (The top's placement and tree moved to
  5% as well in record 21.)
- The repair on the routed wires extracts with the technology LEF's 20 ohm for each cut of Via1 to Via4. The
  platform's RC script gives them 2 ohm, and at that value the extraction's resistance over the whole top was
  1,326,649 ohm against 4,623,343 ohm. Sign-off counts 20 ohm. Without it the routed repair changed 311 nets, and
  with it 701.

Before and after
----------------

===================================================== ============================== ==============================
figure                                                de8998d (release 1.0)          1cd74e7
===================================================== ============================== ==============================
top, first global route                               6,127 edges by 10,726 tracks   none over its capacity
top, global route after its repair                    5,662 edges by 10,795 tracks   none
top, incremental route of the repair on routed wires  none                           none
top, same placement at 50/30/15% reserve              (as above)                     47 edges by 48 tracks
top, tightest area                                    138% of what detailed routing  118%, 124% after the repair
                                                      can fill
top, global route wire length                         3,595,930 um                   2,754,175 um
top, routed wire length                               2,951,268 um                   2,176,826 um
top, first detailed routing pass                      12,301 violations              8,592 violations
top, router DRC and antenna nets                      0, 0                           0, 0
top, placed utilization of the strips                 0.659                          0.664
top, sign-off slack check (slow, func)                +0.046 ns to flip-flops,       +0.168 ns to flip-flops,
                                                      hold +0.085 ns                 hold +0.050 ns
slice, first global route                             313 edges by 330 tracks        none
slice, global route after its repair                  274 edges by 291 tracks        none
slice, router DRC and antenna nets                    0, 0 (3 diodes)                0, 0 (67 layer changes, no
                                                                                     diode)
slice, sign-off slack check                           +0.787 ns, hold +0.063 ns      +0.556 ns, hold +0.062 ns
===================================================== ============================== ==============================

The worst flip-flop path of the top is ``u_ingress.head[17]`` to ``u_ingress.head[16]``; the worst hold path
``u_ingress.port_hdr[1]`` at the fast corner. The sign-off figures of this table come from ``signoff run --only
slack,electrical`` on these layouts; the full runs are in record 21.

Tried and left out
------------------

========================================================== =========================================================
idea                                                       result
========================================================== =========================================================
rounds of rip-up raised from 50 to 200                     no change: the router stops after seven rounds on a full
                                                           die
kept to the tracks, 100 rounds, trial pins                 3,069 edges by 4,306 tracks at the former reserve
and the dispatch trunk (181 nets) held to Metal4-5         978 edges by 1,118 tracks; all nets held to Metal4-5:
                                                           487 by 623, and 770 by 1,081 after the repair
Metal5 of the strip cut by 60% to push held nets into the  8,303 edges by 20,393 tracks
band over ``u_bank0``
the slice's abstract opening Metal4 over ``u_bank0``       3,096 edges by 3,922 tracks against 3,040 by 4,447: the
between the macro's own shapes                             macro's Metal4 covers 91% of its width at mid height
the 5% reserve alone, trial pins                           44 edges by 44 tracks after the repair
5% reserve, nets over 800 um held to Metal4-5, kept to     4 to 14 edges, on the column edges of slice 1
the tracks, trial pins
stage regions with nets over 800 um held to Metal4-5 and   both global routes without overflow, but the routed
kept to the tracks                                         repair's incremental route left 7 edges over, and
                                                           sign-off's slack check missed by 0.123 ns
                                                           (``u_ingress.head[17]`` to the hazard table); with a
                                                           full route after the repair instead, by 0.260 ns, since
                                                           the repair's timing was lost with the old wires
stage regions with the former reserve, held nets and kept  30 edges by 30 tracks, 41 after the repair
to the tracks
========================================================== =========================================================

Nets held to the upper layers took the band over ``u_bank0`` but came back to the strip through Metal4 at the
logic columns, and their detours and vias slowed the hazard loop's long nets beyond what the routed repair could
see at 2 ohm a cut. The stage regions removed the cause at the column edges, and with them no net needs holding.

Placement seeds
---------------

The top's layout stages and the route stage up to the repair at global route were run again at five more placement
seeds (copies of the place stage with ``-random_seed`` 2 to 6, not committed), 17:41 to 17:45. Every seed ended
both global routes with no gcell edge over its capacity, setup met after the repair, and hold +0.05 to +0.09 ns.
Before the repair the worst setup was -0.46 ns at seed 2 and met at the others. At de8998d the same six seeds had
held 10,795 to 15,013 tracks over, and one had stopped at global route (record 18).

Later layouts
-------------

The slice's timing views were then written with 20 ohm a cut as well (e76fd76, record 21), which lengthened the
slice's clock insertion that the top's tree balances, so the top was laid out again. Its global routes again end
with no gcell edge over capacity (tightest area 118%, 122% after the repair), detailed routing with 0 violations,
and its routed wire length is 2,122,699 um.

Not checked
-----------

The host port's new positions change the interface that the chip's host buffer manager sees (Integration notes,
Pins). The slice's timing views still read the flow's extraction at the platform's 2 ohm a cut (Integration notes,
Model accuracy). Seeds other than the flow's own were not routed.
