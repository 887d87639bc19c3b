Timing models of both modes
===========================

The runs below were made on 26 December 2026 in one build folder, on the layouts that the flow builds from c55de16.
Neither level was laid out again.

Views
-----

The slice's timing views had been written in func mode from the flow's extraction at nominal capacitance, so the
slow and fast views left out the 12% by which sign-off scales capacitance, and the top's sign-off timed shift mode
against views that held no arc at ``scan_en`` or ``scan_mode``. From 971baf5 both levels' models are written with
neither mode's case analysis, each from its corner's parasitics extracted as sign-off extracts them (84fb6f3). The
slice's corner SPEF equal those of ``make flat-timing`` in content, and the top's hand-off SPEF equal its flat
timing SPEF.

Against views written at the same parasitics in func mode alone and in shift mode alone, the merged views add the
setup and hold arcs of ``scan_en`` and ``scan_mode``, move the setup arc of ``rst_n`` from -0.279 to +4.933 ns at the
slow corner (the scan-mode path to every register's clear), and differ by at most 0.0004 ns on every other arc. The
top's merged models add the same arcs and the setup arcs of ``scan_in``, which func mode makes false paths.

Top's sign-off timing
---------------------

``signoff run signoff/merge_top.toml --only timing -j 4`` passed with the new views (8 checks, ``build/signoff/
top_views``), and the same run with the former views, from a copy of the layout folder that holds them, gave the
figures before (``build/signoff/top_oldviews``). Slack in ns, former views / new views:

===== ====== ========================== ========================== ======================================
mode  corner setup to flip-flops        hold                       ``u_slice3/rst_n`` setup
===== ====== ========================== ========================== ======================================
func  slow   +0.223 / +0.223            +0.209 / +0.209            +6.382 / +1.204
func  fast   +2.719 / +2.726            +0.059 / +0.062            +7.228 / +5.113
shift slow   +4.230 / +4.230            +0.209 / +0.209            +38.690 / +33.512
shift fast   +4.554 / +4.554            +0.059 / +0.062            +39.536 / +37.421
===== ====== ========================== ========================== ======================================

The lockup latches give 0.000 ns of setup in both runs, since they borrow. No endpoint was added or lost. The
slices' reset pins moved by up to 5.178 ns at the slow corner and 2.117 ns at the fast one, and only because the merged
view carries the scan-mode arc: flat timing gives ``u_slice3/rst_n`` +5.054 ns in func mode at the slow corner. No
exception was added for it. Every other endpoint moved by at most 0.148 ns, the slices' outputs later at the slow
corner (``ch2_rd_cmd_unit[2]`` output setup) and the slices' inputs' hold better at the fast corner
(``u_slice3/flash_rd_credit_valid`` from +0.059 to +0.084 ns), from the capacitance that the views now carry.

Model accuracy
--------------

The allowances were derived from their sources and committed at 77ae6a5 before the check ran on the new models
(Integration notes, Model accuracy). The first run, at 49e0d07 (02:24 to 02:38), failed on 32 items, all in shift
mode, where the top's model was compared for the first time:

.. code-block:: text

   FAIL shift slow setup: scan_in[0] model 16.921 ns, true 0.000 ns, 16.921 ns optimistic, over the top allowance of 0.100 ns
   FAIL shift fast setup: scan_in[0] model 18.722 ns, true 0.000 ns, 18.722 ns optimistic, over the top allowance of 0.040 ns

The top ends the setup paths of ``scan_in[0]`` to ``scan_in[15]`` at the lockup latches in front of the slices, which
borrow, so its slack there is 0.000 ns, while the model times through the latch (16.933 ns at ``u_slice0/scan_in[0]``
in the same session). The check was wrong to judge them. From 200ba1c it marks a port whose setup path ends at a
latch and treats it as a lockup slice pin: setup shown, hold judged as a chain input's. No allowance changed. The
second run (02:38 to 02:52) passed, and the bad input failed as it must:

.. code-block:: text

   slices func slow setup data largest optimistic +0.002 ns at u_slice2/bist_res_fail[1] (model 5.535, true 5.534), allowed 0.120
   top func slow hold scan largest optimistic +0.089 ns at scan_in[11] (model 2.880, true 2.790), allowed 0.660
   top shift fast setup output largest pessimistic -0.006 ns at scan_out[13] (model 17.046, true 17.051), allowed 0.040
   pass model accuracy: 4 sessions

The first start of the check, before 49e0d07, began to lay the top out again, because its sessions listed the
routed netlist as a prerequisite and the slice's views were newer than the top's floorplan. It was stopped during
routing, after the floorplan, grid, placement and tree stages of the top had been written again from the new
views. The routed database, DEF, netlist, GDS and SPEF of the top are those of c55de16, but the top's earlier stage
files in this build folder are not the ones it was routed from. The check no longer builds what it reads (49e0d07).

Slice port budgets
------------------

``signoff/merge_slice.toml`` now gives the shift budget of ``scan_*`` ahead of the catch-all. ``signoff validate``
accepts it and ``signoff run signoff/merge_slice.toml --only timing -j 4`` passed (setup +0.556 ns, hold +0.062 ns).
With the shift scan budget lowered to 20 ns in a scratch copy of the constraints, the sdc check failed on
``scan_in`` and ``scan_out`` in shift mode (``max at least 25``) in the new order and also in the former one, so the
25 ns entry bound in both.

Not run
-------

CI, a full sign-off run of either level and ``make signoff`` were not run. The top was not laid out again with the
new views, as it was at 1cd74e7 (Runs, Release 1.1).
