Protocol models
===============

The ordering rules of the hazard table, the bank sequencer and the channel protocol are checked with two Murphi
models. The message model (``model/messages.m``) follows every message between the host, the table, the slice and
the channel, in any order that the rules allow. The pipeline model (``model/pipeline.m``) follows the table, the
dispatch path and the event path cycle by cycle. Both are checked with rumur, whose C output is compiled with
``-O2 -mcx16``.

``make model`` runs ``model/run.sh`` outside CI. Each run sets the constants at the head of a model, and its build
and log are kept in ``build/model``. A run either must pass, or turns one rule of Interface off and must fail with
a named property, which shows that the rule is needed and that the check can fail. The script fails when a run
gives another result, when a run takes more than five minutes, or when the runs of one model take more than five
minutes together. Idle fields are left undefined, and units, read commands and program commands are scalarsets.

Message model
-------------

The model contains one slice and its channel group. A step is one message taken or one decision made, and every
step that the rules allow can follow any other.

============= =======================================================================================================
part          contents
============= =======================================================================================================
host          writes of one or two sectors of one unit, sent in sector order, held at the lookup until it passes
table         entries with the lookup rule of Interface, Hazard rules, closed when the last sector is dispatched,
              done at the program event, completed lowest entry first, and the top's own view of busy banks
dispatch      sectors and close commands in order, at most three in flight
slice         bank states FREE, FILL, FETCH, MERGE and DRAIN, valid and error masks, read and program credit
              counters, the generation, and events (free, error, program) to the table in order, at most three in
              flight
channel       read and program slots, each granted with the generation on ``chk_gen``, initial program credits
              marked init, returns of any sector of any read in any order, program credits in any order
flash         per unit and sector the write that last programmed it, or a bad sector after a rejected program
reset         ``rst_n`` asserted and released as two steps, which empty the table, dispatch, events and banks, zero
              the credit counters and toggle the generation at release
MBIST         the start toggle, its synchronizer and the copy on ``clk``, the host port closing at a write boundary,
              and the run once the table and every bank are empty
============= =======================================================================================================

The size is 2 units, 2 banks, 2 entries, 2 sectors per unit, 3 writes, 2 read slots and 2 program slots, 2 resets,
1 flash CRC error and 1 MBIST request. All of it at once gives more than 26 million states and does not finish in
five minutes, so the runs split it: traffic with the flash error, traffic with two resets, and two writes
with MBIST, one reset and the flash error. The data of a sector is the number of the write that wrote it, which
shows a sector taken from the wrong write or the wrong unit.

The properties are these:

======================================================= ============ ===================================================
property                                                kind         holds when
======================================================= ============ ===================================================
one entry per unit                                      invariant    no two entries in use hold one unit
one bank per unit                                       invariant    no two banks in use hold one unit
bank held by its entry                                  invariant    a bank in use belongs to an open or closed entry
                                                                     of its unit and bank, and the table holds it busy
one program per unit in the channel                     invariant    programs of one unit do not overlap
no read beside a program of its unit                    invariant    a read whose data can be used never overlaps a
                                                                     program of its unit
slice credits held by the channel                       invariant    the slice never counts more credits than the
                                                                     channel has granted
sector lost before close, host sector not drained as    assertion    the bank holds exactly the host's sectors and
written, merged data is not the newest programmed data               the newest programmed flash data elsewhere
host sector marked by a flash error, bad flash data     assertion    only bad data is marked, and every marked sector
drained with a good crc                                              is drained with an inverted CRC
completion before the unit was programmed, completion   assertion    a completion leaves after its unit is in flash,
status differs from the programmed unit                              with the status of the programmed unit
mbist start without a request, mbist starts on a bank   assertion    a run starts only from a request, on empty banks
in use
writes complete                                         liveness     from every state a state is reached in which
                                                                     every accepted write is complete and MBIST idle
======================================================= ============ ===================================================

A message that its state does not expect fails an assertion: a host sector for a bank that is not filling, a close
for a bank that is not filling, a sector returned twice, a program or error event for an entry that is not closed,
a free event for a bank that the table holds free. A return with a stale generation, and a return whose bank is not
waiting or whose entry differs, is dropped, as Interface, Tags requires. Cover properties show that each run
reaches its collisions: a write held by the entry of its unit, a bank reused before the program credit of its last
write, two reads and two programs in the channel, a reset with a command in the channel, a marked flash error and
MBIST waiting for a write in progress.

Writes lost at a reset count as complete for the liveness property, and the resets are limited in number. Every
state that a reset could rescue is also reached with the resets spent, since resets at the start change only the
generation, so a hang is still found.

The model leaves out host CRC errors, configuration packets, the beats within a sector, other slices, more than two
credits of each kind, the length of a reset and the TAP beyond its reset of the toggle.

Pipeline model
--------------

The pipeline model advances one clock cycle per step. The inputs of a cycle are the host's valid, a returned sector
or none, the end of the program in the channel, and ``host_cpl_ready``.

======= ==========================================================================================================
cycle   stage
======= ==========================================================================================================
0       the host offers a beat, taken when the input register is free at the end of the cycle
1       input register and decode
2       lookup and update of the table in one cycle, against the table as at the start of the cycle
3, 4    dispatch registers
5       slice input register, where the bank state changes
======= ==========================================================================================================

An event that the slice raises in cycle t changes the table at the end of cycle t + 2 or t + 3, and the lookup of
the next cycle sees it. Each run checks both delays. The stalls are the lookup hold (``host_in_ready`` falls), a read
waiting for a read credit, one drain at a time once a program credit is held, the completion port held by the host,
and the close command (see Decisions). There is no bypass.

The size is 2 units, 2 banks, 2 entries, 2 sectors per unit of one beat each, 3 writes, 1 read credit and 1 program
credit. A drain takes one cycle for the program command and one per sector. The channel returns any sector of its
read in any later cycle and finishes a program in any cycle after its last beat.

The model checks design review R1 with two writes to one unit at any spacing: the sector assertions of the message
model (no sector lost), a host sector only for a free or filling bank, a return only for a merging bank, and never
a fill and a merge in one bank in one cycle. It also has the invariants one entry per unit, one bank per unit and
bank held by its entry, the liveness property writes complete, and these covers:

- a write held by the entry of its unit,
- a held write that passes,
- two first-sector lookups on one unit in consecutive cycles (in the run with the close lane).

A sector of one beat lets headers come at any spacing from one cycle on, so it covers the spacing of 64 to 80
cycles in design review R1 and every other spacing. The macro write stages (cycles 6 and 7) are left out, because
host beats and flash returns pass the same number of stages. Resets, MBIST, CRC, a second slice and a registered
``host_in_ready`` are also left out.

Decisions
---------

Channel after a reset
^^^^^^^^^^^^^^^^^^^^^

Interface, Commands and credits asks the channel to finish or cancel every earlier read and program and discard
their returns and credits before it grants a new credit. Read that way, a program credit of a program sent before
two resets can still reach the slice after the second one ends, with the current generation, before the channel
grants again. The models therefore read the rule more strictly. No return or credit of a read or program sent before
``chk_ready`` fell reaches the slice after ``chk_ready`` rises again, and every such program has finished or been
cancelled before the next grant. The channel must stop offering them within the 16-cycle minimum reset. The one-bit
generation then covers a channel that sends them late after a single reset.

Close command
^^^^^^^^^^^^^

A close command occupies the slice's dispatch port for one cycle (``disp_valid`` with ``disp_close``). When the next
write's first sector is for the same slice, it waits at the lookup stage for that cycle and is not looked up. The
run with the close lane instead gives the close a path of its own, as for heads of other slices, and so reaches two
lookups in consecutive cycles. Both runs pass. When the next write follows at once, a write of n sectors to one
slice therefore holds the host port for 64n + 1 cycles on average (64n or 64n + 2 for each write).

Other decisions
^^^^^^^^^^^^^^^

Events of one slice reach the table in the order in which the slice raised them, so an error event comes
before the program event of its unit.

``host_in_ready`` is taken as high whenever the input register is free at the end of the cycle. A
registered ready with a skid buffer gives the same order of beats.

A credit that reaches the slice during a reset is lost, and the channel grants it again after the
reset.

Runs
----

Results of ``make model`` with two threads, which took 4 minutes 21 seconds with the builds. A run that must fail
stops at its first counterexample, so its states are those explored until then, and they differ from run to run
with the order in which the two threads work.

================================ ============================================= ========== ======= =================
run                              settings                                      states     time s  result
================================ ============================================= ========== ======= =================
messages_traffic                 no reset, no MBIST, 1 flash error             591,675    22      pass
messages_reset                   2 resets                                      1,154,351  39      pass
messages_mbist                   2 writes, 1 reset, MBIST, 1 flash error       455,893    19      pass
messages_grant_one_reset         1 reset, channel discards before its grant    611,947    25      pass
messages_grant_two_resets        2 resets, channel discards before its grant   14,671     0.2     fails as expected
messages_no_cancel               2 resets, channel cancels nothing             28,283     0.5     fails as expected
messages_no_cancel_one_reset     1 reset, channel cancels nothing              33,599     0.5     fails as expected
messages_no_generation           credits granted without ``chk_gen``           16,726     0.4     fails as expected
messages_init_unmarked           initial program credits not marked init       18         0.0     fails as expected
messages_no_entry_tag            program credit releases the bank's entry      1,340      0.0     fails as expected
messages_mark_all                flash error marks host sectors too            930        0.0     fails as expected
messages_close_at_once           MBIST closes the host port at once            52,749     2.8     fails as expected
messages_toggle_kept             start toggle not reset by ``rst_n``           397        0.0     fails as expected
messages_toggle_trst             start toggle reset by ``jtag_trst_n``         139        0.0     fails as expected
pipeline_close_slot              close command in the dispatch slot            230,881    16      pass
pipeline_close_lane              close command on a lane of its own            241,187    17      pass
pipeline_slice_ends_fill         slice ends the fill, table joins open fills   5,127      0.0     fails as expected
================================ ============================================= ========== ======= =================

The runs that must pass found no error. The message model took 109 s of checking and the pipeline model 33 s. Each
counterexample below is a test for the bench, which replays its events against the RTL and expects the outcome that
the rules give.

Counterexamples
---------------

Two resets within one round trip
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Runs messages_grant_two_resets and messages_no_cancel. Write A of unit U is closed, merged
and drained, and its program command with tag (bank 0, entry 0, generation 0) is in the channel.
``rst_n`` is pulsed twice, so the generation is 0 again. The channel then finishes A's program and sends its program
credit. The slice counts a credit that the channel does not hold, and reports entry 0 finished, which would release
a new write in entry 0. The bench test pulses ``rst_n`` twice while a program is outstanding, and checks that no
completion and no credit follow from it and that the next write to U completes after its own program.

Program sent before a reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run messages_no_cancel_one_reset. Write A of sector 0 of U is merged and drained, and its
program is in the channel. ``rst_n`` is pulsed. Write B of sector 0 of U is taken and its read command sent while
A's program is still open, so B can merge flash data that A's program then overwrites. The bench test resets during
a program and checks that B's read returns the unit as it is after A's program has finished or been cancelled.

Generation not announced
^^^^^^^^^^^^^^^^^^^^^^^^

Run messages_no_generation. After one reset the channel grants credits with the old
generation, the slice drops them all, and a write never completes. The bench test checks ``rd_credit_gen`` and the
generation of initial grants against ``chk_gen`` after each reset, and that a write after the reset completes.

Initial grant not marked
^^^^^^^^^^^^^^^^^^^^^^^^

Run messages_init_unmarked. The first program credit after reset, taken as a finished
program, makes entry 0 done while it is free. The bench test checks that initial grants give no completion and no
change of ``STATUS``.

Release by bank
^^^^^^^^^^^^^^^

Run messages_no_entry_tag. Write A (unit U1, sector 0) takes entry 0 and bank 0 and is drained. Write
B (unit U0, sector 0) takes entry 1 and bank 0. A's program credit then returns. Released by bank, it makes entry 1
done before B is programmed. The bench test delays A's program credit until B fills the same bank and checks that
only A completes.

Flash error on a host sector
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run messages_mark_all. Write A writes sector 0 of U. The read returns sector 0 with a
CRC error and sector 1 without. Marking sector 0 would send the host's good data with an inverted CRC and complete
with status 1. The bench test expects a good ``prog_crc`` for sector 0 and status 0.

MBIST at once
^^^^^^^^^^^^^

Run messages_close_at_once. The first sector of a two-sector write is taken, then an MBIST start is
seen. If the port closed at once, the second sector would never be taken, the entry would never close and MBIST
would wait for an empty table indefinitely. The bench test starts MBIST between the sectors of a multi-sector write
and expects the write to complete before the run.

Start toggle
^^^^^^^^^^^^

Runs messages_toggle_kept and messages_toggle_trst. With the toggle kept through ``rst_n``, a start written
before the reset is seen after it although the reset cleared the request. With the toggle reset by ``jtag_trst_n``
after a run has started, the return of the toggle to 0 is seen as a second start. The bench tests write the start
and pulse ``rst_n`` before it crosses, or pulse ``jtag_trst_n`` after the run begins, and expect at most the one
requested run.

Fill ended by the slice
^^^^^^^^^^^^^^^^^^^^^^^

Run pipeline_slice_ends_fill, the case of design review R1. Write A and write B each write sector 0 of
U. A's header is taken in cycle 0 and B's in cycle 1. A's lookup in cycle 2 opens entry 0 on bank 0. B's lookup in
cycle 3 finds entry 0 still open and joins it. A's sector reaches the slice in cycle 5, and the slice ends the fill
and asks for the read. B's sector reaches the slice in cycle 6 and finds the bank in FETCH. With sectors of 64
beats the same happens with B's header in cycle 64. The bench test sends two writes to one unit with header
spacings from 64 to 80 cycles and expects B to be held until A's completion and the unit to hold both writes.
