Flow parasitics of sign-off
===========================

The flow's wire estimates and extraction were moved from the platform's RC script to figures fitted to the kit's
extraction (Specification, Wire parasitics), and both levels were laid out again with them on 26 December 2026 from
02:07 to 04:10, first on the release 1.1 flow (e031a5b and d5cb3a8), then with the spare cells (4b4f5fe) and the
timing models of both modes (f7d2eba). Each layout was timed in the flow's last report and, for the first layouts,
by ``signoff run --only timing`` on the same DEF.

Flow against sign-off
---------------------

With the new figures the flow's last slack follows sign-off's. On the first layouts with them (e031a5b, slice
02:23, top 02:26), the flow and sign-off read:

.. code-block:: text

   level       mode  corner setup, flow / sign-off    to flip-flops             hold
   merge_slice func  slow   +0.845 / +0.840 (+0.005)  +0.845 / +0.840 (+0.005)  +0.242 / +0.242 (-0.000)
   merge_slice func  fast   +2.461 / +2.483 (-0.022)  +2.461 / +2.483 (-0.022)  +0.069 / +0.069 (+0.000)
   merge_slice shift slow   +13.420 / +13.523 (-0.103) +13.610 / +13.629 (-0.019) +0.242 / +0.242 (-0.000)
   merge_slice shift fast   +14.272 / +14.305 (-0.033) +14.323 / +14.340 (-0.017) +0.069 / +0.069 (+0.000)
   merge_top   func  slow   -0.000 / +0.000 (-0.000)  +0.434 / +0.450 (-0.016)  +0.329 / +0.327 (+0.002)
   merge_top   func  fast   -0.000 / +0.000 (-0.000)  +2.757 / +2.748 (+0.009)  +0.095 / +0.106 (-0.011)
   merge_top   shift slow   -0.000 / +0.000 (-0.000)  +4.227 / +4.231 (-0.004)  +0.329 / +0.327 (+0.002)
   merge_top   shift fast   -0.000 / +0.000 (-0.000)  +4.563 / +4.560 (+0.003)  +0.095 / +0.106 (-0.011)

The one difference over 50 ps is the slice's ``scan_out[0]`` in shift mode at the slow corner. The port budgets
count from the register nearest the mean clock arrival, and the two sessions chose different registers
(``flash_ready`` at 1.46 ns in the flow, ``g_sequencer[2].u_sequencer.unit[8]`` in sign-off), 0.103 ns apart in
their arrival, so the path and its delay are the same and only the reference moves. The top's setup of 0.000 ns
is that of the lockup latches, which borrow.

Causes found on the way
-----------------------

Three faults that the platform's figures had hidden showed at once, and each was closed where it arose.

- The slice's timing-driven placement packed the merge datapath beside ``u_bank3``'s pins, and its first global
  route held five gcell edges one track over their adjusted capacity (x = 778 to 792 um, y = 237 to 346 um). With
  routability-driven placement, both global routes of the slice hold none.
- The top's placement repair on ideal clocks took 299 buffers out, among them the reset tree's, whose recovery
  checks it does not weigh. Timed in full, its result missed by 2.4 ns and the whole repair was taken back, so the
  placement stayed at -0.93 ns. The repair now keeps its buffers.
- The slices' inputs from the channel ports missed hold at the fast corner by 0.05 ns (sign-off, 296 endpoints,
  ``ch0_ret_data[20]`` to ``u_slice0/flash_ret_data[20]``): the slices' clocks arrive after the top's reference
  register there, and the port nets are kept from repair. Each channel input now gets the delay cell that the
  outputs had.

The slice's placement figures were then made to follow the estimate's own tree length (1.324 times the half
perimeter on the slice's long nets, 1.046 on the top's), from the review of the derivation (Design review, P2).

The top's utilization
---------------------

With the new figures every repair of the top worked against sign-off's wires, and the top's own cells grew from
412,900 um2 (release 1.1) to 425,000 to 438,000 um2, 72 to 74% of its strips against 68% within 3 points. Trials
on copies of the top's databases gave:

=============================================================== =================== ========== ========= =========
top, from the same slice and views                              overflow, 1st / 2nd own cells  setup, ns hold, ns
=============================================================== =================== ========== ========= =========
full repairs (3d9a179's placement, new views)                   24 / 1 edges        432,300    +0.753    +0.073
placement repair to the end, no recovery                        31 / 23 edges       431,300    +0.619    +0.097
placement density 0.70, global-route repair to -0.6 ns          none / none         stopped    -0.18 GR
placement density 0.70, global-route repair to 0                none / none         425,900    +0.454    +0.062
placement density 0.70, global-route repair to -0.3 ns          none / none         423,200    +0.749    +0.070
=============================================================== =================== ========== ========= =========

The run with the repair to -0.6 ns stopped before detailed routing, at -0.18 ns on the global routes ("GR").
The global-route estimate reads the top's long nets 40 to 60% above their extraction. On the worst path of the
first global route (``u_hazard.entry_valid[23]`` to ``u_hazard.g_entry[22].stored_id[5]``, -0.908 ns), the net
of ``rebuffer5088`` runs 1,138 um in the global route (418 um of it on Metal4, down into the slices' band and back)
between pins 695 um apart, and reads 0.252 pF against 0.184 pF extracted after detailed routing at the slow corner;
the same path, routed and extracted without any repair, has +0.411 ns. The repair on the global routes therefore
stops at -0.3 ns, and the repair on the routed wires, which reads the extraction, closes the rest.

Sign-off's timing of the last of these layouts (03:35) gave the channel outputs 0.444 ns of hold at the fast
corner through their delay cells, and the channel inputs 0.231 ns: with sign-off's parasitics the slices are
clocked after the top's reference register at the fast corner, where release 1.1's figures had them ahead. The
outputs therefore take plain buffers again, 716 cells and 6,500 um2 fewer. The top was then placed at four
densities with the repair on the global routes stopped at -0.3 ns:

================================= =================== ========== ========= =========
placement density                 overflow, 1st / 2nd own cells  setup, ns hold, ns
================================= =================== ========== ========= =========
0.65                              none / none         421,800    +0.802    +0.107
0.68                              none / none         425,400    +0.665    +0.080
0.70                              10 / 7 edges        432,100    +0.530    +0.079
0.72                              none / none         422,200    +0.782    +0.123
================================= =================== ========== ========= =========

The overflow follows small changes of the placement rather than the density itself, and 0.72 was taken, the
nearest to the former 0.75 that routes clean. Its own cells fill 70.4% of the strips.
