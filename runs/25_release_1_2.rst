Release 1.2
===========

Release 1.2 takes the layouts that the flow builds from 18a8ff3, with the wire parasitics of sign-off, the timing
models of both modes and the spare cells, to sign-off. The runs below were made on 26 December 2026 in one build
folder, and the release run and CI on clean clones.

Layouts
-------

Both levels were laid out from their floorplans with the flow of 18a8ff3, eight threads at placement and the tree.
The release run on a fresh clone built them again with four (below).

====================================== ============================== ==============================
figure                                 slice                          top
====================================== ============================== ==============================
design area, placed / tree / routed    841,195 / 861,819 / 863,547    5,755,328 / 5,747,749 /
(um2, blocks included)                                                5,751,768
gcell edges over capacity, both global none, none                     none, none
routes
router DRC, antenna nets               0, 0                           0, 0
clock tree latency, skew (estimate)    1,325 to 1,438 ps, 112 ps      742 to 2,421 ps (the slices'
                                                                      pins included)
flow's last setup / hold               +0.632 / +0.087 ns             +0.782 ns to flip-flops / +0.123
spare cells                            24 groups, 336 cells           31 groups, 434 cells
====================================== ============================== ==============================

The slice's layout was made at 02:47 and the top's at 04:03, in the build folder where the record runs were made.

Sign-off
--------

``signoff run --record`` passed at both levels in the build folder of the layouts, the slice from 03:35 to 03:45
(``-j 6``) and the top from 04:07 to 04:50 (``-j 8``), with LVS of the top on the slice's GDS that the slice's run
had passed, and the kit's extra DRC rules in 2,546 s:

.. code-block:: text

   SIGNOFF PASS merge_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  lvs          10 of 10 items passed, 539 s
   PASS  drc          3 of 3 items passed, 2546 s
   SIGNOFF PASS merge_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==================================== ======================= =======================
figure                               slice                   top
==================================== ======================= =======================
setup (worst flip-flop, func, slow)  +0.629 ns               0.000 ns on the lockup
                                                             latches, +0.868 ns to
                                                             flip-flops
hold (fast corner)                   +0.124 ns               +0.124 ns
die area                             1,332,400 um2           6,187,648 um2
placed cells (spares among them)     12,891 (336)            23,370 (434)
wire length                          1,281,041 um            2,223,192 um
power of the MBIST run               39.5 mW                 184.7 mW
mutants caught, control logic        27 of 30, 19 of 20      28 of 30, 19 of 20
==================================== ======================= =======================

``signoff run --release`` then passed at both levels in the same build folder, the slice from 04:51 to 05:04
(``-j 4``) and the top from 05:04 to 05:16 (``-j 6``), each with its record check against ``runs/signoff.csv`` as the
record runs wrote it (a2c826d). A release of over 10,000 cells runs the kit's DRC without its extra rules, which the
record runs had passed:

.. code-block:: text

   SIGNOFF PASS merge_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS merge_top: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff SIGNOFF_JOBS=6`` on a fresh clone of a2c826d with an empty HOME ran from 05:07 to 06:50 and exited
0. It built both levels with four threads at placement and the tree, and their DEF and GDS files are byte for byte
those of the record runs. Both levels gave SIGNOFF PASS with their record checks, and every project check with its
bad input, the hand-off and the model accuracy check passed:

.. code-block:: text

   SIGNOFF PASS merge_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS merge_top: 31 passed; not applicable: frozen, rebuilt, faults
   handoff: 24 views at a2c826d27a552385848f6f4e5716e37263c88ae4 (clean) in build/handoff/manifest.tsv
   exit 0

Flow against sign-off
---------------------

``make report-LEVEL`` beside each level's record run, by ``scripts/flow_against_signoff.py`` (flow / sign-off,
difference in brackets; the top's setup of 0.000 ns is that of the lockup latches, and "to flip-flops" counts
setup and recovery at edge-triggered registers):

.. code-block:: text

   level       mode  corner setup, flow / sign-off    to flip-flops             hold
   merge_slice func  slow   +0.632 / +0.629 (+0.003)  +0.632 / +0.629 (+0.003)  +0.318 / +0.347 (-0.029)
   merge_slice func  fast   +2.404 / +2.464 (-0.060)  +2.414 / +2.464 (-0.050)  +0.087 / +0.124 (-0.037)
   merge_slice shift slow   +13.451 / +13.560 (-0.109) +13.451 / +13.560 (-0.109) +0.318 / +0.347 (-0.029)
   merge_slice shift fast   +14.279 / +14.309 (-0.030) +14.279 / +14.331 (-0.052) +0.087 / +0.124 (-0.037)
   merge_top   func  slow   -0.000 / +0.000 (-0.000)  +0.782 / +0.814 (-0.032)  +0.395 / +0.394 (+0.001)
   merge_top   func  fast   -0.000 / +0.000 (-0.000)  +2.688 / +2.683 (+0.005)  +0.123 / +0.124 (-0.001)
   merge_top   shift slow   -0.000 / +0.000 (-0.000)  +4.248 / +4.250 (-0.002)  +0.395 / +0.394 (+0.001)
   merge_top   shift fast   -0.000 / +0.000 (-0.000)  +4.557 / +4.556 (+0.001)  +0.123 / +0.124 (-0.001)

Every difference over 50 ps is the slice's, and each is on a port path: ``flash_prog_ready`` to
``u_drain.u_crc_gate`` at the fast corner in func mode (the same endpoint in both), and ``scan_out[0]`` and
``scan_in`` paths in shift mode. The port budgets count from the register nearest the mean clock arrival, and the
flow's session and sign-off's chose different registers, whose arrivals differ by those amounts; sign-off's is
``u_drain.g_fifo[4].entry[50]`` in func mode at the fast corner. The paths inside the slice, and every path of the
top, agree within 37 ps, and hold within 37 ps, the flow's on the safe side.

Project checks
--------------

The project's checks ran on the same layouts (04:07 to 04:50, ``make -k -j 2``), and each with its bad input
passed: the floorplan check (slice 0.628 and top 0.692 placed, spares apart), the utilization check (slice 64.5%,
top 70.4% routed, north strip 74.0%), the spare check at both levels (24 and 31 groups of 14 cells, the furthest
register 192.4 um and 146.8 um from a group, 552 and 713 inputs on their groups' ties, no spare on a chain), the
wire figures' check (slice -1.5%, top +3.4% of the summed extracted capacitance), the clock slew and tree checks,
IR drop and current density, TM2.bR, scan shift (4 chains of the slice, 21 of the top; the spare scan flip-flops
counted apart), the four-state runs, equivalence of both routed netlists with the RTL, flat timing, peak power, the
grid report, the hand-off and the pin list, and the hazard lookup on the top record run's bench log. The model
accuracy check passed in all four sessions (Integration notes, Model accuracy, Results). The strict antenna check
of the top's GDS found no violation in CI's build of the same layout.

.. code-block:: text

   spares: 336 cells in 24 groups, 4529 um2
   pass  distance       2411 registers, the furthest 192.4 um from a group, limit 200.0 um
   spares: 434 cells in 31 groups, 5850 um2
   pass  distance       3870 registers, the furthest 146.8 um from a group, limit 150.0 um
   top, own cells over its strips                   70.4%   target 68% within 3 points: pass
   activity VDD  2.42  7.81 10.23 0.85%  3.02        9.77      12.79      1.07%        PASS
   activity VSS  2.79  7.32 10.12 0.84%  3.49        9.16      12.65      1.05%        PASS
   pass model accuracy: 4 sessions

Runs
----

=================================== ================= ==================================================================
run                                 time              result
=================================== ================= ==================================================================
slice layout and views, 18a8ff3's   02:45 to 03:01    no gcell edge over capacity, router DRC 0, antenna nets 0;
flow                                                  +0.632 / +0.087 ns at the end of the flow
top layout, 18a8ff3                 04:03 to 04:06    the same; +0.782 ns to flip-flops, +0.123 ns hold
slice sign-off, ``-j 6 --record``   03:35 to 03:45    SIGNOFF PASS, 29 checks; +0.629 / +0.124 ns
top sign-off, ``-j 8 --record``     04:07 to 04:50    SIGNOFF PASS, 30 checks; DRC with the extra rules in 2,546 s;
                                                      +0.868 ns to flip-flops, +0.124 ns hold
project checks, ``-k -j 2``         04:07 to 04:50    all passed with their bad inputs; model accuracy in 4 sessions
CI, 18a8ff3                         04:39 to 04:58    40 of 40 steps passed
slice sign-off, ``-j 4 --release``  04:51 to 05:04    SIGNOFF PASS, 30 checks, record included
top sign-off, ``-j 6 --release``    05:04 to 05:16    SIGNOFF PASS, 31 checks, record included
drop map, ``make grid-picture``     05:05 to 05:06    worst 10.01 mV on VDD, 9.77 mV on VSS at 1.25 x 188.2 mW
``make signoff SIGNOFF_JOBS=6`` on  05:07 to 06:50    SIGNOFF PASS at both levels with their record checks, every
a fresh clone of a2c826d, empty                       project check with its bad input, hand-off (24 views, clean
HOME                                                  tree) and model accuracy passed; DEF and GDS as the records'
CI, 2d94e02                         05:32 to 05:49    40 of 40 steps passed
=================================== ================= ==================================================================

A first release run on a fresh clone of 18a8ff3 (04:07 to 05:06) gave SIGNOFF PASS at the slice and failed the
top's record check, on the cell area (422,193 against the recorded 412,905 um2) and the wire length (2,223,192
against 2,147,682 um): its ``runs/signoff.csv`` still held release 1.1's figures of the top, which the top's record
run had written anew in the working tree. The file was committed (a2c826d) and the release run started again.

Figures
-------

====================================== ============================== ==============================
figure                                 release 1.1 (c55de16)          release 1.2 (18a8ff3)
====================================== ============================== ==============================
slice setup and hold (sign-off)        +0.556, +0.062 ns              +0.629, +0.124 ns
top setup to flip-flops (sign-off)     +0.223 ns                      +0.868 ns
top hold (sign-off)                    +0.059 ns                      +0.124 ns
flat, all flip-flops                   +0.222 ns setup, +0.087 hold   +0.628 ns setup, +0.128 hold
flat, across the slices' ports         +5.196 ns setup, +0.158 hold   +5.068 ns setup, +0.235 hold
lockup latches' borrow, func           1.655 of 3.554 ns              1.613 of 3.608 ns
flow's last slack against sign-off     not compared; the flow read    within 37 ps inside each level,
                                       2 ohm a cut and nominal        port paths up to 109 ps
                                       capacitance
model accuracy, largest difference     slices +0.147 ns (setup,       slices +0.002 ns, top +0.072 ns
                                       func views only)               (both modes)
IR at 1.25 x measured peak, by cell    VSS 1.03%, VDD 0.91%           VDD 1.07%, VSS 1.05%
IR at 1.25 x 0.25 W                    VSS 1.17%, VDD 1.04%           VSS 1.16%, VDD 1.04%
worst current density                  42.2%                          40.1%
peak power, MBIST and full load        188.5 and 79.1 mW              188.2 and 78.8 mW
utilization routed, slice and top      64.0%, 69.9%                   64.5%, 70.4% (spares apart)
placed cells, slice and top            10,946 and 19,643              12,555 and 22,936, with 336
                                                                      and 434 spare cells
routed wire length, top                2,147,682 um                   2,223,192 um
====================================== ============================== ==============================

The setup margins grew because the flow now repairs against sign-off's wires, at a cost of the area that the
repairs add; the margins of release 1.1 are kept at both levels.
