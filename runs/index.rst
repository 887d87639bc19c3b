Runs
====

Every run below was made on 24 December 2026, except those of records 13 to 21 and the density run at b9ac7fc, made
on 25 December, those of records 22 to 30, made on 26 December, and those of record 31, made on 26 and 27
December, and those of record 32, made on 27 December. "After 8ed5beb" means the working tree at commit
8ed5beb with changes that were committed later. Setup figures are at the slow corner. Hold figures are the worst of
the corners that the stage times, the slow corner alone at placement and the slow and fast corners from the clock
tree on. Placement times with ideal clocks, so its hold figure says little. Overflow is that of the global route,
and area is the design area that the layout tool reports (cells and blocks, with its utilization of the core). For a
sign-off run of the top, setup gives sign-off's figure on the scan lockup latches, which borrow time, beside its
worst flip-flop (the worst "max setup" row of its report of func mode at the slow corner). A record gives the cause,
the fix and the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 8 8 12 8 12 20 6

   * - run
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - router DRC
     - area (um2)
     - command, time, tree
     - record
   * - first synthesis, slice
     - synthesis, 7,804 cells
     - +0.80 (estimate)
     - 0
     -
     -
     -
     - 773,123 with the macros
     - trial script, 07:21, after 4f11046
     - 01
   * - first synthesis, top
     - synthesis, 9,816 cells
     - +0.02 (estimate), -0.35 before repair
     - -0.84 before repair
     -
     -
     -
     - 246,423
     - trial script, 07:38, after 14e368a
     - 01
   * - protocol models
     - 17 runs, each passed or failed as expected
     -
     -
     -
     -
     -
     -
     - ``make model``, 08:05, models of 4215b3a
     -
   * - slice at the committed outline
     - placement, floorplan check failed (0.538)
     - 0.00
     - 0.00
     - -0.70
     -
     -
     - 826,379 (54%)
     - ``make place-merge_slice``, 08:01, after 3e93de1
     - 02
   * - slice sign-off timing
     - ``slack`` and ``electrical`` passed
     - +0.684
     -
     - +0.076
     -
     -
     -
     - ``signoff run signoff/merge_slice.toml --only slack,electrical``, 10:20, after f6f24dd
     - 03
   * - top, first route
     - global route stopped
     - -1.08 (placed)
     - -5.96 (placed)
     - +0.33 (placed)
     - 1,013 nets on 772 tracks
     -
     -
     - ``make route-merge_top``, 10:32, after f6f24dd
     - 04
   * - top, second route
     - detailed route, extraction refused
     - -0.05 (global routes)
     - -0.12 (global routes)
     - +0.09 (global routes)
     - 1,578 edges without free tracks
     - 2,101
     - 5,694,311 (95%) after the clock tree
     - ``make route-merge_top``, 10:52 to 11:08, after f6f24dd
     - 04
   * - mutants, top
     - failed, 24 of 30 caught (80% against 85%)
     -
     -
     -
     -
     -
     -
     - ``signoff run signoff/merge_top.toml`` with ``mutants``, 14:31 to 14:40, after 8e67afa
     -
   * - synthesis, slice
     - synthesis, 8,230 cells
     - +0.47 (estimate)
     - 0
     -
     -
     -
     - 780,491 with the macros
     - ``make ci``, 14:52, after 8ed5beb
     - 01
   * - synthesis, top
     - synthesis, 9,816 cells
     - +0.02 (estimate)
     -
     -
     -
     -
     - 246,423
     - ``make ci``, 14:52, after 8ed5beb
     - 01
   * - slice placement
     - placement, floorplan check passed (0.626)
     - -0.15
     - -0.15
     - -0.70
     -
     -
     - 833,965 (63%)
     - ``make ci``, 14:52, after 8ed5beb
     - 02, 05
   * - slice clock tree
     - clock tree
     - met
     - 0
     - +0.10
     -
     -
     - 853,145 (64%)
     - ``make ci``, 14:52, after 8ed5beb
     - 03
   * - slice routing
     - routed, extracted, views written
     - +0.64
     - 0
     - +0.10
     - none without free tracks (854 edges over adjusted capacity)
     - 0
     - 854,997 (65%)
     - ``make ci``, 14:53, after 8ed5beb
     - 03
   * - top placement
     - placement, floorplan check passed (0.698)
     - -0.57
     - -0.63
     - +0.29
     -
     -
     - 5,682,207 (95%)
     - ``make ci``, 14:53, after 8ed5beb
     - 05
   * - bench under sign-off, both levels
     - 12 runs passed, host port at 66.94 cycles a sector
     -
     -
     -
     -
     -
     -
     - ``make bench-merge_top``, ``make bench-merge_slice`` in ``make ci``, 14:52 to 14:57, after 8ed5beb
     - 05
   * - early sign-off and equivalence, both levels
     - passed
     -
     -
     -
     -
     -
     -
     - ``make early`` and the equivalence step in ``make ci``, 14:54, after 8ed5beb
     - 05

   * - CI, both levels routed
     - routed, extracted, GDS; 13 of 13 steps passed
     - 0.00 slice and top
     - 0
     - +0.10 slice and top
     -
     - 0 slice, 0 top
     - 5,702,102 (95%), top
     - ``.ci/run`` on a clean clone of 3100503, 15:04 to 15:24
     -
   * - mutants, both levels
     - failed, top 24 of 30 (80%), slice 25 of 30 (83.3%)
     -
     -
     -
     -
     -
     -
     - ``make mutants-merge_top``, ``mutants-merge_slice`` in the same CI run
     -
   * - top, route of b187574
     - detailed route, extraction refused
     - -0.52 (placed)
     - -2.15 (placed)
     -
     -
     - 1,625, 26 antenna nets
     -
     - ``make route-merge_top`` on a checkout of 2517869, 15:27 to 15:45
     - 07
   * - slice sign-off, first
     - full run, 25 checks passed, 4 failed
     - +0.637
     -
     - +0.094
     -
     -
     -
     - ``signoff run signoff/merge_slice.toml``, 15:36 to 16:10, layout of 2517869
     - 06
   * - slice sign-off, second
     - full run, 27 checks passed, mutants and record failed
     - +0.263
     -
     - +0.060
     -
     - 0
     - 1,332,700 die
     - ``signoff run signoff/merge_slice.toml`` on a checkout of 270b5a0, 16:23 to 16:52
     - 06
   * - slice sign-off, recorded
     - SIGNOFF PASS, 28 checks
     - +0.625
     - 0
     - +0.070
     -
     - 0
     - 1,332,677 die
     - ``signoff run signoff/merge_slice.toml --record`` on a checkout of d42b607, 17:36 to 18:00
     - 09

   * - top, tool rows tried again
     - ``--only placement,equiv,rtl``: placement error, equiv and rtl fail on the slices' scan inputs
     -
     -
     -
     -
     -
     -
     - ``signoff run signoff/merge_top.toml --only placement,equiv,rtl`` on the layout of 572a57d, 20:50
     - 12
   * - top, scan hold kept in func, 30 north rows
     - GDS; sign-off ``--only placement,slack,equiv,rtl``: placement and slack pass
     - met
     - 0
     - +0.09
     -
     - 0
     - 5,733,780
     - ``make route-merge_top gds-merge_top`` after dc1e146 and 220d229, 20:55 to 21:05
     - 12
   * - top, 31 north rows
     - GDS, routed 70.9%
     - met
     - 0
     - +0.06
     -
     - 0
     - 5,731,646 (clock tree)
     - ``make route-merge_top PNR_DIR=...``, 21:08
     - 12
   * - top, 32 north rows, lockup latches in the RTL
     - GDS; sign-off without drc: electrical fails (tie nets), the rest passes
     - met
     - 0
     - +0.06
     -
     - 0
     - 5,733,929
     - ``make route-merge_top`` after f09265a, 21:25
     - 12
   * - top, one tie cell a pin
     - GDS; electrical passes, routed 72.0%
     - met
     - 0
     - +0.05
     -
     - 0
     -
     - ``make route-merge_top PNR_DIR=...``, 21:39
     - 12
   * - top, tied pins in groups of 8
     - GDS; electrical, equiv and rtl pass; own VSS drop 2.05%
     - met
     - 0
     - +0.05
     -
     - 0
     - 5,732,256
     - ``make route-merge_top PNR_DIR=...`` at 60357a3, 21:56
     - 12
   * - top, taps of 20 um
     - GDS; own checks pass, VSS drop 1.76%
     - met
     - 0
     - +0.06
     -
     - 0
     - 5,732,018
     - ``make route-merge_top PNR_DIR=...`` at 349254d, 22:11
     - 12
   * - slice sign-off, recorded again
     - SIGNOFF PASS, 28 checks
     - +0.625
     - 0
     - +0.070
     -
     - 0
     - 1,332,677 die
     - ``signoff run signoff/merge_slice.toml --record`` on a checkout of da9cee0, finished 22:18
     - 12
   * - top sign-off, recorded
     - SIGNOFF PASS, 30 checks
     - 0.000 on the lockup latches, +0.682 to flip-flops (record 12)
     - 0
     - +0.069
     -
     - 0
     - 6,131,500 die
     - ``signoff run signoff/merge_top.toml --record`` on a checkout of 1b8aba9, from 22:20
     - 12
   * - release build
     - ``make signoff``: SIGNOFF PASS at both levels, every project check passed
     - 0.000 on the lockup latches; flip-flops not read from this run's report
     - 0
     - +0.069
     -
     - 0
     - 6,131,500 die
     - ``make signoff SIGNOFF_JOBS=8`` in a fresh clone of 8c10eff, 23:38 to 00:57
     - 12
   * - slice, grid 1 um from the macros
     - GDS and views; no failed via in the grid
     - met
     - 0
     - +0.09
     - 0
     - 0
     - 849,939 (64%)
     - ``make all``, 01:41, fa0c70f
     - 13
   * - strict antenna check, top
     - no violation; its bad input gives 60
     -
     -
     -
     -
     -
     -
     - ``make check-antenna-strict``, ``-case``, 02:09 to 02:21, after fa0c70f
     - 13
   * - slice sign-off
     - SIGNOFF PASS, 28 checks
     - +0.661
     - 0
     - +0.080
     -
     - 0
     - 1,332,700 die
     - ``signoff run signoff/merge_slice.toml --record`` on a checkout of 190001e, 02:47 to 02:58
     - 13
   * - top sign-off
     - SIGNOFF PASS, 30 checks
     - 0.000 on the lockup latches, +0.169 to flip-flops (the release build's report of the same layout)
     - 0
     - +0.051
     -
     - 0
     - 6,131,500 die
     - ``signoff run signoff/merge_top.toml --record`` on a checkout of 190001e, 02:58 to 03:35
     - 13
   * - CI
     - 32 of 32 steps passed
     - met
     - 0
     - +0.02 (top, flow's own timing)
     - 0
     - 0
     - 6,131,500 die
     - ``.ci/run`` on a clean clone of 9e32a6d, 03:37 to 03:57
     - 13
   * - release build
     - ``make signoff``: SIGNOFF PASS at both levels, every project check passed
     - 0.000 on the lockup latches, +0.169 to flip-flops (``u_ingress.head[56]`` to ``u_hazard.close_unit[26]``)
     - 0
     - +0.051
     -
     - 0
     - 6,131,500 die
     - ``make signoff SIGNOFF_JOBS=8`` in a fresh clone of 9e32a6d, 03:37 to 04:46
     - 13
   * - density of the top's GDS
     - kit's density rules fail without fill
     -
     -
     -
     -
     -
     -
     - ``run_drc.py --density_only``, 03:04 to 03:18, layout of fa0c70f
     - 13
   * - density of the top's GDS at 3.86:1
     - kit's density rules fail without fill: Activ, Metal1 to Metal5 and TopMetal2 under their minimums, none
       over a maximum (Integration notes, Fill)
     -
     -
     -
     -
     -
     - 6,188,256 layout extent
     - ``make fill-density`` at b9ac7fc, 12:05 to 12:21, layout of de8998d
     -
   * - top, global route of the clock-tree database of fa0c70f
     - global route and its repair
     - 0.000 (+0.51 to flip-flops)
     - 0
     - -0.09 (global routes)
     - 150 edges by 158 tracks over adjusted capacity, 141 by 143 after repair
     -
     -
     - global route as the route stage runs it, 05:52, at 237ae0c
     - 14
   * - top, via stacks on one rail in four
     - global route
     - 0.000
     - 0
     -
     - 10 edges by 11 tracks
     -
     -
     - layout stages and the route stage up to detailed routing, 06:01, after 237ae0c
     - 14
   * - top, host inputs over the ingress
     - routed; sign-off ``slack`` and ``electrical`` pass (hold +0.027), own checks pass
     - 0.000 (+0.61 to flip-flops at global route)
     - 0
     - +0.06
     - 0
     - 0
     - 5,734,780 (94%)
     - route stage 07:17 on the clock-tree database that the layout stages at 36b8d87 rebuild byte for byte
       (07:18), ``signoff run signoff/merge_top.toml --only slack,electrical`` 07:18, own checks 07:19 to 07:29
     - 14
   * - both levels at 294 slice rows, Metal5 open over ``u_bank0``, 29 north rows
     - top global route stopped (GRT-0116)
     - 0.00 placed
     - 0
     -
     - 6,927 edges over adjusted capacity, some without a free track
     -
     - 5,737,888
     - layout stages in a build folder of their own, 05:58, after 237ae0c
     - 15
   * - Metal4 open 120 um at the slice's east edge, 30 north rows
     - routed
     - met
     - 0
     - +0.02
     - 8,840 edges over adjusted capacity
     - 0
     -
     - layout stages, 06:05, after 237ae0c
     - 15
   * - Metal4 open over the logic column, 29 north rows, placement with room for wires
     - routed; flat timing -0.408 ns, clock tree check failed (slice 1 0.323 ns ahead)
     - met
     - 0
     - +0.08
     - 6,154 edges over adjusted capacity
     - 0
     -
     - layout stages at 7d50de2 without the host window, 06:47; own checks 07:45
     - 15
   * - and one repair on the routed wires at the corners' parasitics
     - routed; flat timing +0.077 ns
     - met
     - 0
     - +0.10
     - 6,865 edges over adjusted capacity
     - 0
     -
     - layout stages in a build folder of their own, 08:27
     - 15
   * - slice 297 rows, north band 31.9 um
     - GDS, router DRC 0, antenna nets 2 (top)
     - met
     - 0
     - +0.10
     - 5,662 edges over adjusted capacity (slice 274)
     - 0
     - 5,748,119
     - ``make all`` at f77773d, 08:34; own checks 08:37
     - 15
   * - slice sign-off, 294 rows
     - SIGNOFF PASS, 29 checks, die area goal met
     - +0.830
     - 0
     - +0.074
     -
     - 0
     - 1,332,452 die
     - ``signoff run signoff/merge_slice.toml -j 8 --record`` on a checkout of 3966eab, 07:49 to 07:58
     - 15
   * - slice sign-off
     - SIGNOFF PASS, 29 checks, die area goal met
     - +0.787
     - 0
     - +0.063
     -
     - 0
     - 1,332,390 die
     - ``signoff run signoff/merge_slice.toml -j 8 --record`` on a checkout of f77773d, 08:35 to 08:42
     - 15
   * - diodes beside the gates of long port nets
     - GDS, router DRC 0, antenna nets 0
     - met
     - 0
     - +0.10
     - 5,662 edges over adjusted capacity
     - 0
     -
     - ``make route-merge_top`` at 9289119, 08:46
     - 15
   * - top sign-off at 9289119
     - stopped during DRC; electrical failed (314.2 fF on ``u_dispatch.stage_beat_unit[14]/Q`` against 300), the
       rest before DRC passed
     - 0.000 on the lockup latches
     - 0
     -
     -
     - 0
     - 6,187,700 die
     - ``signoff run signoff/merge_top.toml -j 8 --record`` on a checkout of 9289119, 08:51 to 10:33
     - 15
   * - CI
     - 36 of 36 steps passed
     - met
     - 0
     - +0.10 (top, flow's own timing)
     - 5,662 edges over adjusted capacity
     - 0
     - 6,187,700 die
     - ``.ci/run`` on a clean clone of 3976175, 09:44 to 10:07; layouts equal to those of 9289119
     - 15
   * - slew and load repaired on the routed wires
     - GDS, router DRC 0, antenna nets 0; own checks pass, flat timing +0.048 ns
     - met
     - 0
     - +0.10
     - 5,662 edges over adjusted capacity
     - 0
     -
     - ``make gds-merge_top`` at de8998d, 10:34; own checks from 10:35
     - 15
   * - CI
     - 36 of 36 steps passed
     - met
     - 0
     - +0.10 (top, flow's own timing)
     - 5,662 edges over adjusted capacity
     - 0
     - 6,187,700 die
     - ``.ci/run`` on a clean clone of de8998d, 10:46 to 11:07; layouts equal to those signed off
     - 15
   * - top sign-off
     - 26 checks passed, electrical and slack included, when the run ended with the session before its DRC had
       finished; its LVS failed, since its build folder held no sign-off run of the slice to show the slice clean
       (run again below)
     - 0.000 on the lockup latches, +0.046 to flip-flops (``u_dispatch.stage_beat_data[14]`` to
       ``u_dispatch0.disp_data[14]``)
     - 0
     - +0.085
     -
     - 0
     - 6,187,700 die
     - ``signoff run signoff/merge_top.toml -j 12 --record`` on a checkout of de8998d, from 10:34
     - 15
   * - grid at the measured peak, layouts of de8998d
     - grid analysis of both levels at the estimate and the measured peak; drop 1.07% (VSS) and current density
       42.0% at 1.25 times the measured peak
     -
     -
     -
     -
     -
     -
     - ``make grid-report`` at 687b890, 12:21 to 12:23
     - 17
   * - top, trial host pins over the ingress and the completion unit, global route (not taken)
     - global route after its repair, six placement seeds
     - 0.00 on every seed (+0.46 to flip-flops at seed 1)
     - 0
     - -0.25 to +0.05
     - 3,132 to 4,603 edges, 4,644 to 7,037 tracks, against 5,662 to 7,524 edges, 10,795 to 15,013 tracks and
       one failed route at de8998d's pins
     -
     -
     - layout stages and the route stage up to the repair at global route, 12:08 to 12:25, on copies of 9bd6ce4's
       databases with the trial pins
     - 18
   * - top, trial host pins over the ingress and the completion unit, routed (not taken)
     - routed, router DRC 0, antenna nets 0, floorplan check passes
     - 0.00
     - 0.00
     - +0.09
     - 3,132 edges over adjusted capacity by 4,709 tracks
     - 0
     - 5,741,761 (93%)
     - route stage with four threads, 12:26 to 12:30, on the clock-tree database of the trial's layout stages
     - 18
   * - slice sign-off, again for the release
     - SIGNOFF PASS, 29 checks, die area goal met; figures equal to those of f77773d
     - +0.787
     - 0
     - +0.063
     -
     - 0
     - 1,332,390 die
     - ``signoff run signoff/merge_slice.toml -j 8 --record`` on a checkout of 9bd6ce4 (layouts of de8998d),
       11:57 to 12:09
     - 19
   * - top sign-off
     - SIGNOFF PASS, 30 checks, DRC and LVS included, die area goal met
     - 0.000 on the lockup latches, +0.046 to flip-flops (``u_dispatch.stage_beat_data[14]`` to
       ``u_dispatch0.disp_data[14]``)
     - 0
     - +0.085
     - 5,662 edges over adjusted capacity (layout's global route)
     - 0
     - 6,187,650 die
     - ``signoff run signoff/merge_top.toml -j 8 --record`` on a checkout of 9bd6ce4 (layouts of de8998d),
       12:09 to 12:52
     - 19
   * - slice release
     - SIGNOFF PASS, 30 checks, nothing open; the kit's extra DRC rules left out (over 10,000 cells)
     - +0.787
     - 0
     - +0.063
     -
     - 0
     - 1,332,390 die
     - ``signoff run signoff/merge_slice.toml -j 3 --release``, 12:09 to 12:27, same checkout
     - 19
   * - top release
     - SIGNOFF PASS, 31 checks, nothing open; the kit's extra DRC rules left out (over 10,000 cells)
     - 0.000 on the lockup latches, +0.046 to flip-flops
     - 0
     - +0.085
     -
     - 0
     - 6,187,650 die
     - ``signoff run signoff/merge_top.toml -j 4 --release``, 12:37 to 12:54, same checkout
     - 19
   * - CI of release 1.0
     - 38 of 38 steps passed; DEF, netlists and databases equal to those signed off, GDS equal but for the
       dates in their records
     - met
     - 0
     - +0.10 (top, flow's own timing)
     - 5,662 edges over adjusted capacity
     - 0
     - 6,187,650 die
     - ``.ci/run`` on a clean clone of d60c30a, 14:07 to 14:26
     - 19
   * - make signoff from a fresh clone, release 1.0
     - both levels SIGNOFF PASS (30 and 31 checks), every project check, hand-off and model accuracy passed;
       exit 0
     - 0.000 on the lockup latches, +0.046 to flip-flops (top)
     - 0
     - +0.085 (top)
     - 5,662 edges over adjusted capacity
     - 0
     - 6,187,650 die
     - ``make signoff SIGNOFF_JOBS=8`` on a fresh clone of d60c30a with an empty home folder, 14:07 to 15:41
     - 19
   * - top, stages over the slices' logic columns, trial host pins, global route (record 20 trials)
     - global route after its repair, at the flow's former and at the platform's reserve
     - 0.00
     - 0
     - -0.15 to +0.08
     - 30 to 41 edges at the former reserve with nets held to Metal4-5; none at 5%
     -
     -
     - layout stages and the route stage up to the repair at global route, 16:58 to 17:24, on copies of the
       flow
     - 20
   * - slice, routed at the platform's reserve
     - routed, router DRC 0, antenna nets 0 (67 layer changes)
     - 0.00
     - 0.00
     - +0.07
     - none in either global route (274 edges by 291 tracks before)
     - 0
     - 852,794 (64%)
     - ``make views-merge_slice gds-merge_slice`` at 9dc9cca, 16:54
     - 20
   * - top, stages over the slices' logic columns, host pins over their logic, routed at the platform's reserve
     - routed, router DRC 0, antenna nets 0, floorplan check passes
     - 0.00
     - 0.00
     - +0.11
     - none in any global route (5,662 edges by 10,795 tracks before)
     - 0
     - 5,745,363 (93%)
     - ``make route-merge_top gds-merge_top`` at 1cd74e7, 17:33 to 17:38
     - 20
   * - top, placement seeds 2 to 6 at 1cd74e7's settings
     - global route after its repair
     - 0.00 on every seed
     - 0
     - +0.05 to +0.09
     - none on every seed
     -
     -
     - copies of the layout stages with ``-random_seed``, 17:41 to 17:45
     - 20
   * - slice sign-off at 1cd74e7
     - SIGNOFF PASS, 29 checks, die area goal met
     - +0.556
     - 0
     - +0.062
     - none
     - 0
     - 1,332,390 die
     - ``signoff run signoff/merge_slice.toml -j 6 --record`` at 1cd74e7, 17:32 to 17:41
     - 21
   * - top sign-off at 1cd74e7, on the slice's views at 2 ohm a cut
     - SIGNOFF PASS, 30 checks, DRC and LVS included, die area goal met; superseded by e76fd76's views
     - 0.000 on the lockup latches, +0.168 to flip-flops (``u_ingress.head[17]`` to ``u_ingress.head[16]``)
     - 0
     - +0.050
     - none
     - 0
     - 6,187,650 die
     - ``signoff run signoff/merge_top.toml -j 8 --record`` at 1cd74e7, 17:41 to 18:15
     - 21
   * - model accuracy at 1cd74e7
     - failed: 992 pins over their allowance, the slices' views optimistic by up to 0.178 ns in hold (slow)
     -
     -
     -
     -
     -
     -
     - ``make -j 4 check-model-accuracy``, 18:02 to 18:14
     - 21
   * - top at e76fd76, on the slice's views at 20 ohm a cut
     - routed, router DRC 0, antenna nets 0, floorplan check passes
     - 0.00
     - 0.00
     - +0.07
     - none in any global route
     - 0
     - 5,747,520 (93%)
     - ``make views-merge_slice route-merge_top gds-merge_top`` at e76fd76, 18:26 to 18:35
     - 21
   * - top sign-off at e76fd76
     - SIGNOFF PASS, 30 checks, DRC and LVS included, die area goal met
     - 0.000 on the lockup latches, +0.248 to flip-flops (``u_ingress.count[1]`` to ``u_ingress.head[16]``)
     - 0
     - +0.065
     - none
     - 0
     - 6,187,650 die
     - ``signoff run signoff/merge_top.toml -j 8 --record`` at e76fd76, 18:41 to 19:14
     - 21
   * - project checks and model accuracy at e76fd76
     - passed, each with its bad input; own checks failed on the clock tree check (slice 0 0.327 ns ahead of the
       top at the slow corner) until 1646e7d
     -
     -
     -
     -
     -
     -
     - ``make`` of the checks and ``make -j 4 check-model-accuracy``, 18:41 to 19:08
     - 21
   * - CI at 0d3a80e (top placed and built at the platform's reserve)
     - 37 of 38 steps passed; the clock tree check failed, slices 0.307 to 0.346 ns ahead of the top at the slow
       corner
     - 0.00
     - 0.00
     - +0.06 (top, flow's own timing)
     - none in any global route
     - 0
     - 6,187,650 die
     - ``.ci/run`` on a clean clone of 0d3a80e, 19:49 to 20:08
     - 21
   * - top at c55de16, a buffer before each slice's clock pin
     - routed, router DRC 0, antenna nets 0, floorplan check passes; placed -0.33 ns on ideal clocks
     - 0.00
     - 0.00
     - +0.09
     - none in any global route
     - 0
     - 5,742,480 (93%)
     - ``make gds-merge_top`` at c55de16, 20:37
     - 21
   * - CI of release 1.1
     - 38 of 38 steps passed
     - 0.00
     - 0.00
     - +0.09 (top, flow's own timing)
     - none in any global route
     - 0
     - 6,187,650 die
     - ``.ci/run`` on a clean clone of c55de16, 20:37 to 20:58
     - 21
   * - CI at b29256d
     - 38 of 38 steps passed
     - 0.00
     - 0.00
     - +0.09 (top, flow's own timing)
     - none in any global route
     - 0
     - 6,187,650 die
     - ``.ci/run`` on a clean clone of b29256d, 21:32 to 21:46
     - 21
   * - top sign-off of release 1.1, first run
     - 26 checks passed; LVS failed, since the slice's GDS had been written again with a new time in its header
       after the slice's run; DRC with the kit's extra rules still running when the session ended
     - 0.000 on the lockup latches, +0.223 to flip-flops (``u_ingress.head[17]`` to ``u_dispatch.busy[9]``)
     - 0
     - +0.059
     - none
     - 0
     - 6,187,650 die
     - ``signoff run signoff/merge_top.toml -j 6 --record`` at c55de16, from 20:37
     - 21
   * - project checks of release 1.1
     - passed, each with its bad input (CI for own checks, scan shift, four-state and equivalence)
     -
     -
     -
     -
     -
     -
     - ``make`` of the checks and ``make -j 4 check-model-accuracy`` at c55de16, 20:38 to 21:05
     - 21
   * - slice sign-off of release 1.1
     - SIGNOFF PASS, 29 checks
     - +0.556
     - 0
     - +0.062
     - none
     - 0
     - 1,332,394 die
     - ``signoff run signoff/merge_slice.toml -j 8 --record`` at 1f223ea (layouts of c55de16), 22:25 to 22:33
     - 21
   * - top sign-off of release 1.1
     - SIGNOFF PASS, 30 checks; DRC with the kit's extra rules 1,856 s
     - 0.000 on the lockup latches, +0.223 to flip-flops (``u_ingress.head[17]`` to ``u_dispatch.busy[9]``)
     - 0
     - +0.059
     - none
     - 0
     - 6,187,650 die
     - ``signoff run signoff/merge_top.toml -j 10 --record`` at 1f223ea (layouts of c55de16), 22:33 to 23:04
     - 21
   * - release run of release 1.1
     - SIGNOFF PASS at both levels with their record checks (slice 30, top 31); every project check, hand-off and
       model accuracy passed
     - 0.000 on the lockup latches, +0.223 to flip-flops; slice +0.556
     - 0
     - +0.059 top, +0.062 slice
     - none
     - 0
     - 6,187,650 die
     - ``make signoff SIGNOFF_JOBS=6`` on a fresh clone of 1f223ea with an empty HOME, 22:26 to 23:45
     - 21
   * - slice with spare cells in groups of three rows
     - routed, router DRC 0, antenna nets 0
     - 0.00
     - 0.00
     - +0.09
     - 16 edges by 16 tracks, 13 by 13 after the repair
     - 0
     - 854,712 (65%)
     - ``make route-merge_slice`` after b20769f, 02:08 to 02:09
     - 22
   * - slice, groups of one and two rows, and three rows with groups left out (record 22 trials)
     - routed, router DRC 0
     - 0.00
     - 0.00
     - +0.06 to +0.09
     - none with two rows; 1 edge with one row; 1 to 12 edges with groups left out
     - 0
     -
     - layout stages on copies of the flow, 02:09 to 02:11
     - 22
   * - slice with spare cells in groups of two rows
     - routed, router DRC 0, antenna nets 0
     - 0.00
     - 0.00
     - +0.08
     - none in either global route
     - 0
     - 858,330 (65%)
     - ``make route-merge_slice`` after b20769f, 02:11; again at 9408168, 02:18, with the same final DEF
     - 22
   * - top with spare cells
     - routed, router DRC 0, antenna nets 0, floorplan and spare checks pass
     - 0.00
     - 0.00
     - +0.09
     - none in any global route
     - 0
     - 5,748,364 (93%)
     - ``make gds-merge_top`` after b20769f, 02:11 to 02:12; again at 9408168, 02:18, with the same final DEF
     - 22
   * - slice sign-off with spare cells
     - SIGNOFF PARTIAL, the 18 checks of lock, design, equiv, timing and layout passed, and structure, rtl, size
       and crossings in a second run
     - +0.519
     - 0
     - +0.066
     - none
     - 0
     - 1,332,394 die
     - ``signoff run signoff/merge_slice.toml --only lock,design,equiv,timing,layout -j 4`` after b20769f, 02:13
       to 02:16
     - 22
   * - top sign-off with spare cells
     - SIGNOFF PARTIAL, the 18 checks of lock, design, equiv, timing and layout passed
     - 0.000 on the lockup latches, +0.161 to flip-flops (``u_events3.prog_entry[3]`` to
       ``u_hazard.entry_done[26]``)
     - 0
     - +0.067
     - none
     - 0
     - 6,187,650 die
     - ``signoff run signoff/merge_top.toml --only lock,design,equiv,timing,layout -j 4`` after b20769f, 02:27
       to 02:31
     - 22
   * - top's timing checks on the slice's views of both modes
     - 8 timing checks passed; only the slices' ``rst_n`` moved by more than 0.148 ns (+1.204 ns, func, slow)
     - 0.000 on the lockup latches, +0.223 to flip-flops
     - 0
     - +0.062
     -
     -
     -
     - ``signoff run signoff/merge_top.toml --only timing -j 4`` at 971baf5 (layouts of c55de16), 26 December
     - 23
   * - model accuracy on the models of both modes, first run
     - failed: the setup of ``scan_in[0]`` to ``[15]`` in shift mode, which ends at borrowing lockup latches
     -
     -
     -
     -
     -
     -
     - ``make -j 4 check-model-accuracy`` at 49e0d07, 26 December, 02:24 to 02:38
     - 23
   * - model accuracy on the models of both modes
     - passed in both modes at both corners, the largest difference +0.089 ns (top, ``scan_in[11]``, hold);
       its bad input failed
     -
     -
     -
     -
     -
     -
     - ``make -j 4 check-model-accuracy check-model-accuracy-case`` at 200ba1c, 26 December, 02:38 to 02:52
     - 23
   * - slice, sign-off's wire parasitics (e031a5b)
     - routed
     - +0.845
     - 0
     - +0.069
     - none
     - 0
     - 851,553
     - make route-merge_slice, 26 December, 02:07 to 02:08
     - 24
   * - top, sign-off's wire parasitics (e031a5b)
     - routed
     - +0.434 to flip-flops
     - 0
     - +0.095
     - none
     - 0
     - 5,758,568
     - make route-merge_top, 26 December, 02:23 to 02:26
     - 24
   * - top, density 0.75 and 0.70, spares, models of both modes
     - routed
     - +0.753
     - 0
     - +0.073
     - 24 and 1 edges
     - 0
     - 5,767,771
     - make route-merge_top, 26 December, 03:00 to 03:04 (3d9a179); trials 03:05 to 03:35 (record 24)
     - 24
   * - top, channel outputs on buffers, density 0.65 to 0.72 (trials)
     - routed
     - +0.530 to +0.802
     - 0
     - +0.079 to +0.123
     - none but at 0.70 (10 and 7 edges)
     - 0
     - 421,800 to 432,200 own cells
     - copies of the top's databases, 26 December, 03:55 to 04:02
     - 24
   * - slice, release 1.2 (18a8ff3's flow)
     - routed, views
     - +0.632
     - 0
     - +0.087
     - none
     - 0
     - 863,547
     - make report-merge_slice views-merge_slice, 26 December, 02:45 to 03:01
     - 25
   * - top, release 1.2 (18a8ff3)
     - routed
     - +0.782 to flip-flops
     - 0
     - +0.123
     - none
     - 0
     - 5,751,768
     - make report-merge_top gds-merge_top, 26 December, 04:03 to 04:06
     - 25
   * - slice sign-off, -j 6 --record, 18a8ff3's layout
     - SIGNOFF PASS, 29 checks
     - +0.629
     - 0
     - +0.124
     - none
     - 0
     - 1,332,400 die
     - signoff run --record, 26 December, 03:35 to 03:45
     - 25
   * - top sign-off, -j 8 --record, 18a8ff3
     - SIGNOFF PASS, 30 checks
     - 0.000 latches, +0.868 flip-flops
     - 0
     - +0.124
     - none
     - 0
     - 6,187,648 die
     - signoff run --record, 26 December, 04:07 to 04:50
     - 25
   * - project checks, 18a8ff3
     - all passed with their bad inputs
     - +0.628 flat
     - 0
     - +0.128 flat
     -
     -
     -
     - make check-floorplan own-checks own-checks-cases scan-shift four-state equivalence-routed flat-timing peak-power grid-report handoff, 26 December, 04:07 to 04:50
     - 25
   * - model accuracy, 18a8ff3
     - passed, 4 sessions
     -
     -
     -
     -
     -
     -
     - make -j 2 check-model-accuracy check-model-accuracy-case, 26 December, 04:19 to 04:50
     - 25
   * - slice sign-off, -j 4 --release, 18a8ff3's layout
     - SIGNOFF PASS, 30 checks
     - +0.629
     - 0
     - +0.124
     - none
     - 0
     - 1,332,400 die
     - signoff run --release, 26 December, 04:51 to 05:04
     - 25
   * - top sign-off, -j 6 --release, 18a8ff3
     - SIGNOFF PASS, 31 checks
     - 0.000 latches, +0.868 flip-flops
     - 0
     - +0.124
     - none
     - 0
     - 6,187,648 die
     - signoff run --release, 26 December, 05:04 to 05:16
     - 25
   * - release run on a fresh clone of 18a8ff3
     - slice SIGNOFF PASS, top record check failed (release 1.1's figures in runs/signoff.csv)
     -
     -
     -
     -
     -
     -
     - make signoff SIGNOFF_JOBS=5, empty HOME, 26 December, 04:07 to 05:06
     - 25
   * - release run on a fresh clone of a2c826d
     - SIGNOFF PASS at both levels, every project check passed
     - 0.000 latches, +0.868 flip-flops
     - 0
     - +0.124
     - none
     - 0
     -
     - make signoff SIGNOFF_JOBS=6, empty HOME, 26 December, 05:07 to 06:50
     - 25
   * - CI, 18a8ff3 and 2d94e02
     - 40 of 40 steps passed, each
     -
     -
     -
     - none
     - 0
     -
     - .ci/run on clean clones, 26 December, 04:39 to 04:58 and 05:32 to 05:49
     - 25
   * - derate and other mode over every arc, release 1.2's layouts and views
     - measured and passed at both levels and corners
     -
     -
     -
     -
     -
     -
     - make -j 4 model-allowances, 26 December, 07:52 to 07:54, 576607b
     - 26

   * - top, release 1.2's layout measured again (18a8ff3's flow with guides written)
     - routed, same DEF
     - +0.783 routed, +0.166 repaired global routes
     - 0
     - +0.123
     - none; 14 edges at 10% less capacity
     - 0
     - 5,751,768
     - route stage of flow/top/route.tcl with guides, 26 December, 07:40 to 07:44
     - 27
   * - top trials, outline and placement (31 and 4 rows)
     - routed, 16 layouts
     - +0.42 to +0.96 to flip-flops
     - 0
     - +0.10 to +0.13
     - none; 0 to 9 edges at 10% less capacity
     - 0
     - 5,747,749 to 5,768,413
     - layout runs from the floorplan, tree or route stage, 26 December, 07:45 to 09:20
     - 28
   * - top, release 1.3 (ea282e6)
     - routed
     - +0.910 to flip-flops
     - 0
     - +0.162
     - none, none; none at 10% less capacity
     - 0
     - 5,761,112
     - make gds-merge_top report-merge_top, 26 December, 11:01 to 11:08
     - 29
   * - top sign-off, -j 8 --record, 0d51a8a
     - stopped, IR 1.41% on VDD
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,243,060 die
     - signoff run --record, 26 December, 09:23 to 09:55
     - 29
   * - top sign-off, -j 8 --record, 3509abc
     - SIGNOFF PASS, 30 checks; hold under release 1.2's
     - 0.000 latches
     - 0
     - +0.113 (shift)
     - none
     - 0
     - 6,243,060 die
     - signoff run --record, 26 December, 10:13 to 10:55
     - 29
   * - slice sign-off, -j 4 --record, release 1.2's layout
     - SIGNOFF PASS, 29 checks
     - +0.629
     - 0
     - +0.124
     - none
     - 0
     - 1,332,400 die
     - signoff run --record, 26 December, 09:23 to 09:41
     - 29
   * - top sign-off, -j 12 --record, ea282e6
     - SIGNOFF PASS, 30 checks
     - 0.000 latches, +0.957 flip-flops
     - 0
     - +0.154
     - none
     - 0
     - 6,243,060 die
     - signoff run --record, 26 December, 11:09 to 11:50
     - 29
   * - slice sign-off, -j 3 --release, release 1.2's layout
     - SIGNOFF PASS, 30 checks
     - +0.629
     - 0
     - +0.124
     - none
     - 0
     - 1,332,400 die
     - signoff run --release, 26 December, 11:50 to 12:03
     - 29
   * - top sign-off, -j 4 --release, ea282e6
     - SIGNOFF FAIL, DRC and LVS (slices read flat)
     - 0.000 latches, +0.957 flip-flops
     - 0
     - +0.154
     - none
     - 5,152 and 16,384 inside u_slice3
     - 6,243,060 die
     - signoff run --release, 26 December, 11:50 to 12:33
     - 29
   * - top sign-off, -j 8 --release, ea282e6
     - SIGNOFF PASS, 31 checks
     - 0.000 latches, +0.957 flip-flops
     - 0
     - +0.154
     - none
     - 0
     - 6,243,060 die
     - signoff run --release, 26 December, 12:41 to 12:58
     - 29
   * - CI, 518cf5b
     - 47 of 47 steps passed
     -
     -
     -
     -
     -
     -
     - .ci/run on a clean clone, 26 December, 12:18 to 12:35
     - 29
   * - make signoff on a fresh clone of b149fae, empty HOME
     - exit 2: SIGNOFF PASS at both levels, check-pin-list failed (the pin list of release 1.2)
     - 0.000 latches, +0.957 flip-flops
     - 0
     - +0.154
     - none
     - 0
     - 6,243,060 die
     - make signoff SIGNOFF_JOBS=6, 26 December, 11:50 to 13:30
     - 29
   * - top, six grids of the north rows' and taps' stacks
     - routed; grid analysis
     - +0.869 to +0.923 (flow)
     - 0
     - +0.144 to +0.165
     - none; 0 to 9 edges at 10% less capacity
     - 0 (3 in the first, fixed)
     - \-
     - make route-merge_top PNR_DIR=..., peak-power, grid-analysis-activity, 26 December, 13:14 to 14:05
     - 30
   * - top, e73c057
     - routed
     - +0.880 (flow)
     - 0
     - +0.162
     - none; none at 10% less capacity
     - 0
     - 430,140 own cells
     - make route-merge_top routing-margin, 26 December, 14:04 to 14:05
     - 30
   * - top sign-off, -j 8 --record, e73c057
     - stopped: LVS read the slice before its sign-off inside the run had passed
     - \-
     - \-
     - \-
     - none
     - 0
     - 6,243,060 die
     - signoff run --record, 26 December, 14:05 to 14:20
     - 30
   * - top sign-off, -j 8 --record, e73c057
     - SIGNOFF PASS, 30 checks
     - 0.000 latches, +0.903 flip-flops
     - 0
     - +0.162
     - none
     - 0
     - 6,243,060 die
     - signoff run --record, 26 December, 14:23 to 15:05
     - 30
   * - project checks, e73c057
     - every check of make signoff and its bad input passed
     - +0.628 flat
     - 0
     - +0.133 flat
     - none
     - 0
     - \-
     - make -k (the checks of make signoff), 26 December, 14:23 to 14:58
     - 30
   * - slice sign-off, -j 4 --release, release 1.2's layout
     - SIGNOFF PASS, 30 checks
     - +0.629
     - 0
     - +0.124
     - none
     - 0
     - 1,332,400 die
     - signoff run --release, 26 December, 15:05 to 15:16
     - 30
   * - top sign-off, -j 8 --release, e73c057
     - SIGNOFF PASS, 31 checks
     - 0.000 latches, +0.903 flip-flops
     - 0
     - +0.162
     - none
     - 0
     - 6,243,060 die
     - signoff run --release, 26 December, 15:16 to 15:26
     - 30
   * - model accuracy, e73c057
     - passed in four sessions, bad input failed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - make -j 4 check-model-accuracy check-model-accuracy-case, 26 December, 15:05 to 15:28
     - 30
   * - make signoff on a fresh clone of 83d6cfd, empty HOME
     - ended with the session during the top's sign-off, after the slice's SIGNOFF PASS; no result
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - make signoff SIGNOFF_JOBS=6, 26 December, 15:08 to the session's end
     - 30
   * - CI, 83d6cfd
     - passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - .ci/run on a clean clone, 895 s
     - 30
   * - layouts of 147b295, release 1.4's first
     - routed, both levels
     - +0.694 top, +0.587 slice (flow)
     - 0
     - +0.158 top, +0.105 slice
     - none
     - 0
     - \-
     - make all, 26 December, 22:17 to 22:19
     - 31
   * - top sign-off, -j 8 --record, 147b295
     - SIGNOFF FAIL, gatesim: the stuck cell a run early
     - +0.788 slice pins
     - 0
     - +0.158
     - none
     - 0
     - 6,243,060 die
     - signoff run --record, 26 December, 22:45 to 23:35
     - 31
   * - CI, c721da9
     - 47 of 48 steps; the slice's routed equivalence undecided
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - .ci/run on a clean clone, 26 December, 23:03 to 23:20
     - 31
   * - layouts of bae5349, release 1.4
     - routed, both levels
     - +0.882 top, +0.775 slice (flow)
     - 0
     - +0.158 top, +0.096 slice
     - none, none at 10% less capacity
     - 0
     - \-
     - make all, 27 December, 00:17 to 00:18
     - 31
   * - slice sign-off, -j 8 --record, bf68aa3
     - SIGNOFF PASS, 29 checks
     - +0.771
     - 0
     - +0.094
     - none
     - 0
     - 1,332,400 die
     - signoff run --record, 27 December, 00:05 to 00:14
     - 31
   * - top sign-off, -j 8 --record, bae5349
     - SIGNOFF PASS, 30 checks
     - 0.000 latches, +0.920 flip-flops
     - 0
     - +0.157
     - none
     - 0
     - 6,243,060 die
     - signoff run --record, 27 December, 00:18 to 00:52
     - 31
   * - project checks, bae5349
     - every check and bad input, check-pin-list after the list was written again
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - make -k, 27 December, 00:18 to 00:54
     - 31
   * - slice sign-off, -j 4 --release
     - SIGNOFF PASS, 30 checks
     - +0.771
     - 0
     - +0.094
     - none
     - 0
     - 1,332,400 die
     - signoff run --release, 27 December, 00:55 to 01:10
     - 31
   * - top sign-off, -j 8 --release
     - SIGNOFF PASS, 31 checks
     - 0.000 latches, +0.920 flip-flops
     - 0
     - +0.157
     - none
     - 0
     - 6,243,060 die
     - signoff run --release, 27 December, 01:17 to 01:27
     - 31
   * - model accuracy, bae5349
     - passed in four sessions, bad input failed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - make -j 4 check-model-accuracy check-model-accuracy-case, 27 December, 00:55 to 01:19
     - 31
   * - CI, 7b9c589
     - 48 of 48 steps passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - .ci/run on a clean clone, 27 December, 00:56 to 01:17
     - 31
   * - make signoff on a fresh clone of 7b9c589, empty HOME
     - exit 0: SIGNOFF PASS at both levels with record checks, every project check, model accuracy
     - 0.000 latches, +0.920 flip-flops
     - 0
     - +0.157
     - none
     - 0
     - 6,243,060 die
     - make signoff SIGNOFF_JOBS=6, 27 December, 00:54 to 02:40
     - 31
   * - layouts of 29330f8, release 1.5
     - routed, top (the slice of bae5349 kept)
     - +0.828 top (flow)
     - 0
     - +0.146 top
     - none, none at 10% less capacity
     - 0
     - \-
     - make all, 27 December, 03:35 to 03:36
     - 32
   * - top sign-off, -j 8 --record, d949271
     - SIGNOFF FAIL, levels: the slice's report older than the top's RTL; a mutant of the new flag survived
     - 0.000 latches
     - 0
     - +0.145
     - none
     - 0
     - 6,243,060 die
     - signoff run --record, 27 December, 03:43 to 04:28
     - 32
   * - slice sign-off, -j 8 --record, a380258
     - SIGNOFF PASS, 29 checks
     - +0.771
     - 0
     - +0.094
     - none
     - 0
     - 1,332,400 die
     - signoff run --record, 27 December, 04:42 to 04:53
     - 32
   * - top sign-off, -j 8 --record, a380258
     - SIGNOFF PASS, 30 checks
     - 0.000 latches, +0.911 flip-flops
     - 0
     - +0.145
     - none
     - 0
     - 6,243,060 die
     - signoff run --record, 27 December, 04:53 to 05:40
     - 32
   * - project checks, a380258
     - every check and bad input, check-pin-list after the list was written again
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - make -k, 27 December, 04:43 to 05:25
     - 32
   * - model accuracy, a380258
     - passed in four sessions, bad input failed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - make -j 4 check-model-accuracy check-model-accuracy-case, 27 December, 05:25 to 05:50
     - 32
   * - slice sign-off, -j 4 --release, 3da6bf1
     - SIGNOFF PASS, 30 checks
     - +0.771
     - 0
     - +0.094
     - none
     - 0
     - 1,332,400 die
     - signoff run --release, 27 December, 05:40 to 05:56
     - 32
   * - top sign-off, -j 8 --release, 3da6bf1
     - SIGNOFF PASS, 31 checks
     - 0.000 latches, +0.911 flip-flops
     - 0
     - +0.145
     - none
     - 0
     - 6,243,060 die
     - signoff run --release, 27 December, 05:56 to 06:11
     - 32
   * - CI, 77c67ff
     - 48 of 48 steps passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - .ci/run on a clean clone, 27 December, 06:12 to 06:33
     - 32
   * - make signoff on a fresh clone of 3da6bf1, empty HOME
     - exit 0: SIGNOFF PASS at both levels with record checks, every project check, model accuracy
     - 0.000 latches, +0.911 flip-flops
     - 0
     - +0.145
     - none
     - 0
     - 6,243,060 die
     - make signoff SIGNOFF_JOBS=6, 27 December, 05:40 to 08:02
     - 32

Records
-------

============================== ======================================================
file                           record
============================== ======================================================
``01_first_synthesis.rst``     First synthesis
``02_slice_outline.rst``       Slice outline from utilization
``03_slice_routed.rst``        Slice routed without violations
``04_top_routed.rst``          Top routed with violations in the south strip
``05_ci_baseline.rst``         CI baseline of the working tree
``06_slice_signoff.rst``       First sign-off runs of the slice
``07_top_south_strip.rst``     Top routed clean after the south strip was rebuilt
``08_top_outline.rst``         Top outline at RTL freeze
``09_slice_signed_off.rst``    Slice signed off
``10_top_signoff_first.rst``   First sign-off run of the top
``11_top_signoff.rst``         Sign-off run of the top at RTL freeze
``12_top_closure.rst``         Closing the top's sign-off misses
``13_grid_antennas_mbist.rst`` Slice grid, strict antennas and the MBIST fail path
``14_top_overflow.rst``        Global route of the top without overflow
``15_outline_4to1.rst``        Outline at about 4:1
``16_flat_timing_corners.rst`` Flat timing at sign-off's corners
``17_grid_peak.rst``           Grid at the measured peak
``18_overflow_cause.rst``      Cause of the top's overflow at 3.86:1
``19_release.rst``             Release 1.0
``20_overflow_zero.rst``       Global route without overflow at 3.86:1
``21_release_1_1.rst``         Release 1.1
``22_spares.rst``              Spare cells
``23_merged_views.rst``        Timing models of both modes
``24_flow_parasitics.rst``     Flow parasitics of sign-off
``25_release_1_2.rst``         Release 1.2
``26_model_allowances.rst``    Derate and other mode over every arc
``27_top_measured.rst``        Area and routing of the top at release 1.2
``28_top_margin_causes.rst``   Causes of the top's area and routing margin
``29_release_1_3.rst``         Release 1.3, first layout
``30_top_rail_stacks.rst``     Rail stacks of the top's north rows
``31_release_1_4.rst``         Release 1.4
``32_release_1_5.rst``         Release 1.5
============================== ======================================================

Both levels were signed off at the outline of RTL freeze (records 09 and 12, and again in record 13), and at
3.86:1 (records 15 and 19, and with the global routes of record 20 in record 21), and release 1.2, with spare
cells and the flow on sign-off's wire parasitics, in record 25, and release 1.3 at the outline of 3.82:1 in records
29 and 30, release 1.4 in record 31, and release 1.5 in record 32.
