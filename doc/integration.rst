Integration notes
=================

``merge_top`` is delivered as a hard block for the controller's top level. It sits between the host buffer manager
to the north and the four channel sequencers to the south, with the TAP and scan ports on its west edge. It needs
one function clock, the test clock, two resets, the scan controls, and supply at ten taps on its north edge. Its
size and floorplan are given in Specification, Floorplan, and its ports and protocols in Interface.

Clocks and resets
-----------------

================= ============================================================================ ====================
signal            what the block expects                                                       minimum length
================= ============================================================================ ====================
``clk``           130 MHz in function and 25 MHz in scan shift, at the centre of the north
                  edge
``jtag_tck``      20 MHz at most and asynchronous to ``clk``, and it may stop while the TAP is
                  idle
``rst_n``         asserted at power-up and whenever the function must restart, with            16 ``clk`` cycles
                  asynchronous assertion and release, with or without ``clk`` running          (123 ns)
``jtag_trst_n``   asserted at power-up, asynchronous                                           2 ``jtag_tck``
                                                                                               cycles (100 ns)
both resets       asserted together, ending in either order                                    123 ns
``scan_en``       low in function, high in scan shift
``scan_mode``     low in function, high in scan test
================= ============================================================================ ====================

The minimum lengths are those of Interface, Resets. ``rst_n`` clears the whole ``clk`` domain, the MBIST start
toggle and the status crossing on the TAP side. ``host_in_ready`` and every ``chk_ready`` are low from its assertion
until the slices are ready again, and ``host_in_ready`` is low at the first four rising edges of ``clk`` after the
release. Writes in flight when ``rst_n`` asserts are lost without completion, so the host buffer manager must treat
every write without a completion as not done and send it again after ``host_in_ready`` rises. A ``rst_n`` during an
MBIST run abandons the run (Specification, Resets). ``jtag_trst_n`` puts the TAP into Test-Logic-Reset with IDCODE
selected, and function and an MBIST run go on.

The block synchronizes the release of ``rst_n`` itself, in the top and in each slice, so the chip may drive it from
any domain. The release of ``jtag_trst_n`` is not synchronized. The TAP stays in Test-Logic-Reset while ``jtag_tms``
is high, so ``jtag_tms`` must be high, or ``jtag_tck`` stopped, when ``jtag_trst_n`` is released. The block's
constraints bound the release path from each reset pin to one period of its clock (7.692 ns for ``rst_n``, 50 ns for
``jtag_trst_n``) and check no hold on it.

The Liberty model gives the timing of every port against the ``clk`` pin with the block's own clock tree included,
so the chip's clock tree balances the block like any other sink.

Port budgets
^^^^^^^^^^^^

The budgets of Specification, Port budgets are the share of each cycle that the chip's logic outside may take, as
input and output delay against the mean clock arrival at the block's port registers. The minimum delay outside is
0 ns for every port, so the block meets hold at its pins on its own. The block was timed with each input driven by
``sg13g2_buf_4`` and each output loaded with 20 fF.

=============================================== ====== ============ ========= ====================================
ports                                           edge   clock        budget    mode
=============================================== ====== ============ ========= ====================================
``host_*``, inputs and outputs                  north  ``clk``      3.1 ns    func
``ch0_*`` to ``ch3_*``, inputs and outputs      south  ``clk``      3.5 ns    func
``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``        west   ``jtag_tck`` 20 ns     func and shift
``scan_en``, ``scan_mode``, ``scan_in[19:0]``,  west   ``clk``      20 ns     shift (40 ns cycle); in func
``scan_out[19:0]``                                                            ``scan_in`` and ``scan_out`` have no
                                                                              setup check and keep their hold
``scan_in[20]``, ``scan_out[20]``               west   ``jtag_tck`` 20 ns     shift
=============================================== ====== ============ ========= ====================================

Host buffer manager
-------------------

The host buffer manager sends writes and configuration packets as given in Interface, Host port. It sends the
sectors of a write back to back, each of 64 beats, and takes completions in any order. A completion with status 1
means that a sector of the unit failed its CRC and was sent to the channel with an inverted CRC, so the write must
be treated as failed.

Channel sequencers
------------------

Each channel sequencer serves one slice through the ``chk_`` ports beneath it and must keep the rules of Interface,
Commands and credits. At the chip level they mean the following.

- The sequencer grants credits only while ``chk_ready`` is high, and takes their generation from ``chk_gen``.
  Initial program credits have ``prog_credit_init`` high. ``chk_gen`` has no reset, and it is defined only while
  ``chk_ready`` is high. A four-state simulation of the netlist shows it unknown until then.
- Every channel port passes through a delay cell in the south strip, inside the 3.5 ns budgets (Specification,
  Port budgets).
- It keeps a record of every read and program command that it has taken from the slice. When ``chk_ready`` falls,
  it finishes or cancels each of them and drops their returns and credits before it grants a new credit. The
  generation in the tags is a second guard and does not replace this.
- It returns each read as eight whole sectors in any order, with the command's tag, and interleaves reads only at
  sector boundaries.
- It takes a program's 512 beats in sector order after the program command, and may hold ``prog_ready`` low at any
  time. It rejects a sector whose CRC does not match, which is how the block marks a sector in error.
- It sends the program credit with the command's tag when the program has finished. The block sends the host
  completion of the write only after that credit.

Pins
----

Pin list gives every port group by edge, with its bits, layers, pin size, first and last position, pitch and bit
order, and the supply taps and obstructions. ``make pin-list`` generates it from the top's abstract in the hand-off
folder, ``build/handoff/merge_top/merge_top.lef``, and it gives the pins of the top laid out from 29330f8 (27
December), on whose abstract ``make check-pin-list`` passes. The channel pins of the south edge lie straight beneath
the slice's own pins and follow the slice's layout. The pins of the north and west edges are placed by the top's
flow within fixed spans of those edges, so a new layout of the top can move them within their spans. ``make
check-pin-list`` fails where the list differs from what the abstract gives, where the abstract can't be read, or
where a pin lies on no edge or on an edge that its group does not belong to. The figures below are taken from it.
Compared by hand at 07bbe41, the abstract's 1,485 pins equalled the pins of the routed DEF of de8998d in layer and
shape, and each of their shapes, the ten taps included, carried a label of its name on its own layer in the top's
GDS; that comparison was not repeated on later layouts.

========== ================================ ======= =================== ==========================================
edge       ports                            pins    layers              positions (um)
========== ================================ ======= =================== ==========================================
north      ``host_*``, ``clk``, ``rst_n``   226     Metal2, Metal4      completions from 303.84 to 748.32,
                                                                        inputs from 3,543.84 to 4,792.80,
                                                                        ``clk`` and ``rst_n`` at 2,423.52
south      ``ch0_*`` to ``ch3_*``           1,208   Metal2              group 0 from 30.72 to 1,187.52, and
                                                                        groups 1 to 3 the same 1,219.20, 2,448.00
                                                                        and 3,667.20 further east
west       ``jtag_*``, ``scan_*``           49      Metal3, Metal5      y from 1,157.10 to 1,237.74
east       none
========== ================================ ======= =================== ==========================================

Every signal pin is 0.20 um wide along its edge and 0.72 um deep. The host inputs lie above the ingress and the
completions above the completion unit, where the logic that takes them is placed (Specification, Floorplan). On the
north edge a pin on Metal2 and one on Metal4 may share an x, and neighbours stand at least 0.96 um apart. The
channel pins lie on Metal2 at least 2.40 um apart. Two bits of each channel group lie apart from the rest:
``chk_prog_credit_tag[1:0]`` are 436.80 um and more west of the group's other pins (at 30.72 and 33.12 um for group
0, whose other pins start at 469.92 um).

The bits of most buses do not lie in bit order along the edge, so the chip's wiring must take each bit's position
from Pin list or the abstract, not from a bus order. Thirteen buses are in bit order (``host_cpl_status`` and each
channel's ``ret_tag``, ``ret_sector`` and ``rd_cmd_tag``). Each channel's ``ret_data``, ``ret_crc`` and
``rd_cmd_unit`` lie in the order of their names as text (bit 0, bits 10 to 19, bit 1, bits 20 to 29, and so on).
The rest, ``host_cpl_data``, ``host_cpl_id``, ``host_in_hdr``, ``host_in_data``, ``host_in_crc``, ``scan_in``,
``scan_out`` and each channel's ``prog_cmd_tag``, ``prog_cmd_unit``, ``prog_data``, ``prog_crc``, ``prog_sector``
and ``prog_credit_tag``, are in no order.

The abstract gives each input's gate area and each output's diffusion area for the chip's antenna check. Five
inputs have no gate area: ``host_in_hdr[7]`` and ``host_in_hdr[47:44]``, the header's reserved bits, reach no cell
in the routed netlist, so they load the chip's driver with their pin shape alone. Interface, Sectors and
packets asks for them to be 0.

Supply and routing over the block
---------------------------------

Supply enters only at five VDD and five VSS taps on TopMetal2 along the north edge, fixed by the chip's pad plan.
In the abstract each tap is 20.00 x 20.00 um, from y = 1,257.64 um to the north edge. The VDD tap of pair i (0 to 4)
starts at x = 466.14 + 977.28 i um, and the VSS tap of the pair 5.00 um east of it, so pair i is centred at
488.64 + 977.28 i um, (2i+1)/10 of the die width. The block has no other supply connection.

The abstract obstructs Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 with one rectangle over the whole die,
0 to 4,886.40 um by 0 to 1,277.64 um. TopMetal2 is obstructed everywhere but over the ten taps, including the
5.00 um gap within each pair, by twelve rectangles. The chip may therefore route nothing across the block on any
layer. It reaches the block only at the signal pins on the edges and at the taps, where its TopMetal2 supply lines
must end. Every chip connection between the north and south sides goes round the east or west end of the block,
4,886.40 um apart. The obstructions also cover the pins' own shapes on Metal2 to Metal5, so the chip router must
take a pin as accessible through an obstruction on its layer. The NWell and pSD of the cells at the ends of the
top's rows reach 0.24 um beyond the west and east edges (Fill), so a chip cell placed against either edge must
keep the well and implant rules to them.

Grid at peak workload
---------------------

The peak workload of the block is MBIST on all 16 macros. On the routed netlists it draws 188.65 mW, against
79.38 mW at full load, at the typical corner (1.20 V, 25 C) that the peak-power runs use. The figures below are for
the top laid out from 29330f8 with the slice of bae5349. They were made by ``make peak-power`` and ``make
grid-report`` at 29330f8 (27 December, in the project checks from 04:43 to 05:23). ``make grid-report`` reads the
peak from the summaries of the two peak-power runs and writes the tables to ``build/checks/grid_peak/report.rst``.
The drop map below was drawn by ``make grid-picture`` from the activity analysis of the same run.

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
measured    188.65 mW by class, as for the estimate                                        measured total,
                                                                                           estimated spread
activity    188.65 mW by instance: each cell's own power in the MBIST run's window,        measured activity
                      from the activity dumped in that run
=========== ========= ==================================================================== =====================

The activity analysis gives the top's own cells 18.6 mW and each slice 42.5 mW at the peak. The class split gives
15.2 mW and 43.4 mW for the same total, and 20.1 mW and 57.5 mW for the estimate. The four slices draw the same
power to within 0.01%, and the slice is analysed with each of its cells at its largest power in any of the four. The
list of cell powers must sum to the peak run's total within 6 uW, or the analysis stops.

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
estimate    VDD   2.54 + 7.58 = 10.12, 0.84%     3.17 + 9.48 = 12.65, 1.05%
estimate    VSS   3.32 + 7.98 = 11.30, 0.94%     4.15 + 9.97 = 14.12, 1.18%
measured    VDD   1.92 + 5.72 = 7.64, 0.64%      2.39 + 7.15 = 9.55, 0.80%
measured    VSS   2.51 + 6.02 = 8.53, 0.71%      3.13 + 7.52 = 10.66, 0.89%
activity    VDD   2.25 + 7.50 = 9.75, 0.81%      2.81 + 9.37 = 12.18, 1.02%
activity    VSS   2.77 + 7.55 = 10.32, 0.86%     3.46 + 9.44 = 12.90, 1.07%
=========== ===== ============================== ==============================

At the measured peak the worst rail is VSS, at 1.07% of 1.2 V at 1.25 times peak power against the limit of 2%.
At the peak the top takes 0.63% of its 1.0% and the slice 0.23% of its 0.6%. Spread by instance, the top's drop is
larger than spread by class at the same total, because its own cells draw 18.6 mW rather than 15.2 mW and most of
them lie in the north strip. Its worst VDD terminal lies in the south strip beneath slice 0, on the rail between the
two rows of port cells, and its worst VSS terminal in the north strip over slice 1, whose rails are fed from a via
stack every 212 um (Specification, Power grid).

========= ===== =========== ===================================================== ====================
analysis  rail  level       worst terminal                                        location (um)
========= ===== =========== ===================================================== ====================
estimate  VDD   slice       ``input3600``                                         (603.6, 15.4)
estimate  VDD   top         ``u_slice3/VDD``                                      (4294.6, 1132.9)
estimate  VSS   slice       ``input3620``                                         (552.3, 11.5)
estimate  VSS   top         ``_17205_``                                           (500.1, 1243.4)
activity  VDD   slice       ``input3653``                                         (467.0, 7.4)
activity  VDD   top         ``FILLER_1_1088``                                     (522.7, 7.6)
activity  VSS   slice       ``input3654``                                         (465.1, 4.0)
activity  VSS   top         ``FILLER_15_4274``                                    (2051.8, 1198.3)
========= ===== =========== ===================================================== ====================

The slice's locations are in its own coordinates. Slice k lies at (20.2 + 1,219.2 k, 22.7) um in the top. The
measured analysis by class has the worst terminals of the estimate, but for the slice's VSS (``FILLER_2_1023`` at
(491.3, 11.3)). The slice's worst terminals are buffers and delay cells on its inputs at its south edge. A filler's
terminal stands for the rail that it joins, and ``u_slice3/VDD`` is the TopMetal1 supply pin of slice 3.

.. figure:: pictures/merge_top_ir.png

   Drop of both levels on each rail at 1.25 times the measured peak, spread by instance, in squares of 8 um, each
   showing its worst terminal. Inside a slice the slice's own drop is added to the top's drop at that slice's
   supply terminal, and each macro is filled with the drop at its pins. Squares without a cell are white, and the
   taps are black.

The map's worst is 9.96 mV on VDD, at an input cell on the south edge of slice 3, and 9.83 mV on VSS, at one on the
south edge of slice 0, both beneath the slices' macro columns. Both lie below the sums of the table, which add the
two levels' worsts at different places.

Tap currents
^^^^^^^^^^^^

A tap's current is the sum of the currents that leave its TopMetal2 shape in the analysis. The five taps of each
rail carry the whole current that the top draws within 1%, or the report fails. Each tap is 20 x 20 um.

===== ================== ================ ================ =================
tap   centre (um)        activity, at     activity, at     estimate, at
                         peak (mA)        1.25 x (mA)      1.25 x (mA)
===== ================== ================ ================ =================
VDD 0 (476.1, 1267.6)    30.77            38.47            51.02
VDD 1 (1453.4, 1267.6)   29.50            36.87            49.00
VDD 2 (2430.7, 1267.6)   33.47            41.83            55.67
VDD 3 (3408.0, 1267.6)   30.83            38.54            51.09
VDD 4 (4385.3, 1267.6)   32.64            40.80            53.64
VSS 0 (501.1, 1267.6)    32.27            40.33            53.53
VSS 1 (1478.4, 1267.6)   30.56            38.21            50.79
VSS 2 (2455.7, 1267.6)   32.21            40.27            53.54
VSS 3 (3433.0, 1267.6)   30.29            37.86            50.17
VSS 4 (4410.3, 1267.6)   31.88            39.85            52.40
===== ================== ================ ================ =================

Each rail carries 157.2 mA at the measured peak. The centre VDD tap carries the most, 6% above the mean of a tap,
and the largest current of a tap at 1.25 times the estimate is 55.7 mA, against the 85 mA for which the straps and
vias beside each tap are sized (Specification, Strap sizing).

Current density
^^^^^^^^^^^^^^^

The limit is 70% of the technology LEF's DC current density limit (DCCURRENTDENSITY, per micron of width for
metal and per cut for vias), in every strap, via and macro pin at 1.25 times peak power. The Metal1 rails count as
straps, and the standard cells' own Metal1 pins are left out. A via's location is the centre of its array.

=========== =========== ========= ===== ==================== ========= ===========
level       element     layer     net   location (um)        activity  estimate
=========== =========== ========= ===== ==================== ========= ===========
slice       strap       Metal1    VSS   (757.9, 328.9)       17.1%     13.5%
slice       via         TopVia1   VDD   (739.5, 746.5)       2.8%      3.5%
slice       macro pin   Metal4    VSS   (773.2, 669.2)       6.6%      7.8%
top         strap       Metal1    VDD   (3688.8, 1270.1)     30.5%     27.7%
top         via         TopVia2   VDD   (455.3, 1119.0)      8.1%      10.9%
top         macro pin   TopMetal1 VDD   (2402.4, 1125.2)     3.7%      5.0%
=========== =========== ========= ===== ==================== ========= ===========

The locations are those of the activity analysis, and the estimate's column gives the worst of the same layer under
the estimate, wherever it lies. Under the estimate the worst strap of the slice is a Metal1 VDD rail at (791.5,
771.1) um, and the worst strap of the top a Metal1 VDD rail at (4438.2, 1171.8) um. The top's worst via is the same
TopVia2 array in both analyses. The top's worst rail, 30.5%, is the VDD rail between the first and second rows from
the north edge, 17 um east of a via stack, among the ingress's registers and input delay cells. The four northmost
rows draw about twice the power of a row further south, and their rails have a stack every 106 um where the other
rows of the north strip have one every 212 um (Specification, Power grid). The worst macro pins are ``VSS!`` of
``u_bank1.u_macro`` in the slice and the ``VDD`` pin of ``u_slice1`` in the top, in every analysis. Of the straps
that the top's grid adds, TopMetal1 reaches 13.9% and TopMetal2 5.9% in the activity analysis. The report gives
every layer.

Limits of these figures
^^^^^^^^^^^^^^^^^^^^^^^

- The power is the average over the MBIST run's window (19,449 to 58,901 ns) at the typical corner. The drop at
  the slow corner and the dynamic drop within a cycle were not analysed.
- The activity analysis gives each cell the power that the timer gives it from that window. The timer's leakage
  is slightly negative for 26 antenna diodes (0.16 nW in all), which the analysis takes as zero.
- The sum of the two levels' worsts is an upper bound of the drop at any one cell.

Test
----

Scan
^^^^

The chip's test controller drives ``scan_en``, ``scan_mode`` and the 21 scan chains (Specification, Scan).
``scan_mode`` bypasses the reset synchronizers and ``scan_en`` selects shift. Every flip-flop is a scan
flip-flop, and lockup latches stand where a chain enters or leaves a slice.

========= ========================== ===================== ======================= ==========================
chain     ports                      clock in shift        flip-flops of           length, shift cycles
========= ========================== ===================== ======================= ==========================
0 to 15   ``scan_in[4k+3:4k]`` and   ``clk``, 25 MHz       slice k (``u_slicek``), 596 flip-flops (597 on odd
          ``scan_out[4k+3:4k]``                            four chains each        chains) and 2 lockup
                                                                                   latches, as many cycles
16 to 19  ``scan_in[19:16]`` and     ``clk``, 25 MHz       the top's logic         924 flip-flops (925 on odd
          ``scan_out[19:16]``                                                      chains), as many cycles
20        ``scan_in[20]`` and        ``jtag_tck``, 20 MHz  the TAP                 59 flip-flops, 58 cycles
          ``scan_out[20]``
========= ========================== ===================== ======================= ==========================

No chain joins the two clocks. Chains are balanced within each level, so a load of the ``clk`` chains takes 925
cycles, 37.0 us at 25 MHz. The lengths are those of ``make scan-shift`` on the routed netlists of 29330f8 (27
December, in the project checks from 04:43 to 05:23), which traced all 13,301 scan flip-flops onto the chains, the
spare scan flip-flops apart, and saw each chain's pattern after exactly its number of shift cycles. Chain 20 shifts
in one cycle fewer than it has flip-flops, since it starts with the TAP's falling-edge flip-flops (Specification,
Scan). Inside each slice a chain ends with the slice's flip-flops of reset value 1, ahead of its exit lockup latch.

MBIST through the TAP
^^^^^^^^^^^^^^^^^^^^^

The TAP follows IEEE 1149.1 with a 4-bit instruction register and has no boundary register, so SAMPLE/PRELOAD and
EXTEST select BYPASS (Interface, Test access). The chip's boundary scan must therefore treat the block's pins as
internal.

============ ============== ======= ================================================================================
instruction  code           length  data register
============ ============== ======= ================================================================================
IDCODE       0001 (reset)   32      0x0524D001: version 0, part 0x524D, manufacturer field 0x000 until the chip team
                                    assigns one
MBIST_CTRL   1000           8       [0] start, [3:1] algorithm, [5:4] background, [7:6] 0
MBIST_STAT   1001           32      status, below
BYPASS       1111 and every 1
             other code
============ ============== ======= ================================================================================

A run is started by Update-DR of MBIST_CTRL with bit 0 set, unless a run is already pending or running. The
algorithm is 0 for March C- (10N, 5,120 cycles, 39.4 us at 130 MHz), 1 for MATS+ (5N, 19.7 us) and 2 for March X
(6N, 23.6 us), and any other value runs March C-. The backgrounds are given in Interface, Test access. The run
closes the host port at the next write boundary, lets every write in flight finish with its completion and waits for
every bank to be free. For that wait and the run, the first sector of each write waits at its lookup, and
``host_in_ready`` falls once that write fills the ingress queue. Configuration packets ahead of it are answered
during the run, with ``STATUS`` bit 22 set. The run tests all 16 macros at once at the speed of ``clk`` and then
reopens the host port.

Each macro's ``A_BIST_CLK`` shares the early buffer of its ``A_CLK``. In a March read the macro launches ``A_DOUT``
from ``A_BIST_CLK``, which the kit's Liberty does not time, so ``make check-bist-read`` times the March read from the
slice's read paths and fails on a margin under 0 ns (Specification, Memories). On the slice's layout, that of
bae5349 (release 1.4), it gives the worst read +0.775 ns of setup at the slow corner (``u_bank1.u_macro``) and
+2.003 ns of hold at the fast corner (``g_bank2.u_bank2.u_macro``).

MBIST_STAT is captured at Capture-DR.

========= ======================= ===================================================================================
bits      field                   meaning
========= ======================= ===================================================================================
[0]       done                    a run has ended since the last ``rst_n``
[1]       busy                    a run is pending or running
[2]       any fail                some macro failed in the last run
[18:3]    fail per macro          macro of slice k, bank b at bit 3 + 4k + b
[20:19]   first failing slice     slice of the first failing read
[22:21]   first failing bank      bank of that read
[31:23]   first failing address   word address of that read
========= ======================= ===================================================================================

Fields other than busy are valid while done is 1 and busy is 0. A run clears [31:2] when it starts. The first
fail is the first read of the run, in the order of the algorithm, whose word differs in any macro, and where
several macros differ in that read the lowest macro number (4k + b) is given.

Hand-off views
--------------

``make handoff`` collects the views of both routed levels into ``build/handoff/LEVEL/``, where LEVEL is
``merge_slice`` or ``merge_top``, and builds any layout stage that is missing first. It writes
``build/handoff/manifest.tsv``, which gives each file with its size, SHA-256 sum and the make stage that made it,
the commit that it was built at and whether the working tree held changes. The GDS files carry no time of
writing, so the same database gives the same SHA-256 sum. The target fails if a view is missing
or empty, if another file lies beside the views, or if a constraints file sources a file or names a path of an
installation (``make handoff-case`` shows each of these on its bad input).

=========== ========================================= ==========================================================
view        files                                     content
=========== ========================================= ==========================================================
GDS         ``LEVEL.gds``                             routed layout, for the top with the four slices merged in
LEF         ``LEVEL.lef``                             abstract with the size, pins on their layers, obstructions
                                                      on the layers that the level uses, and supply pins
Liberty     ``LEVEL_slow.lib``, ``LEVEL_typ.lib``,    timing model with the arcs of func and shift mode at the
            ``LEVEL_fast.lib``                        slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
                                                      (1.32 V, -40 C) corners, with supply pins, the die's area
                                                      and the level's leakage
netlist     ``LEVEL.v``                               routed netlist with the scan chains stitched
netlist     ``LEVEL_lvs.v``                           the same with supply pins, fillers and antenna diodes, for
                                                      LVS
SPEF        ``LEVEL_slow.spef``, ``LEVEL_typ.spef``,  parasitics of the routed layout at each corner
            ``LEVEL_fast.spef``
SDC         ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``   constraints of each mode, standalone
=========== ========================================= ==========================================================

The chip's steps take the views below. The slice's views are needed only where the chip looks inside the top.

=========================== ========================================================================================
chip step                   views
=========================== ========================================================================================
floorplan, placement and    ``merge_top.lef``, and ``merge_top_slow.lib`` and ``merge_top_fast.lib`` for timing-driven
routing                     placement and routing
static timing, func and     ``merge_top_slow.lib``, ``merge_top_typ.lib`` and ``merge_top_fast.lib``, with the block as
shift mode                  one cell, the same file in both modes
timing into the block       ``merge_top.v`` and ``merge_slice.v``, ``merge_top_CORNER.spef`` and
                            ``merge_slice_CORNER.spef`` once for each of ``u_slice0`` to ``u_slice3``, with
                            ``merge_top_func.sdc`` or ``merge_top_shift.sdc`` for the block alone
stream-out, DRC and fill    ``merge_top.gds``, which holds the slices (Fill)
LVS                         ``merge_top.gds`` against ``merge_top_lvs.v`` with ``merge_slice_lvs.v`` for its four
                            ``merge_slice`` instances
IR drop and current         the taps in ``merge_top.lef``, and the currents and drops of Grid at peak workload. No
density                     view models the block's grid or its current for the chip's own analysis
=========================== ========================================================================================

The slice's abstract and timing views are the ones that the top is built with, and its hand-off timing views
differ from them only in the area and leakage lines. Its abstract leaves Metal4 and
Metal5 open over the through band but for the grid, and TopMetal1 open in the band along its north edge that holds
its supply pins.

Each timing model is written in a session with one corner loaded, from the level's constraints without their
``set_driving_cell`` lines, because with several corners loaded the fast model gets the slow clock-to-output. Each
level's model reads that corner's parasitics of the level, extracted from the routed DEF as sign-off extracts them
(the kit's rules, the technology LEF's cut resistances, and every capacitance scaled by 1.12, 1.0 and 0.88 at the
slow, typical and fast corners). The top's models read the slices' models of the same corner.

A model holds the arcs of both modes, because sign-off and chip timing read one Liberty file a corner. It is
written with ``TIMING_MODE`` set to neither mode, so the constraints leave ``scan_en`` and ``scan_mode`` free and
apply neither mode's false paths on the chains. Against a model written in one mode, the merged model adds the setup
and hold arcs of ``scan_en`` and ``scan_mode``, the slice's ``rst_n`` and the top's ``rst_n`` straight to every
register's clear (which scan mode selects), and at the top the setup arcs of ``scan_in``. Every other arc is within
0.0004 ns of the one-mode model's (Model accuracy, Allowed difference). The models leave out path exceptions with
``-through`` or ``-to``, which are the maximum delays and hold false paths between the clocks ``clk`` and ``tck``, so
there they can be tighter than the block.

============================ ================================================ ====================================
analysis                     slice                                            top
============================ ================================================ ====================================
top's sign-off, func and     ``build/pnr/merge_slice/merge_slice_CORNER.lib`` the top's routed netlist and SPEF
shift, slow and fast         (``[[macro]]`` of the top's sign-off)
top's own flow               the same views
chip timing, func and shift  inside ``merge_top_CORNER.lib``                  ``merge_top_CORNER.lib``
chip timing into the block   ``merge_slice.v`` and its SPEF                   ``merge_top.v`` and its SPEF
============================ ================================================ ====================================

In func mode the merged models time the slices' and the top's reset pins through the scan-mode path to every
register's clear, which func mode holds off by case analysis inside the block. Those arcs are pessimistic, and the
resets' maximum delays are to be taken from the hand-off constraints, not from the models. In the top's sign-off
timing with these views (26 December, layouts of c55de16), ``u_slice3/rst_n`` has +1.204 ns of setup in func mode at
the slow corner, against +6.382 ns with the views written in func mode and +5.054 ns in flat timing. Every other
endpoint moved by at most 0.148 ns (``ch2_rd_cmd_unit[2]``, output setup at the slow corner, from the slice's arcs at
sign-off's capacitance), and no endpoint was added or lost in either mode (Runs, Timing models of both modes).

A model as the timer writes it gives the area of the cells alone and no leakage. The hand-off models give the die's
area instead, and the leakage of every cell of the level at the model's corner from the kit's Liberty, a slice's
from its own model. On the layouts of 29330f8 (``make handoff``, 27 December, in the project checks from 04:43 to
05:23) the slice leaks 25.6 uW at the slow corner, 4.9 uW at the typical and 11.1 uW at the fast, and the top with
its four slices 126.1, 25.1 and 55.8 uW, the spare cells included. The models hold no internal or switching power.

The parasitics are extracted from the routed DEF with the kit's rules, as sign-off extracts them, with every
capacitance 12% above nominal at the slow corner and 12% below at the fast corner. The top's SPEF ends at the
slices' pins, so chip timing reads the slice's SPEF once for each instance.

The constraints files are written from the routed database with the slow corner's parasitics, one session a mode,
from ``constraints/LEVEL.sdc`` with ``TIMING_MODE`` set. Each port budget is a number against the clock pin of the
register nearest the mean clock arrival at the slow corner (``-reference_pin``), so the files source nothing and
need no file of an installation. Read back with the same layout and parasitics at 866cb6d, they gave the same
worst setup and hold slack as the constraints in the source, at both levels and in both modes.

Model accuracy
--------------

Sign-off times the top with each slice as its Liberty view, and chip integration will time the block as the top's
own Liberty view. ``make -j 4 check-model-accuracy`` measures how far both models stand from the timing that they
replace, at the slow and fast corners and in func and shift mode, and fails where a difference is over the allowance
derived below, where a pin or port has a path in one timing and none in the other (but for an arc of the other mode,
below), or where a session, file or line is missing or can't be read. It reads the routed levels, the corner
parasitics of ``make flat-timing`` and the hand-off's top models as they are, and builds none of them. It writes
every compared pin and port with both slacks to ``build/checks/model_accuracy/table.tsv``. ``make
check-model-accuracy-case`` shows it failing on a slice view whose ``bist_res_valid`` arcs are 0.5 ns faster.

How the check times
^^^^^^^^^^^^^^^^^^^

Each session is one corner and one mode in OpenROAD, with ``constraints/merge_top.sdc`` and ``TIMING_MODE``.

======= ================================================================== =============================================
session design                                                             parasitics
======= ================================================================== =============================================
models  the top's routed netlist, each slice as ``merge_slice_CORNER.lib`` the top's, as sign-off extracts them
flat    both routed netlists in one network                                the top's and the slice's, joined at the
                                                                           slices' pins
wrapper an empty level with ``merge_top`` as ``merge_top_CORNER.lib``      none but the model's own
======= ================================================================== =============================================

For each slice pin the check takes the worst setup and hold slack of the paths through it. Through the model a path
ends at the check of a slice input or starts at the clock-to-output arc of a slice output. In the flat session the
same figure is the worst slack at the pin's loads inside the slice (for an input) or outside it (for an output). The
difference is the model's slack minus the true one, so a positive difference is optimistic.

Two steps keep the flat session comparable. OpenROAD's ``read_spef -path`` keeps one network a net, so the slice's
file, read after the top's, replaces the top's wire on every net across a slice's edge (0.125 pF of the top's wire
on ``u_dispatch0.slice_bist_en`` was lost). The check therefore joins both files at the slices' pins into one SPEF
first, which gives that net the 0.1287 pF of wire that the flat sessions of ``make flat-timing`` read. The port
budgets count from the register nearest the mean clock arrival, and chosen in the flat session that register would
be a slice's (``u_slice0/u_fill.final_crc[0]`` in func mode at the slow corner). The flat session therefore counts
from the register that the models session chose, so that paths from the ports differ only by the model.

The wrapper session compares each port of ``merge_top`` with its slack in the models session, the context that the
top's models are written in. The wrapper counts the budgets from the clock at the model's pin and the top from its
reference register, so that register's clock arrival (late in setup, early in hold) is taken off the wrapper's
slack. The models of both levels hold the arcs of both modes, so the slices' views and the top's model are compared
in func and in shift mode, each against the true timing of that mode.

Lockup latches and resets
^^^^^^^^^^^^^^^^^^^^^^^^^

The 32 slice pins whose worst path starts or ends at a scan lockup latch are given apart as ``lockup``. A latch that
borrows ends its setup path with zero slack in both timings, and the difference moves into the borrowed time, so
their setup is shown and not judged. Their hold has no borrowing and is judged like the other pins. The same holds
for the top's ports whose worst setup path in the top ends at a lockup latch, which are ``scan_in[0]`` to
``scan_in[15]`` in shift mode: the top gives them 0.000 ns, and the model, which times through the latch, gives
the slack at the slice's chain input behind it. Their hold is judged as a chain input's.

``rst_n`` and ``jtag_trst_n`` are bounded by a maximum delay that ignores clock latency. A model's arc against its
clock pin can't carry that, and keeps the latency that the constraint leaves out, so the resets are shown and not
judged at either level.

Arcs of the other mode
^^^^^^^^^^^^^^^^^^^^^^

A model with both modes' arcs can give a pin a path that the mode's own timing blocks by its case analysis or its
false paths. Such a pin has a path through the model and none in the true timing of the mode. The check passes it
where the true timing of the other mode, at the same corner, has a path at that pin, because the model then carries
that mode's arc, and an arc that the mode can't use only adds pessimism. The table lists it as ``other mode`` with
no difference. A pin with a path through the model and none in the true timing of either mode fails, and so does a
pin with a true path and none through the model. Where both timings have a path, the other mode's arcs move the
model's slack by at most 0.0004 ns (Allowed difference), which the pessimistic allowance holds.

Allowed difference
^^^^^^^^^^^^^^^^^^

The allowances below were derived from the sources of difference, each measured on the design or its libraries.
They were first derived from the layouts of c55de16, before the check was run on the models that hold both modes.
On the layouts of release 1.3 the slices' sources are larger than those of c55de16 and the top's smaller, so the
allowances were derived again by the same rules. The figures come from release 1.3's layouts, parasitics and
hand-off models (``make -j 4 model-allowances`` at 0d51a8a, 26 December, 09:33 to 09:35). They were not derived
again from the layouts of releases 1.4 and 1.5, and the check on the present layouts passed with them (Results).
``make model-allowances`` prints every figure: those that the models and the kit's Liberty give, the slice's clock
common path, the derate on the views' arcs and the other mode. It reads the layouts, parasitics and hand-off
models that ``MODEL_LAYOUTS``, ``MODEL_PARASITICS`` and ``MODEL_HANDOFF`` name, and fails where the derate or the
other mode is not as stated here. ``make model-allowances-case`` shows it failing on a slice view whose
clock-to-output arcs carry the derate and on a func view with one setup arc 0.01 ns later. It needs no build, and
CI runs it.

The slices' views now read the parasitics that the flat session reads. The SPEF of each corner that the views read
and the one that ``make flat-timing`` extracts for the slice have the same content at both corners, and so do the
top's hand-off SPEF and the flat session's top SPEF, so capacitance no longer differs between the timings.

A view gives its clock-to-output arcs without the OCV derate, and the top derates them once. Its setup and hold
checks carry the derate, and the top derates no check, so no arc is derated twice. The allowances before this
derivation counted a double derate of 5% on every output arc, which does not happen.

The target shows this on every arc of the slice's views. It times the slice alone, with its corner's parasitics
and the constraints that the views are written from, once with the constraints' derates and once without, and
reads each view table at the session's clock and data slew (zero, the tables' first index) and at a load on the
table's axis (0.0234 or 0.039 pF). A view value matches a timing where it lies within 0.01 ns of it. The
clock-to-output values are the late and early arcs, rising and falling, of the 205 outputs, and the checks are
the setup and hold arcs of 282 inputs. On release 1.3's layouts and views (the same run), as on release 1.2's:

====== =============================================== ==============================================
corner clock-to-output values                          check values
====== =============================================== ==============================================
slow   820 underated within 0.0044 ns, none derated    1128 derated within 0.0010 ns, none underated
       (``flash_prog_data[1]``)                        (``bist_addr[8]``)
fast   820 underated within 0.0015 ns, none derated    1128 derated within 0.0006 ns, none underated
       (``flash_prog_cmd_unit[22]``)                   (``flash_ret_tag[1]``)
====== =============================================== ==============================================

The two timings of a value stand at least 0.096 and 0.047 ns apart at the slow corner and 0.041 and 0.021 ns at
the fast one, so no value matches both. The slow view of ``bist_res_fail[1]`` gives 2.335 ns at zero clock slew
and 0.0234 pF, where the slice alone gives 2.335 ns without derates and 2.451 ns with them. The view's setup check
of ``disp_data[51]``, -0.283 ns, is the slice's derated timing, against -0.379 ns without derates. The setup arc
of ``rst_n`` is shown apart (4.131 ns in the slow view), because the reset's check comes from a maximum delay
that ignores clock latency, not from the period.

The sources that remain are the following.

- Clock common path. A path that leaves a slice and comes back into the same slice shares the slice's own clock
  tree, whose early and late arrivals the flat session brings together and a model can't. The slice's latest clock
  arrival is 1.655 ns at the slow corner and 0.723 ns at the fast one (the slice alone with its corner parasitics,
  derates included), and early and late differ by 10% of the nominal arrival, 0.158 and 0.069 ns. This source is
  pessimistic only.
- Interpolation. A quarter of the largest departure of a table point from the line through its neighbours, at
  slews up to 0.64 ns and loads up to 0.4 pF, bounds the error of linear interpolation over one step. It is
  0.0074 ns at the slow corner and 0.0037 ns at the fast one in the slices' views, and 0.0095 and 0.0041 ns in the
  top's models.
- Input pin load. The model puts a slice input's capacitance (up to 0.0144 pF at the slow corner and 0.0118 pF at
  the fast one, ``disp_data[52]``) at the pin as one lump, where the flat session has the slice's own RC network
  behind it. The error is at most that capacitance times the largest load slope of the top's cells that drive
  slice inputs (4.96 ns/pF at the slow corner and 2.59 ns/pF at the fast one): 0.072 and 0.031 ns.
- Input slew. The same lump changes the slew at the pin by at most the drivers' slew slope (6.09 and 2.49 ns/pF)
  times the capacitance, and a check moves by at most 0.618 and 0.515 ns per ns of data slew: 0.054 and 0.015 ns.
- Clock pin. The slice's ``clk`` pin (0.0233 pF at the slow corner, 0.0213 pF at the fast one) is driven by a
  ``sg13g2_buf_4`` in the top (1.20 and 0.51 ns/pF of delay, 1.48 and 0.60 ns/pF of slew), and the arcs move by at
  most 0.609 and 0.411 ns per ns of clock slew: 0.049 and 0.016 ns.
- Other mode. Views and top models written in func mode alone, in shift mode alone and with both modes, at the
  same corner and parasitics, are compared arc by arc, each arc of a single-mode view against the same arc of the
  merged one. The merged views add the arcs of ``scan_en`` and ``scan_mode`` and move those of ``rst_n`` (below).
  On every other arc the merged slice view is later by at most 0.0004 ns at the slow corner
  (``flash_rd_cmd_tag[0]``) and 0.00005 ns at the fast one, and the merged top model by at most 0.0002 ns
  (``scan_out[20]``) and 0.00004 ns. A merged arc is earlier by at most 0.00002 ns, within the writer's last
  digit, so this source is counted as pessimistic only.

The target writes the views of the other mode with OpenROAD's ``write_timing_model``, which leaves every derate out
and gives clock-to-output tables on load alone and scalar checks, so the three are compared with one another and
not with the handed-off views. The merged one holds the arcs of the handed-off view but for its pulse width and
period checks, and times the top's lockup latches from the other clock edge. On release 1.3 (the same run):

====== ============================================== ==============================================
corner slices (768 arcs of each mode)                 top (2103 func and 2125 shift arcs)
====== ============================================== ==============================================
slow   +0.00040 ns (``flash_rd_cmd_tag[0]``),         +0.00017 ns (``scan_out[20]``),
       ``rst_n`` +4.226 ns in func                    ``rst_n`` +0.824 ns in func
fast   +0.00005 ns (``bist_res_fail[2]``),            +0.00004 ns (``host_in_ready``),
       ``rst_n`` +1.668 ns in func                    ``rst_n`` +0.323 ns in func
====== ============================================== ==============================================

The merged view gives ``rst_n`` the scan-mode path to every register's clear, which func mode blocks, and its arc
in shift mode is the merged one. The slice's figure at the slow corner equals its allowance.

Output load is not counted apart, because both sessions drive the same top wires from an arc that the timer
reduces the same way. The interpolation, input and clock sources can go either way and count in both directions.

======================== ========== ========== ========== ==========
slices, ns               slow setup slow hold  fast setup fast hold
======================== ========== ========== ========== ==========
interpolation            0.007      0.007      0.004      0.004
input pin load           0.072      0.072      0.031      0.031
input slew               0.054      0.054      0.015      0.015
clock pin                0.049      0.049      0.016      0.016
clock common path        0.158      0.158      0.069      0.069
other mode               0.0004     0.0004     0.0004     0.0004
**allowed optimistic**   **0.19**   **0.19**   **0.07**   **0.07**
**allowed pessimistic**  **0.35**   **0.35**   **0.14**   **0.14**
======================== ========== ========== ========== ==========

The optimistic allowance adds the first four sources, the pessimistic one all six, each rounded up to the next
0.01 ns.

The top's models and the top share netlist, parasitics and slice views, so what remains is at the ports. The
models are written without the ports' driving cells, so the model gives an input pin the whole capacitance of its
net, which the constraints' driving cell ``sg13g2_buf_4`` then drives as one lump, while in the top it drives the RC
network. The lump makes the driving cell slower and its slew longer, so the model is late at an input: pessimistic
in setup and optimistic in hold. The bound is the capacitance times the cell's load slope (1.20 ns/pF at the slow
corner, 0.51 ns/pF at the fast one), and for the slew the capacitance times its slew slope (1.48 and 0.60 ns/pF) and
the checks' largest slope against data slew (0.618 and 0.515 ns/ns). The chain inputs carry long wires from the
west edge (0.2152 pF on ``scan_in[13]`` at the slow corner, 0.1700 pF at the fast one), the other inputs at most
0.0360 and 0.0330 pF (``jtag_trst_n``), so the chain inputs have allowances of their own. ``scan_en`` and
``scan_mode`` are held in both modes and time no path. The clock pins are driven the same way (``clk`` 0.0175 pF and
0.0167 pF), which moves every arc either way.

======================== ========== ========== ========== ==========
top's model, ns          slow setup slow hold  fast setup fast hold
======================== ========== ========== ========== ==========
interpolation            0.010      0.010      0.004      0.004
clock pin                0.037      0.037      0.013      0.013
inputs, pessimistic      0.076                 0.027
inputs, optimistic                  0.076                 0.027
chain inputs instead     0.455      0.455      0.140      0.140
other mode, pessimistic  0.0003     0.0003     0.0003     0.0003
**inputs**               **0.05 /** **0.13 /** **0.02 /** **0.05 /**
                         **0.13**   **0.05**   **0.05**   **0.02**
**chain inputs**         **0.05 /** **0.51 /** **0.02 /** **0.16 /**
                         **0.51**   **0.05**   **0.16**   **0.02**
**outputs**              **0.05 /** **0.05 /** **0.02 /** **0.02 /**
                         **0.05**   **0.05**   **0.02**   **0.02**
======================== ========== ========== ========== ==========

Each allowance is given as optimistic / pessimistic. Interpolation and the clock pin count both ways, the input
source in its own direction, and the other mode on the pessimistic side.

Results
^^^^^^^

``make -j 4 check-model-accuracy`` passed in all four sessions on the layouts of release 1.5 (the top of 29330f8, 27
December, 05:25 to 05:50), with the slice's views and the top's hand-off models that hold both modes, parasitics
extracted from the same layouts as ``make flat-timing`` extracts them, and the allowances above. On the first layout
of release 1.3 the register nearest the mean clock arrival of ``tck`` at the fast corner was
``u_tap.u_busy_sync.stage1``, the first stage of a synchroniser from ``clk``, whose data pin has no timed check (its
hold is a false path), so the check takes a reference register's clock arrival at its clock pin, early in setup and
late in hold, where its data pin has no timed check. On the layouts of 29330f8 that register is
``u_tap.instruction_shift[0]``, which has one (for ``clk``, ``u_hazard.entry_posted[20]``). Every slice pin and
every port had a path in both timings or in neither, in both modes, so no pin passed on an arc of the other mode.
The largest differences, model minus true, were the following. For the top the allowance is that of the kind of port
where the difference lies.

====== ===== ====== ===== ======================================= ======================================= ===========
level  mode  corner check largest optimistic, ns                  largest pessimistic, ns                 allowed, ns
====== ===== ====== ===== ======================================= ======================================= ===========
slices func  slow   setup +0.002 ``u_slice1/bist_write``          -0.003 ``u_slice0/flash_prog_crc[27]``  0.19 / 0.35
slices func  slow   hold  +0.002 ``u_slice1/evt_free_valid``      -0.002 ``u_slice1/disp_unit[11]``       0.19 / 0.35
slices func  fast   setup +0.002 ``u_slice2/flash_ret_tag[2]``    -0.002 ``u_slice2/flash_prog_crc[29]``  0.07 / 0.14
slices func  fast   hold  +0.001 ``u_slice2/flash_prog_crc[26]``  -0.002 ``u_slice0/flash_ret_tag[5]``    0.07 / 0.14
slices shift slow   setup +0.002 ``u_slice1/bist_write``          -0.003 ``u_slice0/flash_prog_crc[27]``  0.19 / 0.35
slices shift slow   hold  +0.002 ``u_slice1/evt_free_valid``      -0.002 ``u_slice0/disp_unit[27]``       0.19 / 0.35
slices shift fast   setup +0.002 ``u_slice2/flash_ret_tag[2]``    -0.002 ``u_slice1/flash_prog_crc[30]``  0.07 / 0.14
slices shift fast   hold  +0.001 ``u_slice0/flash_prog_crc[29]``  -0.002 ``u_slice0/flash_ret_tag[5]``    0.07 / 0.14
top    func  slow   setup +0.003 ``host_in_data[22]``             -0.006 ``host_cpl_data[40]``            0.05 / 0.05
top    func  slow   hold  +0.037 ``scan_in[11]``                  -0.005 ``jtag_tms``                     0.51 / 0.05
top    func  fast   setup +0.001 ``host_in_hdr[30]``              -0.003 ``host_cpl_data[40]``            0.02 / 0.02
top    func  fast   hold  +0.021 ``scan_in[9]``                   -0.001 ``host_in_hdr[19]``              0.16 / 0.02
top    shift slow   setup +0.003 ``host_in_crc[3]``               -0.010 ``scan_out[8]``                  0.05 / 0.05
top    shift slow   hold  +0.037 ``scan_in[11]``                  -0.005 ``jtag_tms``                     0.51 / 0.05
top    shift fast   setup +0.001 ``host_in_data[49]``             -0.003 ``host_cpl_data[40]``            0.02 / 0.02
top    shift fast   hold  +0.021 ``scan_in[9]``                   -0.001 ``host_in_hdr[19]``              0.16 / 0.02
====== ===== ====== ===== ======================================= ======================================= ===========

On the layouts of release 1.3 (e73c057, 26 December, 15:05 to 15:23) and on the first layout of that release
(ea282e6, 11:12 to 11:39) the same check had passed in all four sessions with the same allowances, the top's largest
+0.031 and +0.038 ns in hold at ``scan_in[7]`` and ``scan_in[5]``. On the layouts of release 1.2 (18a8ff3, 26
December, 04:19 to 04:50) it had passed in all four sessions with the allowances of c55de16, the largest differences
+0.072 ns in hold at ``scan_in[11]`` (slow) and +0.031 ns (fast), and at most 0.003 ns at the slices.

The same check at 200ba1c on the layouts of c55de16 (02:38 to 02:52) had passed with differences of the same size,
the top's largest +0.089 ns in hold at ``scan_in[11]``.

The first run on the models of both modes, at 49e0d07 (02:24 to 02:38, layouts of c55de16), failed on 32 items: the
setup of ``scan_in[0]`` to ``scan_in[15]`` in shift mode at both corners, where the top ends the path at a lockup
latch that borrows and the model gives the slack behind it (16.921 ns at ``scan_in[0]``, slow corner, against 16.933
ns at ``u_slice0/scan_in[0]`` in the same session). The check was changed to treat these ports as it treats the
lockup slice pins (Lockup latches and resets), and their hold stays judged. No allowance was changed.

The resets, shown and not judged, differ most. On the layouts of release 1.5, in func mode the models' reset arcs
through the scan-mode path make a slice's ``rst_n`` 3.446 ns pessimistic at the slow corner (model +1.793 ns, true
+5.239 ns at ``u_slice0/rst_n``). In shift mode the models are optimistic at the resets, by 1.147 ns at a slice's
``rst_n`` and 2.145 ns at the top's, at the slow corner, because the models can't carry the maximum delay that
ignores clock latency. Chip timing must take the resets' maximum delays from the hand-off constraints and not from
either model. ``make check-model-accuracy-case`` failed as it must (in the same run), with
``u_slice0/bist_res_valid`` 0.523 ns optimistic in setup against 0.19 ns.

With the views written in func mode at the flow's nominal extraction, the same check at c55de16 (25 December) gave
differences up to +0.147 ns in setup and -0.120 ns in hold at the slices at the slow corner, mostly from the 12% of
capacitance that those views left out.

Spare cells
-----------

Each slice holds 24 groups of spare cells and the top 47, so that a functional fix can be made on Metal1 to Metal5
and Via1 to Via4 alone, with the base layers, TopMetal1 and TopMetal2 kept (Specification, Floorplan, Spare cells).
Inside the slice's through band, north of y = 899 um, a slice fix keeps to Metal1 to Metal3, because the top routes
its own nets there on Metal4 and Metal5. Every instance is named ``spare_*``. Each group holds a scan flip-flop with
its clock stopped and its reset held high, a mux, an XOR, AOI, OAI, NAND and NOR gates, two inverters and a hold
delay cell, with every input on a tie cell of the group and every output open. The top's 20 groups in the fourth row
of its south strip, five beneath each slice, hold no flip-flop, since that strip has no clock. The groups stand over
the slice's logic column, the bands across its macro column, the top's north strip and its south strip; every
register of the slice lies within 200 um of a group, and every cell of the top, port cells included, within 150 um,
measured in x plus y to the group's centre (at most 192.4 and 147.2 um, ``make check-spares`` at 29330f8). The
netlists written from the layouts hold them, and they add no port, arc or scan chain. A fix inside the slice is made
in all four slices, since the top places one slice layout four times, and changes the slice's views that the top
reads.

Fill
----

The GDS of both levels is delivered without fill, and filling is the chip's step, over the block as over the rest
of the die. The kit's density deck was run on the top's GDS with the four slices merged in (``make fill-density``
on the layouts of c55de16, 25 December, 20:38 to 20:50). The script first checks that
``merge_top`` places four ``merge_slice`` cells, each with its four macros and its own wiring on Metal1 to Metal5,
so that the figures are not those of black boxes (``make fill-density-case`` fails on the slices emptied). The
deck's log counts no polygon on any filler layer.

========== ========= ============== ============== ==========================
layer      density   kit's minimum  kit's maximum  result
========== ========= ============== ============== ==========================
Activ      32.37%    35.00%         55.00%         under the minimum
GatPoly    22.50%    15.00%                        within
Metal1     28.89%    35.00%         60.00%         under the minimum
Metal2     20.44%    35.00%         60.00%         under the minimum
Metal3     24.12%    35.00%         60.00%         under the minimum
Metal4     22.77%    35.00%         60.00%         under the minimum
Metal5     17.14%    35.00%         60.00%         under the minimum
TopMetal1  29.22%    25.00%         70.00%         within
TopMetal2  7.33%     25.00%         70.00%         under the minimum
========== ========= ============== ============== ==========================

No layer lies over its maximum. Over any 800 x 800 um window the kit asks for at least 25% of each of Metal1 to
Metal5 (MFil.h), and the run gives 25 windows under it on Metal2, 23 on Metal3, 20 on Metal4 and 36 on Metal5, and
none on Metal1. No window lies over the 75% of MFil.k. The GDS has no prBoundary on the layer that the deck reads,
so the deck takes its densities over the layout's extent, 6,188,256 um2. The extent is 4,886.88 um wide, 0.48 um
more than the die, because the NWell and pSD of the cells at the west and east ends of the top's rows reach
0.24 um beyond the die's west and east edges (the extent from the flow's log of ``make gds-merge_top`` at c55de16,
and the layers from a reading of the GDS with KLayout by hand at 17ae352).

The chip's fill must bring Activ, Metal1 to Metal5 and TopMetal2 up to the kit's minimums over the block, and every
800 x 800 um window that crosses it up to the local minimum. The block's own wiring is not changed for this. The
capacitance that fill adds to the block's wires is in none of its views (Open and not checked).

State of delivery
-----------------

Both levels are laid out at the outline of 3.82:1 with the spare cells in place. The top's layout is the one that
the flow builds from 29330f8 (release 1.5). The slice's sources are those of bae5349, and its layout, views and
figures are those of release 1.4. ``signoff run --record`` gives SIGNOFF PASS at both levels (27 December, the slice
from 04:42 to 04:53 and the top from 04:53 to 05:40). Both levels route without router violations, and every global
route of both ends with no gcell edge over its adjusted capacity. The top's global route, run again with 10% less
capacity, also ends with none (``make routing-margin`` at 29330f8). The top's sign-off gives +0.911 ns of setup to
its worst flip-flop (func, slow corner), 0.000 ns on the scan lockup latches, which borrow time, and +0.145 ns of
hold (fast corner). The slice's gives +0.771 ns and +0.094 ns. The IR drop and current density figures are those of
Grid at peak workload. The MBIST run on the routed netlists draws 189 mW and the full-load run 79 mW (``make
peak-power`` at 29330f8).

``make flat-timing`` times both levels as routed, one session for each mode (func, shift) and corner (slow, fast),
with the slices' routed netlists in place of their timing views. Each level's parasitics are extracted from its
routed DEF as sign-off extracts them, with the capacitance 12% above nominal at the slow corner and 12% below at the
fast one. The sessions judge the flip-flop paths across the slices' ports, every flip-flop path of the block, and
the paths into and out of the 32 scan lockup latches, whose borrowed time is given apart. Paths from or to the
block's ports are shown and not judged, because flat timing counts their budgets from a mean clock arrival that
includes the slices' registers. On the layouts of 29330f8 (27 December, in the project checks from 04:43 to 05:23)
every flip-flop path has at least +0.772 ns of setup (func, slow, a slice's read path from the macro of ``u_bank1``
to its read data register) and +0.094 ns of hold (fast, a slice's path from a bank's address register to its macro).
The flow's own SPEF (``final.spef`` and one file a corner in the layout folder), which peak power and the clock
checks read, is extracted with the kit's rules and the LEF's cuts as sign-off extracts, and so are the hand-off SPEF
(Hand-off views).

The nets that cross the slices' edges were checked for antennas with the kit's deck made stricter (``make
check-antenna-strict``), since sign-off's antenna check counts a driver that only the top's metal joins. At
29330f8 it found none.

Open and not checked
--------------------

These notes rest on the following, which no run has checked or which a check passes with a known gap. The accuracy
of the timing models is given in Model accuracy.

- The GDS holds no fill, and the kit's density rules fail on it (Fill). The timing, parasitics and IR figures of
  both levels were made without fill, so the capacitance that the chip's fill adds inside the block is in none of
  the views.
- Sign-off's DRC and LVS of the top take the slices as black boxes, on the strength of the slice's own runs. No
  DRC or LVS of the top's GDS with the slices merged in, against ``merge_top_lvs.v`` with ``merge_slice_lvs.v``, has
  been run.
- Sign-off prices the macros' power from the timer's view of their enables, about 8% under a count of accesses
  (Runs, Slice signed off).
- The flow's estimates are fitted to the kit's extraction of release 1.1's layouts (Specification, Wire
  parasitics), and ``make check-layer-rc`` holds each routed level within 5% of them. The global routes still read
  the top's long nets that detour into the slices' band 40 to 60% above their extraction, so the flow repairs the
  top's last setup on the routed wires.
- Three mutants survive at the top and four at the slice (the record runs of release 1.5). None changes a port in a
  state that the block can reach (Specification, Mutants that survive), so no test can catch them.
- The host port's pins lie above the ingress and the completion unit, no longer at the centre of the north edge
  (Pins). The chip's host buffer manager has not been checked against these positions.
- Sign-off simulates each macro with the bench's model, which is compared with the kit's model in function only,
  not in timing.
- The manifest marks a hand-off folder built in a working tree with changes, but does not name the changes or
  untracked files. The folder of release 1.0 was built by ``make signoff`` on a fresh clone of d60c30a, clean
  (Runs, Release 1.0), and that of release 1.1 by the same target on a fresh clone of 1f223ea, clean (Runs,
  Release 1.1).
- The abstract obstructs the pins' own shapes on their layers. The top's router reaches the slice's pins, which
  its abstract obstructs the same way, without violations, but no chip-level route to the top's pins has been
  tried. The abstract also obstructs every layer over the whole die, and an abstract that leaves open the
  TopMetal2 that the block does not use was not considered.
- The Liberty models give the level's leakage at their corner and no internal or switching power, so the chip's
  power analysis has no model of the block's dynamic power but its netlists and Grid at peak workload.
- The Liberty models hold the arcs of both modes in one file a corner, so in func mode they also time the
  resets through the scan-mode path to every register's clear, which is pessimistic (Hand-off views). No chip-level
  analysis with the models has been run.
- The NWell and pSD of the cells at the west and east ends of the top's rows reach 0.24 um beyond the die, which
  the abstract does not show (Fill). A chip cell placed against either edge was not checked for the well and
  implant rules against them.
- ``make check-pin-list`` reads the hand-off folder, which CI does not build, so CI runs only the check's bad
  inputs. Pin list is held to the abstract only where the check is run after ``make handoff``. ``make
  fill-density`` takes about 16 minutes and runs in neither CI nor ``make signoff``.
- The IDCODE's manufacturer field is 0x000 until the chip team assigns one.
