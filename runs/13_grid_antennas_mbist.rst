Slice grid, strict antennas and the MBIST fail path
===================================================

Both levels were signed off at the end of record 12 with three known weaknesses that this record addresses: the
slice's VSS drop over its share, the antennas of the nets that cross a slice's edge, which sign-off's antenna check
does not see, and the MBIST fail path, which no run tested. All runs are of 25 December 2026.

Slice VSS drop
--------------

The slice's VSS drop was 12.04 mV at 1.25 times the estimated peak, 0.80% at peak against the slice's share of
0.6%, at the west end of the VSS rail at y = 941.2 um, the last row under ``u_bank0``. The grid's failed-via report
of the slice listed 15 stacks from that rail to the TopMetal1 straps, all at y = 941.0 to 941.44:

.. code-block:: text

   violation type: Obstructed - core - Metal1 -> TopMetal1
       srcs: net:VSS
       bbox = (20.8500, 941.0000) - (28.8500, 941.4400) on Layer -

The macro grid used the placement halo of 4 um as its own, and the stacks' upper via pads reached into it, so the
rail was fed from its east end alone, about 790 um away. The core grid now keeps 1 um from a macro (fa0c70f), the
report is empty, and the routed slice is otherwise unchanged (no router violation, hold +0.08 ns at the fast
corner in sign-off). ``make own-checks`` on the new layouts of both levels:

=================================== ===================== =====================
figure                              before (record 12)    after
=================================== ===================== =====================
slice VSS drop at peak              0.80% (12.04 mV)      0.32% (4.82 mV)
slice VDD drop at peak              0.34%                 0.34%
VSS, both levels, at 1.25 x peak    1.76%                 1.16%
VDD, both levels, at 1.25 x peak    1.26%                 1.26%
worst current density               43.1% (slice Metal1)  21.7% (top Metal1)
slice Metal1 current density        43.1%                 12.2%
sign-off IR of the slice            0.356%                0.258% (VDD), 0.243% (VSS)
=================================== ===================== =====================

Antennas across the slices' edges
---------------------------------

The kit's antenna deck counts a net as protected by any diffusion joined to it, on any layer. A net that leaves a
slice and meets its driver only on a metal of the top then passes, although its gate saw the lower metals first.
``scripts/antenna_strict.py`` runs the deck with each layer's area counted only while no diffusion is joined up to
that layer, and every net held to the ratio without a diode (bbec0fd). ``make check-antenna-strict`` on the top's
GDS with the slices merged in took 12 minutes on one core:

.. code-block:: text

   antenna_strict 0 violations in merge_top: PASS

Its bad input, the routed slice with its seven ``sg13g2_antennanp`` cells removed, fails with 60 gate regions over
the ratio. The first try at the bad input failed for another reason: the deck writes its report relative to the
input's folder, so a relative report path left no report, and the script stopped with "the deck did not finish".
The script now gives absolute paths. ``make signoff`` runs both, and CI runs them beside its other steps.

MBIST fail path
---------------

The mutant runs of both levels at f6c07ee left five survivors each. Two, top 96 (``any_fail`` not cleared at a
start) and slice 96 (the BIST write enable of bank 2 stuck at 1, which turns reads into writes with write-through),
show only on a faulty macro, and the kit's model of the macro never fails. A bench file that bound a stuck cell into
the kit's model caught both, but sign-off's design check refused it:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/sram_fault.sv:41

The macro is now simulated under sign-off by ``tb/sram_model.sv``, named as the macro's model in both sign-off
configurations. It behaves as the kit's model does (test port selected by ``A_BIST_EN``, masked writes,
write-through, output held between reads), and with ``+stuck_cell=1.2.183.41.7`` it holds bit 41 of address 183 of
slice 1, bank 2 at 0 during the seventh MBIST run (190001e). The run ``test=mbist`` checks ``MBIST_STAT`` after
that March C- run (``0x5bc80205``: done, fail, that macro's bit alone, slice 1, bank 2, address 183) and after a
MATS+ run that follows on the sound macro (``0x00000001``). Sign-off's mutant check now catches both mutants,
each by a wrong ``MBIST_STAT`` after the March C- run. The project's own simulations (scan shift, four-state, peak
power) keep the kit's model.

The run's figure ``bench_cycles`` grew from 40,232 to 49,079 by the two added MBIST runs, so both levels were
recorded again. The MBIST window of the power workload (19,430 to 62,482 ns) is the first run and did not move.

=========================== =================== =================== ===================
figure                      top, f6c07ee        top, 190001e        slice, 190001e
=========================== =================== =================== ===================
mutants, all modules        27 of 30            27 of 30            27 of 30
mutants, control logic      18 of 20            19 of 20            19 of 20
lines                       98.9%               99.8%               99.5%
branches                    98.5%               99.6%               98.9%
=========================== =================== =================== ===================

The survivors that remain change no port in a state that the block can reach. The specification gives the reason
for each (Test, Mutants that survive).

Sign-off
--------

``signoff run signoff/merge_slice.toml --record -j 8`` on a checkout of 190001e, from 02:47 to 02:58:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 622 s
   PASS  drc          3 of 3 items passed, 707 s
   SIGNOFF PASS merge_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

``signoff run signoff/merge_top.toml --record -j 8`` on the same checkout, with the slice's report of that run,
from 02:58 to 03:35:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed, 777 s
   PASS  drc          3 of 3 items passed, 2173 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS merge_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================== ============== ============== ================================================
figure                      slice          top            note
=========================== ============== ============== ================================================
setup slack, slow           +0.661 ns      0.000 ns       the top's on the lockup latches, which borrow time
hold slack, fast            +0.080 ns      +0.051 ns      top: ``host_in_data[1]`` into the ingress register
IR drop, sign-off           0.258%         0.480%         each level's own static analysis, worst rail
power, MBIST window         39.4 mW        184.3 mW       typical corner
=========================== ============== ============== ================================================

The top's hold slack fell from +0.069 ns (record 12) with the slice's new views; the port's budget and the 50 ps
uncertainty are inside it. The same layouts passed every project check (``make own-checks``, the strict antenna
check, scan shift through 21 chains, four-state, the routed netlists against the RTL, flat timing in four sessions
with register hold +0.088 ns at the fast corner, and peak power: MBIST 187.78 mW, full load 77.73 mW).

CI and release build
--------------------

``.ci/run`` on a clean clone of 9e32a6d, 03:37 to 03:57: 32 of 32 steps passed, the strict antenna check and its
bad input among them. Its netlists, final DEFs and the slice's timing views are equal, byte for byte, to the ones
signed off.

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of 9e32a6d, with an empty HOME, from 03:37 to 04:46:

.. code-block:: text

   SIGNOFF PASS merge_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 2052 s
   SIGNOFF PASS merge_top: 31 passed; not applicable: frozen, rebuilt, faults
   VSS both levels 13.96 mV, 1.16% of 1.2 V at 1.25 x peak power
   current_density 21.7% of the DC limit in merge_top Metal1 strap, 0 elements over the limit of 70%: PASS
   antenna_strict 0 violations in merge_top: PASS
   scan shift passed: 21 chains, 1007 cycles
   peak workload mbist, 187.78 mW

Both record checks passed against ``runs/signoff.csv``, every project check passed, and each bad input failed as
it should. The pictures in ``doc/pictures/`` were drawn from this build.

Density
-------

Sign-off's DRC of either level does not check density. The kit's density rules, run on the top's GDS with the
slices merged in (``run_drc.py --density_only``, 14 minutes, 03:04 to 03:18), fail as a layout without fill must:

.. code-block:: text

   Activ      Density % = 32.68%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 29.09%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 20.20%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 17.87%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 29.24%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  8.04%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'AFil.g', 'TM2.c', 'M5.j', 'M3.j', 'M2Fil.h', 'M2.j', 'M5Fil.h', 'M4.j', 'M4Fil.h', 'M3Fil.h', 'M1.j'}

The block is delivered without fill, which the chip's fill step adds (Integration notes, State of delivery). No
layer is over its maximum.
