Global route of the top without overflow
========================================

Every build of the top since the outline of 32 north rows (record 12) overfilled gcell edges in global routing,
though detailed routing always ended clean. The runs below were made on 25 December 2026 in a build folder of their
own. The starting point is the clock-tree database of the layout of fa0c70f (record 13), and the later layouts were
built from the same synthesized netlist and slice views. Ideas were judged at global route, by the route stage run
up to detailed routing.

Where the overflow was
----------------------

The first global route of the route stage left 150 gcell edges over their adjusted capacity by 158 tracks, 95 on
Metal5 and 63 on Metal3, and the route after the repair at global route left 141 edges by 143 tracks. All of them
were horizontal edges, 129 in the north strip and 21 in the through band of the slices beneath it, between x =
1,350 and 1,650 um and between 2,400 and 3,250 um. The worst was the east edge of the gcell at (1,605.6, 1,360.8)
um, with 13 wires on Metal3 against 11 tracks and 14 on Metal5 against 12:

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:23 usage:27 congestion:4
   	bbox = (1605.6000, 1360.8000) - (1612.8000, 1368.0000) on Layer -

The router's gcells are 7.2 um square, and the capacity of a horizontal edge was read layer by layer from its
gcell grid, with the routed wires counted from the global routes:

=============================================== ================ ================ ================================
capacity of a horizontal gcell edge             Metal3           Metal5           where
=============================================== ================ ================ ================================
tracks at a pitch of 0.42 um                    17 or 18         17 or 18         everywhere
after the flow's layer adjustment               11 or 12 (0.3)   14 or 15 (0.15)  everywhere
less a via stack from a rail to TopMetal1       0 or 1           3                under each TopMetal1 strap
less a clock trunk with double spacing          1 to 3           1 to 3           along the trunk
over a slice                                    0                5 to 14          through band only, less the
                                                                                  slice's own straps and stacks
=============================================== ================ ================ ================================

Across the 18 gcell rows of the north strip this gives 436 to 454 horizontal tracks between the TopMetal1 straps,
and 381 to 402 under each strap. The busiest cuts carried 418 to 426 wires in the strip and 89 to 97 more in the
through band. The overflow therefore lay on the straps that cross those stretches: of the 611 columns of gcells
across the strip, 224 held fewer than 400 tracks.

Cause
-----

The top's TopMetal1 straps between the slices' supply pins, 160 of them, one every 26.5 um, were joined to every
Metal1 rail of their net in the north and south strips by a stack of vias from Metal1 to TopMetal1. The TopVia1
pad of a stack is 0.62 um high and centred on the rail, and the rail lies on a Metal5 track, so the pad closes that
track and the two beside it. With a rail of each net every 7.56 um, each strap was a column of such pads up the whole
strip, which left 11 of a gcell's 14 Metal5 tracks and took 12% of the strip's horizontal tracks at every strap.

With the stacks staggered, the last over-full edges lay on the cut at x = 1,605 to 1,640 um, just west of the
host inputs. The placer puts the ingress queue, which takes them, 700 to 1,800 um west of the centre, while the
host pins were held within 600 um of it. 142 of the 147 inputs sat at the west end of that window, from 1,629 to
1,760 um, about 0.5 um apart, and ran west along the strip. That cut carried 140 of them besides about 136 wires of the
dispatch trunk to the four stages and the rest of the strip's traffic.

Fix
---

Each strap between the slices' pins now keeps its stacks on one rail of its net in four, one rail further south
from each strap to the next (f816ae9). A rail is fed every 212 um instead of every 53 um, and a column of gcells
under a strap loses about 13 tracks instead of about 55. The host inputs may lie from 1,000 um west of the centre
to 600 um east (0d51622), and 143 of them now enter between 1,228 and 1,672 um, above the ingress. The route log
keeps the router's congestion table, which shows the overflow by layer also when it is 0 (b4bac67), and the make
target prints it (36b8d87).

=========================================== ===================================== =====================================
figure                                      layout of fa0c70f                     36b8d87
=========================================== ===================================== =====================================
global route, edges over adjusted capacity  150, by 158 tracks (Metal5 95,        0
                                            Metal3 63)
after the repair at global route            141, by 143 tracks                    0
worst edge                                  27 wires on 23 tracks, (1,605.6,      none
                                            1,360.8) um
columns of the north strip under 400        224 of 611                            6 (the channel straps)
tracks
busiest cut, strip and band                 520 wires on 512 tracks, x = 1,613 um 487 on 531, x = 2,988 um
global route wire length                    2,516,587 um                          2,415,638 um
setup WNS at global route, slow corner      0.000 ns on the lockup latches,       0.000 ns on the lockup latches,
                                            +0.51 ns to flip-flops                +0.61 ns to flip-flops
routed wire length                          1,992,728 um                          1,903,901 um
router DRC, antennas                        0, 0                                  0, 0
sign-off ``slack`` and ``electrical``       pass, setup 0.000 ns, hold +0.051 ns  pass, setup 0.000 ns, hold +0.027 ns
                                                                                  (fast corner)
IR drop, both levels, VDD and VSS           1.26%, 1.16%                          1.23%, 1.24%
the top's drop at peak, VDD and VSS         0.67%, 0.61% (share 1.0%)             0.65%, 0.67%
current density, worst                      21.7%, a top Metal1 rail              32.0%, a top Metal1 rail
=========================================== ===================================== =====================================

The layout of fa0c70f was judged from its own routed files, and that of 36b8d87 was built by the flow stages with
four threads. Its clock-tree database is the same, byte for byte, as the one that was routed. The project's
floorplan, clock tree, clock slew, utilization and TM2.bR checks pass on it, and the strict antenna check of its GDS
finds no violation. The top's own cells fill 68.5% of
their strips, the top's clock skew is 0.129 ns at the slow corner (0.137 before), and the skew over the registers
of both levels 0.286 ns (0.356).

Margin
------

The global placement seed was varied in a copy of the flow, which is not committed, to see how much room the
strip has:

========================================================= =====================================================
layout                                                    edges over adjusted capacity, seeds 1 to 6
========================================================= =====================================================
stacks on every rail                                      150, 2,690, 508 (seeds 1 to 3)
stacks staggered                                          10, 383, 52, 15, 14, 7
stacks staggered, host inputs over the ingress (36b8d87)  0, 7, 49, 4, 9, 6
the same, clock trunks with double spacing on the root    0, 0, 22, 0, 9, 0
half of the tree only
========================================================= =====================================================

With the host inputs over the ingress no seed overfills the west part of the strip. The rest lies over the hazard
table, between x = 2,400 and 3,300 um. There the busiest cut of each seed carries 482 to 531 wires in the strip and
the band together, against 529 to 566 tracks, and the band is full under the slice's own TopMetal1 straps.

Tried and left out
------------------

=========================================================== =========================================================
idea                                                        result
=========================================================== =========================================================
no stacks on the straps between the slices' pins            5 edges on the old placement, but the top's drop 42 mV,
                                                            2.8% at peak against its share of 1.0%
a stack on one rail in 2, 3, 6 or 8                         20, 11, 4 and 13 edges on the old placement; one in 6
                                                            and one in 8 take the top's VSS drop to 12.1 and 14.1 mV
the same staggering on the tap and channel straps           7 to 1,132 edges over six seeds
double spacing on the root half of the clock tree only      fewest edges over the seeds, but its routed layout missed
                                                            sign-off setup by 0.042 ns, ``u_ingress.head[90]`` to
                                                            ``u_hazard.close_entry[0]``, on an 831 um net from a
                                                            single-drive flip-flop
host pins 4 or 8 tracks apart                               15 and 16 edges
all host pins within 1,000 um of the centre                 496 edges, the completions spread over the hazard table
host inputs within 800 um west of the centre                7 to 540 edges over six seeds
a region for the ingress beneath the host pins              44,950 edges, setup -1.72 ns
a 33rd north row                                            9 edges
placement density 0.70, 0.72, 0.80                          6, 235 and 14 edges
Metal5 tracks offset by half a pitch                        706 edges
nets over 1,000 um kept to Metal4 and Metal5                7 edges
=========================================================== =========================================================

For the floorplan at 4:1
------------------------

The mechanism carries over wherever a TopMetal1 strap is joined to every rail: each such strap takes 3 of the 14
Metal5 tracks of every gcell row that it crosses, and its column is the narrowest cut of the strip. The channel
straps still stack on every rail (387 to 397 tracks at x = 1,109 to 1,123 and 3,334 to 3,348 um), and the slice's
own straps do the same in its through band (85 to 98 tracks against 114 to 126 between them). After the fix the
busiest cut of each seed carries 482 to 531 wires, of which the band beneath the strip takes 71 to 88. A band level
with ``u_bank0`` can no longer take them, so the strip alone must then carry those cuts. At about 25 tracks a gcell
row, and with no margin, that needs about 140 to 155 um of strip, 37 to 41 placement rows against 32 now, unless the
traffic across the hazard table shrinks. The host inputs should enter above the ingress.

Not checked
-----------

The full sign-off run of the new layout and CI were not run, and the slice was not built again. Hold at the fast
corner fell from +0.051 to +0.027 ns in sign-off's slack check. Detailed routing was run twice, on the committed flow
and on the variant with double spacing on the root half of the clock tree. The grid generator puts no stack under the
20 um TopMetal1 straps beneath the taps, as before this change, so the rails near the taps are fed by the straps
beside them.

Afterwards
----------

The staggered stacks stayed. The window of the host inputs was taken back at the outline of 3.9:1, where the placer
put the ingress east of the centre (record 15).
