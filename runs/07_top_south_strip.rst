Top routed clean after the south strip was rebuilt
==================================================

The top routed without a router violation in CI at 3100503 (15:04 to 15:24), but the same stages on a checkout of
2517869, whose only changes to the top were the completion port and ``host_in_ready``, left 1,625 router violations
and 26 antenna nets, and the extraction refused the layout. As in the first routes of the top, nearly all of them
lay in the south strip beneath slice 3.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1625.
   [WARNING DRT-9910] 1625 violations are left after 9 rounds; this call does not close the route.
   [ERROR RCX-0577] 556 faults of the layout; no parasitics are kept.

Cause
-----

The global route showed no congestion in the strip, so only the arrangement of its cells explained the faults.
The slice's south pins stood about 1.1 um apart, 46 to 52 pins in each 50 um, clustered between x = 850 and 1,075 um
of the slice. Each channel output got two buffers, the port buffer placed by the stage and a second one from
``buffer_ports``, and each pin got a diode, 3,132 cells in three rows. The densest 50 um stretches held as much cell
width as row, so cells spilled sideways and their wires crossed. Slice 3 lies against the east edge of the die, so
its cells could spill only west, which is why it was the worst.

Fix
---

The slice spaces its south pins at least 2.4 um (``pin_spacing``). The top gives each channel port one cell, fixed
straight beneath its pin in the lowest two rows by turns, and each slice pin a diode above it in the third row.
These cells and their nets are kept from repair, and the strip is closed to the placer, so no second buffer enters
it. The strip holds 2,416 cells, its densest stretch 81% full. Outputs get a delay cell instead of a buffer, because
hold at the fast corner missed by 0.12 ns on about 700 outputs without it. Each slice's dispatch and event stage
is kept in the four rows above that slice, placement runs at a density of 0.75, and setup is repaired after
placement.

=========================== ==================== ===================== ======================
run                         setup WNS / TNS (ns) hold WNS (ns)         router violations
=========================== ==================== ===================== ======================
2517869                     -0.52 / -2.15 placed                       1,625, 26 antenna nets
pins spaced, one cell each  -1.64 / -178.6       -0.12                 global route failed
\+ delay cells on outputs   -0.44 / -1.56        -0.19                 stopped before routing
\+ stage regions            -1.04 / -25.5        -1.40                 stopped before routing
\+ density 0.75             met                  +0.07                 0
\+ repair after placement   +0.559 (flops)       +0.07                 0
=========================== ==================== ===================== ======================

The last row is the committed flow (152134a), run in a build folder of its own. Detailed routing of the top took 44
s at 8 threads, against 14 min 44 s before. Two nets still detour (4.4 mm for 0.39 mm of pin span, and 4.0 mm for
1.1 mm) within their timing and slew limits. The rows above slice 3 are full, and six rows for the stage regions
instead of four left 551 violations.

Not checked here: every slack above comes from the nominal extraction read at both corners, not from sign-off's
maximum and minimum RC, and the global route still reports 7,684 gcell edges over their adjusted capacity, each
with free tracks.
