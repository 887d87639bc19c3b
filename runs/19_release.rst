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

MAKE_SIGNOFF_RECORD
