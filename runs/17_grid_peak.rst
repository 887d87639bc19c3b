Grid at the measured peak
=========================

The grid checks of ``make own-checks`` analyse both levels at 1.25 times the specification's estimate of 0.25 W,
spread over the cells by class, and the integration notes gave those figures. The peak-power runs on the routed
netlists of de8998d then measured 189.43 mW in MBIST and 80.74 mW at full load. The grid had therefore not been
analysed at the power that the block draws, nor with that power where the activity puts it, and the tap currents
had not been given. All runs are of 25 December 2026, on the layouts of de8998d, with at most three threads.

Power by instance
-----------------

The peak-power session now writes each cell's power in the run's window when asked (cee0e9c), and a make rule runs
it again on the dump of an earlier run without the simulation (269eb6a). On the MBIST dump of de8998d it took 67 s
and gave the run's total over 238,272 cells:

.. code-block:: text

   instance power of mbist: 189.43 mW in all cells

The grid analysis takes that list (1b8ee04). The top's cells get their own power and each slice its own total at
its pins, and the slice is analysed with each cell at its largest in the four copies, whose totals agree to within
0.01%. The analysis stops when the list does not sum to the peak run's total within 6 uW, or when the copies list
different cells. ``make grid-report`` runs the analysis at the estimate, at the measured peak spread by class and
at the measured peak spread by instance, and writes the drop per rail and level, the current of each tap and the
worst strap, via and macro pin of each level (1f506cb to 687b890). ``make grid-report`` at 687b890, 12:21 to 12:23,
took 1 min 47 s:

.. code-block:: text

   activity VSS  2.64  7.67 10.31 0.86%  3.30        9.59      12.89      1.07%        PASS
   merge_top   strap     activity Metal1    VSS (4802.2, 1251.2)                    42.0%    0.185 mA in 0.44 um, 0.420 mA/um
   grid_report: 3 analyses, 0 figures out of their limits: PASS

Estimate against measurement
----------------------------

Figures at 1.25 times each analysis's peak, but for the drops of each level, which are at the peak against the
level's share.

=============================== ===================== ===================== =====================
figure                          estimate, 250 mW,     measured, 189.43 mW,  measured, 189.43 mW,
                                by class              by class              by instance
=============================== ===================== ===================== =====================
VDD, both levels                12.48 mV, 1.04%       9.45 mV, 0.79%        11.35 mV, 0.95%
VSS, both levels                14.14 mV, 1.18%       10.72 mV, 0.89%       12.89 mV, 1.07%
top, worst rail at peak         0.67% (VSS)           0.51% (VSS)           0.64% (VSS)
slice, worst rail at peak       0.28% (VSS)           0.21% (VSS)           0.22% (VSS)
largest tap current             55.55 mA (VSS 2)      42.09 mA (VSS 2)      42.01 mA (VSS 2)
worst strap                     31.1% (top Metal1)    23.5% (top Metal1)    42.0% (top Metal1)
worst via                       11.1% (top TopVia2)   8.4% (top TopVia2)    11.8% (top Via4)
worst macro pin                 7.8% (slice Metal4)   5.9% (slice Metal4)   6.6% (slice Metal4)
=============================== ===================== ===================== =====================

Spread by class, every figure falls with the total, by 0.758. Spread by instance, the top's own cells draw 19.0 mW
where the class split gives them 15.4 mW, and the slices correspondingly less. The top's worst terminal moves from
the pins of ``u_slice3`` into the north strip near its east end, where a Metal1 rail of the strip also carries the
worst current density, 42.0% of the DC limit. The drop stays within its limit of 2% and the density within 70% in
every analysis. The integration notes give all three analyses (Integration notes, Grid at peak workload),
with the drop map of both rails drawn by ``make grid-picture`` in 9 s.

Checks and bad inputs
---------------------

``make own-checks-cases`` at 4b676ef, 12 s, passed, with every bad input failing as its list of lines expects,
the two new ones among them:

.. code-block:: text

   ir_drop: tests/cases/ir_drop_instance_sum/instances.txt sums to 100.000 mW, not the 189.43 mW of the peak
   grid_report: 1 analyses, 4 figures out of their limits: FAIL

The second case has a drop over the limit, a via and a strap over 70% and a VDD tap that carries 100 mA of the
260 mA that its top draws. ``make check-ir-drop check-current-density`` at 4b676ef, 38 s, gave the figures of
de8998d unchanged (VSS 1.18% of both levels, 31.1% of the DC limit).

Two things failed on the way. The first reader of the list refused it, because the timer's leakage is slightly
negative for 22 cells (0.25 nW in all). These are now taken as zero. The picture's first script ended with exit
status 0 on an analysis without the die's outline, because KLayout does not pass on the status of a script that
exits with a message. It now raises an error, which makes KLayout exit with status 1.

Not done
--------

- The drop at the slow corner and the dynamic drop within a cycle. The power is the average of the MBIST window at
  the typical corner.
- The full-load run by instance. It draws less than half of the MBIST power, and its dump is 4.4 GB.
- ``make grid-report`` runs neither in CI nor in ``make signoff``, because it needs the dumps of the peak-power
  runs. Its bad inputs run with ``make own-checks-cases``.
