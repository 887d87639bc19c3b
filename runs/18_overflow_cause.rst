Cause of the top's overflow at 3.86:1
=====================================

The top of de8998d ends its global route with 5,662 gcell edges over their adjusted capacity by 10,795 tracks, all
of them with a free track, and detailed routing ends clean (record 15). The runs below were made on 25 December
2026 in a build folder of their own, from copies of the databases of 9bd6ce4, with the pins of Trial fix
in a copy of the flow that is not committed. Each variant ran the top's layout
stages from the floorplan with four threads, then the route stage up to the route after the repair at global
route (35 to 50 s). Overflow was read layer by layer from the router's gcell grid and its guides, which give the
router's own totals (Metal3 6,700 tracks, Metal2 165, Metal4 124). Placement seeds were drawn with a copy of the
place stage, which is not committed.

Where the overflow is
---------------------

Nearly all of it lies on the horizontal layers: Metal3 6,700 tracks on 2,835 gcells and Metal5 3,919 on 2,724.
Of the Metal3 overflow 6,005 tracks lie in the north strip, and of the Metal5 overflow 2,403 in the strip and
1,342 in the slices' north band. It runs along the strip between x = 600 and 3,300 um, worst from 3,024 to
3,226 um (3,945 tracks), and fills the strip's height evenly, with more in the gcell row at the north edge
(1,227 tracks). The tightest area that the router names, (3,096, 1,137.6) to (3,124.8, 1,166.4) um, is the foot
of that column over slice 2. Per gcell edge from 3,024 to 3,226 um, as wires on tracks at the flow's adjustments:

============================================== ================== ====================
layer and rows                                 de8998d            trial pins
============================================== ================== ====================
north strip, Metal3 (14 gcell rows)            226 on 167         169 on 163
north strip, Metal5                            233 on 206         192 on 192
slice's north band, Metal5 (Metal4 open)       87 on 79           82 on 77
over ``u_bank0``, Metal5 (Metal4 closed)       74 on 160          35 on 158
============================================== ================== ====================

The Metal5 over the slices is used. Its rows under the slice's north band are full, and those over ``u_bank0``
carry half of what they hold. The macro closes Metal4 there, so a wire reaches them only from a channel or the
slice's 380 um corridor, and the router takes that way only for nets that cross a whole slice.

Placement does not crowd that spot. The top's cells fill 45% of the rows in the tightest area and 72 to 78% of
the strip from x = 3,000 to 3,300 um, against 74% on average.

Nets that use it
----------------

At x = 3,110.4 um 645 wires cross on Metal3 and Metal5, 492 of them in the strip. The dispatch trunk carries
163, the host inputs 142, unnamed gates and buffers of the strip's logic about 100, the ingress 70, slice pins 68,
the clock 14 and scan 9. Over the whole die, the overflow shared out over the nets that use each overfull edge
falls on the strip's own logic for about 70% (dispatch 25%, gates 19%, ingress 9%, completion 5%, hazard 4%),
the host ports 10%, the slices' pins 11%, the clock 2% and scan 2%.

Cause
-----

The placer puts the completion unit and the MBIST controller in the west 800 um of the strip, the hazard table
from 400 to 3,200 um and the ingress from 3,200 to 4,800 um, whatever the pins. The host port was held within
600 um of the centre, so the 148 pins of the input side sat at 2,900 to 3,043 um, about 1 um apart, and their
wires ran up to 1,900 um east to the ingress, while the 76 completion pins sat at 1,800 to 1,900 um and their
wires ran 1,000 to 1,900 um west. Both groups crossed the
busiest cuts of the strip on top of its own traffic. The margin is also small: over six placement seeds the
flow's layout held 10,795 to 15,013 tracks over, one seed left an edge without a free track after the repair, and
one stopped the global route with GRT-0116.

Trial fix
---------

In the trial, the host inputs lay from 1,100 to 2,350 um east of the centre, above the ingress, and the completions
from 100 to 800 um, above the completion unit. The placement kept its order, the ingress and the completion unit
staying where they were.

========================================= ============================== ==============================
figure                                    de8998d                        trial pins
========================================= ============================== ==============================
first global route, edges over adjusted   6,127 by 10,726 tracks         3,040 by 4,447 tracks
capacity
its setup WNS, TNS and hold WNS           -0.68, -7.46, -0.39 ns         0.00, 0.00, -0.22 ns
after the repair at global route          5,662 by 10,795 (Metal3 6,700, 3,132 by 4,709 (Metal3 2,837,
                                          Metal5 3,806)                  Metal5 1,789)
its setup WNS, TNS and hold WNS           0.00, 0.00, -0.02 ns           0.00, 0.00, -0.15 ns
worst flip-flop setup there               +0.35 ns                       +0.46 ns
tightest area                             138%, 4.4% of the die over     134%, 3.0% of the die over
                                          100%                           100%
global route wire length                  3,595,930 um                   2,945,925 um
first detailed routing pass               12,301 violations              9,192 violations
router DRC, antennas                      0, 0                           0, 0
routed wire length                        2,951,268 um                   2,398,472 um
setup WNS and hold WNS on extracted wires 0.00, +0.10 ns                 0.00, +0.09 ns
placed utilization                        70.8%                          69.7%
========================================= ============================== ==============================

The hold figure at global route is that of the channel outputs of slice 2 (``ch2_rd_cmd_tag[7]``), whose clock pin
the tree reached 0.110 ns ahead of the top's registers, against 0.041 ns before. It varies with the tree: over
the six seeds it ran from -0.36 to -0.02 ns before the change and from -0.25 to +0.05 ns after. The routed layout
with the trial pins was built by the route stage with four threads in 3.5 minutes.

Over six placement seeds, after the repair at global route:

==== ========================================== ==========================================
seed de8998d: edges, tracks, setup, hold (ns)     trial pins: edges, tracks, setup, hold
==== ========================================== ==========================================
1    5,662, 10,795, 0.00, -0.02                 3,132, 4,709, 0.00, -0.15
2    7,524, 15,013, -0.26, -0.13                4,603, 7,037, 0.00, -0.21
3    stopped at the first route (GRT-0116)      3,354, 4,644, 0.00, -0.25
4    about 6,500, 14,331, -0.07, -0.10, one     4,097, 5,543, 0.00, +0.05
     edge without a free track
5    6,573, 12,730, 0.00, -0.10                 4,200, 6,092, 0.00, -0.02
6    5,862, 12,704, -0.15, -0.36                3,421, 4,894, 0.00, -0.04
==== ========================================== ==========================================

What is left lies over slice 1 and the west half of slice 2, where the strip carries the dispatch trunk, the
ingress's traffic to the hazard table and the slices' events: from 1,800 to 1,900 um, 194 wires on 162 Metal3
tracks and 209 on 199 Metal5 tracks per gcell edge, while the Metal5 over ``u_bank0`` beneath holds 55 on 154.

Tried and left out
------------------

=============================================================== ===============================================
idea                                                            result after the repair at global route
=============================================================== ===============================================
host inputs above the ingress, completions at the centre        8,655 to 15,651 tracks over six seeds
completions above the completion unit, inputs at the centre     9,498 to 10,826 tracks over three seeds
nets over 1,000 um (284) kept to Metal4 and Metal5              7,379 edges by 14,546 tracks, seed 1
dispatch trunk (181 nets) kept to Metal4 and Metal5, with fix   3,368 edges by 4,916 tracks, seed 1
the ingress in a region beneath the 1,200 um host window        detailed placement failed, 2,947 sites short
                                                                (DPL-0036)
placement density 0.72 and 0.80, with fix                       3,519 to 7,313 and 4,432 to 5,726 tracks over
                                                                three seeds, against 4,644 to 7,037 at 0.75
host inputs from 3,540 to 4,790 um, 3.2 um further west         4,701 to 5,983 tracks over four seeds, but setup
                                                                -0.30 ns on ``u_ingress.g_queue[1]`` at seed 1
=============================================================== ===============================================

Kept to Metal4 and Metal5, the long nets filled the strip's Metal5 rather than the tracks over ``u_bank0``. The
last row shows how much the timing at global route moves with a small change of the pins, so the spans were
judged over seeds.

Not checked
-----------

The pin positions change the block's interface, and the chip's host buffer manager must take them. No sign-off
run, flat timing, IR drop, CI or own checks other than the floorplan check (which passed on the placed layout
with the trial pins) were run on the new layout. The slice was not changed. Its 274 over-full edges lie between x = 700 and
800 um and y = 200 and 400 um of the slice, at the east ends of its pin channels, and were not studied further.
A slice change would not open the Metal5 over ``u_bank0`` to the strip, since the macro closes Metal4 there.

Decision
--------

The trial pins are not taken into release 1.0. They halve the overflow but do not remove it, so finding 4 of the
review of the signed-off layouts stays open. They also move the host port away from the centre of the north edge,
where the specification puts it (Floorplan) beneath the ingress, hazard table and completion unit, and the placer
does not keep those units there: a region that held the ingress beneath the host window failed detailed placement.
Placing the strip's units as the specification gives them, at the outline of 3.86:1, is work for a later release,
with the host buffer manager's agreement if the pins move.

The spread over placement seeds is a weakness of the released layout: it was built at the flow's fixed seed, at
which its global route holds 10,795 tracks over, and at other seeds the same flow held up to 15,013, left one edge
without a free track (seed 4) or stopped at the first global route (seed 3). The flow repeats exactly at its fixed
seed and thread count, and CI rebuilds its DEF and databases byte for byte.
