First synthesis
===============

The first synthesis of both levels was run on 24 December 2026, the slice at 07:21 (working tree after 4f11046,
committed as 83e6b4c) and the top at 07:38 (working tree after 14e368a, committed as 935640c). Both were trial runs
at the slow corner (1.08 V, 125 C) against the function-mode constraints, with four banks in the slice and the slice
as a black box in the top. The synthesis script in ``tools/`` came later, and it keeps every register of the RTL,
which adds a few percent of cells.

The plan had estimated 24,000 cells for each slice and 22,000 for the top, about 118,000 for the block. Synthesis
gave a third of that. Most cells of the slice are its 2,304 registers, 1,445 ``sg13g2_xnor2_1`` of the CRC logic
and 1,377 ``sg13g2_a22oi_1`` of the stream selection. The cell statistics of the slice:

.. code-block:: text

       7804   773122.928 cells
          4   600409.625   RM_IHPSG13_1P_512x64_c2_bm_bist
       2304   112870.195   sg13g2_dfrbpq_1

The worst estimated path of the slice was the SRAM read path, 6.43 ns from ``A_CLK`` to ``A_DOUT`` into the capture
register, with 0.80 ns to spare by the synthesis estimate. The top met the clock by 0.02 ns by the same estimate,
on the write counter of the completion unit, and missed it by 0.35 ns before the buffering that the estimate
counts.

================================ ================== ================== =========================================
figure                           plan estimate      first synthesis    ``make synth``, working tree after 8ed5beb
================================ ================== ================== =========================================
slice cells                      24,000             7,804              8,230
slice registers                  about 2,000        2,304              2,384
slice cell area without macros   347,000 um2        172,700 um2        180,100 um2
top cells                        22,000             9,816              9,816
top registers                    about 5,000        3,828              3,828
top cell area                    488,000 um2        246,400 um2        246,400 um2
block cells (4 slices and top)   about 118,000      41,032             42,736
================================ ================== ================== =========================================

The last column comes from the synthesis step of ``make ci`` at 14:52 on the same day.

Decision
--------

``BANKS`` stays at 4, the planned value. The sign-off command fits about 150,000 synthesized cells at 130 nm in one
level, and the requirements allow the bank count below its range only when trial synthesis exceeds that. At 41,000
cells for the whole block there is no such case. The slice RTL was also elaborated at 2, 3 and 4 banks without
error.

Because the cell area is half the estimate, the outlines of the plan were too large for the utilization targets.
The slice's outline was set again from utilization (Slice outline from utilization), and so were the top's strips.

Not checked
-----------

The slack figures are estimates of synthesis with ideal clocks and estimated wires. The counts leave out what
layout adds: scan flip-flops in place of plain ones, port buffers, antenna diodes, hold delay cells and the clock
tree.
