First sign-off run of the top
=============================

``signoff run signoff/merge_top.toml -j 4 --record`` on a clean checkout of d42b607 (24 December 2026, 18:02 to
18:52, stopped before its DRC check once its findings had called for changes) failed five checks. The lock, design,
structure, crossings, grid, antenna, routing, LVS, clocks, constraints, SDC, power, IR, bench, coverage and mutant
checks passed.

.. code-block:: text

   FAIL  slack        44 of 45 items passed
           fail setup/func/slow_1p08V_125C: -0.75335 ns (at least 0), u_ingress.head[18]$_DFF_P_/Q to
           u_hazard.g_entry[0].u_gate.u_cell/GATE; 188 of 8842 endpoints miss, by 61.31 ns in all
   FAIL  electrical   14 of 19 items passed
           fail slew/func/slow_1p08V_125C: 9 pins over; worst u_ingress.head[19]$_DFF_P_/RESET_B 2.732 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer3373/X 306.9 fF (at most 300)
           fail port_buffers: 7 ports meet logic with no buffer or pad between: host_in_crc[1], ...
   FAIL  equiv        fail macros: 16 of 1144 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed3, ones: merge_slice.sv:482: Assertion failed in merge_tb.dut.u_u_slice3
   ERROR placement    error legal: check_placement gave no verdict

Causes and fixes
----------------

The setup miss ends at the enable of a hazard entry's clock gate. A gate's enable is checked against the gate's own
clock, which the tree reaches 0.84 ns before the leaves, and the launching head register sat behind a clock gate of
its own, so it was launched late. The flow's timing had not shown the miss. The loads of the hazard entries, the
skid queue and the head register are decided late in the lookup cycle, and they now go through enables to
registers on the leaves (c98d686).

The slew misses were tie nets. Every scan flip-flop without a reset has its clear tied high, and repair had
buffered the shared tie nets into long chains. Each tied pin now gets its own tie cell after global placement.
Repair also moved logic onto seven host inputs beside their port buffers, so the port nets are now kept from repair,
and repair keeps 15% of slew and capacitance in hand for sign-off's maximum RC, 12% above the flow's extraction.

The slices' scan inputs come through the lockup latches that the layout adds, so they are listed with the inserted
scan ports. The assertion fired in the slice's RTL, which the top's netlist runs use, on the first clock edge from a
random start, before the reset had cleared ``port_open``; the slice's assertions are now held off while ``rst_n``
is low.

The placement check did not run: OpenROAD's check_placement stopped with a range error on the top's database.

.. code-block:: text

   RESULT 1 vector::_M_range_check: __n (which is 334) >= this->size() (which is 31)

The top has rows only in its north and south strips, 31 rows in all with the slices between them, and the index
of 334 is a row counted across the slices' height. The router's own check_placement passes on the same layout at
the end of routing, after every filler is placed again, and stands in for it.
