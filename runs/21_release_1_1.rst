Release 1.1
===========

Release 1.1 takes the global routes of record 20 to sign-off. The runs below were made on 25 December 2026 in one
build folder, on the layouts that the flow builds from 1cd74e7 and then e76fd76.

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
project checks, e76fd76             18:41 to 18:58    scan shift (21 chains), four-state, eqcheck of the routed
                                                      netlists, flat timing, peak power, strict antennas, fill density,
                                                      hand-off, floorplan, each with its bad input: passed
grid report, pictures, pin list,    18:53 to 19:00    passed
utilization, TM2.bR
model accuracy, e76fd76             18:58 to 19:08    passed
own checks, e76fd76                 19:00 to 19:05    failed on the clock tree check (slice 0 0.327 ns ahead)
own checks, 1646e7d                 19:17 to 19:21    passed, each with its bad input; slice 0 0.236 ns ahead at the
                                                      slow corner
peak power and grid report, 1646e7d 19:17 to 19:22    MBIST 188.22 mW, full load 78.62 mW; figures as in Integration
                                                      notes, Grid at peak workload
=================================== ================= ==================================================================

Figures
-------

===================================== ============================== ==============================
figure                                release 1.0 (de8998d)          release 1.1 (e76fd76)
===================================== ============================== ==============================
global route, top                     5,662 edges by 10,795 tracks   none over capacity
global route, slice                   274 edges by 291 tracks        none
top setup to flip-flops (sign-off)    +0.046 ns                      +0.248 ns
top hold (sign-off)                   +0.085 ns                      +0.065 ns
slice setup and hold (sign-off)       +0.787, +0.063 ns              +0.556, +0.062 ns
flat, all flip-flops                  +0.048 ns setup, +0.064 hold   +0.250 ns setup, +0.087 hold
flat, across the slices' ports        +3.465 ns setup, +0.272 hold   +5.318 ns setup, +0.225 hold
lockup latches' borrow, func          1.582 of 3.636 ns              1.637 of 3.626 ns
IR at 1.25 x measured peak, by cell   VSS 1.07%, VDD 0.95%           VSS 1.03%, VDD 0.91%
IR at 1.25 x 0.25 W                   VSS 1.18%, VDD 1.04%           VSS 1.18%, VDD 1.04%
worst current density                 42.0%                          45.4% (top Metal1 VDD rail at
                                                                     (3679.1, 1255.0) um)
taps at measured peak                 29.7 to 33.6 mA                29.6 to 33.4 mA
peak power, MBIST and full load       189.4 and 80.7 mW              188.2 and 78.6 mW
utilization routed, slice and top     64.0%, 70.8%                   64.0%, 70.7% (north strip 73.9%)
routed wire length, top               2,951,268 um                   2,122,699 um
===================================== ============================== ==============================
