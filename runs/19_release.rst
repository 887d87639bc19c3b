Release 1.0
===========

Release 1.0 takes the layouts of both levels that the flow builds from de8998d at 3.86:1 (record 15). The top's
sign-off run of record 15 ended with the session before its DRC had finished, and its LVS failed in that run,
because its build folder held no sign-off run of the slice to show the slice clean:

::

    ERROR lvs          10 of 11 items passed, 412 s
            error inside/merge_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give
            its gds and sign that off first

The runs below were made on 25 December 2026 in one build folder, on a checkout of 9bd6ce4, whose layouts are
those of de8998d (the same GDS files, by SHA-256). The slice's run came first, so that the top's DRC and LVS found
it. During the top's runs, commits that add scripts and documents were made in the same working tree; sign-off
reads none of them.

Sign-off
--------

Each run is ``signoff run signoff/LEVEL.toml`` with the options given.

========================== =============== ================================================================ ======
run                        time            result                                                           checks
========================== =============== ================================================================ ======
slice, ``-j 8 --record``   11:57 to 12:09  SIGNOFF PASS, setup +0.787 ns, hold +0.063 ns, die 1,332,390 um2 29
top, ``-j 8 --record``     12:09 to 12:52  SIGNOFF PASS, setup 0.000 ns on the lockup latches and +0.046 ns 30
                                           to flip-flops, hold +0.085 ns, die 6,187,650 um2
slice, ``-j 3 --release``  12:09 to 12:27  SIGNOFF PASS, nothing open                                       30
top, ``-j 4 --release``    12:37 to 12:54  SIGNOFF PASS, nothing open                                       31
========================== =============== ================================================================ ======

The record runs wrote the same slice figures to ``runs/signoff.csv`` as the run at f77773d, and the top's figures
of this layout in place of those of RTL freeze. The release runs found every figure equal to the record (``record``
23 of 23 at the top). Lines of the top's record run:

::

    PASS  slack        45 of 45 items passed, 139 s
    PASS  lvs          10 of 10 items passed, 759 s
            note: black boxes, not checked inside: merge_slice (passed in .../signoff/merge_slice/report.json)
    PASS  ir           2 of 2 items passed, 781 s
    PASS  drc          3 of 3 items passed, 2608 s
            note: black boxes, not checked inside: merge_slice (passed in .../signoff/merge_slice/report.json)
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS merge_top: 30 passed; not applicable: frozen, rebuilt, faults, record

and of the release runs, whose DRC leaves out the kit's extra rules at over 10,000 cells:

::

    PASS  drc          3 of 3 items passed, 710 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS merge_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS merge_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's setup of 0.000 ns is that of the scan lockup latches, which borrow time. Its worst flip-flop path,
from the release run's timing report of func mode at the slow corner, runs from
``u_dispatch.stage_beat_data[14]`` to ``u_dispatch0.disp_data[14]`` with +0.046 ns. Its worst hold is +0.085 ns at
the fast corner, into the scan input of ``u_dispatch2.disp_data[11]``, in both modes.

============================== =============================== ===============================
figure                         top, RTL freeze (record 13)     top, release 1.0
============================== =============================== ===============================
die                            4,456.8 x 1,375.9 um, 3.24:1    4,886.4 x 1,266.3 um, 3.86:1
die area                       6,131,540 um2                   6,187,650 um2
setup to flip-flops            +0.682 ns                       +0.046 ns
hold                           +0.051 ns                       +0.085 ns
cell area                      404,491 um2                     418,646 um2
routed wire length             1,992,730 um                    2,951,270 um
sign-off power (MBIST)         184.3 mW                        186.0 mW
============================== =============================== ===============================

make signoff from a fresh clone
-------------------------------

``make signoff SIGNOFF_JOBS=8`` ran on a fresh clone of d60c30a, in a new folder with an empty build folder, with
``HOME`` an empty folder and no other environment than ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK``,
``PYTHON_EXE`` and ``LANG``. It ran from 14:07:12 to 15:41:26 on 25 December (94 minutes, 238 minutes of CPU) and
ended with exit status 0. Its layouts equal those signed off above: the same final DEF, netlists and databases,
and GDS that differ only in the dates in their records.

============================================ =====================================================================
step                                         result
============================================ =====================================================================
synthesis, both levels to GDS, slice views   built; floorplan and scan check passes at both levels (slice 0.626
                                             placed, top 0.659, 3.86:1)
``signoff run signoff/merge_slice.toml``     SIGNOFF PASS, 30 checks
``signoff run signoff/merge_top.toml``       SIGNOFF PASS, 31 checks, every figure equal to ``runs/signoff.csv``
own checks                                   IR 1.18% VSS and 1.04% VDD at 1.25 x 0.25 W, current density 31.1%,
                                             TM2.bR 0 pairs, clock slew 0.233 ns at worst, clock tree, utilization
                                             and the hazard lookup pass
bad inputs of every check                    each fails with its expected message
strict antennas of the top                   0 (its bad input 28)
scan shift                                   every chain of both levels, 25 in all, 21 of them at the top
four-state, SRAM model lockstep              pass; the faulty model copy gives 27,394 mismatches
routed netlists against the RTL              equivalent at both levels
flat timing                                  flip-flops +0.048 ns setup (func, slow) and +0.064 ns hold (fast);
                                             across the slices' ports +3.465 ns and +0.272 ns
peak power                                   MBIST 189.43 mW, full load 80.74 mW
grid report                                  VSS 1.07% and VDD 0.95% of both levels at 1.25 x the measured peak
                                             by instance; figures equal to those of record 17
hand-off                                     24 views at d60c30a, working tree clean; the pin list matches the
                                             top's abstract (1,483 signal pins, 10 taps)
model accuracy                               passes in every mode and corner; its bad input fails
============================================ =====================================================================

Two earlier fresh clones were stopped by hand: one of ede2c0d at 13:33, to take the model accuracy check in, and
one of 4575895 at 14:06, after CI at 0fbf07e showed the TM2.bR check's bad input failing for a wrong reason. Its
DEF reader took in every LEF beside the DEF in ``tests/cases/``, and a truncated LEF of the pin list check's bad
inputs now lay there; d60c30a reads only the named LEF files. Both clones had passed the slice's sign-off.
