Slice outline from utilization
==============================

The first layout stages placed the slice in the outline of the plan, 2,605 sites (1,250.4 um) wide and 323 rows
high, which assumed 24,000 cells. With the synthesized slice the placement of 24 December 2026 at 08:01
(``make place-merge_slice``, working tree after 3e93de1) filled only 54% of it:

.. code-block:: text

   Design area 826379 um^2 54% utilization.

At this outline the floorplan check measured 0.538 of cells and macros over the outline, against 0.62 within
0.05, and failed. The miss was listed in ``signoff/pending`` (8e67afa) until the outline was changed.

Cause and fix
-------------

The cause was the size estimate of the plan, which the first synthesis showed to be about three times too high
(First synthesis). The height was kept at 323 rows, because the macro column with its two pin channels and a band
of logic rows above and below it needs that height. The width was set from utilization. The placed cells take
226,000 um2 and the four macros 600,400 um2, so 62% needs 1,332,900 um2, which over the die height of 1,228.5 um
gives 1,085 um, rounded to 2,260 sites (1,084.8 um). Specification, Floorplan gives the derivation with the other
sizes that changed with it (pin channels of 140 um and the through band of 80 um along the north edge).

The placement in the CI run of the same day at 14:52 (``make ci``, working tree after 8ed5beb) passed the check:

.. code-block:: text

   pass  utilization      0.626 of cells and macros over the outline, target 0.62 within 0.05
   pass  macros           4 banks in order and orientation
   pass  scan-chains      4 chains of 596 596 596 596 flip-flops

===================================== ======================== ===========================================
figure                                committed outline, 08:01 outline from utilization, ``make ci`` 14:52
===================================== ======================== ===========================================
width                                 1,250.4 um (2,605 sites) 1,084.8 um (2,260 sites)
height                                323 rows                 323 rows
core area                             1,526,700 um2            1,324,500 um2
design area as placed                 826,379 um2 (54%)        833,965 um2 (63%)
floorplan check, utilization          0.538, failed            0.626, passed
placed setup WNS, ideal clocks        0.00 ns                  -0.15 ns
===================================== ======================== ===========================================

Not checked
-----------

The check figure of the committed outline is the one listed in ``signoff/pending``, and no log of that check run
is kept. The two placements differ in more than the width. The later one also has the wider pin channels and the through
band, so its placed slack is not a result of the width alone. Its miss of 0.15 ns is on the output port
``bist_res_fail[2]`` under the slice's own budget of 4.0 ns, with ideal clocks, and the clock tree stage closes it
(CI baseline and Slice routed without violations).
