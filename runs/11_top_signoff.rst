Sign-off run of the top at RTL freeze
=====================================

``signoff run signoff/merge_top.toml -j 4 --record`` on a clean checkout of 572a57d (24 December 2026, from 19:18),
after the slice's own run at the same commit had given SIGNOFF PASS. Both levels were laid out afresh by ``make
all`` in the same checkout. The changes after the first run of the top (record 10) cleared its setup, electrical,
port-buffer and netlist-run failures.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        42 of 45 items passed
           fail hold/shift/fast_1p32V_m40C: -0.06724 ns (at least 0), scan_in[3] to scan_lockup_in_3/D; 8 of 8812
           endpoints miss, by 0.3764 ns in all
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   ERROR placement    error legal: check_placement gave no verdict
   ERROR lvs          error inside/merge_slice: nothing shows that this macro is clean

=========================== ============== ============== ===============
mode, corner                worst setup    worst hold     failing paths
=========================== ============== ============== ===============
func, slow                  met            met
func, fast                  met            met
shift, slow                 met            -0.054 ns      4, scan inputs
shift, fast                 met            -0.067 ns      8, scan inputs
=========================== ============== ============== ===============

The hold misses are the paths from the ``scan_in`` ports into the lockup latches where the slices' chains enter.
They exist only in shift mode, and the flow repairs hold with the function-mode constraints alone, so no delay was
added on them. A repair of hold in shift mode, or a delay cell on each of the 16 scan inputs, is the fix, and it
was not made in this session.

The LVS error is an artefact of this run's order: the slice's sign-off was repeated in a second checkout at the
same time and had emptied its report, which the top reads to accept the slice as clean, when the top's LVS reached
it. The top's first run (record 10) passed LVS with the slice's report in place. The placement check stops on the
top's rows as in record 10. The equivalence of the slices' scan inputs, which the lockup latches feed, was judged
in a run of its own with ``--only equiv,rtl``:

.. code-block:: text

   FAIL  equiv        fail macros: 16 of 1144 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
   FAIL  rtl          error registers: 2 of 3828 registers' next states are undecided, with differences elsewhere:
                      u_config.latency[0], u_config.latency[1]

These stand in ``signoff/pending`` as 'tool:' rows, since ``[[inserted]]`` takes only the top's own ports, and the
project's ``equivalence-routed`` proves the routed top equivalent to the RTL with the latches taken as buffers. Not
finished when this record was written: the netlist runs, mutants, power, IR and DRC of this run.
