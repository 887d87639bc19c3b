Release 1.3, first layout
=========================

This record takes the layouts that the flow builds from ea282e6 to sign-off: the top at the outline of release 1.3,
with the changes of the records Area and routing of the top at release 1.2 and Causes of the top's area and routing
margin, and the slice as release 1.2 left it. The runs below were made on 26 December 2026 in one build folder, and
the release run and CI on clean clones. They met every target of the release but the current density, which the
grid change of Rail stacks of the top's north rows then brought under release 1.2's; release 1.3 takes the layouts
of that record, and the figures here are those of the first layout.

Layouts
-------

``make`` built the slice again from its sources (08:14 to 08:25), and its DEF came out byte for byte that of release
1.2; its views were written again from it. The top was laid out from its floorplan with the flow of ea282e6 (11:01
to 11:08), eight threads at routing and four before.

====================================== ============================== ==============================
figure                                 slice                          top
====================================== ============================== ==============================
gcell edges over capacity, both global none, none                     none, none
routes
global route at 10% less capacity                                     no edge over
router DRC, antenna nets               0, 0                           0, 0
flow's last setup / hold               +0.632 / +0.087 ns             +0.910 ns to flip-flops / +0.162
spare cells                            24 groups, 336 cells           47 groups, 618 cells
====================================== ============================== ==============================

Release 1.2 against the first layout
------------------------------------

The top's own cells by origin (``make cell-area``), spares apart:

================================================ ========== ==========
origin, um2                                      1.2        ea282e6
================================================ ========== ==========
synthesized logic and its scan swap              338,357    338,357
resizing, and synthesized cells removed          -9,727     -13,276
tie cells                                        3,738      3,955
port cells                                       13,231     18,173
diodes beside the port cells                     6,575      6,575
other antenna diodes and the flow's latches      4,609      4,609
clock trees                                      11,607     12,672
placement repair                                 29,299     24,268
tree stage repair                                15,696     13,107
global-route repair                              1,958      7,408
repair on the routed wires                       1,002      8,236
**own cells**                                    416,343    424,083
spare cells                                      5,850      7,454
================================================ ========== ==========

================================================ ======================== ========================
figure                                           release 1.2 (18a8ff3)    first layout (ea282e6)
================================================ ======================== ========================
die                                              4,886.4 x 1,266.3 um,    4,886.4 x 1,277.6 um,
                                                 6,187,648 um2            6,243,060 um2
rows of the north and south strips               29 and 3                 31 and 4
own cells over both strips, routed               70.4%                    65.6%
north strip / south strip                        74.0% / 35.7%            69.7% / 33.5%
first global route: first routes over, usage     19,592 tracks on 6,101   13,828 tracks on 5,010
                                                 edges; 24.45%            edges; 22.29%
usage per layer, Metal2 to Metal5, first route   16.7 / 43.4 / 10.2 /     15.8 / 39.3 / 9.0 /
                                                 26.9%                    24.8%
routed wires in the north strip, Metal3 / Metal5 61.7% / 62.2%            58.6% / 57.0%
global route at 10% less capacity                14 edges over            none
setup to flip-flops, repaired global routes /    +0.166 / +0.783 ns       +0.242 / +0.909 ns
routed wires (before their repair)
nets routed again by the repair on routed wires  275                      2,611
sign-off setup, worst flip-flop (func, slow)     +0.868 ns                +0.957 ns
sign-off hold (fast)                             +0.124 ns                +0.154 ns
sign-off static IR drop, VDD / VSS               0.64% / 0.67%            0.70% / 0.62%
grid report at 1.25 x the measured peak          VDD 1.07%, VSS 1.05%     VDD 1.07%, VSS 0.99%
worst current density                            40.1%                    42.7%
wire length (sign-off)                           2,223,192 um             2,224,220 um
================================================ ======================== ========================

The sign-off setup is that of edge-triggered registers at their data pins; the recovery checks of the reset keep
+1.366 ns (+0.814 ns before) and the paths into the slices' pins +1.025 ns (+0.871 ns), and the lockup latches stand
at 0.000 ns by borrowing as before. The hold is the worst of every mode and corner, from ``scan_in[3]`` to its lockup
latch in both modes at the fast corner; flip-flops keep +0.162 ns.

Sign-off
--------

Three record runs of the top went before the one that the release takes, and each changed the flow.

- On the layout of 0d51a8a (09:23, stopped at 09:55) the IR check failed: 1.41% of drop on VDD at
  ``port_ch0_ret_data_35_252`` (589.9, 7.2 um), on the rail between the two rows of port cells beneath slice 0.
  The band straps kept their stacks to one rail in four, which fed that rail every 424 um, and the layout of
  release 1.2 had passed with the same grid at 0.64%. The band straps now keep every stack in the south strip
  (3eb81aa), and ``signoff run --only ir`` on the next layout read 0.70% and 0.62%. An earlier run at 08:48 had
  been stopped when the check of the wire figures failed on its layout.
- On the layout of 3509abc (10:13 to 10:55) sign-off passed, but its hold was +0.113 ns in shift mode at the fast
  corner, from ``scan_in[1]`` to its lockup latch, under release 1.2's +0.124 ns. The route stage's session of the
  fast corner had timed func mode alone, and counted the port budgets from ``u_hazard.g_entry[18].stored_unit[21]``
  (1.06 ns), where sign-off counted them from ``u_hazard.g_entry[27].stored_id[1]`` (1.007 ns), so it read +0.17 ns
  on that path. The route stage now lists the port paths in both modes, and holds them 0.06 ns above the routed
  hold margin (5c63498, ea282e6).
- On the layout of ea282e6, ``signoff run --record`` passed from 11:09 to 11:50 (``-j 12``), with the kit's extra
  DRC rules in 2,144 s:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 85 s
   PASS  ir           2 of 2 items passed, 420 s
   PASS  lvs          10 of 10 items passed, 420 s
   PASS  drc          3 of 3 items passed, 2144 s
   SIGNOFF PASS merge_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The slice's record run on its unchanged layout passed from 09:23 to 09:41 (``-j 4``, 29 checks) with the figures
of release 1.2.

``signoff run --release`` then passed at both levels, each with its record check against ``runs/signoff.csv`` as the
record runs wrote it (b149fae): the slice from 11:50 to 12:03 (``-j 3``) and the top from 12:41 to 12:58 (``-j 8``).
A first release run of the top, from 11:50 to 12:33, failed DRC and LVS, because the slice's release run had
emptied the slice's sign-off folder when the top came to take the slices as black boxes, so the top's DRC read
their insides with its own rules (5,152 of M2.b and 16,384 of metal1_pin_Offgrid, all inside ``u_slice3``). Run
again after the slice's, it passed:

.. code-block:: text

   SIGNOFF PASS merge_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS merge_top: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff SIGNOFF_JOBS=6`` on a fresh clone of b149fae with an empty HOME, from 11:50 to 13:30, rebuilt both
levels, whose DEF and GDS came out byte for byte those of the record runs, and gave SIGNOFF PASS at both with their
record checks (slice 30 checks, top 31), every project check with its bad input but one, the hand-off and the model
accuracy check (4 sessions). It exited with status 2, because ``check-pin-list`` failed: the ``doc/pin_list.rst`` of
b149fae was still release 1.2's list (90 lines of difference from the hand-off LEF), and the list of release 1.3 was
committed after it (518cf5b).

Project checks
--------------

On the layouts of ea282e6 in the build folder of the record runs: the floorplan check (top 0.678 over the north
strip, slice 0.628), utilization (slice 64.5%, top 65.6%), the spare check (47 groups, every one of 23,232 cells
within 147.2 um of a group), the wire figures' check (top +1.2%, slice -1.5%), the routing margin (no edge over) with
its tight case (8,505 over), flat timing in four sessions, peak power (MBIST 188.5 mW), the grid report, the hand-off
(24 views) and the model accuracy check in four sessions (Integration notes, Model accuracy, Results), with
``make model-allowances`` giving the allowances of the document again. CI on a clean clone of 518cf5b passed 47 of
47 steps from 12:18 to 12:35.

Runs
----

=================================== ================= ==================================================================
run                                 time              result
=================================== ================= ==================================================================
slice layout, views (release 1.2's  08:14 to 08:25    DEF byte for byte that of release 1.2
layout built again)
top layout, ea282e6                 11:01 to 11:08    no gcell edge over in either global route, none at 10% less
                                                      capacity; router DRC 0, antenna nets 0; +0.910 / +0.162 ns
slice sign-off, ``-j 4 --record``   09:23 to 09:41    SIGNOFF PASS, 29 checks
top sign-off, ``-j 12 --record``    11:09 to 11:50    SIGNOFF PASS, 30 checks; extra DRC rules in 2,144 s
slice sign-off, ``-j 3 --release``  11:50 to 12:03    SIGNOFF PASS, 30 checks, record included
top sign-off, ``-j 4 --release``    11:50 to 12:33    SIGNOFF FAIL, DRC and LVS: the slices' sign-off folder was emptied
top sign-off, ``-j 8 --release``    12:41 to 12:58    SIGNOFF PASS, 31 checks, record included
model accuracy, ``-j 2``            11:12 to 11:39    passed in four sessions
grid report                         11:51 to 12:06    VDD 1.07%, VSS 0.99% at 1.25 x 188.5 mW; current density 42.7%
CI, 518cf5b                         12:18 to 12:35    47 of 47 steps passed
``make signoff`` on a fresh clone   11:50 to 13:30    exit 2: SIGNOFF PASS at both levels, check-pin-list failed
of b149fae                                            on the pin list of release 1.2
=================================== ================= ==================================================================
