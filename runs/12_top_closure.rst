Closing the top's sign-off misses
=================================

The sign-off runs of the top at RTL freeze (records 10 and 11) left five items in ``signoff/pending``: hold in
shift mode, the routed utilization, and three rows marked 'tool:' (placement, and the equivalence and RTL
comparison of the slices' scan inputs). Sign-off 1.6d was installed since, so every 'tool:' row was tried again
first. All runs are of 24 December 2026; runs with ``--only`` judged the layout named, in a folder of their own.

Tool rows tried again
---------------------

``signoff run signoff/merge_top.toml --only placement,equiv,rtl`` on the layout of 572a57d, finished at 20:50:

.. code-block:: text

   ERROR placement    error legal: check_placement gave no verdict
                      RESULT 1 vector::_M_range_check: __n (which is 332) >= this->size() (which is 35)

The check still stops where the top's rows lie only in its two strips. The same database with a row for every row
height of the core, the band of the slices included, passed ``check_placement`` in OpenROAD with no fault. The
route stage now adds those rows after its last filler placement, so they hold no cell and no filler (220d229),
and the placement check passes. The utilization script counts as strips only the rows that hold a cell or filler.

The comparison of the slices' scan inputs failed as before. Its cause is in the design and not in the command: the
layout rewired the 16 slice scan inputs through lockup latches that the RTL did not have. The latches went into the
top's RTL behind a ``scan_lockup`` wrapper (c671da8), and the flow now places them beside the slices' pins before
global placement, which otherwise put a buffer between latch and pin. Synthesis and the routed netlist prove equal
to the RTL (``make equivalence``, ``equivalence-routed``), and sign-off then passed both items:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 18 s
   PASS  rtl          6 of 6 items passed, 28 s

Hold in shift mode
------------------

The 8 failing paths run from ``scan_in`` ports into the lockup latches. Function mode had a full false path from
``scan_in``, so the flow, which times function mode, never saw them. Function mode now removes only setup from the
scan ports (dc1e146), hold into the latches is repaired in the flow, and sign-off's hold slack in shift became
+0.080 ns at the fast corner on the layout of 30 north rows.

Utilization and outline
-----------------------

The routed top's own cells filled 72.5% of 33 strip rows. Laid out with 31 and 32 north rows, each in a build
folder of its own (``make route-merge_top gds-merge_top PNR_DIR=...``):

=========================== ============== ============== ============== ==================== ============
north rows                  placed         routed         setup, GR      hold, routed         router DRC
=========================== ============== ============== ============== ==================== ============
30 (RTL freeze)             0.689          72.5%          met            +0.09 ns             0
31                          0.670          70.9%          met            +0.06 ns             0
32                          0.649          68.4%          met            +0.06 ns             0
=========================== ============== ============== ============== ==================== ============

32 rows (9363015) leave room for growth within the tolerance; the die is 4,456.8 x 1,375.9 um, 6.13 mm2.

Tie nets
--------

The first sign-off runs on the 32-row layout failed the electrical check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 20 pins over; worst u_ingress.head[34]$_DFFE_PP_/RESET_B 2.678 ns
         (at most 2.507)

The clear pins of the flip-flops without a reset are tied high. The timing-driven global placement had buffered the
two tie nets, about 3,000 pins, into 533 ``sg13g2_buf_1`` cells, one of them driving 330 fF over 1.4 mm. The
layout tool's timer takes a tie net as a constant and leaves it untimed, so no repair saw the slew. These buffers now
go after global placement, and the tied pins share a tie cell in groups of at most 8 within 30 um, 653 cells
(60357a3). One tie cell a pin was tried first: it passed the electrical check but added 16,700 um2, and the routed
utilization rose to 72.0%.

Power grid
----------

On the 32-row layout the project's drop check failed, and the current density check gave no figure:

.. code-block:: text

   merge_top   VSS  12.60 mV at u_slice0/VSS (547.9, 1227.4); 0.84% at peak against its share of 1.0%
   VSS both levels 24.64 mV, 2.05% of 1.2 V at 1.25 x peak power
   current_density: merge_top VSS: 2 of 119669 analysed resistors lie on no supply shape

Cells beside tap 0 already read 10.6 mV of the top's 12.6: the drop lay in the cuts under each 12 um tap pad and in
the TopMetal1 strap down from it. Pads and straps went to 20 um (349254d). Two via resistors of the analysis had
their TopMetal2 node 3.1 um from the cut array, whose nodes lie 10 um apart along the straps; the check's reach went
from 3 to 5 um (1b8aba9), and its bad input still fails. On the final layout (``make own-checks``, 22:31):

.. code-block:: text

   VDD both levels 15.13 mV, 1.26% of 1.2 V at 1.25 x peak power
   merge_slice VSS  12.04 mV at FILLER_247_0/VSS (1.9, 941.2); 0.80% at peak against its share of 0.6%, over its share
   merge_top   VSS   9.14 mV at u_slice0/VSS (547.9, 1227.4); 0.61% at peak against its share of 1.0%
   VSS both levels 21.18 mV, 1.76% of 1.2 V at 1.25 x peak power
   current_density 43.1% of the DC limit in merge_slice Metal1 strap, 0 elements over the limit of 70%: PASS

Sign-off
--------

The slice was signed off again at da9cee0, since its bench runs the top's RTL: ``signoff run
signoff/merge_slice.toml --record -j 8``, finished at 22:18, SIGNOFF PASS, 28 checks, figures equal to those of
record 09. The top's run on the final layout is given below.

``signoff run signoff/merge_top.toml --record -j 8`` on a checkout of 1b8aba9, with the slice's report of da9cee0,
from 22:20 to 23:16:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3230 s
           note: density was not checked
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS merge_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================== ============== ============== ================================================
figure                      value          mode, corner   note
=========================== ============== ============== ================================================
hold slack                  +0.069 ns      both, fast     +0.239 ns at the slow corner
setup slack                 0.000 ns       both, all      on the lockup latches, which borrow time; +0.682
                                                          ns to flip-flops at the slow corner
power, MBIST window         184.9 mW       typical        each slice at the 39.56 mW of its own run
IR drop                     0.481%         typical        sign-off's own static analysis of the top
mutants, coverage           90%, 98.9%     -              lines; 98.5% of branches
=========================== ============== ============== ================================================

The CI run on a clean clone of 498691f (30 of 30 steps passed, finished 22:56) built both levels' synthesis and layout
afresh; its netlists and final DEFs are equal, byte for byte, to the ones signed off. ``make peak-power`` on the
signed-off layouts, 23:18: MBIST 188.37 mW, full load 77.90 mW; the project's grid checks take the specification's
estimate of 0.25 W, above both.

Release build
-------------

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of 8c10eff, with an empty HOME, from 23:38 to 00:57: synthesis and
layout of both levels from the committed files, then both sign-off runs and every project check.

.. code-block:: text

   SIGNOFF PASS merge_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 3148 s
   SIGNOFF PASS merge_top: 31 passed; not applicable: frozen, rebuilt, faults
   ir_drop 1.76% on VSS, limit 2.00%: PASS
   current_density 43.1% of the DC limit in merge_slice Metal1 strap, 0 elements over the limit of 70%: PASS
   utilization 0 of 5 figures outside their targets: PASS
   scan shift passed: 21 chains, 1007 cycles
   peak workload mbist, 188.37 mW

Both runs' record checks passed: the figures equal those in ``runs/signoff.csv``. Each project check's bad input
failed as it should in the same run.
