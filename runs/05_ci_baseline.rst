CI baseline of the working tree
===============================

``make ci`` was run on 24 December 2026 from 14:52 to 14:57 on the working tree after 8ed5beb, with the clock tree
and routing stages that were committed later as ed4cbe1 and 957b9fc. It is the reference for the state of both
levels at placement. The CI script of that time took each level through placement (the slice also through routing
for its views) and failed a level whose placed setup slack was negative.

.. code-block:: text

   == slack-merge_slice
   FAIL slack-merge_slice
   placed setup WNS of merge_slice: -0.15 ns
   == slack-merge_top
   FAIL slack-merge_top
   placed setup WNS of merge_top: -0.57 ns
   ...
   failed: slack-merge_slice
   failed: slack-merge_top
   9 passed, 2 failed

Synthesis, the floorplan check of both levels and of its bad input, the early sign-off checks of both levels,
equivalence of both synthesized netlists with the RTL, and the bench under sign-off at both levels passed.

The slice
---------

The slice misses by 0.15 ns on its output port ``bist_res_fail[2]``, under its own budget of 4.0 ns. The register
sits in the pin channel of banks 2 and 3, 858 um south of its port, and placement drove the wire through two
``sg13g2_buf_1`` with slews of 1.45 and 1.31 ns:

.. code-block:: text

   2    0.01    0.09    0.33    0.33 ^ u_bist.bist_res_fail[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1    0.23    1.45    1.00    1.32 ^ rebuffer2213/X (sg13g2_buf_1)
   1    0.21    1.31    1.52    2.85 ^ rebuffer895/X (sg13g2_buf_1)
   1    0.02    0.17    0.74    3.59 ^ output3294/X (sg13g2_buf_1)
                        -4.00    3.44   output external delay
                                -0.15   slack (VIOLATED)

The timing repair of the clock tree stage starts from this path and closes it, and the slice meets setup from then
on (Slice routed without violations).

The top
-------

The top misses by 0.57 ns on ``host_in_ready``, on the path from the header register through the hazard lookup.
The lookup compares the unit of the header with the 32 entries of the table, and placement spread the entries along
the north strip. On the worst path the header register ``u_ingress.head[35]`` sits at x = 2,831 um, the comparator
of the entry at x = 4,075 um above ``u_slice3``, and ``host_in_ready`` at x = 1,380 um, so the path crosses about
4,000 um of the strip within one cycle. Its two largest delays are a ``sg13g2_buf_1`` inserted for wire length and
a ``sg13g2_nor4_1`` driving 0.06 pF:

.. code-block:: text

   5    0.12    0.76    0.86    1.74 ^ max_length4622/X (sg13g2_buf_1)
   5    0.03    0.15    0.27    2.00 v _06114_/Y (sg13g2_inv_4)
   1    0.00    0.08    0.20    2.21 v _07265_/Y (sg13g2_xnor2_1)
   1    0.06    1.68    1.39    3.60 ^ _07267_/Y (sg13g2_nor4_1)
   ...
   1    0.01    0.11    0.13    7.66 ^ _11890_/Y (sg13g2_nor2_1)
                  0.11    0.00    7.66 ^ u_ingress.host_in_ready$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
                                -0.57   slack (VIOLATED)

The same lookup also sets the table's own registers, and the worst of them (``u_hazard.close_unit[10]``) misses by
0.01 ns.

Fix
---

CI now holds the placed setup slack of each level to -0.38 ns, 5% of the period, because placement times with ideal
clocks and the clock tree stage repairs misses of that order, as the slice shows. Routed layouts are held to met
setup and hold on extracted wires. Under this rule the slice passes and the top fails, and the top's miss is listed
in ``signoff/pending`` as ``placed-merge_top``.

For the top, commit b187574 takes ``host_in_ready`` from the registered fill count of the ingress buffer, one slot
earlier than before, so that the hazard lookup leaves its input cone. The spread of the table along the strip is
not changed by it. The change had not been through placement at the time of this record.

========================================= ============================= =============================
figure                                    slice                         top
========================================= ============================= =============================
placed setup WNS                          -0.15 ns                      -0.57 ns
placed setup TNS                          -0.15 ns                      -0.63 ns
placed hold WNS, ideal clocks, slow       -0.70 ns                      +0.29 ns
rule of the baseline: WNS at least 0      failed                        failed
rule since 3100503: WNS at least -0.38 ns passed                        failed, listed in pending
setup WNS after the clock tree            met                           not run on this placement
========================================= ============================= =============================

Not checked
-----------

The bench under sign-off ran with ``--only lock,design,bench``, which leaves out the goals. Its workload gave
``bench_host_cycles_per_sector=66.94`` against the limit of 64 in the top's limits, and the run still passed,
because no step of CI compares the figure with its goal. The top was not taken past placement in this run, and its
slack at placement is the only timing figure of the top on this working tree. The mutant run was not part of CI at
the time.
