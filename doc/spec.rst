Specification
=============

The write merge engine (``merge_top``) turns small host writes into whole 4 KB mapping units for flash programming.
A host write of one to eight 512-byte sectors is stored in a staging bank at its sector positions, and a valid mask
of eight bits records which sectors the host wrote. The slice that owns the unit's flash channel group then reads
the unit from flash, writes only the sectors that the host did not write, and drains the complete unit to the
program port. Each sector carries a CRC-32, which is checked on the host stream and on the flash-return stream and
generated again on the drain.

The block is built in IHP SG13G2 for 130 MHz (7.692 ns) at the slow corner (1.08 V, 125 C). It has two levels. The
hardened partition ``merge_slice`` is placed four times (``u_slice0`` to ``u_slice3``, west to east), and the top
``merge_top`` holds the host side, the hazard table, the test logic and the four slices. Ports, packet formats,
registers and protocol rules are defined in Interface and are not repeated here.

Function and data flow
----------------------

Host sectors arrive on the north edge, one 64-bit beat a cycle, with the header and the CRC carried as sideband
signals on the first and last beat. The top registers each beat, decodes the header and looks the unit up in the
hazard table. The first sector of a write takes a table entry and a free bank of the slice given by ``unit[1:0]``,
and the beats of the write then follow a registered dispatch path to that slice. The slice writes beat k of sector
s into word 64s + k of the bank, sets the valid bit of the sector and checks its CRC.

In the cycle in which the table dispatches the last sector of a write, it marks the entry closed and sends a close
command behind that sector. On the close command the slice sends a read command for the unit to its channel group,
unless all eight sectors were written by the host. The eight returned sectors come back in any order. Each returned
sector whose valid bit is clear is written into the bank, and the CRC of each returned sector is checked. Once all
eight have returned, the bank waits for the drain, which reads the 512 words in order, regenerates the CRC of each
sector and sends the unit after a program command. When the channel returns the program credit of the unit, the
slice reports it to the table, which sends the completion of the write to the host and frees the entry.

Completions leave through one output register. The completion unit loads a completion only into an empty output
register, so ``host_cpl_ready`` goes straight into the valid and transfer registers and none of the unit's pick
logic lies behind the port. ``host_cpl_valid`` is therefore low for at least one cycle after each transfer, and the
port carries at most one completion every second cycle (Interface, Write completion). The workload run needs one
completion every 290 cycles or so (96 writes in about 28,000 cycles), so this rate costs no throughput.

A bank holds one unit. It is written by one stream at a time (host fill, then flash merge) and read only by the
drain. The single-port macro therefore needs no arbitration. In one slice at most one bank fills, one merges and
one drains at a time, and the others wait out their flash round trip.

Units
-----

========= ======================== ==================================================================================
level     unit                     function
========= ======================== ==================================================================================
top       host ingress             host port registers, header decode, ingress queue, back-pressure
top       configuration            decodes configuration packets, holds the registers, answers reads as completions
top       hazard table             32 entries in flip-flops, lookup and update in one cycle, bank allocation
top       dispatch                 registered broadcast of host beats and close commands to the slices
top       completion               collects slice events, releases entries, sends completions to the host
top       MBIST controller         March algorithms on all 16 macros at once, compares the four slices' results
top       TAP                      IEEE 1149.1 controller with BYPASS, IDCODE and the MBIST registers
slice     stream crossbar          routes the host, flash-return and drain streams to and from the banks
slice     bank sequencers          one per bank, FREE, FILL, FETCH, MERGE, DRAIN
slice     merge and CRC datapath   sector merge under the valid mask, CRC check on both inbound streams, CRC
                                   generation on the drain
slice     flash command logic      read and program commands, credit counters, tag checks
slice     BIST port logic          drives the BIST pins of each macro and compares its read data
slice     bank memory              ``merge_sram`` wrapping one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (``u_bank0`` to
                                   ``u_bank3``)
========= ======================== ==================================================================================

The number of banks per slice is the parameter ``BANKS`` (2 to 4), set to 4. Sub-page write throughput scales with
it, because each bank is held for a full flash round trip.

Pipeline and latency
--------------------

The path from the host port to the macro is fully registered. Cycle 0 is the cycle in which the header and first
beat are accepted.

===== ============================================================= ===============================================
cycle stage                                                         place
===== ============================================================= ===============================================
0     header and first beat accepted                                host pins, north edge
1     input register, header decode                                 north strip, beneath the host inputs
2     hazard lookup and update, bank allocation                     north strip
3     dispatch register                                             north strip
4     dispatch register                                             north strip, above the target slice's logic
                                                                    column
5     slice input register                                          north edge of the slice
6     crossbar and CRC, bank write registers                        pin channel of the bank
7     macro write edge (end of cycle 7)                             macro
===== ============================================================= ===============================================

Header to bank write is therefore 7 cycles, against the limit of 9. Slice events reach the table through a register
at the slice pin and one above the slice, and arrive two to three cycles after the slice acted. Because of that
delay, no decision of the table rests on a bank state that only the slice knows. The table learns that a bank is
free from ``evt_free_valid`` and uses it from the cycle after the event arrives.

The hazard lookup compares the unit of the new header with all 32 entries, finds a free entry and a free bank, and
writes the entry, all in cycle 2. Back-to-back lookups on the same unit need no bypass, because the second lookup
reads the entry that the first has just written.

Ordering and hazards
--------------------

The table holds a new write against a unit that has a fill, read, merge, drain or program outstanding, from the
write's first sector until its completion has been sent. The entry is released by the program credit of the unit,
so a later read of the unit returns the new data. The outcomes where requests meet on one unit, bank, credit or
port are given in Interface, Hazard rules. Tags, credits and the bank sequence are given in Interface, Channel
protocol.

These rules, and what each state does with each message, are model-checked with two Murphi models before the table
and bank sequencer RTL is written. The message model lets the channel reorder returns and credits and includes
resets. The pipeline model follows the table cycle by cycle with the three-cycle dispatch delay and the event
delay, and with only the stalls that this document states.

Settled cases
^^^^^^^^^^^^^

Six cases found in review of the interface are settled by the rules below. Design review lists them with the runs
that cover them.

1. Two programs outstanding from one bank (the bank drained unit U, took unit V and drained it before the credit of
   U returned) carry the same bank number and generation. The tag therefore also carries the hazard entry index,
   and a program credit releases only the entry in its tag.
2. A flash-return CRC error marks a sector only where the host valid bit is clear, because the bank keeps the
   host's data in the other sectors. A host CRC error always marks its sector.
3. Because the channel sequencer cannot know the generation for its first credits after a reset, the slice shows it
   on ``chk_gen`` beside ``chk_ready``. Initial program credits carry it with ``prog_credit_init`` high and release
   no entry.
4. An MBIST run closes the host port only at a write boundary. A write in progress therefore finishes before the
   run starts.
5. The MBIST start toggle, its synchronizer, the last-seen copy and the held MBIST settings are reset by ``rst_n``
   only. A reset of either clock domain alone therefore cannot create a start.
6. After ``chk_ready`` falls, the channel sequencer finishes or cancels every earlier read and program and discards
   their responses before it grants a new credit. The generation bit alone is not enough, because two resets within
   one round trip bring it back to its old value.

CRC and configuration
---------------------

The CRC (polynomial, initial value, bit and byte order) is defined in Interface, CRC. Each slice computes it over
one 64-bit beat a cycle and has the CRC of a sector in the cycle after its last beat. Checking is enabled by
register ``CTRL``. Its two bits reach each slice through registers in step with the dispatched beats, and the slice
keeps the bit that it holds when it takes a sector's last beat for that sector's check. Which setting a sector is
checked under around a configuration write is given in Interface, Configuration registers.

Configuration arrives as one-beat packets on the host port. The packet format and the registers are given in
Interface, Sectors and packets and Interface, Configuration registers. There is no register bus.

Throughput
----------

The host port takes one beat a cycle and a sector in 64 cycles (1.04 GB/s at 130 MHz). A drain reads one word a
cycle and sends a unit in 512 cycles while the other banks of the slice fill or wait.

The channel model of the bench answers a read command with the first return beat 800 cycles later. An uncontended
write of n sectors that needs a read then holds its bank as follows.

============================================ ====================
phase                                        cycles
============================================ ====================
fill, up to the close command                64n + 7
read command sent                            about 2
flash round trip to the first return beat    800
merge of eight returned sectors              512
drain, program command and 512 beats         about 514
**bank held**                                **about 64n + 1,840**
============================================ ====================

A bank is held for about 1,900 cycles after a one-sector write and 2,290 after a seven-sector write. The four banks
of a slice therefore start a partial unit every 530 cycles or so at an average write of 4.5 sectors. This matches
the 512 cycles of a drain, so four banks keep the drain busy at this round trip. With two banks the slice sustains
half of that. A write of all eight sectors goes from FILL straight to DRAIN and holds its bank for about 1,030
cycles.

Random single-sector writes are limited by the banks. Each costs its slice 512 merge and 512 drain cycles, so the
four slices take one sector every 128 cycles at most. Writes of more than about two sectors on average are limited
by the host port instead, since four slices finish a partial unit every 133 cycles or so.

Bench figures
^^^^^^^^^^^^^

The workload run (bench run ``test=workload``) measures the throughput and gives the activity for power analysis.
It sends 96 writes back to back (about 28,000 cycles), with ``host_cpl_ready`` held high and no other packet
between the first and the last write. Each write has one to eight sectors (uniformly chosen), distinct random
sector indices and a random unit, except that ``unit[1:0]`` is the number of the write modulo 4. The channel groups
are taken in turn because a random choice sends bursts of writes to one slice, whose banks are then all held, and
the run would measure bank waits rather than the port. Each slice then gets one write every 1,152 cycles on
average. About two of its four banks are in use at a time, and its drain is busy 44% of the time.

The channel model of the run keeps up to seven credits of each kind at the slice and returns the eight sectors of a
read back to back after the round trip. It holds ``chk_prog_ready`` high and returns the program credit within 800
cycles of the last beat of a program. An entry is then held for about 2,900 cycles on average, and about 10 of the
32 entries are in use.

====================== ========================================================================= ========
figure                 definition                                                                limit
====================== ========================================================================= ========
host_cycles_per_sector cycles from the cycle of the first accepted beat of a write sector to       64
                       that of the last, both counted, divided by the number of write sectors
                       accepted in the workload run
drain_cycles_per_unit  cycles from the first to the last program beat of a unit, both counted,      512
                       with ``prog_ready`` high throughout, worst unit of the workload run
header_to_write_cycles value of register ``LATENCY`` read after a one-sector write sent to an       9
                       idle block, once the workload's traffic has drained
====================== ========================================================================= ========

A run without a hold gives 64 cycles per sector. Any cycle in which the port holds a write therefore puts the first
figure over its limit.

Clocks, modes and resets
------------------------

================= ====================== =========== ==============================================================
clock             frequency              mode        sinks
================= ====================== =========== ==============================================================
``clk``           130 MHz (7.692 ns)     func        all registers except the TAP's, and the 16 macros
``clk``           25 MHz (40 ns)         shift       scan shift of chains 0 to 19, with ``scan_mode`` high
``jtag_tck``      20 MHz (50 ns)         func, shift the TAP, and scan chain 20 in shift
================= ====================== =========== ==============================================================

Setup uncertainty is 0.25 ns and hold uncertainty 50 ps, in all modes at the slow and fast corners, with an OCV
derate of 5%. MBIST runs at speed in func mode. Its enable comes from a register, and the functional and the BIST
inputs of the macros are both timed in func.

``clk`` enters at the centre of the north edge. The clock tree of the top starts in the north strip and feeds its
registers and the clock pin of each slice, which builds its own tree. The top balances its sinks against the
insertion delay that the timing model of the slice gives, and then puts one buffer before each slice's clock pin,
since its tree balances the pin against the stage registers above the slice, which are clocked ahead of the mean
of the top's registers. The slices' registers must lie within 0.3 ns of that mean (the project's clock tree
check). In each slice both clock pins of each macro, ``A_CLK`` and ``A_BIST_CLK``, take one buffer off the tree
and are clocked at least 0.2 ns before their capture registers (see Memories). Clock gates are ``sg13g2_slgcp_1``
behind the ``clock_gate`` wrapper, with their test enable on ``scan_en``.

Port budgets
^^^^^^^^^^^^

Each port is registered at the boundary, with no logic between the pin and its register. The budgets below are the
input and output delays that the chip outside takes, measured from the mean clock arrival at the port registers.
The ``chk_`` registers are inside the slices, and the top adds only a port cell and an antenna diode in the south
strip. Every port cell is a delay cell, because the register that the budgets count from and the slices' clocks
leave the inputs and outputs together too little hold at the fast corner for plain buffers. Placement puts
``sg13g2_dlygate4sd2_1`` on each channel input (0.13 ns at the fast corner, 0.30 ns of the 3.5 ns budget at the slow
one) and ``sg13g2_dlygate4sd1_1`` on each channel output (0.1 ns at the fast corner).

=============================== ============== =============
ports                           edge           budget
=============================== ============== =============
``host_*``                      north          3.1 ns
``ch0_*`` to ``ch3_*``          south          3.5 ns
``jtag_tms``, ``tdi``, ``tdo``  west           20 ns
``scan_*`` (shift mode)         west           20 ns
=============================== ============== =============

After routing, the route stage times the fast corner alone in each mode on the extracted wires, and pads every port
path with less than 0.20 ns of hold, which is the routed hold margin of 0.14 ns and 0.06 ns for another register
that sign-off's extraction can count the budgets from. A channel port's cell becomes the next longer delay cell
(``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd2_1`` to ``sg13g2_dlygate4sd3_1``). Any
other port gets an ``sg13g2_dlygate4sd1_1``, on an input before the register that its path ends at and on an output
before the buffer that drives it. An input is padded only where its path keeps 1.2 ns of setup, which covers the
0.33 ns that ``sg13g2_dlygate4sd3_1`` (0.63 ns at the slow corner) adds to an input's cell.

The budgets of the slice ports follow from the routing of the top and are kept in the unlocked sign-off
configuration of the slice.

Clock crossings and timing exceptions
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ``clk`` and ``jtag_tck`` domains meet only at the TAP's MBIST registers. The start request crosses to ``clk``
as a toggle through a two-flop synchronizer. The algorithm and background are held in a register on the TAP side
and taken as quasi-static data when the synchronized toggle changes. The ``done`` and ``busy`` flags cross to
``jtag_tck`` through a two-flop synchronizer, and the rest of the status is read as quasi-static data qualified by
``done``. No chain crosses between the clocks.

================================================ ==================================================================
exception                                        reason
================================================ ==================================================================
no hold check between ``clk`` and ``jtag_tck``   the clocks are asynchronous, and the only paths between them are
                                                 the crossings above
maximum delay of one ``clk`` period on each      quasi-static data must arrive before the synchronized qualifier
crossing path, in both directions                that releases it, which takes at least one full ``clk`` period
no hold check from ``rst_n`` and                 assertion is asynchronous by design, and the synchronizers time
``jtag_trst_n``, and a release bounded by one    the release
period of their clock
``scan_mode`` and ``scan_en`` held 0 in func, 1  they select the reset bypass and scan shift, and are static in
in shift                                         each mode
``scan_in`` and ``scan_out`` without setup in     the chain outputs carry no function data; hold stays, since the
func                                             lockup latches take ``scan_in`` in every cycle
================================================ ==================================================================

Resets
^^^^^^

The effect and minimum length of each reset are given in Interface, Resets. This section gives the reasons for
them.

Both resets assert asynchronously. All control registers (states, valid bits, counters, pointers, credit counters
and the valid bits of the table) have an asynchronous reset and clear at assertion without a clock edge, except the
generation register and the register beside each macro that drives its ``A_BIST_EN`` (both below). Data registers
have no reset. Each of them is qualified by a valid bit that has one, and no pipeline needs clock edges to empty.
The clock gates have no reset either, but their enables come from registers that clear, and each gate closes at the
first low phase of the clock. A macro access launched on the last edge before assertion completes, and none follows,
because the macro enables clear with the registers that drive them. No port takes a transfer while the logic behind
it is in reset.

``rst_n`` alone clears the whole ``clk`` domain. It is released through a synchronizer in the top and one in each
slice (asynchronous assertion, release after two edges, bypassed by ``scan_mode``). Each slice toggles its
generation when its reset ends, then raises ``evt_ready`` and ``chk_ready``, and the top opens the host port when
all four slices are ready. The generation register has no reset, because it must keep its value across a reset. Its
power-up value is arbitrary. The RTL writes the toggle so that an unknown value becomes known at the first end of
reset, but synthesis makes the toggle an inverter, so in a four-state simulation of a netlist ``chk_gen`` stays
unknown. It is defined only while ``chk_ready`` is high, and the channel sequencer reads it only then. An MBIST run
in progress is abandoned.

The register that drives a macro's ``A_BIST_EN`` has no reset. It loads the slice's BIST mode register, which clears
at assertion with the BIST enables, so ``A_BIST_EN`` clears at the first rising edge of ``clk`` after them. No access
therefore stands at the edge before or the edge after its change (Memories), even when ``rst_n`` comes during an
MBIST run. With ``clk`` stopped during the reset, ``A_BIST_EN`` clears at the first edge once the clock runs, while
the enables are already low. At power-up it is unknown until the first edge of ``clk`` under reset, with the
enables low.

The minimum of 16 ``clk`` cycles (123 ns) is set by the one crossing that clears only with clock edges. The
``done`` and ``busy`` synchronizer on the TAP side is reset with the start crossing, by ``rst_n`` through a
reset synchronizer on ``jtag_tck``, and not by ``jtag_trst_n``. It clears at the assertion of ``rst_n``, so a
capture of ``MBIST_STAT`` in the first ``jtag_tck`` cycle after the reset shows no run from before it, whether or
not ``jtag_tck`` ran during the reset. ``done`` means that a run has ended since the last ``rst_n``.

``jtag_trst_n`` alone puts the TAP into Test-Logic-Reset with IDCODE selected and clears all TAP registers at
assertion. Nothing in the ``clk`` domain is touched. Because the start toggle and the held settings are reset by
``rst_n`` only, a run requested before the TAP reset starts with the settings that were requested, and a run in
progress finishes and sets ``done``. The status synchronizer is not touched by the TAP reset and keeps following the
``clk`` domain. No crossing therefore needs ``jtag_tck`` edges during this reset. The minimum of 2 ``jtag_tck``
cycles (100 ns) is far above the minimum reset pulse of the flip-flops and the skew of the TAP's reset net.

Both resets together clear both domains as above, and the longer minimum applies, which is the 123 ns of ``rst_n``.
They may end in either order. After both have ended, the toggle, its synchronizer and its copy agree, so no run
starts, and the TAP is in Test-Logic-Reset.

Memories
--------

Each bank is one ``RM_IHPSG13_1P_512x64_c2_bm_bist``, and a unit of 512 words of 64 bits fills one macro. The macro
is 784.48 x 191.34 um (0.150 mm2). Its signal pins are on Metal2 along one long edge, from 3.3 to 781.2 um, and its
supply pins are Metal4 stripes across the macro. Metal1 to Metal4 are blocked over the macro, and only Metal5
crosses it. ``A_BM`` and ``A_BIST_BM`` are tied high, since merges are whole sectors, and ``A_DLY`` is tied high as
the datasheet of the macro requires.

The read path sets the floorplan of the slice. ``A_DOUT`` goes straight into capture registers placed within 40 um
of the pins, with no logic between, and the clock pins of the macro are clocked at least 0.2 ns before them.

========================================================================================== =======
read path item, from the slow Liberty of the macro and of the cells                        ns
========================================================================================== =======
clock period                                                                               7.692
setup uncertainty                                                                          -0.250
``A_CLK`` to ``A_DOUT`` (6.496 ns at 0.19 ns clock slew and 10 fF) with the 5% late derate -6.821
setup of ``sg13g2_sdfrbpq_1`` at 0.08 ns data slew and 0.19 ns clock slew                  -0.306
left for the wire and the clock skew, before the early macro clock                         0.315
========================================================================================== =======

The 10 fF load allows the input pin of the register and about 40 um of wire, which is why the capture registers sit
that close. The early macro clock adds its 0.2 ns to the margin and covers the OCV of the unshared clock branches.

In a March read ``A_BIST_EN`` is high and the macro launches ``A_DOUT`` from ``A_BIST_CLK``. The Liberty of the
macro has no arc from that pin, so timing analysis sees only the functional read. ``A_BIST_CLK`` therefore shares
the early buffer of ``A_CLK``, and the project's BIST read check takes the clock-to-output from ``A_BIST_CLK`` as
the Liberty's ``A_CLK`` to ``A_DOUT`` arc, since the macro's Verilog model gives both clocks the same delay to
``A_DOUT``. The check moves each macro's worst read path from ``A_CLK`` by the arrival of ``A_BIST_CLK`` against
``A_CLK``, late for setup and early for hold, at the slow and fast corners, and fails on a margin under 0 ns.

The write side (address, data, enables and their BIST counterparts) is registered in the same pin channel. The hold
requirement of the macro is large (1.05 ns for ``A_DIN`` at the slow corner with sharp slews). Even with the early
macro clock, each of the 152 inputs of a macro needs about one delay cell (``sg13g2_dlygate4sd3_1``). Their area is
counted in the pin channel.

The datasheet forbids an access in the cycle before and after ``A_BIST_EN`` changes, and the macro ignores its
functional pins while ``A_BIST_EN`` is high. MBIST therefore starts only on a quiet block, and a ``rst_n`` during a
run keeps the rule as well (Resets).

Test
----

Scan
^^^^

Every flip-flop is a scan flip-flop, and ``scan_mode`` bypasses the reset synchronizers. There are 21 chains: four
in each slice, four in the top and one through the TAP, numbered as in Interface, TAP and scan. Chains 0 to 19 shift
on ``clk`` at 25 MHz. The TAP's flip-flops form chain 20, shifted on ``jtag_tck``. No shift path therefore joins the
two clocks. Lockup latches stand in the top where a chain enters or leaves a slice, beside the slice's pins. The
entry latches are in the RTL (``scan_lockup``), so that the comparison with the RTL sees each slice's scan inputs as
the layout drives them; the flow adds the exit latches with the chains. The entry latch is open while ``clk`` is
low, so the slice's first flip-flop, clocked later than the top's, cannot take the next bit early. The exit latch is
open while ``clk`` is high. One open while ``clk`` is low would pass data only at the falling edge, 20 ns into the
40 ns shift cycle, which leaves nothing of the 20 ns output budget for the wire back to the west edge. Falling-edge
flip-flops, which only the TAP has, lead their chain, and no chain ends on the first stage of a synchronizer. Chains
are stitched by location after the first global placement and are balanced within each level.

MBIST
^^^^^

MBIST is run from the TAP through ``MBIST_CTRL`` and read through ``MBIST_STAT`` (Interface, Test access). When the
synchronized start is seen, the controller takes the settings and closes the host port at the next write boundary.
It lets the writes in flight finish with their completions and waits until all banks are free and the table is
empty. It then holds ``A_MEN`` low for one cycle, raises ``bist_en`` and broadcasts each March operation to all 16
macros, one operation a cycle. Each slice compares the read word of each bank with the expected word of the
address, background and inversion, and returns one fail bit per bank five cycles after the operation. The
controller compares the results of the four slices in each read cycle. It keeps a sticky fail bit per macro and the
slice, bank and address of the first fail. It leaves BIST through the same one-cycle gap, and the block then takes
traffic again with empty banks.

The ``clk`` side follows the start toggle in each cycle and acts on a change only while no run is pending or
running. A request made during a run is therefore dropped, and not kept for later.

============== ================ ============ ===============
algorithm      operations       cycles       time at 130 MHz
============== ================ ============ ===============
March C-       10N              5,120        39.4 us
MATS+          5N               2,560        19.7 us
March X        6N               3,072        23.6 us
============== ================ ============ ===============

The times exclude the wait for writes in flight and the entry and exit gaps. MBIST is shown in a simulation of the
final netlist.

TAP
^^^

The TAP follows IEEE 1149.1 with a 4-bit instruction register, IDCODE, BYPASS and the two MBIST registers, and no
boundary register. Codes and register layouts are given in Interface, Test access.

Model of the macro
^^^^^^^^^^^^^^^^^^

Sign-off simulates each macro with the bench's model (``tb/sram_model.sv``) in place of the kit's model. A lockstep
run (``make sram-model-lockstep``) drives both models with the same random pins on both ports and finds no
difference in ``A_DOUT`` in any cycle. The bench's model also holds the pins to the access rules of the macro's
datasheet that the design relies on. A breach is an error of the simulation, so the bench run fails.

========================================== ============================== ==========================================
rule                                       datasheet section              check at each rising edge of ``A_CLK``
========================================== ============================== ==========================================
no access in the cycle before a change of  Operation Tables, the note on  ``A_MEN`` and ``A_BIST_MEN`` low at the
``A_BIST_EN``                              ``A_BIST_EN``                  last edge before ``A_BIST_EN`` changes
no access in the cycle after a change of   Operation Tables, the same     ``A_MEN`` and ``A_BIST_MEN`` low at the
``A_BIST_EN``                              note                           first edge with the new value
``A_DLY`` tied high                        Macro Interface Signal List    ``A_DLY`` high
========================================== ============================== ==========================================

An unknown enable counts as high and an unknown ``A_BIST_EN`` as a change. The checks start after the first edge
with ``A_BIST_EN``, ``A_MEN`` and ``A_BIST_MEN`` all low, which a reset gives from its second ``clk`` edge, so that
a random start state before the reset is not judged. ``make sram-model-rules-case`` runs the design's sequence
around an MBIST run without an error, then breaks it at one edge in each run: an enable at the edge before and at
the edge after a rise and a fall of ``A_BIST_EN``, and ``A_DLY`` low. Each run must fail with the message of its own
rule. The model does not judge the datasheet's timing rules (setup, hold and the clock's pulse width), which the
macro's Liberty gives to the timing analysis.

Bench run ``test=reset_clk`` asserts ``rst_n`` for 16 cycles at three points of a MATS+ run, with these rules on, and
then checks that no run starts, that ``done`` and ``busy`` are clear and that writes complete.

Mutants that survive
^^^^^^^^^^^^^^^^^^^^

The mutants below survive the mutant check of sign-off (``signoff run`` with ``--only
lock,design,bench,coverage,mutants``, as ``make mutants`` runs it) at each level, numbered as in that level's mutant
report. The record runs of release 1.5 (27 December, both at a380258, whose RTL is that of 29330f8) caught 28 of
30 mutants and 19 of 20 in control logic at the top, and 27 of 30 and 19 of 20 at the slice. None of the survivors
changes a port in a state that the block can reach under this specification, so no test can catch them.

========= ======================================= ===========================================================
mutant    change                                  why no port shows it
========= ======================================= ===========================================================
top 7     ``read_pending`` of a bank wrapper set  The macro's output changes only with a read, so a capture in
          in every cycle                          every cycle loads what the capture after the read loads.
top 22    first stage of the MBIST start          ``rst_n`` also clears the start toggle, which can change
          synchronizer without reset              again no earlier than 75 ns after ``rst_n`` rises (two
                                                  ``jtag_tck`` edges of its reset synchronizer, then a falling
                                                  edge), while the ``clk`` side leaves reset two ``clk`` edges
                                                  (15.4 ns) after it. The stage therefore takes 0 in reset
                                                  either way.
top 102   MBIST background loaded in every idle   The background is used only in a run, and it holds the value
          cycle                                   loaded at the start either way.
slice 3   bank 0 closed by a close command for    A slice takes one write at a time, and the write's close
          bank 2 (``close_bank[1]`` stuck at 0)   command comes before the next write's first beat (Interface,
                                                  Hazard rules). Bank 0 is therefore never in FILL when bank 2
                                                  closes, and in any other state it ignores a close.
slice 5   clock of the gate of drain FIFO entry   The entry loads the same data at the falling edge of its
          3 inverted                              write cycle instead of the next rising edge, and the FIFO
                                                  reads an entry only in a later cycle.
slice 14  ``port_open`` stuck at 1 in the BIST    ``port_open`` is low only in reset and for three cycles
          operation valid                         after it. No BIST operation reaches the slice that early,
                                                  because the start toggle can change no earlier than 75 ns
                                                  after ``rst_n`` rises.
slice 98  ``final_bank`` of the flash CRC check   The check then takes the bank of the cycle before the last
          loaded in every cycle but that of an    beat. The return port's registers load only with
          accepted last beat                      ``ret_valid``, so they then hold the sector's previous beat,
                                                  whose tag is the same (Interface, Channel group ports).
========= ======================================= ===========================================================

The bench drives random values on every return field while ``ret_valid`` is low and leaves random gaps before
last beats, which shows that the port's registers ignore them.

Top 14 (``op_valid`` of slice 0's BIST port stuck at 1) survived until the bench's model of the macro checked the
datasheet's access rules (Model of the macro). Its extra operation at the edge before ``A_BIST_EN`` rises is such a
breach, and the mutant check now catches it (in the run ``test=reset_both``).

The MBIST fail path is tested in the run ``test=mbist`` by the bench's own model of the macro
(``tb/sram_model.sv``), which behaves as the kit's model does (Model of the macro). With
``+stuck_cell=1.2.183.41.7`` the model holds bit 41 of address 183 of the macro of slice 1, bank 2 at 0 during the
seventh MBIST run after reset. The bench checks that ``MBIST_STAT`` then shows exactly that macro, slice, bank and
address after March C-, and that the MATS+ run after it, on the sound macro, reports no fail. This run caught top
96 (``any_fail`` not cleared at a start) and slice 96 (the BIST write enable of bank 2 stuck at 1, which turns
reads into writes with write-through) in the sign-off run of Runs, record 13. The project's own simulations
(scan shift, four-state, peak power) use the kit's model.

Floorplan
---------

The outline is long, between the host buffer manager to the north and the four channel sequencers to the south,
which fix its height. The slices sit in a row, west to east, above a south strip, and the top's logic lies in a
north strip. The host port is on the north edge, its inputs 1,100 to 2,350 um east of the centre and its completions
100 to 800 um from the west end, with ``clk`` and ``rst_n`` at the centre. The channel ports of each slice are on
the south edge beneath it, and the TAP and scan ports are on the west edge. Signals use Metal1 to Metal5 at both
levels. The sizes below are the first estimate, and the final outline is set from the first synthesis at RTL freeze
by the utilization targets. Outline from the first synthesis gives the outline that followed.

Utilization counts cells and macros over the region, as sign-off does. The area estimates take a scan flip-flop at
63.5 um2 (``sg13g2_sdfrbpq_1``) and the other cells at 10 um2 on average.

Slice
^^^^^

The four macros form one column on the west side of the slice, in facing pairs. From north to south these are
``u_bank0`` (R0, pins south), a pin channel, ``u_bank1`` (MX, pins north), then ``u_bank2`` and ``u_bank3`` in the
same way. ``u_bank1`` and ``u_bank2`` abut, and their halos leave no rows between them (the first estimate below
counted 8 um there). The pin channels hold the write, capture
and BIST registers of each bank and its hold delay cells. The logic column east of the macros runs from the north
interface (dispatch, events, BIST) to the south interface (flash ports and CRC), with the crossbar and the bank
sequencers level with the pin channels. Full-width logic rows lie above and below the macro column.

================================ ===================================================================================
size                             derivation
================================ ===================================================================================
macros, 0.600 mm2                4 x 784.48 x 191.34 um
cells, 0.347 mm2                 about 2,000 flip-flops (864 of them are the registers beside the macros) at
                                 63.5 um2, and 22,000 other cells at 10 um2
outline, 1.53 mm2                (0.600 + 0.347) mm2 / 0.62
macro column, 1,013 um           4 x 191.34 um + 2 pin channels of 120 um + 8 um keep-out
slice, 1,250 x 1,220 um          column plus about 100 um of logic rows above and below, and 1.53 mm2 / 1,220 um
================================ ===================================================================================

About 300 nets leave a facing pair at the east end of its pin channel. Each bank has 76 write inputs (64 data, 9
address, 3 enables), 64 captured read bits and about 10 BIST nets, and the BIST broadcast is shared by the pair.
These run on Metal3 and Metal5, the horizontal layers, at a pitch of 0.42 um.

================================ ===================================================================================
pin channel                      derivation
================================ ===================================================================================
tracks, 571                      2 layers x 120 um / 0.42 um
usable tracks, 400               70% of them, after the Metal5 supply straps and the channel cells' own wiring
use, 75%                         300 nets / 400 tracks (a 60 um channel would give 200 tracks)
cell area, 34%                   2 banks x (216 registers x 63.5 um2 + 152 delay cells x 16.3 um2) = 32,400 um2
                                 in 120 x 784 um
================================ ===================================================================================

Top
^^^

The north strip holds the host ingress beneath the host inputs, east of the centre, the completion unit and the
MBIST controller at its west end beneath the completions, the hazard table and the dispatch root between them, and
each slice's dispatch and event stage in 10 rows of 430 um above the slice's logic column, where the slice's north
pins lie. The TAP sits at its west end beside its pins. The south strip holds a port cell and an antenna diode for
each of the 1,208 channel ports, each fixed straight beneath its pin: port cells in the lowest two rows by turns,
diodes in the third. The slice spaces its south pins at least 2.4 um apart, so at most 21 fall in any 50 um, and
every net runs straight up from port to slice. With pins 1.1 um apart and two buffers on each output, the strip
beneath slice 3 had left 2,101 router violations. The channels between slices and the edge margins are plain apart
from narrow TopMetal1 supply straps.

The busiest point of the north strip, west of the centre, carries about 250 through nets: the dispatch trunk (138
bits), the MBIST broadcast and results, the events of the slices beyond, the scan chains of the slices further
east, and the TAP's MBIST registers.

================================ ===================================================================================
size                             derivation
================================ ===================================================================================
top cells, 0.488 mm2             5,000 flip-flops at 63.5 um2 and 17,000 other cells at 10 um2
south strip cells, 0.018 mm2     1,208 x (``sg13g2_buf_2`` 9.1 um2 + ``sg13g2_antennanp`` 5.4 um2)
strips, 0.743 mm2                (0.488 + 0.018) mm2 / 0.68
south strip, 25 um               two rows (7.6 um) of buffers and diodes at 46% use under a TopMetal2 pair, and
                                 the keep-out to the slices and the die edge
north strip, 122 um              (0.743 mm2 - 25 um x 5,060 um) / 5,060 um
north strip tracks, 407          70% of 2 layers x 122 um / 0.42 um
Metal5 band over slices, 60 um   tracks for 500 usable, so that through nets take at most half: (500 - 407) / 0.7
                                 x 0.42 um = 56 um
channel between slices, 20 um    a TopMetal1 pair and its spacing to the slices (limit 50 um)
die width, 5,100 um              4 x 1,250 + 3 x 20 + 2 edge margins of 20 um
die height, 1,390 um             25 + 1,220 + 122 um, and 10 um margins at the north and south edges
die, 7.1 mm2                     5,100 x 1,390 um, 3.7:1
================================ ===================================================================================

Each slice keeps the Metal5 band free over its north logic rows for the through nets of the top, rather than the
north strip growing below 68% utilization. The die is larger than the first estimate of 6.2 mm2 for the block,
because four slices at 62% already take 6.1 mm2.

Outline from the first synthesis
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Synthesis gives about a third of the estimated cells, 8,230 for each slice and 9,816 for the top, so both outlines
were set again from the utilization targets with the cell area of the first placements. The sizes below
replace those of the first estimate where they differ. Rows are 3.78 um high and sites 0.48 um wide, and each
outline keeps a plain row at its north and south edges for the outer rails.

================================ ===================================================================================
slice                            derivation
================================ ===================================================================================
placed cells, 226,000 um2        standard cells after placement and repair
outline, 1,332,900 um2           (226,000 + 600,400) um2 / 0.62
pin channels, 140 um             at 120 um the global route overfilled 628 gcell edges where the 300 nets of a
                                 facing pair leave the channel, and at 140 um 88 edges, each by one track
height, 323 rows (1,220.9 um)    the macro column, 4 x 191.34 um + 2 x 140 um = 1,045.4 um, with a band of logic
                                 rows of 87.8 um above and below it
die height, 1,228.5 um           323 rows and the two edge rows
width, 1,084.8 um                1,332,900 um2 / 1,228.5 um = 1,085 um, rounded down to 2,260 sites
through band, 80 um              Metal4 and Metal5 along the north edge carry only the grid, and are left to the
                                 through nets of the top. Without the band 1,013 nets had to cross the area over
                                 slices 1 and 2 on 772 tracks.
================================ ===================================================================================

================================ ===================================================================================
top                              derivation
================================ ===================================================================================
own cells, 331,900 um2           standard cells after placement, the port cells and antenna diodes included
rows, 488,100 um2                331,900 um2 / 0.68
29 rows                          488,100 um2 / (3.78 um x 4,456.3 um), 26 in the north strip and 3 in the south
                                 strip
south strip, 3 rows (11.3 um)    the 1,208 port cells and as many diodes take 15,300 um2, a third of the strip
north strip, 26 rows (98.3 um)   the rest of the 29 rows
channels, 20.2 um                42 sites, a TopMetal1 pair and its spacing to the slices (limit 50 um)
centre channel, 36.5 um          76 sites, for the TopMetal1 feeders of the centre tap
die width, 4,456.3 um            4 x 1,084.8 um + 2 x 20.2 um + 36.5 um + 2 edge margins of 20.2 um
die height, 1,353.2 um           358 rows: 2 edge rows, 3 south rows, a gap row on each side of the slices, the
                                 325 rows of the slices' height and 26 north rows
die, 6.03 mm2                    4,456.3 x 1,353.2 um, 3.3:1
================================ ===================================================================================

The die is now close to the requirements' estimate of 6.2 mm2. Its 3.3:1 fell short of the required 4:1, because the
slice kept 87.8 um of logic rows above and below its macro column. The macro column sets only the least height of
the slice (Outline at about 4:1). The floorplan check measures each placement against these targets (0.626 for the
slice and 0.698 for the top in the CI run of 24 December 2026).

Outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^

The RTL is frozen at 3d38725. Later RTL changes need a reason from a report, a review or a failing test; those made
since are listed below. The enables that replaced the hazard table's clock gates, and a tie cell for each tied pin,
grew the top's own cells, so its outline was set again from the frozen netlists, first from the placed cells to 30
north rows. The routed top then filled 72.5% of its strips, since the clock trees, repair and antenna diodes add
about 5% after placement, and the outline was set a last time from the routed cells. The slice's outline stands: its
cells and macros fill 64.0% of it after routing.

================================ ===================================================================================
top, final outline               derivation
================================ ===================================================================================
own cells, 405,800 um2           standard cells of the routed top (30 north rows), port cells, diodes and tie
                                 cells included
rows, 596,700 um2                405,800 um2 / 0.68
35.4 rows                        596,700 um2 / (3.78 um x 4,456.3 um); 32 in the north strip and 3 in the south
                                 strip
die height, 1,375.9 um           364 rows: 2 edge rows, 3 south rows, two gap rows, the slices' 325 rows and 32
                                 north rows
die, 6.13 mm2                    4,456.8 x 1,375.9 um, 3.24:1
================================ ===================================================================================

Placed, the top's own cells fill 0.647 of its strips, and routed 68.1% (``runs/12_top_closure.rst``).

Outline at about 4:1
^^^^^^^^^^^^^^^^^^^^

The required outline is about 4:1, with its height set by the host buffer manager and the channel sequencers and its
area by utilization. The outline at RTL freeze was 3.24:1, so both levels were laid out again at the same
utilization targets. The slice gives up most of its north and south logic bands and grows wider, and the cells of
those bands move into the logic column east of the macros. ``u_bank1`` and ``u_bank2`` abut, so the macro column and
its two pin channels take 1,045.4 um. Three budgets decide the bands' depth.

The top's through nets (dispatch trunk, events, MBIST, scan and TAP) cross the slices east to west. In the routed
top at RTL freeze, 469 nets crossed the middle of slice 2, 395 of them in the north strip and 74 over the slice's
north band. A north strip of 29 rows gives 365 usable tracks, so about 104 nets must cross over the slices. The
abstract of the logic column blocked Metal1 to Metal5, so Metal5 over ``u_bank0`` would lead nowhere unless the
logic column beside it is open too. The slice therefore leaves Metal5 to the top from the halo south of ``u_bank0``
to the north edge, across its whole width, and Metal4 over the same rows of the logic column and across the whole
north band above ``u_bank0``. Cells stay in these rows, wired on Metal2 and Metal3. Over ``u_bank0`` itself the
macro closes Metal4, so the top reaches the Metal5 there only from the logic column and the channels, which suits
the nets that cross a whole slice. The nets of the strip's own logic need the tracks that they can reach anywhere,
in the strip and in the north band. With a north band of 20.6 um, the top's global route sent wires down over
``u_bank0`` whenever the placement changed a little, so the north band has 31.9 um (Runs, Outline at about 4:1).

The flash ports take 302 pins at 2.4 um, 725 um of edge. The logic column is 390 um wide, so about 140 pins lie
beneath ``u_bank3``. Their port registers (8,900 um2 at 63.5 um2) and their 140 nets eastward to the logic column
need a band of 12 rows below ``u_bank3``, which gives 190 tracks on Metal3 and Metal5 beside the grid's straps, 74%
used. The slice's global route found no edge over its capacity there.

The north pins (189) go over the logic column, at 1.92 um on Metal2, since the north band is too shallow to carry
their wires east on Metal3 alone.

================================ ===================================================================================
slice                            derivation
================================ ===================================================================================
outline, 1,332,900 um2           (226,000 + 600,400) um2 / 0.62, as at RTL freeze
macro column, 1,045.4 um         4 x 191.34 um + 2 pin channels of 140 um
south band, 12 rows (45.4 um)    the port registers and the eastward nets of the 140 flash pins beneath ``u_bank3``
north band, 31.9 um              the rest of 297 rows; 27.9 um above the macro's halo, where Metal4 and Metal5 are
                                 the top's across the slice
height, 297 rows (1,122.7 um)    macro column and both bands
die height, 1,130.2 um           297 rows and the two edge rows
width, 1,178.9 um                1,332,900 um2 / 1,130.2 um = 1,179.3 um, rounded down to 2,456 sites
die, 1,332,400 um2               1,178.9 x 1,130.2 um, under the limit of 1,340,000 um2
through band, Metal5, 231 um     from 4 um south of ``u_bank0`` to the north edge: 550 tracks, about 510 beside
                                 the Metal5 straps
through band, Metal4             the north band across the whole width, and the logic column's 380 um from
                                 ``u_bank0``'s south halo up
logic column, 390 um             1,178.9 um less the macro column and its halo
================================ ===================================================================================

================================ ===================================================================================
top                              derivation
================================ ===================================================================================
own cells, 405,800 um2           standard cells of the routed top at RTL freeze, port cells, diodes and tie cells
                                 included
rows, 596,700 um2                405,800 um2 / 0.68
32.3 rows                        596,700 um2 / (3.78 um x 4,886.4 um); 29 in the north strip and 3 in the south
                                 strip. At 30 north rows the placed cells filled 0.627 of the strips, below the
                                 floorplan check's 0.63
north strip tracks, 365          70% of Metal3 and Metal5 over 29 rows (109.6 um) at 0.42 um
north band tracks, 66            Metal5 over 27.9 um of each slice, reached from the strip anywhere
channels beside the centre,      84 sites; 84 tracks on each of Metal2 and Metal4, 113 usable at the router's
40.3 um                          adjustments, for the vertical wires into the band (limit 50 um)
centre channel, 49.9 um          104 sites, for the TopMetal1 feeders of the centre tap and the band's vertical wires
edge margins, 20.2 um            42 sites, a TopMetal1 pair and its spacing to the slices
die width, 4,886.4 um            4 x 1,178.9 um + 2 x 40.3 um + 49.9 um + 2 x 20.2 um
die height, 1,266.3 um           335 rows: 2 edge rows, 3 south rows, two gap rows, the slices' 299 rows and 29
                                 north rows
die, 6.19 mm2                    4,886.4 x 1,266.3 um, 3.86:1, under the limit of 6,260,000 um2
south strip, 3 rows              the 1,208 port cells and as many diodes take 21,800 um2, 39% of the strip
================================ ===================================================================================

The north strip is full: the top's own logic fills it from end to end. With the host pins at the centre and each
slice's stage across the slice's width, the busiest cuts carried about 680 wires, and the global route held several
thousand gcell edges over their capacity. The host pins now lie over the logic that takes them, and the stages over
the slices' pins, which took the routed wire length from 2,951,000 to about 2,120,000 um. Global routing leaves the
platform's 5% of each layer to detailed routing, at every stage of the top and in the slice's route stage. The
slice's placement and tree keep 50% of Metal2, 30% of Metal3 and 15% above. Both levels' global routes then end with
no edge over its capacity (Runs, Global route without overflow at 3.86:1, and Release 1.1).

The grid keeps the taps at (2i+1)/10 of the new width (489 um to 4,398 um, 977 um apart). The north strip holds three
TopMetal2 pairs of 10 um lines 5 um apart at a pitch of 30 um, which end 5 um short of the taps, in place of four.
Each tap feeds a TopMetal1 pair of 20 um beneath it, which crosses the pairs through TopVia2 arrays. The slices'
TopMetal1 straps are 98 um shorter.

Outline of release 1.3
^^^^^^^^^^^^^^^^^^^^^^

Once every repair read sign-off's wire parasitics, the routed top's own cells of release 1.2 took 416,300 um2 and
its spare cells 5,850 um2. They filled 70.4% of the strips, with the spares apart, and the north strip 74.0%. Its
global route at 10% less usable capacity held 14 gcell edges over, so the strip had no routing margin either. In the
south strip the port cells and diodes fill the three rows beneath the slices' pins, so no spare group could stand
within 150 um of the port cells under the middle of a slice (589 um at release 1.2). The north strip therefore
gains two rows and the south strip one, for the spare groups. The slices, the channels and the die width stay as
they are.

================================ ===================================================================================
top                              derivation
================================ ===================================================================================
own cells, 423,900 um2           standard cells of the routed top of release 1.2, port cells, diodes and tie cells
                                 included (416,300 um2), and the 47 spare groups of release 1.3 (7,500 um2)
rows, 623,400 um2                423,900 um2 / 0.68
33.8 rows                        623,400 um2 / (3.78 um x 4,886.4 um), so at least 34
south strip, 4 rows (15.1 um)    port cells in the lowest two rows by turns, diodes in the third, and spare groups
                                 in the fourth, next to the slices, one row deep
north strip, 31 rows (117.2 um)  the routing margin: at 29 rows the global route at 10% less capacity held 14
                                 edges over, at 31 rows none (Runs, Release 1.3, first layout)
north strip tracks, 390          70% of Metal3 and Metal5 over 31 rows at 0.42 um
die height, 1,277.6 um           338 rows: 2 edge rows, 4 south rows, two gap rows, the slices' 299 rows and 31
                                 north rows
die, 6.24 mm2                    4,886.4 x 1,277.6 um, 6,243,100 um2, 3.82:1, under the goal of 6,260,000 um2
utilization, 64.4%               release 1.2's own cells over the 35 rows, spares apart; the north strip alone,
                                 396,500 um2 over 31 rows, 69.3%
================================ ===================================================================================

The floorplan check judges the north strip alone, where the placer works: the south strip holds only the fixed
port cells, diodes and spares, and would thin the figure out by 4 points. The die keeps 16,900 um2 to its goal,
less than a row. A later growth of the top's cells therefore has to be met in the north strip's density and not by
more rows.

Spare cells
^^^^^^^^^^^

Both levels hold groups of spare cells, so that a functional fix after tape-out needs new metal and via masks
only. The mix follows the fixes that this logic is likely to need: a state or enable term in a bank sequencer, the
hazard table or the credit counters, a select in the crossbar or the merge, a CRC or compare term, a buffer on a
long net, and one register for a new state bit or pipeline stage.

======================== ===== ========= ===================================================================
cell                     count um2       use
======================== ===== ========= ===================================================================
``sg13g2_sdfrbpq_1``     1     63.5      a new state bit or pipeline stage, which metal can put on a chain
``sg13g2_mux2_1``        1     18.1      a select or a register's enable
``sg13g2_xor2_1``        1     14.5      a CRC, compare or counter term
``sg13g2_a21oi_1``       1     9.1       next-state and decode terms
``sg13g2_o21ai_1``       1     9.1       next-state and decode terms
``sg13g2_nand2_1``       1     7.3       gating and decode
``sg13g2_nor2_1``        1     7.3       gating and decode
``sg13g2_inv_2``         2     14.5      an inversion, or as a pair a buffer on a long net
``sg13g2_dlygate4sd3_1`` 1     16.3      hold padding, 0.24 to 0.32 ns at the fast corner
``sg13g2_tielo``         3     21.8      the group's 22 inputs held low, at most 8 a tie cell (the Liberty
                                         fanout limit)
``sg13g2_tiehi``         1     7.3       the flip-flop's reset held high
**group**                14    **188.8**
======================== ===== ========= ===================================================================

Every input of a group is held by one of its own tie cells and every output is open. The flip-flop's clock, data,
scan data and scan enable are tied low and its reset high, so its clock is stopped and it draws no clock power. A
fix connects its clock to a leaf net of the tree that has a load to spare. A data register keeps its reset on the
tie-high (data registers have no reset), and a control register takes the reset net of the logic that it joins.
The spare flip-flop is a scan flip-flop, so that a fix can keep full scan: metal cuts the chain of its clock
between two neighbours and routes their scan data through it, which makes that chain one bit longer. Until then
no chain takes a spare, because the chains are stitched from the flip-flops of each clock, a spare's clock is on a
tie, and the stitching passes over every ``spare_*`` cell. The delay cell serves a fix that drives a macro input,
whose hold is 0.28 to 0.34 ns at the fast corner, from a spare flip-flop.

Each logic area is cut into the fewest equal boxes whose half width and half height add up to at most a distance D,
and a group stands at the centre of each box. Every point of the area, and so every register in it, then lies within
D of a group's centre, counted as x plus y. The slice's areas are its logic column, the band south of ``u_bank3``,
the pin channels between ``u_bank3`` and ``u_bank2`` and between ``u_bank1`` and ``u_bank0``, and the north band,
the last four across the macro column. The top's areas are its north strip and, from release 1.3, the south strip
beneath each slice, whose fourth row, next to the slices, holds groups of one row. The channels and edge margins of
the south strip hold no cell. At the top every cell, the port cells and diodes included, lies within D of a group's
centre, so that a fix on a channel port has its spare cells within 150 um of the port cell, and the end of a one-row
group 25 um further. The south strip has no clock and no scan chain, so its groups hold no flip-flop and no
tie-high: a fix that needs a register on a channel port is made inside the slice. D is chosen at each level so that
the spares take 1 to 2% of its cell area, taken from the layouts of release 1.1: the slice's placed cells (the
design area of its placement, 834,104 um2, less the macros' 600,410 um2) and the top's routed cells (5,742,480 um2
less four slices of 1,332,394 um2).

================================ =========================================== ===================================
figure                           slice                                       top
================================ =========================================== ===================================
D                                200 um                                      150 um
logic column                     390 x 1,123 um, 2 x 6 groups
bands across the macro column    784 um wide, 3 groups in each of four
north strip                                                                  4,886 x 117 um, 27 groups in a row
south strip                                                                  1,179 x 15 um beneath each slice, 5
                                                                             groups of 12 cells in its fourth row
groups                           24 (336 cells)                              47 (618 cells)
spare area                       4,529 um2                                   7,458 um2
cell area of release 1.1         233,695 um2 placed                          412,906 um2 routed
share                            1.94%                                       1.81%
================================ =========================================== ===================================

At 200 um the top would take 22 groups (1.0%) and at 150 um the slice 38 (3.1%). A slice group lies in two rows and
a top group in three, or in one in the south strip. Groups of three rows in the slice tipped its global route over
its capacity at the pin channels' east ends, by one track on 16 gcell edges, where two rows left none over (Runs,
Spare cells).

Each instance is named ``spare_<area>_<index>_<cell>_<n>`` (``spare_column_4_nand2_1_0``) and each tie net
``spare_<area>_<index>_low_<n>`` or ``_high_<n>``, so ``get_cells spare_*`` finds them all. The floorplan stage
places every group with status FIRM after the scan swap and the pins, ahead of the power grid and global placement,
and marks each spare cell and tie net dont_touch. Repair then neither buffers nor resizes them, and the clock tree
takes no spare flip-flop for a sink, because its clock pin is on a tie net. The top's grouping of tie cells and its
removal of buffers on tie nets pass over dont_touch ties. The outlines, the rows and every other floorplan setting
stay as they were. The utilization and floorplan checks give the spares' area apart and judge the targets on the
design's cells alone. Sign-off's placement figures count them with the rest. The project's spare check holds each
routed level to this plan: the count and the mix of every group, fixed placement, every register within D of a
group (at the top every cell), every input on a tie cell of its group, every output open, and no spare on a scan chain.

A metal-only fix may change Metal1 to Metal5 and Via1 to Via4 at either level, except where the slice leaves a
layer to the top. The base layers (wells, Activ, GatPoly, the implants and Cont) stay, and so do the grid's TopVia1
and TopMetal1, and at the top TopVia2 and TopMetal2. In the slice's through band the top routes its own nets: a
slice fix keeps off Metal5 north of ``u_bank0``'s south halo (y of 899 um and more) across the whole slice, and
off Metal4 there over the logic column and north of ``u_bank0`` over the macro column, so it uses Metal1 to Metal3
and Via1 and Via2 alone. Five slice groups stand in the band (``column_10``, ``column_11`` and the three ``north``
groups). A fix there that needs more layers changes both levels and routes the top's through nets again. Elsewhere
a fix keeps the slice's abstract and its supply pins. A fix inside the slice is made in all four slices, because
the top places one slice layout four times, and its timing views must be written again before the top is timed.

Changes after RTL freeze
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 38 50 12

   * - change
     - reason
     - commit
   * - the 16 lockup latches where the chains enter the slices move from the layout into the top's RTL, behind the
       ``scan_lockup`` wrapper
     - top sign-off, equiv: "16 of 1144 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0],
       ..."; rtl: two registers of ``u_config.latency`` undecided behind them
     - c671da8
   * - CRC checks take ``CTRL`` with the last beat
     - a ``CTRL`` write a cycle after a sector changed its check
     - 296761f
   * - ``A_BIST_EN`` clears one edge after the enables
     - a reset during MBIST broke the datasheet's access rule
     - 1f11d0e
   * - ``LATENCY`` stamps count modulo 256, with a flag set once a stamp comes round again, carried from the
       ingress queue to the slice's stamp
     - a sector held for 65,536 cycles or more read ``LATENCY`` low (76 in place of 255)
     - 29330f8

The lockup latches add no logic to function mode, where the slices ignore their scan inputs, and the bench passes
unchanged with them.

Power grid
----------

================ ======================================================== ========================================
level            layers                                                   feed
================ ======================================================== ========================================
slice            Metal1 rails, Metal5 straps over the macros crossing     TopMetal1 straps over a band along the
                 their Metal4 stripes, TopMetal1 straps north to south    slice's north edge are its supply pins
                 over the whole slice
top              TopMetal1 and TopMetal2 over the north strip, TopMetal2  five VDD and five VSS taps on TopMetal2
                 over the slices' north bands, narrow TopMetal1 straps    on the north edge, pair i centred at
                 down the channels and edge margins to a TopMetal2 pair   (2i+1)/10 of the die width
                 over the south strip
================ ======================================================== ========================================

Because the slice takes its supply only at its north band, its IR figure contains the drop along its TopMetal1
straps to its south side, and the top's figure contains the drop from the taps to the slices' pins. The two add.
The limit of 2% per rail at 1.25 times peak power is 1.6% at peak power, because the drop is proportional to the
current. It is split as 1.0% for the top and 0.6% for the slice, which is 12 mV and 7.2 mV of the 1.2 V supply.
The top takes the larger share because its straps carry the current of the whole block from the taps, while the
straps of a slice carry only its own.

The TopMetal1 straps of the top between the slices' supply pins, one every 26.5 um, feed the Metal1 rails of the
strips through stacks of vias from Metal1 to TopMetal1. The TopVia1 pad of a stack is 0.62 um high on a rail that
lies on a Metal5 track, so it closes that track and both beside it, 3 of the 14 Metal5 tracks of a gcell after the
router's adjustment. Each strap therefore has a stack on only one rail of its net in four, one rail further south
from each strap to the next, so that a rail is fed every 212 um and a line across the north strip meets a stack in
one row in four. With a stack on every rail the straps took 12% of the north strip's horizontal tracks at every
strap, and its global route overflowed (Runs, record 14). The south strip's rails keep a stack at every strap of
their net, and the rails of the four northmost rows, where the host ingress draws about twice the power of a row
further south, one in two, every 106 um; at one in four the worst current density of the grid lay on those rails
(Runs, Rail stacks of the top's north rows). The straps beneath the taps are 20 um wide, wider than the grid
generator builds a stack to, so no rail has a stack beneath a tap; stacks added there draw the nearest rails' current
at the lowest resistance and raised the worst current density, and are left out.

Peak power
^^^^^^^^^^

Peak power is the larger of full load (all slices filling, merging and draining random data) and MBIST on all 16
macros. The figures below are an estimate from the typical Liberty at 1.2 V and the cell counts above. Each macro
takes 80.0 pJ a write and 68.9 pJ a read, a clocked scan flip-flop about 0.035 pJ a cycle (its clock pin and its
share of the clock tree, with no credit for clock gating), and another cell about 0.011 pJ a toggle.

At full load each slice merges and drains one word a cycle and one bank in the block fills. The macros then see
four writes, four reads and one host write a cycle. In MBIST all 16 macros are accessed in each cycle, counted as
writes. Other cells toggle at 15% at full load and at 5% in MBIST.

================================ ============== ==============
contributor                      full load      MBIST
================================ ============== ==============
16 macros                        88 mW          166 mW
13,000 flip-flops, all clocked   59 mW          59 mW
105,000 other cells              23 mW          8 mW
**total**                        **170 mW**     **233 mW**
================================ ============== ==============

Peak power is therefore MBIST, about 0.23 W, of which each slice draws 52 mW and the top 24 mW. The power analysis
of the layout uses the activity of the workload and MBIST bench runs and replaces this estimate.

The synthesized netlists have 13,364 flip-flops and about 29,400 other cells for the block (four slices of 2,384 and
5,846, and the top's 3,828 and 5,988), against the 13,000 and 105,000 of the table. With these counts full load
comes to about 155 mW and MBIST to about 229 mW, because the flip-flops and macros dominate. MBIST stays the peak
at about 0.23 W, and the strap sizes below stand.

Strap sizing
^^^^^^^^^^^^

At 1.25 times peak power each rail carries 0.24 A, about 49 mA a tap if the taps shared it equally. The centre tap
also feeds the central logic of the top, about 69 mA. The limits are 70% of the DC current limits in the technology
LEF (per micron of width for metal, per cut for vias).

===================================== ========== ================ ==================================================
element                               current    limit at 70%     size
===================================== ========== ================ ==================================================
TopMetal2 strap beside each tap       85 mA      11.2 mA/um       8 um a rail, sized 25% above the centre tap
                                                                  because taps do not share equally
TopVia2 at each tap                   85 mA      7 mA a cut       13 cuts a rail
TopMetal1 across a slice              54 mA      10.5 mA/um       5.2 um a rail (the IR drop needs more, below)
TopVia1 to the Metal5 over a macro    10.8 mA    0.98 mA a cut    12 cuts a rail
Metal5 over a macro                   10.8 mA    1.4 mA/um        8 um a rail
Via4 to the macro's Metal4 stripes    10.8 mA    0.28 mA a cut    40 cuts a rail, spread over the stripes
macro Metal4 stripe                   10.8 mA    3.9 mA a stripe  met when the cuts reach at least 3 stripes
===================================== ========== ================ ==================================================

The macro current is one write a cycle (80.0 pJ at 130 MHz), and it is counted in full on each of VDD and VDDARRAY
because the split between them is not given.

Over each macro the Metal5 straps take about 16 um of its 191 um height, which leaves most of the Metal5 tracks
across the macro for signals.

TopMetal2 straps wider than 5 um keep 5 um from any TopMetal2 line that runs beside them for more than 50 um (rule
TM2.bR), in power straps and rings as well.

The IR drop sets the widths along the long runs. A slice draws 43 mA at peak through its north band, spread evenly
over 1,220 um, and the drop at its south side is I x 0.021 ohm/sq x 1,220 um / (2W). Holding it to 5 mV, out of
7.2 mV for the slice, takes W = 112 um of TopMetal1 a rail across the slice, and the rest is left for Metal5, the vias
and the Metal1 rails. In the top, each tap feeds a segment of 1,020 um, which draws 35 mA at peak, half to each
side. Holding the drop along the TopMetal2 between taps to 6 mV, out of 12 mV for the top, takes 11 um of TopMetal2
a rail over the north strip.

Wire parasitics
---------------

Sign-off extracts the routed layout with the kit's OpenRCX rules, counts each cut at the technology LEF's resistance,
and times the slow corner with every capacitance 12% above the nominal extraction and the fast corner 12% below it,
with the resistance unchanged. The flow estimates wires at placement, during and after the clock tree, and on the
global routes, and extracts the routed layout at the end. Its figures are derived below so that each stage repairs
against the design that sign-off times. They are written by ``make layer-rc`` (``scripts/layer_rc.py``) into
``flow/slice/rc.tcl`` and ``flow/top/rc.tcl``, with the fit's figures in ``rc.txt`` beside each.

Resistance
^^^^^^^^^^

The rules give each routing layer one resistance per micron at its minimum width, whatever its neighbours, and the
extractor uses it. The technology LEF's sheet resistance gives 23% more on Metal1 and 17% more on Metal2 to Metal5.

=========== ============== ================= ===================
layer       minimum width  rules, ohm/um     LEF sheet, ohm/um
=========== ============== ================= ===================
Metal1      0.16 um        0.688             0.844
Metal2-5    0.20 um        0.440             0.515
=========== ============== ================= ===================

The flow takes the rules' figures, and 20 ohm a cut on Via1 to Via4 from the technology LEF (22 on Cont, 4 on
TopVia1, 2.2 on TopVia2). On the routed signal nets of release 1.1 the cuts are 77% (slice) and 79% (top) of the
extracted resistance, and the layers' and cuts' figures summed over each net come within 0.2% of the extracted sum.

Capacitance
^^^^^^^^^^^

A wire's capacitance in the rules depends on its neighbours on its own layer and on the layers above and below it,
which an estimate does not know. The flow therefore takes one figure per micron for each layer, fitted by least
squares to the nominal extraction of each level's routed signal nets in release 1.1 (layouts of c55de16): each net's
extracted capacitance, coupling included, against its routed length on each layer.

=========== ================ ================ ================================
layer       slice, fF/um     top, fF/um       share of routed length, slice/top
=========== ================ ================ ================================
Metal1      0.123            0.144            4% / 3%
Metal2      0.158            0.150            27% / 13%
Metal3      0.186            0.234            31% / 41%
Metal4      0.150            0.174            22% / 5%
Metal5      0.179            0.213            15% / 38%
=========== ================ ================ ================================

The top's Metal3 and Metal5 run for long stretches beside other wires in the strips and the slices' through band,
so each level keeps its own figures. Each fit gives its own level's summed capacitance within 2.1% (a single net
within 14% at the median). The slice's figures read the top 14% low, and the top's read the slice 15% high.

Placement estimates without layers, from one figure per micron for signal nets and one for clock nets, over the
length of a net's Steiner tree. The capacitance is each level's extracted capacitance over its routed length. The
resistance is taken over the nets of 200 um or more alone. Over all nets the cuts make it 2.0 ohm/um for signals
and 3.1 to 3.6 for clocks, but most of that sits on short nets, where a few 20 ohm cuts add little delay against
the driver's own resistance, while the delay of a long net grows with the square of its length. The figure over all
nets is 1.6 to 2.7 times that of the long nets, and would make the estimate of every long wire that much slower
than its route. A long net routes longer than the tree that the estimate draws, round the macros in the slice
above all, so the signal figures are multiplied by the routed length of the nets of 200 um or more over the half
perimeter of their cells (1.324 in the slice, 1.046 in the top).

====== =============================================== ================================
level  signal nets, per routed um / per estimated um   clock nets
====== =============================================== ================================
slice  1.122 ohm/um, 0.167 fF/um / 1.486, 0.221        1.899 ohm/um, 0.140 fF/um
top    1.220 ohm/um, 0.205 fF/um / 1.277, 0.214        1.362 ohm/um, 0.151 fF/um
====== =============================================== ================================

The tree builder prices its trunks by the layer figures above (the estimator says so in its log), and not by the
clock figure, which serves the other clock nets. The layer figures are fitted to signal nets, and put the
extracted clock wires' capacitance 11% (slice) to 26% (top) high, with the delay to each sink within 10% at the
median.

Corners
^^^^^^^

A stage that times one corner takes that corner's set, and a stage that repairs hold loads the slow and the fast
corner with a set each. Capacitance is multiplied by 1.12 at the slow corner and 0.88 at the fast one, and the
resistance is the same at both, as in sign-off. The extraction at the end of routing uses the kit's rules with the
LEF's cuts, and its nominal result is scaled the same way for each corner that the top's repair on the routed wires,
the flow's last report, the slice's timing views and the project's clock checks read.

The figures rest on the layouts that they were fitted to. ``make check-layer-rc`` holds each routed level to its
figures: the layer figures times the routed length of each layer must give the level's summed extracted
capacitance within 5%, and else the figures are fitted again with ``make layer-rc``. Each release's record also
compares the flow's last slack with sign-off's at each level, mode and corner (Runs).
