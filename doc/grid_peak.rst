Power grid at peak workload
---------------------------

The peak workload of the block is MBIST on all 16 macros. On the routed netlists it draws 189.43 mW, against
80.74 mW at full load, at the typical corner (1.20 V, 25 C) that the peak-power runs use (``make peak-power`` at
de8998d). The figures below are for the routed layouts of de8998d. They were made by ``make grid-report`` and
``make grid-picture`` at 687b890, which read the peak from the summaries of the two peak-power runs and write the
tables to ``build/checks/grid_peak/report.rst``.

Each level is analysed on its own, statically, and fed at its own supply pins. The top is fed at its ten taps, with
each slice drawing its power at its TopMetal1 pins, and the slice is fed at the pins of its north band. The drops of
the two levels add (Specification, Power grid). Every analysis is made at 1.25 times its peak power. The grid is a
network of resistors, so the figures at the peak are those at 1.25 times divided by 1.25.

Analyses
^^^^^^^^

=========== ========= ==================================================================== =====================
analysis    peak      power of each cell                                                   rests on
=========== ========= ==================================================================== =====================
estimate    250 mW    by class: each macro, register and other cell draws in proportion    the specification's
                      to its energy in Specification, Peak power (MBIST column)            estimate
measured    189.43 mW by class, as for the estimate                                        measured total,
                                                                                           estimated spread
activity    189.43 mW by instance: each cell's own power in the MBIST run's window,        measured activity
                      from the activity dumped in that run
=========== ========= ==================================================================== =====================

The activity analysis gives the top's own cells 19.0 mW and each slice 42.6 mW at the peak, each macro 8.88 mW of
it. The class split gives 15.4 mW and 43.5 mW for the same total, and 20.3 mW and 57.4 mW for the estimate. The four
slices draw the same power to within 0.01%, and the slice is analysed with each of its cells at its largest power in
any of the four. The list of cell powers must sum to the peak run's total within 6 uW, or the analysis stops.

Static drop
^^^^^^^^^^^

The limit is 2% of 1.2 V (24 mV) per rail at 1.25 times peak power, shared out as 1.0% to the top and 0.6% to the
slice at the peak (Specification, Power grid). The figures are the worst terminal of each level, and "both" adds
them wherever they lie.

=========== ===== ============================== ==============================
analysis    rail  at peak, mV                    at 1.25 x peak, mV
                  (slice + top = both, % of      (slice + top = both, % of
                  1.2 V)                         1.2 V)
=========== ===== ============================== ==============================
estimate    VDD   2.53 + 7.45 = 9.98, 0.83%      3.16 + 9.31 = 12.48, 1.04%
estimate    VSS   3.30 + 8.01 = 11.32, 0.94%     4.13 + 10.02 = 14.14, 1.18%
measured    VDD   1.92 + 5.65 = 7.56, 0.63%      2.39 + 7.06 = 9.45, 0.79%
measured    VSS   2.50 + 6.07 = 8.57, 0.71%      3.13 + 7.59 = 10.72, 0.89%
activity    VDD   2.23 + 6.85 = 9.08, 0.76%      2.78 + 8.57 = 11.35, 0.95%
activity    VSS   2.64 + 7.67 = 10.31, 0.86%     3.30 + 9.59 = 12.89, 1.07%
=========== ===== ============================== ==============================

At the measured peak the worst rail is VSS, at 1.07% of 1.2 V at 1.25 times peak power against the limit of 2%.
At the peak the top takes 0.64% of its 1.0% and the slice 0.22% of its 0.6%. Spread by instance, the top's drop is
larger than spread by class at the same total, because its own cells draw 19.0 mW rather than 15.4 mW and most of
them lie in the north strip. Its worst terminal moves from the pins of ``u_slice3`` to the strip's own rails near
its east end, which are fed from a via stack every 212 um (Specification, Power grid).

========= ===== =========== ===================================================== ====================
analysis  rail  level       worst terminal                                        location (um)
========= ===== =========== ===================================================== ====================
estimate  VDD   slice       ``FILLER_64_0``                                       (1.9, 249.5)
estimate  VDD   top         ``u_slice3`` supply pins                              (4294.6, 1129.1)
estimate  VSS   slice       ``FILLER_1_1179``                                     (566.2, 11.3)
estimate  VSS   top         ``rebuffer2699``                                      (4349.9, 1160.8)
activity  VDD   slice       ``FILLER_1_958``                                      (460.3, 7.6)
activity  VDD   top         ``FILLER_30_7894``                                    (3789.6, 1255.0)
activity  VSS   slice       ``input3395``                                         (480.4, 4.0)
activity  VSS   top         ``u_ingress.g_queue[0].stored[20]$_DFFE_PP_``         (4325.7, 1250.9)
========= ===== =========== ===================================================== ====================

The slice's locations are in its own coordinates. Slice k lies at (20.2 + 1,219.2 k, 18.9) um in the top. The
measured analysis by class has the worst terminals of the estimate.

.. figure:: pictures/merge_top_ir.png

   Drop of both levels on each rail at 1.25 times the measured peak, spread by instance, in squares of 8 um, each
   showing its worst terminal. Inside a slice the slice's own drop is added to the top's drop at that slice's
   supply terminal, and each macro is filled with the drop at its pins. Squares without a cell are white, and the
   taps are black.

The map's worst is 9.83 mV on VDD, at the south edge of ``u_slice3``, and 9.59 mV on VSS. Both lie below the sums
of the table, which add the two levels' worsts at different places.

Tap currents
^^^^^^^^^^^^

A tap's current is the sum of the currents that leave its TopMetal2 shape in the analysis. The five taps of each
rail carry the whole current that the top draws within 1%, or the report fails. Each tap is 20 x 20 um.

===== ================== ================ ================ =================
tap   centre (um)        activity, at     activity, at     estimate, at
                         peak (mA)        1.25 x (mA)      1.25 x (mA)
===== ================== ================ ================ =================
VDD 0 (476.1, 1256.3)    30.74            38.43            50.97
VDD 1 (1453.4, 1256.3)   29.70            37.12            49.25
VDD 2 (2430.7, 1256.3)   33.35            41.69            55.20
VDD 3 (3408.0, 1256.3)   31.26            39.07            51.28
VDD 4 (4385.3, 1256.3)   32.81            41.01            53.71
VSS 0 (501.1, 1256.3)    32.05            40.07            53.17
VSS 1 (1478.4, 1256.3)   30.21            37.76            50.10
VSS 2 (2455.7, 1256.3)   33.61            42.01            55.55
VSS 3 (3433.0, 1256.3)   30.18            37.73            49.54
VSS 4 (4410.3, 1256.3)   31.80            39.75            52.05
===== ================== ================ ================ =================

Each rail carries 157.9 mA at the measured peak. The centre pair carries the most, 6% above the mean of a tap, and
the largest current of a tap at 1.25 times the estimate is 55.6 mA, against the 85 mA for which the straps and
vias beside each tap are sized (Specification, Strap sizing).

Current density
^^^^^^^^^^^^^^^

The limit is 70% of the technology LEF's DC current density limit (DCCURRENTDENSITY, per micron of width for
metal and per cut for vias), in every strap, via and macro pin at 1.25 times peak power. The Metal1 rails count as
straps, and the standard cells' own Metal1 pins are left out. A via's location is the centre of its array.

=========== =========== ========= ===== ==================== ========= ===========
level       element     layer     net   location (um)        activity  estimate
=========== =========== ========= ===== ==================== ========= ===========
slice       strap       Metal1    VSS   (763.0, 842.9)       14.9%     13.7%
slice       via         TopVia1   VDD   (739.5, 746.5)       2.7%      3.5%
slice       macro pin   Metal4    VSS   (773.2, 669.2)       6.6%      7.8%
top         strap       Metal1    VSS   (4802.2, 1251.2)     42.0%     31.1%
top         via         Via4      VSS   (4201.9, 1251.2)     11.8%     9.1%
top         macro pin   TopMetal1 VDD   (2402.4, 1121.4)     3.7%      5.0%
=========== =========== ========= ===== ==================== ========= ===========

The locations are those of the activity analysis, and the estimate's column gives the worst of the same layer
under the estimate, wherever it lies. Under the estimate the worst strap of the slice is a Metal1 VDD rail at
(792.2, 771.1) um, the worst strap of the top a Metal1 VDD rail at (4332.1, 1156.7) um, and the worst via of the top
a TopVia2 array at (455.3, 1115.3) um (11.1%, and 8.3% in the activity analysis). The worst macro pins are
``VSS!`` of ``u_bank1.u_macro`` in the slice and the ``VDD`` pin of ``u_slice1`` in the top, in every analysis. Of
the straps that the top's grid adds, TopMetal1 reaches 14.0% and TopMetal2 5.7% in the activity analysis. The report
gives every layer.

Limits of these figures
^^^^^^^^^^^^^^^^^^^^^^^

- The power is the average over the MBIST run's window (19,449 to 58,901 ns) at the typical corner. The drop at
  the slow corner and the dynamic drop within a cycle were not analysed.
- The activity analysis gives each cell the power that the timer gives it from that window. The timer's leakage
  is slightly negative for 22 cells (0.25 nW in all), which the analysis takes as zero.
- The sum of the two levels' worsts is an upper bound of the drop at any one cell.
