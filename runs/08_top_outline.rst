Top outline at RTL freeze
=========================

At RTL freeze the outline was computed again from the routed top of CI at 152134a. The top's own cells there take
374,100 um2 over 488,500 um2 of strips, 76.6%, against 0.698 at placement: the clock trees, timing and hold repair
and the antenna diodes add about 10% after placement. Sized for 68% of the routed figure, the north strip needs 30
rows instead of 26.

.. code-block:: text

   utilization.py, routed top of 152134a:
   top north strip: 26 rows, 437967 um2, 352246 um2 of cells, 80.4%
   top, own cells over its strips                   76.6%   target 68% within 3 points: FAIL

The top was laid out again with 30 north rows (``make route-merge_top PNR_DIR=...`` with ``north_rows 30``, 17:36 to
17:49). Setup on the global routes missed the gate of -0.1 ns by 0.25 ns (-0.345 ns). With the gate opened to
-0.4 ns for the trial, detailed routing closed with no violation, but the extracted setup slack was -0.07 ns, and
placement utilization fell to 0.613, outside the floorplan check.

=========================== ============ ============= ============== ================== ================
north rows                  placed util. routed util.  setup, GR (ns) setup, extracted   router violations
=========================== ============ ============= ============== ================== ================
26 (152134a)                0.698        76.6%         met            +0.559 (flops)     0
30 (trial)                  0.613        about 67%     -0.345         -0.07              0
=========================== ============ ============= ============== ================== ================

The wider strip spreads the host ingress and the hazard table along a taller region, and the lookup path from the
header register through the table to the skid count grows with it. The 26-row outline stands, and the routed
utilization of the top stays a listed miss. The slice is at 64.0% routed against 62%, within its tolerance. The
die is 4,456.8 x 1,353.24 um, 6.03 mm2 and 3.3:1. Its height is set by the slice's macro column (four macros of
191.34 um and two pin channels of 140 um) and not by utilization, so the 4:1 of the plan is not reached.

After the enables
-----------------

The first sign-off run of the top (record 10) led to enables in place of the hazard table's clock gates and a tie
cell for each tied pin, which added 36,000 um2 to the top's own cells. The placed top at 26 rows then stood at 0.787,
outside the floorplan check, and 30 north rows were laid out again (``make route-merge_top`` in a build folder of its
own, 19:03 to 19:09).

=========================== ============ ============= ================== ================
north rows, RTL             placed util. routed util.  setup, extracted   router violations
=========================== ============ ============= ================== ================
26, with enables            0.787        not measured  met                0
30, with enables (572a57d)  0.689        72.6%         met                0
=========================== ============ ============= ================== ================

The 30-row outline is the one applied at RTL freeze: the die is 4,456.8 x 1,368.36 um, 6.10 mm2 and 3.26:1. The routed
figure of 72.6% stays over 68% by 1.6 points beyond the tolerance of 3, and is listed as a miss.
