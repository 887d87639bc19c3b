Integration notes
=================

``merge_top`` is delivered as a hard block for the controller's top level. It sits between the host buffer manager
to the north and the four channel sequencers to the south, with the TAP and scan ports on its west edge. It needs
one function clock, the test clock, two resets, the scan controls, and supply at ten taps on its north edge. Its
size and floorplan are given in Specification, Floorplan, and its ports and protocols in Interface.

Clocks and resets
-----------------

================= ==============================================================================================
signal            what the block expects
================= ==============================================================================================
``clk``           130 MHz in function and 25 MHz in scan shift, entering at the centre of the north edge
``jtag_tck``      20 MHz at most and asynchronous to ``clk``, and it may stop while the TAP is idle
``rst_n``         asserted at power-up, and each time for at least the minimum length of Interface, Resets, with
                  asynchronous assertion and release, and with or without ``clk`` running
``jtag_trst_n``   asserted at power-up, and each time for at least the minimum length of Interface, Resets,
                  asynchronous
``scan_en``       low in function
``scan_mode``     low in function, high in scan test
================= ==============================================================================================

The port budgets of Specification, Port budgets are the share of each cycle that the chip's logic outside may take.
The Liberty model gives the timing of every port against the ``clk`` pin with the block's own clock tree included,
so the chip's clock tree balances the block like any other sink.

``rst_n`` clears the whole function of the block and ``jtag_trst_n`` only the TAP. Their effects are given in
Interface, Resets. Writes in flight when ``rst_n`` asserts are lost without completion, so the host buffer manager
must treat every write without a completion as not done and send it again after ``host_in_ready`` rises.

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
- The channel outputs leave through a delay cell in the south strip, which the 3.5 ns output budget allows for.
- It keeps a record of every read and program command that it has taken from the slice. When ``chk_ready`` falls,
  it finishes or cancels each of them and drops their returns and credits before it grants a new credit. The
  generation in the tags is a second guard and does not replace this.
- It returns each read as eight whole sectors in any order, with the command's tag, and interleaves reads only at
  sector boundaries.
- It takes a program's 512 beats in sector order after the program command, and may hold ``prog_ready`` low at any
  time. It rejects a sector whose CRC does not match, which is how the block marks a sector in error.
- It sends the program credit with the command's tag when the program has finished. The block sends the host
  completion of the write only after that credit.

Test
----

The chip's test controller drives ``scan_en``, ``scan_mode`` and the 21 scan chains, of which chain 20 shifts on
``jtag_tck`` and the others on ``clk`` (Specification, Scan). MBIST is run through the TAP. A run closes the host
port at the next write boundary and keeps it closed until the run ends, so the host buffer manager sees
``host_in_ready`` low for the run and the writes in flight before it (Specification, MBIST).

Pins and supply
---------------

========== ========================================= ============================================================
edge       ports                                     placement
========== ========================================= ============================================================
north      ``host_*``, ``clk``, ``rst_n`` (226)      ``clk`` and ``rst_n`` at the centre, the host ports within
                                                     600 um of it
south      ``ch0_*`` to ``ch3_*`` (1,208)            group k beneath ``u_slicek``, groups 0 to 3 from west to east
west       ``jtag_*``, ``scan_*`` (49)               near the north end, beside the TAP
east       none
========== ========================================= ============================================================

Supply enters only at five VDD and five VSS taps on TopMetal2 along the north edge, fixed by the chip's pad plan.
Pair i (0 to 4) is centred at (2i+1)/10 of the die width; each tap is 20 um wide and 20 um deep, with 5 um between
the two of a pair. The die is 4,886.4 x 1,266.3 um (3.86:1), and pair i lies at 488.6 + 977.3 i um. The block has no other supply connection, and its IR
figures cover the drop from these taps to its cells. The currents at the taps are estimated in Specification, Strap
sizing. The block uses every layer up to TopMetal2, and no chip routing across it is planned.

The IDCODE has the manufacturer field 0x000 until the chip team assigns one, as Interface, Test access states.

Hand-off views
--------------

``make handoff`` collects the views of both routed levels into ``build/handoff/LEVEL/``, where LEVEL is
``merge_slice`` or ``merge_top``, and builds any layout stage that is missing first. It writes
``build/handoff/manifest.tsv``, which gives each file with its size, SHA-256 sum and the make stage that made it,
the commit that it was built at and whether the working tree held changes. The target fails if a view is missing
or empty, if another file lies beside the views, or if a constraints file sources a file or names a path of an
installation (``make handoff-case`` shows each of these on its bad input).

=========== ========================================= ==========================================================
view        files                                     content
=========== ========================================= ==========================================================
GDS         ``LEVEL.gds``                             routed layout, for the top with the four slices merged in
LEF         ``LEVEL.lef``                             abstract with the size, pins on their layers, obstructions
                                                      on the layers that the level uses, and supply pins
Liberty     ``LEVEL_slow.lib``, ``LEVEL_typ.lib``,    timing model in func mode at the slow (1.08 V, 125 C),
            ``LEVEL_fast.lib``                        typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners
netlist     ``LEVEL.v``                               routed netlist with the scan chains stitched
netlist     ``LEVEL_lvs.v``                           the same with supply pins, fillers and antenna diodes, for
                                                      LVS
SPEF        ``LEVEL_slow.spef``, ``LEVEL_typ.spef``,  parasitics of the routed layout at each corner
            ``LEVEL_fast.spef``
SDC         ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``   constraints of each mode, standalone
=========== ========================================= ==========================================================

The slice's abstract and timing views are the ones that the top is built with. Its abstract leaves Metal4 and
Metal5 open over the through band but for the grid, and TopMetal1 open in the band along its north edge that holds
its supply pins. The top's abstract blocks Metal1 to TopMetal2 over the whole die, and leaves TopMetal2 open only
over its ten supply taps.

Each timing model is written in a session with one corner loaded, from the level's constraints without their
``set_driving_cell`` lines, because with several corners loaded the fast model gets the slow clock-to-output. The
top's models read the slices' models and the top's parasitics of the same corner. The slice's models read the
flow's own extraction at nominal capacitance at every corner. The top's models leave out path exceptions with
``-through`` or ``-to``, which in func mode are the setup false paths to ``scan_out`` and the maximum delays and
hold false paths between the clocks ``clk`` and ``tck``, so there they can be tighter than the block.

The parasitics are extracted from the routed DEF with the platform's rules, as sign-off extracts them, with every
capacitance 12% above nominal at the slow corner and 12% below at the fast corner. The top's SPEF ends at the
slices' pins, so chip timing reads the slice's SPEF once for each instance.

The constraints files are written from the routed database with the slow corner's parasitics, one session a mode,
from ``constraints/LEVEL.sdc`` with ``TIMING_MODE`` set. Each port budget is a number against the clock pin of the
register nearest the mean clock arrival at the slow corner (``-reference_pin``), so the files source nothing and
need no file of an installation. Read back with the same layout and parasitics at 866cb6d, they gave the same
worst setup and hold slack as the constraints in the source, at both levels and in both modes.

The IR drop and current density figures at peak power are reported with the sign-off run of each level.

State of delivery
-----------------

Both levels route without violations at the outline of 3.86:1 and are signed off (Runs, Outline at about 4:1): the slice's GDS, netlist, SPEF, abstract and timing views, and the top's GDS with the slices merged in,
netlist and SPEF. The IR drop and current density figures at 1.25 times the peak estimate of 0.25 W come from
``make own-checks`` on these layouts at de8998d (VSS 1.18% and VDD 1.04% of both levels together, current density
at most 31.1% of the DC limit, in a Metal1 rail of the top); the MBIST run on the final netlists draws 189 mW and the
full-load run 81 mW (``make peak-power`` at de8998d).

``make flat-timing`` times both levels as routed, one session for each mode (func, shift) and corner (slow, fast),
with the slices' routed netlists in place of their timing views. Each level's parasitics are extracted from its
routed DEF as sign-off extracts them, with the capacitance 12% above nominal at the slow corner and 12% below at
the fast one. The sessions judge the flip-flop paths across the slices' ports, every flip-flop path of the block,
and the paths into and out of the 32 scan lockup latches, whose borrowed time is given apart. Paths from or to the
block's ports are shown and not judged, because flat timing counts their budgets from a mean clock arrival that
includes the slices' registers. On the layouts of de8998d every flip-flop path has at least +0.048 ns of setup (func,
slow, the dispatch trunk to slice 0) and +0.064 ns of hold (fast). The hand-off SPEF (``final.spef``) is the flow's
own extraction, not sign-off's, and chip-level timing should extract the block again.

The GDS holds no fill. The kit's density rules fail on it as delivered: Activ (32.7%), Metal1 to Metal5 (17.9% to
29.1%) and TopMetal2 (8.0%) lie under their minimums, and no layer lies over its maximum, so the chip's fill step
must cover the block. The nets that cross the slices' edges were checked for antennas with the kit's deck
made stricter (``make check-antenna-strict``), since sign-off's antenna check counts a driver that only the top's
metal joins; it found none.
