Release 1.1
===========

Release 1.1 takes the global routes of record 20 to sign-off. The runs below were made on 25 December 2026 in one
build folder, on the layouts that the flow builds from 1cd74e7, e76fd76, 0d3a80e and c55de16 (the last as built
again at 1f223ea), and CI and the release run on clean clones.

Timing models at 1cd74e7
------------------------

Sign-off passed at both levels on the layouts of 1cd74e7 (slice 17:32 to 17:41, top 17:41 to 18:15), but ``make -j
4 check-model-accuracy`` then failed on 992 slice pins. The slices' views were optimistic in hold at the slow corner
by up to 0.178 ns (``u_slice3/bist_addr[1]``, model 1.186 ns against 1.008 ns flat, allowed 0.12 ns) and in setup
at the fast corner by up to 0.102 ns (allowed 0.08 ns):

.. code-block:: text

   slices func slow hold data largest optimistic +0.178 ns at u_slice3/bist_addr[1] (model 1.186, true 1.008), allowed 0.120
   slices func fast setup data largest optimistic +0.102 ns at u_slice3/evt_prog_entry[0] (model 6.852, true 6.750), allowed 0.080

The views are written from the flow's own extraction, whose RC script gives each cut of Via1 to Via4 2 ohm, while
the technology LEF and sign-off give 20 ohm. The slice routed at the platform's reserve changes layer more often
(its antennas are mended by 67 layer changes instead of 3 diodes), so the views' clock insertion fell further below
the flat timing's. With the views written at 20 ohm a cut (e76fd76), a trial on copies of the slice's database
gave +0.148 ns setup and +0.056 ns hold at the slow corner, and +0.032 and +0.065 ns at the fast one. The top read
the new views, so it was laid out again from its floorplan.

The project's clock tree check then failed on the top of e76fd76: slice 0's registers were clocked 0.327 ns ahead
of the top's at the slow corner, against a limit of 0.3 ns. The check reads each level's own routed extraction,
and the slice's still counted 2 ohm a cut, while the top's tree had been balanced against views at 20 ohm. The
slice's routed extraction now counts 20 ohm as well (1646e7d). Its DEF, netlist, views and the top's layout are
byte for byte those of e76fd76, and only the slice's ``final.spef`` differs.

CI at a86ad69
-------------

``.ci/run`` on a clean clone of a86ad69 (19:25 to 19:31) failed on three steps. The top's placement missed setup by 0.93 ns on ideal
clocks (``u_hazard.g_entry[23].stored_unit[2]``), against CI's target of -0.38 ns, and its repair gave up
(RSZ-9930: timed in full, it ended worse than it began). With the slices' views at 20 ohm a cut, the placement at
the former reserve of 50%, 30% and 15% put the hazard table's loop on longer wires. Placed and built at the
platform's 5% as well (0d3a80e), the top misses by 0.33 ns on ideal clocks, its global routes hold no edge over
capacity, and it meets timing after the tree. The other two failures, one at each level, were CI's own new
overflow check: a global route without overflow writes no congestion report, so the check found none and
stopped. It now counts the timing
reports that follow each global route, and still fails on the route logs of release 1.0 (11,789 edges at the top,
587 at the slice, summed over both global routes). The run was stopped once 23 steps had ended, 20 of them
passed.

CI at 0d3a80e
-------------

``.ci/run`` on a clean clone of 0d3a80e (19:49 to 20:08) passed 37 of its 38 steps and failed the project's clock
tree check: the slices' registers came 0.307, 0.346 and 0.308 ns ahead of the mean of the top's registers at the
slow corner (slices 0 to 2), against the check's 0.3 ns. The top's tree balances each slice's clock pin against
the dispatch and event stage above the slice (0.10 to 0.17 ns early in the tree's own report), and those stages,
now over the logic columns, are clocked ahead of the top's mean. The same check at e76fd76, with the placement of
the former reserve, had passed at 0.236 ns, and two trial layouts (the former reserve with the placement's repair
told to close every reachable end, and the tree alone at the former reserve) failed it by 0.032 and 0.046 ns. A
buffer before each slice's clock pin (c55de16) moved the slices 0.12 to 0.14 ns later in the tree's report; with
``sg13g2_buf_4`` the routed slices lie 0.045 to 0.155 ns ahead at the slow corner, and with ``sg13g2_buf_2`` 0.050
to 0.243 ns. The first was taken.

Top sign-off at c55de16
-----------------------

The top's ``signoff run --record`` that started at 20:37 passed 26 checks, slack, IR, the bench and the mutants
among them, but its LVS failed: it takes the slice as a black box only on the very GDS file that an earlier slice
run passed, and the slice's GDS in the build folder had been written again at 19:14, after the slice's record run
of 17:41, by the rebuild that 1646e7d caused. Its DEF was byte for byte the one that the slice run had passed, but
the writer puts the time of writing into the library header, so the file's SHA-256 sum had changed:

.. code-block:: text

   ERROR lvs          10 of 11 items passed, 330 s
           error inside/merge_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The same run's DRC with the kit's extra rules was still running when the session ended. The release 1.1 notes of
that day called the LVS passed, which it was not. The GDS is now written without the time (1f223ea), and two
writes of the same database give the same file. The slice's and the top's record runs were then made again in the
same build folder, on the layouts of c55de16 as the flow builds them at 1f223ea (DEF, netlists and SPEF unchanged;
only the GDS headers differ). Both passed:

.. code-block:: text

   SIGNOFF PASS merge_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  lvs          10 of 10 items passed, 357 s
   PASS  drc          3 of 3 items passed, 1856 s
           note: black boxes, not checked inside: merge_slice (passed in .../signoff/merge_slice/report.json)
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS merge_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's figures equal those of the stopped run: 0.000 ns on the lockup latches, +0.223 ns to flip-flops
(``u_ingress.head[17]`` to ``u_dispatch.busy[9]``, the worst ``max setup`` row of func mode at the slow corner),
+0.059 ns of hold (fast corner, ``ch3_rd_credit_valid`` to ``u_slice3/flash_rd_credit_valid``), die 6,187,650 um2.

Runs
----

=================================== ================= ==================================================================
run                                 time              result
=================================== ================= ==================================================================
slice sign-off, ``-j 6 --record``,  17:32 to 17:41    SIGNOFF PASS, 29 checks; setup +0.556 ns, hold +0.062 ns, die
1cd74e7                                               1,332,394 um2
top sign-off, ``-j 8 --record``,    17:41 to 18:15    SIGNOFF PASS, 30 checks; +0.168 ns to flip-flops, hold +0.050 ns;
1cd74e7                                               superseded
model accuracy, 1cd74e7             18:02 to 18:14    failed, 992 pins over their allowance
top layout, e76fd76                 18:26 to 18:35    no gcell edge over capacity in any global route, router DRC 0,
                                                      antenna nets 0
top sign-off, ``-j 8 --record``,    18:41 to 19:14    SIGNOFF PASS, 30 checks; 0.000 ns on the lockup latches, +0.248 ns
e76fd76                                               to flip-flops, hold +0.065 ns, die 6,187,648 um2
project checks, e76fd76             18:41 to 18:58    scan shift (21 chains), four-state, equivalence of the routed
                                                      netlists, flat timing, peak power, strict antennas, fill density,
                                                      hand-off, floorplan, each with its bad input: passed
grid report, pictures, pin list,    18:53 to 19:00    passed
utilization, TM2.bR
model accuracy, e76fd76             18:58 to 19:08    passed
own checks, e76fd76                 19:00 to 19:05    failed on the clock tree check (slice 0 0.327 ns ahead)
own checks, 1646e7d                 19:17 to 19:21    passed, each with its bad input; slice 0 0.236 ns ahead at the
                                                      slow corner
peak power and grid report, 1646e7d 19:17 to 19:22    MBIST 188.22 mW, full load 78.62 mW
CI, a86ad69                         19:25 to 19:31    stopped after 23 steps, 3 failed (see above)
top layout, 0d3a80e                 19:30 to 19:32    placed -0.33 ns on ideal clocks; no edge over capacity; router
                                                      DRC 0
top sign-off, 0d3a80e               19:33 to 20:10    stopped during DRC, once CI had failed
CI, 0d3a80e                         19:49 to 20:08    37 of 38 steps passed; clock tree check failed
top layout, c55de16                 20:36 to 20:37    placed -0.33 ns; no edge over capacity in any global route;
                                                      router DRC 0, antenna nets 0; routed 0.00 ns setup, +0.09 ns hold
CI, c55de16                         20:37 to 20:58    38 of 38 steps passed, among them the clock tree check (slices
                                                      0.045 to 0.155 ns ahead at the slow corner), the strict
                                                      antennas, scan shift, four-state, equivalence and flat timing
top sign-off, ``-j 6 --record``,    from 20:37        26 checks passed (slack, IR, bench, mutants and more);
c55de16                                               LVS failed on the rewritten slice GDS (see above); DRC with
                                                      the extra rules still running when the session ended
CI, b29256d (documents)             21:32 to 21:46    38 of 38 steps passed
project checks, c55de16             20:38 to 21:00    flat timing, peak power, fill density, strict antennas,
                                                      hand-off, floorplan, grid report, pictures, pin list,
                                                      utilization and model accuracy: passed
slice sign-off, ``-j 8 --record``,  22:25 to 22:33    SIGNOFF PASS, 29 checks; setup +0.556 ns, hold +0.062 ns, die
1f223ea                                               1,332,394 um2 (figures as at 1cd74e7)
top sign-off, ``-j 10 --record``,   22:33 to 23:04    SIGNOFF PASS, 30 checks; LVS passed, DRC with the extra rules
1f223ea                                               passed in 1,856 s; 0.000 ns on the lockup latches, +0.223 ns to
                                                      flip-flops, hold +0.059 ns, die 6,187,650 um2
``make signoff SIGNOFF_JOBS=6`` on  22:26 to 23:45    slice SIGNOFF PASS 30 checks and top 31, the record check
a fresh clone of 1f223ea, empty                       among them; every project check with its bad input, hand-off
HOME                                                  (24 views, clean tree) and model accuracy passed; IR at 1.25 x
                                                      measured peak VSS 1.03%, VDD 0.91%; MBIST 188.50 mW; scan
                                                      shift 21 chains; DEF and GDS byte for byte those of the
                                                      record runs
=================================== ================= ==================================================================

Figures
-------

===================================== ============================== ==============================
figure                                release 1.0 (de8998d)          release 1.1 (c55de16)
===================================== ============================== ==============================
global route, top                     5,662 edges by 10,795 tracks   none over capacity
global route, slice                   274 edges by 291 tracks        none
top setup to flip-flops (sign-off)    +0.046 ns                      +0.223 ns
top hold (sign-off)                   +0.085 ns                      +0.059 ns
slice setup and hold (sign-off)       +0.787, +0.063 ns              +0.556, +0.062 ns
flat, all flip-flops                  +0.048 ns setup, +0.064 hold   +0.222 ns setup, +0.087 hold
flat, across the slices' ports        +3.465 ns setup, +0.272 hold   +5.196 ns setup, +0.158 hold
lockup latches' borrow, func          1.582 of 3.636 ns              1.655 of 3.554 ns
IR at 1.25 x measured peak, by cell   VSS 1.07%, VDD 0.95%           VSS 1.03%, VDD 0.91%
IR at 1.25 x 0.25 W                   VSS 1.18%, VDD 1.04%           VSS 1.17%, VDD 1.04%
worst current density                 42.0%                          42.2% (top Metal1 VDD rail at
                                                                     (3677.1, 1255.0) um)
taps at measured peak                 29.7 to 33.6 mA                29.7 to 33.5 mA
peak power, MBIST and full load       189.4 and 80.7 mW              188.5 and 79.1 mW
utilization routed, slice and top     64.0%, 70.8%                   64.0%, 69.9% (north strip 73.0%)
routed wire length, top               2,951,268 um                   2,147,682 um
===================================== ============================== ==============================
