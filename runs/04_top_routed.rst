Top routed with violations in the south strip
=============================================

The top was routed twice on 24 December 2026 with ``make route-merge_top``, both times on the working tree after
f6f24dd with the clock tree and routing stages not yet committed. Neither run gave a clean layout. The second one
ended with 2,101 router violations, 1,960 of them in the south strip beneath ``u_slice3``, and its parasitics could
not be extracted.

First run: the through nets
---------------------------

The first run (10:32) stopped in global routing. The router found that 1,013 nets had to cross the area over
``u_slice1`` and ``u_slice2`` (x from 2,196 to 3,319 um), where it counted 772 tracks. These are the
through nets of the north strip (dispatch trunk, events, MBIST broadcast and results, scan). The abstract of the
slice then blocked Metal4 and Metal5 over the whole slice, so the nets had only the tracks of the strip. Placement
had also missed setup by 1.08 ns on the path from the header register to ``host_in_ready``.

The fix gave each slice a through band of 80 um along its north edge, in which the slice routes nothing on Metal4
and Metal5 but its grid, and its abstract shows only the grid shapes there. The slice was routed again with the
band before the second run.

Second run: the south strip
---------------------------

The second run (10:52 to 11:08) passed global routing, but 1,578 gcell edges still had more wires than free tracks
after the repairs, with a demand of about four times the capacity near (4,219, 29) um. Detailed routing started
with 22,876 violations and stopped after five iterations at 2,101, once the count no longer fell. The report places
them as follows:

============================================= ============
where                                         violations
============================================= ============
south strip beneath ``u_slice3``              1,960
south strip beneath ``u_slice1``              65
south strip beneath ``u_slice2``              24
south strip beneath ``u_slice0``              5
south strip, channels and margins             6
north strip                                   19
over the slices                               22
============================================= ============

Those beneath ``u_slice3`` lie between x = 4,153 and 4,324 um. They are 1,093 shorts, 859 spacing faults and 8
cut faults, and 1,797 of them are between nets of the ``ch3_`` ports and their port buffers alone, for example:

.. code-block:: text

   violation type: Cut Short
   	srcs: net:port_ch3_prog_data_2_1010 net:port_ch3_prog_data_46_1028
   	bbox = (4200.8650, 17.9650) - (4201.0550, 18.1550) on Layer Via1

Every slice has the same 302 south pins, and 201 of them lie in the 274 um from x = 800 to 1,074 um of the slice,
near its east side, about 1.36 um apart. The top puts a port buffer and an antenna diode beneath each pin in a
south strip of three rows, so in that span the strip holds more nets than it has tracks. The logs show this
crowding, but not why the router cleared it beneath slices 0 to 2 and not beneath slice 3, where the span lies
between x = 4,151 and 4,425 um of the die.

Extraction then refused the layout with 385 faults, wires of one net touching another. Of the 100 nets that the
log names, 99 are channel port nets. The run therefore gives no routed timing. The antenna check found 35 nets.

========================================= ========================= ================================
figure                                    first run, 10:32          second run, 10:52 to 11:08
========================================= ========================= ================================
placed setup WNS, TNS (ideal clocks)      -1.08 ns, -5.96 ns        -1.04 ns, -8.19 ns
setup after the clock tree                                          met
setup WNS, TNS on the global routes                                 -0.05 ns, -0.12 ns
hold WNS on the global routes                                       +0.09 ns
global route                              stopped, 1,013 nets on    1,578 edges without free tracks
                                          772 tracks
router violations                                                   22,876 in the first pass, 2,101
antenna nets                                                        35
extraction                                                          refused, 385 faults
========================================= ========================= ================================

The clock tree of the second run reaches the slices' clock pins 0.23 ns after the clock port and the top's own
registers up to 1.92 ns after it, because each slice has a tree of its own behind its clock pin. The reported skew
of 1.36 ns includes this offset.

Fix
---

The fix that followed spaces the south pins of each slice at least 2.4 um apart. A port buffer and a diode take
3.4 um of row, so at that spacing the strip of three rows is about half full. It also places each port buffer straight
beneath its pin and each diode above it, so that every net runs straight up from its port to the slice. At the time
of this record the change is in the working tree and has not been routed. The miss is listed in ``signoff/pending``
as ``routed-merge_top``.

Not checked
-----------

The top has no routed timing, no GDS and no IR drop figure. The congestion over the north strip and the slices'
north bands, about 1,075 of the 2,517 congested gcell edges after the repairs, was not looked at further, because
the detailed route left only 19 violations there.
