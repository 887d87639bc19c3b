Rail stacks of the top's north rows
===================================

The first layout of release 1.3 (Release 1.3, first layout) met every target of the release but one: its worst
current density, 42.7% of the technology LEF's DC limit at 1.25 times the measured peak, lay above release 1.2's
40.1%. This record gives the cause, the attempts made on the grid, each judged on a full layout of the top and a
grid analysis of it, and the layout that release 1.3 takes. The runs were made on 26 December between 13:14 and
14:05, each with the top's placement, tree and routing at the thread counts of the flow, in a build folder of its
own, with the slice of release 1.2 unchanged.

Cause
-----

The worst current densities of the grid report lie on the Metal1 rails of the top's four northmost rows, on the
rail piece beside a via stack of a band strap. Summed over the first layout from the MBIST peak run's power by
instance, those rows draw 0.85 to 1.14 mW each and the median row of the north strip 0.52 mW: the flip-flops of the
host ingress queues there take 0.32 to 0.86 mW of a row, and the leaf buffers of the clock tree beside them up to
0.75 mW. The band straps keep a stack to one rail of their net in four (``rail_stack_step``), so a rail of those
rows is fed every 212 um, and at the worst spot, ``(4174.4, 1270.1)`` um, the rail runs 425 um to the next stack
(4599 um), because the strap beneath tap 4 between them has none.

The grid generator builds no via stack from a Metal1 rail to a TopMetal1 strap of 16 um or more, and none to a strap
of 8 um or more defined for one net alone (PDN-0110, measured on the floorplan with straps of 5.5 to 20 um). The
TopMetal1 straps beneath the taps have been 20 um wide since the taps were widened at 349254d, so every rail crossing
beneath a tap, 185 of them, has no stack (``pdn_failed_vias.rpt``), and the band strap that would stand there gives
way to the tap's strap.

Attempts
--------

Each row is a full layout of the top from its power grid, the routing margin run on it, a power run of the MBIST
peak on its netlist, and the grid analysis by instance at 1.25 times that peak (the grid report's "activity"
figures). Current density is the worst element's share of the DC limit (limit 70%); setup and hold are the flow's last
figures (func, slow and fast corner).

========================================== ========= ============= ========= ================ ===================
grid                                       current   IR drop,      margin    setup / hold,    worst element
                                           density   VDD / VSS     edges     ns
========================================== ========= ============= ========= ================ ===================
release 1.3, first layout (ea282e6)        42.7%     1.07% / 0.99% none      +0.910 / +0.162  VDD rail beside a
                                                                                              band stack (4174.4,
                                                                                              1270.1)
a band strap's stack on every rail beneath 61.5%     1.06% / 0.92% 9 over    +0.923 / +0.159  VDD rail beside the
each tap strap, at its centre                                                                 new stack beneath
                                                                                              tap 4 (4384.8,
                                                                                              1270.1)
the same, the stacks of successive rails   65.0%     1.05% / 0.94% none      +0.892 / +0.163  VDD rail beside a
6.5 um west, at the centre, 6.5 um east                                                       stack beneath tap 4
                                                                                              (4391.0, 1270.1)
the same, and every band strap's stack on  40.9%     1.02% / 0.95% 2 over    +0.892 / +0.144  VDD rail beside a
the rails of the four northmost rows                                                          stack beneath tap 4
every band strap's stack on the rails of   28.6%     1.03% / 1.03% 1 over    +0.869 / +0.165  VSS rail (3667.6,
the four northmost rows, none beneath the                                                     1266.3)
taps
one band strap's stack in two on the rails 38.9%     1.07% / 0.93% none      +0.880 / +0.162  VDD rail (3595.7,
of the four northmost rows, none beneath                                                      1270.1)
the taps (e73c057)
========================================== ========= ============= ========= ================ ===================

The stacks beneath the taps feed the rails from straps that the TopVia2 arrays join to the taps directly, so they
sit at a lower resistance from the supply than any band strap's stack, and the rails beside them carry current from
well beyond their share of the row: the worst density rose to 61.5% and 65.0% with them, and stayed the worst
element of the row with denser band stacks. A layout before them, with a stack on every rail that crosses a tap's
strap, left three TopMetal1 spacing errors in routing, where the stack of the southmost rail stood out beyond the
end of the strap, 1.4 um from the end of the band strap that gives way beneath it. The first layout of the table
leaves out every stack that would stand out beyond its strap (76 rails of each net keep one), and the later ones
only the three that come within TopMetal1's spacing of another strap.

Without stacks beneath the taps, denser band stacks on the four northmost rows bring the density down. With every
band strap's stack kept there, the global route at 10% less capacity held one edge over, in the slices' north band
over ``u_slice1`` (capacity 7, usage 8), where the north strip's wires to the slice's pins run on Metal5. With one
stack in two, every 106 um of rail, the margin holds with no edge over, and the current density is 38.9%, under
release 1.2's 40.1%. The grid keeps that (``north_dense_rows`` and ``north_rail_stack_step`` in
``flow/top/settings.tcl``, e73c057), and leaves the straps beneath the taps without stacks, as the earlier releases
did.

Release 1.3
-----------

Release 1.3 takes the layouts of e73c057: the top laid out again from its power grid with the grid above, and the
slice of release 1.2, whose DEF and GDS are byte for byte those of release 1.2. ``make`` in the build folder of the
earlier runs laid the top out from 14:04 to 14:05 (placement and tree at four threads, routing at eight), and its DEF
came out byte for byte that of the attempt above. Its first global route holds no gcell edge over capacity, and
neither does its repaired route; the global route at 10% less capacity holds none (``make routing-margin``); the
router left no DRC error and no antenna net.

The figures below are those of ``make cell-area``, ``make check-utilization``, ``make gcell-usage``, the route stage's
log, ``signoff run --record`` of the top and ``make grid-report``, on release 1.2 (18a8ff3), the first layout of
release 1.3 (ea282e6) and release 1.3 (e73c057). The top's own cells by origin, spares apart, in um2:

================================================ ========== ========== ==========
origin                                           1.2        ea282e6    e73c057
================================================ ========== ========== ==========
synthesized logic and its scan swap              338,357    338,357    338,357
resizing, and synthesized cells removed          -9,727     -13,276    -9,101
tie cells                                        3,738      3,955      3,818
port cells                                       13,231     18,173     17,716
diodes beside the port cells                     6,575      6,575      6,575
other antenna diodes and the flow's latches      4,609      4,609      4,609
clock trees                                      11,607     12,672     13,000
placement repair                                 29,299     24,268     28,898
tree stage repair                                15,696     13,107     16,086
global-route repair                              1,958      7,408      2,248
repair on the routed wires                       1,002      8,236      7,934
**own cells**                                    416,343    424,083    430,140
spare cells                                      5,850      7,454      7,454
================================================ ========== ========== ==========

The placement of e73c057 asked 4,600 um2 more of the placement repair and 3,000 um2 more of the tree stage's than
that of ea282e6, and 5,200 um2 less of the global-route repair.

================================================ ================= ================= =================
figure                                           release 1.2       first layout      release 1.3
                                                 (18a8ff3)         (ea282e6)         (e73c057)
================================================ ================= ================= =================
die, um2                                         6,187,648         6,243,060         6,243,060
own cells over both strips, routed               70.4%             65.6%             66.5%
north strip / south strip                        74.0% / 35.7%     69.7% / 33.5%     70.9% / 32.9%
first global route: overflow of the first        19,592 tracks on  13,828 tracks on  12,895 tracks on
routes; usage                                    6,101 edges;      5,010 edges;      5,032 edges;
                                                 24.45%            22.29%            22.09%
usage per layer, Metal2 to Metal5, first route   16.7 / 43.4 /     15.8 / 39.3 /     15.7 / 39.4 /
                                                 10.2 / 26.9%      9.0 / 24.8%       8.4 / 24.7%
routed wires in the north strip, Metal3 / Metal5 61.7% / 62.2%     58.6% / 57.0%     57.7% / 57.4%
global route at 10% less capacity                14 edges over     none              none
setup to flip-flops, repaired global routes /    +0.166 / +0.783   +0.242 / +0.909   +0.188 / +0.506
routed wires before their repair, ns
nets routed again by the repair on routed wires  275               2,611             2,014
sign-off setup, worst flip-flop (func, slow)     +0.868 ns         +0.957 ns         +0.903 ns
sign-off hold (fast)                             +0.124 ns         +0.154 ns         +0.162 ns
sign-off static IR drop, VDD / VSS               0.64% / 0.67%     0.70% / 0.62%     0.67% / 0.57%
grid report at 1.25 x the measured peak          VDD 1.07%,        VDD 1.07%,        VDD 1.07%,
                                                 VSS 1.05%         VSS 0.99%         VSS 0.93%
worst current density                            40.1%             42.7%             38.9%
wire length (sign-off)                           2,223,192 um      2,224,220 um      2,217,208 um
================================================ ================= ================= =================

The sign-off setup is that of edge-triggered registers at their data pins, from ``u_ingress.head[156]`` to
``u_hazard.close_bank[0]``; the recovery checks of the reset keep +0.929 ns, the paths into the slices' pins
+0.992 ns, and the lockup latches stand at 0.000 ns by borrowing as before. The hold is the worst of every mode and
corner, +0.162 ns at the fast corner from ``u_hazard.entry_posted[8]`` to the scan input of
``u_hazard.entry_error[4]``. The flow's last figures were +0.880 ns and +0.162 ns. The repair on the routed wires
took the setup from +0.506 to +0.880 ns; after the global-route repair the setup lay 0.32 ns under the routed wires'
before their repair, against 0.1 ns (``signoff/pending``).

Project checks on these layouts, ``make -k`` of every check of ``make signoff`` in the build folder of the record
run (14:23 to 14:58): the floorplan check (top 0.681 over the north strip), utilization (slice 64.5%, top 66.5%),
the spare check (47 groups, every one of 23,992 cells within 147.2 um of a group), the wire figures' check (top
+1.3%, slice -1.5%), the routing margin (no edge over) with its tight case (8,586 over), flat timing in four
sessions (flip-flops +0.628 ns setup inside a slice and +0.133 ns hold; across the slices' pins +5.139 ns and
+0.217 ns), peak power (MBIST 188.8 mW), the grid report, the strict antenna check, the hand-off and every bad
input, all passed. ``make -j 4 check-model-accuracy`` then passed in four sessions (15:05 to 15:22), the largest
differences +0.031 ns in hold at ``scan_in[7]`` at the top and at most 0.003 ns at the slices (Integration notes,
Model accuracy).

Sign-off
--------

The first record run of the top on e73c057 (14:05, stopped at 14:20) signed the slice off again inside its own run,
since the slice's files had been written again at 13:41 with the same content, and its LVS read the slice before
that run had passed: "nothing shows that this macro is clean". The slice's sign-off folder then held that passing
run, and ``signoff run --record`` of the top passed from 14:23 to 15:05 (``-j 8``), with the kit's extra DRC rules
in 2,486 s:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed, 493 s
   PASS  drc          3 of 3 items passed, 2486 s
   SIGNOFF PASS merge_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run --release`` then passed at both levels, one after the other, each with its record check against
``runs/signoff.csv`` as the record runs wrote it (83d6cfd): the slice from 15:05 to 15:16 (``-j 4``) and the top from
15:16 to 15:26 (``-j 8``):

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS merge_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 504 s
   PASS  lvs          10 of 10 items passed, 510 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS merge_top: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff SIGNOFF_JOBS=6`` on a fresh clone of 83d6cfd with an empty HOME began at 15:08:39. The slice's
sign-off gave SIGNOFF PASS; the run ended with its session while the top's sign-off ran, and its log did not
outlast the session, so it has no result. CI on a clean clone of 83d6cfd passed in 895 s.

Runs
----

=================================== ================= ==================================================================
run                                 time              result
=================================== ================= ==================================================================
grid attempts, six layouts with     13:14 to 14:05    table above
their power runs and grid analyses
top layout, e73c057                 14:04 to 14:05    no gcell edge over in either global route, none at 10% less
                                                      capacity; router DRC 0, antenna nets 0; +0.880 / +0.162 ns
top sign-off, ``-j 8 --record``     14:05 to 14:20    stopped: LVS read the slice before its sign-off inside the run
                                                      had passed
top sign-off, ``-j 8 --record``     14:23 to 15:05    SIGNOFF PASS, 30 checks; extra DRC rules in 2,486 s
project checks                      14:23 to 14:58    every check and bad input passed
slice sign-off, ``-j 4 --release``  15:05 to 15:16    SIGNOFF PASS, 30 checks, record included
top sign-off, ``-j 8 --release``    15:16 to 15:26    SIGNOFF PASS, 31 checks, record included
model accuracy, ``-j 4``            15:05 to 15:22    four sessions passed; the bad input failed as it must (to 15:28)
``make signoff``, fresh clone of    15:08 to the end  slice SIGNOFF PASS; ended with the session during the top's sign-off,
83d6cfd, ``SIGNOFF_JOBS=6``         of the session    no result
CI, clean clone of 83d6cfd          895 s             passed
=================================== ================= ==================================================================
