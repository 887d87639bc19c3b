First sign-off runs of the slice
================================

The routed slice was put through the whole sign-off command twice on 24 December 2026. The first run (15:36 to
16:10, layout of 2517869 in a build folder of its own, with the bench as it then stood in the working tree) failed
four checks. The second (16:23 to 16:52, ``signoff run signoff/merge_slice.toml -j 4`` on a clean checkout of
270b5a0) passed 27 checks and failed two.

First run
---------

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   FAIL  placement    2 of 3 items passed
           fail legal: check_placement: overlap (3): FILLER_ANT_11 (sg13g2_fill_8) overlaps FILLER_251_1803 ...
   ERROR rtl          ... Cannot add cell `\g_bank2_u_bank2_u_macro_clock' because a signal with the same name was
                      already created

Three faults of the flow caused them. The clock tree stage gave each macro's clock buffer and its net the same
name, which Yosys and Verilator refuse in the written netlist. The router's antenna cure put fillers over other
fillers and a diode. The scan stitching disconnected each ``scan_out`` port from the buffer and tie cell of the
synthesized netlist but left them, and their net kept the port's name, so the written netlist gave the port two
drivers. The buffer now has a name of its own (4f3bb4f), every filler is removed and placed again after detailed
routing (4f3bb4f), and the tie cells and buffers of a scan output are removed with their nets (270b5a0).

The run also failed the bench on the routed netlist in run ``test=hazard`` with a bench that was still being
changed in the working tree, and not with the committed one. That failure is followed up with the bench.

Second run
----------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for merge_slice: run once with --record, and commit it
   SIGNOFF FAIL merge_slice (not signed off): 27 passed; failed: mutants, record

=============================== ================ ================
figure                          first run        second run
=============================== ================ ================
setup slack (ns)                +0.637           +0.263
hold slack (ns)                 +0.094           +0.060
clock skew (ns)                                  0.187
clock latency (ns)                               1.322
power, workload run (mW)        14.8             11.5
static IR drop                                   0.243% (2.9 mV)
checks passed                   25               27
=============================== ================ ================

The power and IR figures rest on the workload run, which is not the peak. The peak-power runs put MBIST on all 16
macros at 2.6 times the full-load figure, so sign-off's power workload is to be the MBIST run. The mutant score is
raised by the bench's new tests, and the record is written by the last run with ``--record``.
