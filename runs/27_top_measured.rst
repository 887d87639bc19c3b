Area and routing of the top at release 1.2
==========================================

Release 1.2's top was measured before any change. Its route stage was run again from the tree database of 18a8ff3
(8 threads) with two additions that change nothing in the layout: the routing guides of both global routes are
written, and the worst setup slack at edge-triggered registers is reported after each global route and on the routed
wires. The routed DEF came out byte for byte that of release 1.2. The figures below come from ``make cell-area`` and
``make gcell-usage`` on that folder (26 December, 07:57), from the router's own congestion tables, and from
``make routing-margin``.

Own cells by origin
-------------------

================================================ ====== ==========
origin                                           cells  um2
================================================ ====== ==========
synthesized flip-flops                           3,828  187,535
synthesized other logic                          10,643 95,258
scan swap (flip-flops made scan flip-flops)             55,564
resizing by later stages                                2,716
synthesized cells removed by later stages        -1,235 -12,443
tie cells                                        515    3,738
port cells in the south strip                    1,208  13,231
diodes beside the port cells                     1,208  6,575
other antenna diodes                             756    4,115
scan lockup latches of the flow                  16     494
clock trees                                      693    11,607
placement repair                                 3,282  29,299
tree stage repair, setup and design              1,661  15,653
tree stage repair, hold                          6      44
global-route repair, setup and design            60     679
global-route repair, hold                        157    1,279
repair on the routed wires, hold                 138    1,002
**own cells**                                    22,936 **416,343**
spare cells                                      434    5,850
================================================ ====== ==========

The synthesized logic and its scan swap take 326,000 um2. The repairs after synthesis add 48,000 um2, and
two thirds of that comes at placement, most of it the buffers of the timing-driven placement and its repair on the
long wires of the strip. The channel inputs' delay cells take 492 of the 1,208 port cells and 8,034 of their
13,231 um2.

============================ ======== ========== ========== ===========
region                       cells    um2        rows um2   utilization
============================ ======== ========== ========== ===========
north strip over u_slice0    5,299    103,553    129,229    80.1%
north strip over u_slice1    4,657    82,900     129,229    64.1%
north strip over u_slice2    4,927    94,166     129,229    72.9%
north strip over u_slice3    4,764    101,786    129,229    78.8%
north strip, channels/edges  873      14,132     18,732     75.4%
south strip                  2,416    19,806     55,412     35.7%
north strip                  20,520   396,537    535,647    74.0%
both strips                  22,936   416,343    591,059    70.4%
============================ ======== ========== ========== ===========

The spare cells stand apart in every row. The ingress fills the north strip over slices 2 and 3 and the completion
unit and MBIST controller the strip over slice 0, and every span but slice 1's is over 72%.

Gcell usage
-----------

The router's own tables (derated capacity, demand in tracks):

=============== ============= ============= =============
layer           first route   after repair  routed wires
=============== ============= ============= =============
Metal2          16.7%         16.9%         17.5%
Metal3          43.4%         43.4%         41.7%
Metal4          10.2%         10.0%         5.8%
Metal5          26.9%         26.9%         22.8%
=============== ============= ============= =============

The routed column is ``make gcell-usage``'s reading of the wires against the same adjusted capacity. Its readings of
the guides count pin access patches and come out 1.5 to 2.5 times the router's on Metal2 and Metal3, so only the
router's figures are given for the global routes. The first global route started with 19,592 tracks over on 6,101
gcell edges and removed them by detours in nine rounds. In the north strip the routed wires use 61.7% of Metal3 and
62.2% of Metal5 against 24.6% of Metal2 and 12.3% of Metal4: 532 Metal5 gcells are over 95% of their tracks, 286
of them over slice 1 and 214 over slice 2.

.. image:: ../doc/pictures/merge_top_congestion_1_2.png

The picture (``make gcell-usage``, ``north_routed_worst.png``) shows the north strip, 4,886 um wide, with the
worst layer of each gcell from blue (empty) to red (full) and magenta over the adjusted capacity. The hot band runs
from x of 1,250 to 3,400 um, over slices 1 and 2 and the centre channel, 10 to 60 um above the slices, where the
through nets to the far slices meet the stage registers and the hazard table's dispatch. The hottest gcells of the
routed top:

=================== ======= ====================================================================
gcell (um)          usage   nets through it (first of 33 to 36)
=================== ======= ====================================================================
(2340.0, 1202.4)    104.0%  Metal3: _00185_, _00472_, _01677_, _05903_, net10211, net1728
(1296.0, 1173.6)    104.4%  Metal5: _00012_, _09042_, net2542, net3049, net3083, net3111
(2944.8, 1173.6)    105.3%  Metal5: net10718, net2508, net2564, net2581, net2641, net2869
(2995.2, 1173.6)    104.9%  Metal5: net10713, net2564, net2581, net2869, net3079, net3104
(2815.2, 1180.8)    105.3%  Metal5: _01164_, net2453, net2508, net2569, net2869, net3099
=================== ======= ====================================================================

The global route at 10% less usable capacity (``make routing-margin``, adjustment 0.145 against the flow's 0.05)
held 14 gcell edges over capacity, so release 1.2 has no routing margin.

Global route against routing
----------------------------

Setup to flip-flops read -0.353 ns on the first global routes, +0.166 ns after their repair and +0.783 ns on the
routed wires. Over the 300 worst endpoints the routed slack is 0.43 to 0.99 ns better, 0.63 ns on average, on local
paths of the ingress as much as on the long nets, so the difference is not the detour of a few nets. The clock
trees carry most of it. The tree builder gives the trunks a non-default rule of double spacing, and such a trunk
extracts at 0.110 to 0.140 fF/um, while the estimate prices it at the layer's figure for crowded signal wires,
0.150 to 0.234 fF/um, times 1.12 at the slow corner. On the global routes the top's registers are clocked at 2.85 to
3.14 ns, against 2.16 to 2.22 ns extracted (``u_ingress.head[50]``, ``u_hazard.entries_used[4]``). The derates
then spread launch and capture further apart on paths whose clocks part early in the tree.

Where the cells and wires stand
-------------------------------

- The reset synchroniser stands at the west end of the north strip (x of 186 um), beside the scan ports, and its
  output reaches the registers at the east end through about 40 buffers, each feeding the next and a few loads.
  The recovery checks there are the top's worst paths to flip-flops (+0.783 ns).
- Each channel input carries a delay cell (``sg13g2_dlygate4sd3_1``, 16.3 um2) because the slices' clocks arrive
  after the top's reference register at the fast corner.
- The south strip's spare groups stand beneath the channels and edge margins, and a port cell beneath the middle of
  a slice lies 589 um from the nearest.
