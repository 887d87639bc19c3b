Slice routed without violations
===============================

The slice was taken through clock tree, routing and its views in the CI run of 24 December 2026 at 14:52 to 14:53
(``make ci``, which then ran ``make place-merge_slice views-merge_slice``, working tree after 8ed5beb with the
layout stages later committed as ed4cbe1 and 957b9fc). It routed with no router violation and no antenna violation,
and met setup and hold at the slow and fast corners on extracted parasitics.

Clock tree and hold
-------------------

The tree reaches 2,388 sinks with a latency of 1.32 to 1.44 ns and a skew of 119 ps. Each macro's clock pin is
reached 0.307 to 0.512 ns ahead of its capture registers, against the 0.2 ns that the read path needs
(Specification, Memories). Hold repair added 471 delay buffers after the tree and 132 more on the global routes,
603 in all, close to the one delay cell for each of the 608 macro inputs that the plan allowed for.

Routing
-------

The global route left 854 gcell edges above their adjusted capacity by 1,658 tracks in all, each of them still
with free tracks. The first pass of detailed routing had 5,159 violations, 3,499 of them shorts on Metal2, and the
next iteration cleared all of them. After routing, 109 nets broke the antenna rule. Jumpers and 8 diodes repaired
them, and the final antenna check found none. The worst setup path on extracted wires is the SRAM read path:

.. code-block:: text

   0.14    1.08 ^ u_bank0_u_macro_clock/X (sg13g2_buf_8)
   0.00    1.08 ^ u_bank0.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   6.76    7.84 ^ u_bank0.u_macro/A_DOUT[21] (RM_IHPSG13_1P_512x64_c2_bm_bist)
           7.84   data arrival time
   ...
                                  0.64   slack (MET)

The worst hold path at the fast corner ends at a BIST address pin of a macro:

.. code-block:: text

   g_bank2.u_bank2.u_macro/A_BIST_ADDR[5] (RM_IHPSG13_1P_512x64_c2_bm_bist)    0.91    1.01    0.10 (MET)

=========================== ======================= ======================= =======================
figure                      placement               clock tree              routing, extracted
=========================== ======================= ======================= =======================
setup WNS, slow corner      -0.15 ns (ideal clocks) met                     +0.64 ns
hold WNS, slow corner       -0.70 ns (ideal clocks) +0.26 ns                +0.25 ns
hold WNS, fast corner       not timed               +0.10 ns                +0.10 ns
design area                 833,965 um2 (63%)       853,145 um2 (64%)       854,997 um2 (65%)
router violations                                                           5,159 in the first pass, 0
antenna nets                                                                0
=========================== ======================= ======================= =======================

The abstract and the slow, typical and fast timing views that the top reads were written from this layout.

Sign-off timing
---------------

The sign-off timing and electrical checks had been run on the previous routed slice, at 10:20 on the same day
(``signoff run signoff/merge_slice.toml --only slack,electrical``, working tree after f6f24dd), with 5% OCV in
function and shift mode at three corners:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 36 s
   PASS  slack        39 of 39 items passed, 36 s
   figures: period_ns=7.692 setup_slack_ns=0.68381 hold_slack_ns=0.076323

Not checked
-----------

The router leaves 845 violations among cells, supplies, fill and blockages out of its count, the first of them a
short on Metal4. Only the sign-off DRC can clear them, and it has not been
run. The read outputs of the macros exceed the output capacitance limit of the macro's Liberty by 0.01 pF at 256
pins, and Tools, Physical flow gives the reason they are kept. The sign-off run above was made on the earlier
layout, not on this one. The slice's GDS was not rebuilt from this route, and no IR drop analysis has been run.
