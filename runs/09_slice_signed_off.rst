Slice signed off
================

``signoff run signoff/merge_slice.toml -j 4 --record`` on a clean checkout of d42b607 (24 December 2026, 17:36 to
18:00) passed every check, with MBIST on all 16 macros as its power workload and the bench's new tests. It wrote
the slice's row of ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS merge_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

====================================== ============ ============ ===========
figure                                 slow         typical      fast
====================================== ============ ============ ===========
setup slack, func (ns)                 +0.625       +1.850       +2.419
setup slack, shift (ns)                +13.104      +13.783      +14.173
hold slack, func (ns)                  +0.204       +0.120       +0.070
hold slack, shift (ns)                 +0.204       +0.120       +0.070
====================================== ============ ============ ===========

=================================== =============================================
figure                              value
=================================== =============================================
power, MBIST window (typical)       39.6 mW, of it 30.7 mW in the macros
static IR drop                      0.356% (4.27 mV)
clock latency, skew                 1.438 ns, 0.227 ns
clock-pin slew                      55 ps
port skew                           0.093 ns
cells placed, synthesized           11,964, 8,226
router and DRC violations           0
=================================== =============================================

Against the second run of record 06, setup slack rose from +0.263 to +0.625 ns after the scan-output fix and the
new tree settings, and the power workload moved from the workload run (11.5 mW) to MBIST (39.6 mW). Sign-off's
drop of 0.356% is within the slice's share of 0.6%. Note that sign-off prices the macros' power from the timer's
view of their enables, which the peak-power record puts about 8% under a count of accesses.
