Design review
=============

The plan was reviewed before any design work by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
Each finding below gives the failing case, its severity, the fix now in Specification or Interface, and the test or
run that covers it. A serious case loses data, hangs the block or breaks a limit, and a minor one costs throughput
or area or leaves a check weak.

Bench runs are named by their plusarg (``test=hazard``) and are tasks of ``tb/merge_tb.sv``. The message model and
the pipeline model are ``model/messages.m`` and ``model/pipeline.m``, and their runs are named as in Protocol
models, Runs. The last column gives the result of the covering runs as of 24 December 2026. The bench results come
from the CI run on the working tree after 8ed5beb (``make ci``), in which all 12 bench runs passed under sign-off at
both levels. The model results come from ``make model`` on the models of 4215b3a, and the layout results from the
runs listed in Runs.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 26 20 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - Write A (one sector of unit U, header in cycle 0) and write B (another sector of U, header in cycle 64). If
       the slice ended the fill itself when A's last beat landed, its event would reach the table about three
       cycles later, so B's lookup in cycle 66 would still see FILL and join a bank whose read had gone. B's
       sector is lost, or the merge and the fill meet on the single-port macro.
     - serious
     - The table alone ends a fill. It marks the entry closed when it dispatches the last sector and sends a close
       command behind it, and the slice reads the unit only on that command. No decision of the table rests on
       state that only the slice holds.
     - ``model/pipeline.m`` with the dispatch and event delays, runs pipeline_close_slot, pipeline_close_lane and
       pipeline_slice_ends_fill. Bench run ``test=hazard``, two writes to one unit with the header spacing swept
       from 64 to 80 cycles.
     - passed, and pipeline_slice_ends_fill fails as expected
   * - R2
     - Slice 0 has U1 outstanding on one channel of its group and U2 on another, and the second answers first.
       Untagged returns put U2's sectors into U1's bank with valid CRCs, and U2's program credit releases U1's
       entry early.
     - serious
     - Read commands, returns, read credits and program credits carry a tag of bank, entry and generation, and
       returns are matched to banks by the tag.
     - ``model/messages.m``, in which the channel reorders returns and credits (runs messages_traffic and
       messages_reset). Bench run ``test=reorder``.
     - passed
   * - R3
     - ``rst_n`` alone while channel 2 still owes the return of unit X. After reset the slice believes its credits
       are full and reads unit Y, and X's data fills Y's sectors with valid CRCs. The full credit count can also
       overrun the channel's queue.
     - serious
     - The generation bit toggles at each reset of the slice, stale returns and credits are taken and dropped,
       and credit counters start at zero until the channel grants them.
     - Bench run ``test=reset_clk``, with ``rst_n`` in mid-traffic while returns and credits are in flight, then
       an access in the first cycle after the reset.
     - passed
   * - R4
     - Beat 17 of a host sector is corrupt. The CRC is checked at the last beat, when 63 beats are already in the
       bank, and the drain then computes a fresh, valid CRC over the bad data. A merged flash sector fails the
       same way.
     - serious
     - A per-sector error mask is set by either check. The drain sends a marked sector with an inverted CRC, and
       the write's completion has status 1.
     - Bench run ``test=crc``, corrupting the last beat of a host sector and one beat of a merged flash sector,
       then checking the program port's CRC and the completion status.
     - passed
   * - R5
     - MBIST starts while ``u_bank2`` of slice 1 holds a unit in FETCH. ``A_BIST_EN`` rises, the March test
       overwrites the staged sectors, and a running drain reads March data with fresh CRCs. The datasheet also
       forbids an access in the cycle around an ``A_BIST_EN`` change, and a start bit still set in the TAP would
       start MBIST again after a reset of ``clk`` alone.
     - serious
     - A run closes the host port, lets writes in flight finish and waits for free banks and an empty table.
       ``A_MEN`` is low for one cycle around each ``A_BIST_EN`` change. The start crosses as a toggle, so no
       reset creates one.
     - Bench run ``test=mbist``, starting in FILL, FETCH, MERGE and DRAIN with traffic in flight. Bench run
       ``test=reset_clk``, with ``rst_n`` after a run while the start bit is still set in the TAP. MBIST in a
       simulation of the final netlist. The bench's model of the macro fails every run with an enable beside a
       change of ``A_BIST_EN`` (specification, Test, Model of the macro).
     - passed: the bench runs on the RTL, and the mbist run on the routed netlists of both levels (the slice's
       sign-off at da9cee0, the top's at 1b8aba9, and ``make peak-power`` on the same layouts).
   * - R6
     - Nothing powered the top's cells along the south edge, where each of the 1,208 channel ports needs a port
       buffer and an antenna diode at the edge of the hardened block, because the top's grid ended at the slices'
       north bands.
     - serious
     - A south strip of 25 um (three rows since the outline from utilization) holds the buffers and diodes, fed by
       narrow TopMetal1 straps down the channels and edge margins to a TopMetal2 pair. The channel port registers
       stay inside the slices.
     - Placement run of the top with the grid check clean, and the project's floorplan check
       (``scripts/check_floorplan.tcl``) of the strip, the supply pins and the strap spacing.
     - passed in CI, with every supply shape connected and all 9 checks of the floorplan check passed. The strip
       routes clean since each port has one fixed cell beneath its pin (Runs, Top routed clean after the south
       strip was rebuilt).
   * - R7
     - The north strip at 90 um has about 300 usable horizontal tracks on Metal3 and Metal5, and must carry about
       250 through nets besides the wiring of 22,000 cells.
     - serious
     - The strip's height follows from 68% utilization, and each slice keeps a band of Metal5 free over its north
       logic rows for the through nets (Specification, Floorplan).
     - Global route of the top with no overflow, with the congestion kept in the run record (Runs, Top routed
       with violations in the south strip).
     - passed in CI at 498691f: no gcell edge without free tracks and no router violation, after the slice's 80 um
       through band answered the first route's 1,013 through nets on 772 tracks and the south strip was rebuilt.
       Edges over their adjusted capacity remained, 150 at fa0c70f, until the via stacks of the straps over the
       slices were staggered and the host inputs moved over the ingress: none at 36b8d87 (Runs, Global route of
       the top without overflow).
   * - R8
     - A pin channel of 60 um gives about 200 usable tracks against about 300 nets that leave a facing pair of
       macros. The hold time of the macro inputs (1.05 ns for ``A_DIN`` at the slow corner) also needs about one
       delay cell per input.
     - serious
     - Pin channels of 120 um, with the delay cells counted in their area.
     - Global route of the slice with no overflow, and hold at the slow and fast corners in the first full pass
       (Runs, Slice routed without violations).
     - passed in CI, with the channels at 140 um after 120 um overfilled 628 gcell edges. No edge without free
       tracks, 0 router violations, hold +0.25 ns slow and +0.10 ns fast.
   * - R9
     - A write of all eight sectors still fetches the unit from flash and discards it, holding the bank for a round
       trip and 512 merge cycles. Successive full units then keep the host rate only while the round trip stays
       under 512 cycles.
     - minor
     - A write with all eight valid bits set goes from FILL straight to DRAIN.
     - Bench run ``test=fullunit``, in which the program data equals the host data and no read command is sent.
     - passed
   * - R10
     - One Update-DR writes start, algorithm and background together. Bits synchronized separately can resolve in
       different ``clk`` cycles, so a run could start with one stale setting.
     - minor
     - Only the start request crosses, as a toggle. The settings are taken as quasi-static data when the
       synchronized start is seen, and requests during a run are dropped.
     - Crossing check of the sign-off run with the scheme listed in ``signoff/merge_top.toml``. Bench run
       ``test=mbist`` with algorithms 0, 1, 2 and 5 (run as 0) and all four backgrounds.
     - passed: the bench run, and the crossing check of the top's sign-off runs (11 of 11 items).
   * - R11
     - The TAP's flip-flops on the top's ``clk`` chains would make shift paths between the asynchronous
       ``jtag_tck`` and ``clk``.
     - minor
     - The TAP's flip-flops form a chain of their own, ``scan_in[20]`` to ``scan_out[20]``, shifted on
       ``jtag_tck``.
     - Scan shift simulation through every chain, the TAP's included.
     - passed in CI (``make scan-shift-merge_top``): chain 20 shifts on ``jtag_tck`` in 58 cycles, and chains 0
       to 19 on ``clk``.
   * - R12
     - The plan's die exceeded the estimate of 6.2 mm2 for the block, and utilization was not defined.
     - minor
     - Utilization counts cells and macros over the region, as sign-off does, and the top's counts its cells over
       the north and south strips. The outline is set from the first synthesis and fixed at RTL freeze.
     - The project's utilization check (``scripts/check_floorplan.tcl``), run on every placement, which must fail
       on ``tests/cases/floorplan_bad.def``.
     - passed in CI at 0.626 for the slice and 0.698 for the top. It failed at the plan's slice outline (0.538),
       and the outline was then set from utilization (Runs, Slice outline from utilization).

Two figures of the plan were corrected during the review. The macro's signal pins run from 3.3 to 781.2 um, and the
SRAM read path leaves about 0.32 ns after the capture register's setup, before the early macro clock is counted
(Specification, Memories).

These were checked and held: 64 beats per sector with the header and CRC as sideband, 512 cycles per drain, 7 of 9
cycles from header to bank write, one macro access per bank per cycle apart from R1, one sector per 128 cycles for
random single-sector writes as the bank-limited rate, the split of the IR drop limit into 1.0% and 0.6%, the port
budgets, and the dispatch across the block in registered steps.

Review of the interface
-----------------------

A second review worked through the port and protocol contract. Its six cases are settled in Interface, and
Specification, Settled cases states them as rules.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 26 20 15

   * - id
     - failing case
     - severity
     - outcome
     - covered by
     - state
   * - C1
     - Two programs outstanding from one bank share a tag, so a program credit could release the wrong hazard
       entry.
     - serious
     - Settled. The tag carries the hazard entry index (5 bits), and a credit releases only that entry
       (Interface, Tags).
     - ``model/messages.m``, run messages_no_entry_tag. Bench run ``test=reorder``, returning the program credits
       of two programs from one bank in reverse order.
     - passed, and messages_no_entry_tag fails as expected
   * - C2
     - A flash CRC error in a sector that the host rewrote would mark the good host data.
     - serious
     - Settled. A flash-return CRC error marks only sectors whose host valid bit is clear, and host errors always
       mark (Interface, CRC).
     - ``model/messages.m``, run messages_mark_all. Bench run ``test=crc``, with a flash CRC error in a
       host-written sector and a completion status of 0.
     - passed, and messages_mark_all fails as expected
   * - C3
     - The channel cannot know the generation for its first credits, so a slice could hang after reset.
     - serious
     - Settled. The slice shows its generation on ``chk_gen`` beside ``chk_ready``. Initial grants carry it with
       ``prog_credit_init`` high and release no entry (Interface, Commands and credits).
     - ``model/messages.m``, runs messages_no_generation and messages_init_unmarked. Bench run ``test=reset_clk``,
       in which the grants after each reset use the new generation.
     - passed, and both model runs fail as expected
   * - C4
     - Starting MBIST in the middle of a host write would deadlock, because the write's remaining sectors could
       never be taken.
     - serious
     - Settled. The host port closes only at a write boundary (Interface, Test access).
     - ``model/messages.m``, run messages_close_at_once. Bench run ``test=mbist``, with the start requested in the
       middle of a write of eight sectors.
     - passed, and messages_close_at_once fails as expected
   * - C5
     - A reset of either clock domain alone could create an MBIST start.
     - serious
     - Settled. The toggle, its synchronizer and the last-seen copy are reset by ``rst_n`` only (Interface, Test
       access).
     - ``model/messages.m``, runs messages_toggle_kept and messages_toggle_trst. Bench runs ``test=reset_tck``
       and ``test=reset_both``, with a reset in each cycle of the start's crossing, and ``test=reset_clk``, with
       ``rst_n`` after a run.
     - passed, and both model runs fail as expected
   * - C6
     - After two resets within one round trip the generation is back at its old value, so an old return could be
       taken as new data.
     - serious
     - Settled. After ``chk_ready`` falls, the channel sequencer finishes or cancels every earlier read and
       program and discards their responses before any new credit (Interface, Commands and credits).
     - ``model/messages.m`` with two resets in one round trip, runs messages_grant_two_resets and
       messages_no_cancel. Bench run ``test=reset_clk``, with two ``rst_n`` pulses less than 800 cycles apart while
       reads are outstanding.
     - passed, and both model runs fail as expected

Review of the outline at about 4:1
----------------------------------

The outline was moved from 3.24:1 to about 4:1 (Specification, Floorplan, Outline at about 4:1). Its derivation was
reviewed with the requirements and the specification alone, and the review recomputed every figure of its two
tables. The findings below give the figures of the derivation as reviewed (294 slice rows, 3.93:1), and the state
column gives the layouts that followed. Figures that held: the slice's outline of 1,332,900 um2, its tracks in the
through band, 302 flash pins in 725 um, the north strip's 365 usable tracks, the channels under 50 um, the die under
6,260,000 um2, the tap positions, the drop of the TopMetal2 runs between taps against the top's share, and the
register stages of the dispatch and event paths across the wider die.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 26 20 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - O1
     - The macro column leaves out the 8 um keep-out between ``u_bank1`` and ``u_bank2`` that the plan gives, so
       the north band is 12.6 um and not 20.6 um.
     - minor
     - None to the outline: the macros abut in the layout, so the column is 1,045.4 um. The plan's text now says
       so (Specification, Floorplan, Slice).
     - The floorplan check's macro order, and the slice's DEF.
     - passed: ``u_bank0`` from 903.2 to 1,094.5 um, north band 31.9 um at 297 rows.
   * - O2
     - The slice's outline comes from its placed cells; routed, its cells and macros fill 64%, and 62% routed
       would need 1,375,700 um2, above the limit of 1,340,000 um2.
     - minor
     - None: the specification sets both outlines at RTL freeze from the placed cells, as the limit's own note
       says, and the routed figure is given beside it.
     - The floorplan check at placement (62% within 5 points), and ``make check-utilization`` on the routed
       slice.
     - passed: 0.626 placed, 64.0% routed (de8998d).
   * - O3
     - Metal4 is open only in the north band, so the top reaches the Metal5 band beside ``u_bank0`` only from
       the channels; 104 nets over slice 2 need 140 of the centre channel's 140 usable vertical tracks.
     - serious
     - Metal4 is open to the top over the logic column as well (380 um wide), from ``u_bank0``'s south halo up,
       and the north band was deepened from 20.6 um to 31.9 um after the top's global route sent wires down
       over ``u_bank0`` (Runs, Outline at about 4:1).
     - Global route and detailed routing of the top, with no gcell edge short of a free track and no router
       violation.
     - passed at 1cd74e7, e76fd76, 0d3a80e and c55de16: no gcell edge over its adjusted capacity in any global route of
       either level, router DRC 0. At de8998d 5,662 edges remained over, from the host nets along the strip and the
       stages' wires to the slices' pins, which now lie over their logic (Runs, Cause of the top's overflow at
       3.86:1, and Global route without overflow at 3.86:1).
   * - O4
     - The south band beneath ``u_bank3`` gives 133 usable tracks at 70% for 135 eastward nets, besides its
       clock, scan and reset wires.
     - minor
     - None: the band keeps 12 rows. The slice's global route measures its use.
     - The slice's global route.
     - passed: no edge over its adjusted capacity in the south band, and from 9dc9cca none in the whole slice
       (Runs, Global route without overflow at 3.86:1).
   * - O5
     - At 29 north rows the top's cells fill 68.0% with no margin, and the wider die adds to the clock tree and
       the trunk.
     - minor
     - None: at 30 rows the placed cells fill 0.627 of the strips, outside the floorplan check's 0.63. The top
       is placed with room for wires instead.
     - The floorplan check and ``make check-utilization``.
     - passed: 0.665 placed, 69.9% routed at 29 rows (c55de16; 0.659 and 70.8% at de8998d).
   * - O6
     - The derivation gave 140 nets over the slices, where 469 less 365 is 104.
     - minor
     - Corrected.
     - The specification.
     - corrected
   * - O7
     - The port registers beneath ``u_bank3`` take 135 x 63.5 um2 = 8,570 um2, not about 8,000.
     - minor
     - Corrected for the final width (140 registers, 8,900 um2).
     - The specification.
     - corrected
   * - O8
     - The three TopMetal2 pairs of the north strip are given no width, and the path from a tap to them is not
       stated.
     - minor
     - The specification gives the pairs (10 um lines, 5 um apart, at 30 um) and the path from a tap through its
       TopMetal1 pair and TopVia2.
     - ``make check-tm2-spacing``, ``make check-ir-drop`` and ``make check-current-density``.
     - passed (Runs, Outline at about 4:1).
   * - O9
     - The text opens Metal4 above ``u_bank0`` and the table across the whole width.
     - minor
     - Both now give the north band across the whole width and the logic column down to ``u_bank0``'s halo.
     - The specification, and the slice's abstract.
     - corrected

Review of the spare plan and the wire parasitics
------------------------------------------------

The spare cell plan (Specification, Floorplan, Spare cells) and the derivation of the flow's wire figures
(Specification, Wire parasitics) were reviewed before the layouts of release 1.2, with the requirements and the
specification alone. The review measured on copies of the layouts of 26 December 02:30 (e031a5b, before the
spares) and of the spare trial, and recomputed the mix's areas and tie counts, the group counts and shares, the
rules' and the LEF's resistances, the units of the generated figures and the corner scaling of the routed SPEF.
Those held. The state column gives the layouts of release 1.2 (Runs, Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 26 20 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - A fix adds a register stage from a spare flip-flop to a macro's ``A_ADDR``. The macro's hold at the fast
       corner is 0.28 to 0.34 ns, so the fix needs about 0.2 ns of padding after clock-to-output, while the
       group's two ``sg13g2_inv_2`` give about 40 ps. The fix can't meet hold with metal alone.
     - serious
     - One ``sg13g2_dlygate4sd3_1`` (0.24 to 0.32 ns at the fast corner) in every group.
     - The spare check (mix of every group).
     - fixed
   * - S2
     - The spare flip-flop was a plain ``sg13g2_dfrbpq_1``. A fix that uses it for a new state bit leaves that
       bit off every chain, against full scan, and the fix's own sign-off fails the scan target.
     - serious
     - The spare is ``sg13g2_sdfrbpq_1`` with its scan data and enable tied low, off the chains until a fix
       cuts a chain of its clock and routes it through the spare. Stitching passes over ``spare_*`` cells.
     - The spare check (scan pins on the group's tie, no design scan net on a spare).
     - fixed
   * - S3
     - The plan let a slice fix use Metal1 to Metal5 everywhere, but the slice's abstract leaves Metal5 north of
       y = 899 um, and Metal4 over the logic column there, to the top's through nets. Five groups stand in that
       band. A fix routed there on Metal4 or Metal5 meets the top's wires, which only the top's DRC and LVS see.
     - serious
     - The plan gives the layers by area: Metal1 to Metal3 in the through band, and a fix that needs more
       changes both levels.
     - The specification.
     - corrected
   * - P1
     - The slice's views were written from the nominal extraction at every corner. On the routed slice the
       mean clock arrival at 400 registers is 1.443 ns nominal and 1.500 ns with the slow corner's 1.12, and 0.664
       and 0.636 ns at the fast corner, so the top's sign-off was 57 ps optimistic in setup and 28 ps in hold on
       paths from a slice.
     - serious
     - Each corner's view is written from that corner's scaled extraction, in a session of its own.
     - ``make check-model-accuracy`` (allowances without a capacitance term).
     - fixed
   * - P2
     - The per-micron figures were fitted to routed length but applied to the estimate's shorter tree. For nets
       of 1 mm or more the placement estimate gave 0.86 of the extracted capacitance, which cancels most of the
       slow corner's 1.12 on exactly the nets where wire delay counts.
     - minor
     - The signal figures for placement are multiplied by the routed length of the nets of 200 um or more over
       the half perimeter of their cells (1.324 in the slice, 1.046 in the top).
     - The flow's last slack against sign-off's (Runs, Release 1.2).
     - fixed
   * - P3
     - The derivation said that the clock tree is estimated from the clock figure, but the estimator prices trunks
       by the layer figures, as its log says. Fitted to signal nets, they put the clock wires' capacitance 11% (slice)
       to 26% (top) above the extraction, and 45% on the top's trunks of 500 to 1,000 um, with the delay to each sink
       within 10% at the median.
     - minor
     - The specification says how the trunks are priced and what that gives. The figures stay, since the
       delay to the sinks, which sets skew and latency, is within 10%.
     - The project's clock tree check, and the flow's last slack against sign-off's.
     - corrected in the text, figures kept
   * - P4
     - Some figures of the text could not be found in the fit's report or disagreed with it: "1.7 to 2.7 times"
       is 1.6 to 2.7, the cut shares over all nets were not printed, and "a little more" stood for 17% and 23%.
     - minor
     - The report prints every figure that the text quotes, and the text was corrected.
     - ``flow/slice/rc.txt``, ``flow/top/rc.txt``.
     - corrected
   * - P5
     - Nothing said when the figures must be fitted again, and the spares alone change both placements.
     - minor
     - ``make check-layer-rc`` (in ``own-checks`` and CI) fails when a routed level's summed extracted
       capacitance is more than 5% from its committed figures; it fails on figures a fifth high.
     - ``make check-layer-rc``, ``check-layer-rc-case``.
     - fixed
   * - P6
     - The fit read any SPEF as nominal, so pointing it at ``final_slow.spef`` (``*C_UNIT 1.12 PF``) would fit
       12% high without a message.
     - minor
     - The fit stops unless the units are 1 PF and 1 OHM; it does so on ``final_slow.spef``.
     - ``scripts/layer_rc.py``.
     - fixed
   * - S4
     - Data registers have no reset, and the spare flip-flop's reset was tied low with its other inputs, so a
       fix using it as a data register needed a tie-high that the group did not hold.
     - minor
     - Each group holds an ``sg13g2_tiehi`` on the flip-flop's reset.
     - The spare check (mix and ties).
     - fixed
   * - S5
     - The south strip's groups stand only beneath the channels and edge margins, so a port cell beneath the
       middle of a slice lies 589 um from the nearest, four times the 150 um of the distance rule, which the
       check does not apply to port cells.
     - minor
     - The plan states their real reach. A fix on a port far from a channel routes along the strip.
     - The specification.
     - corrected in the text

Review of the outline of release 1.3
------------------------------------

The outline of release 1.3 and the south strip's spare groups (Specification, Floorplan, Outline of release 1.3
and Spare cells) were reviewed before the layouts of release 1.3, with the requirements and the specification
alone. The plan under review gave the north strip one row more (30) and the south strip a fourth row for 18 spare
groups spread over the whole die. The review recomputed the rows, die area, aspect ratio, utilization, tracks,
group counts and lengths, and the reach of a port fix from the kit's LEF and Liberty. Those held where not listed
below. The state column gives the layouts of releases 1.3 to 1.5 (Runs, Release 1.3, first layout, Rail stacks of
the top's north rows, Release 1.4 and Release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 26 20 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - A1
     - A fourth south row took one of the 34 rows, so the north strip had 30 rows and 378 usable tracks, 13 more
       than the 29 rows of release 1.2. At 10% less capacity that leaves 340, fewer than the 365 that release 1.2
       used with no margin, and the plan had no figure that it could pass its own routing test.
     - serious
     - The north strip has 31 rows (338 rows in all, 6,243,100 um2 against the goal of 6,260,000 um2). The
       global route at 10% less capacity was run on the candidates before the outline was fixed (Runs, Release
       1.3).
     - ``make routing-margin`` in CI, with ``routing-margin-case``.
     - passed at ea282e6, e73c057, bae5349 and 29330f8: no gcell edge over at 10% less capacity (14 at 29 north
       rows, 1 to 9 at 31 rows and densities of 0.69 to 0.74, Runs, Causes of the top's area and routing margin)
   * - A2
     - The floorplan check counted the south strip's port cells, diodes and spare row, which thin the figure out by
       4 points. The north strip, where the placer works, could stand above 0.70 placed while the check read
       0.65, and a saving of 3% of the cells would have failed the check.
     - serious
     - The floorplan check judges the top's own cells over the north strip's rows against 0.68 within 0.05.
     - The floorplan check, and its bad input.
     - fixed
   * - B1
     - The south strip has no clock net and no scan chain, and the nearest leaf net lies 1,130 um away across a
       slice, so a spare flip-flop there could never be clocked.
     - minor
     - The south groups hold the mix without the flip-flop and its tie-high (12 cells, 118 um2). A register fix on
       a channel port is made inside the slice.
     - The spare check (each area's mix).
     - fixed
   * - B2
     - Groups spread evenly over the die put four of 18 more than 150 um from any port cell and two in the
       channels, and the group's end cells stand 25 um beyond its centre.
     - minor
     - Five groups in the fourth row beneath each slice, none in the channels or edge margins. The rule is
       measured to the group's centre, and the specification says so.
     - The spare check, which now holds every cell of the top, port cells and diodes included, to 150 um.
     - fixed
   * - A3
     - The specification gave no height that the neighbours allow, called 6,260,000 um2 a goal in one section and
       a limit in another, and did not say what further growth would do.
     - minor
     - The die area is a goal of the sign-off limits. The outline keeps 16,900 um2 to it, less than a row, so
       a later growth is met in the north strip's density.
     - The sign-off die area goal.
     - corrected in the text
   * - B3
     - The plan did not say how the fourth row's rail is fed, nor that the rest of the row is closed to the
       placer; an unfed rail would make every fix in that row impossible.
     - minor
     - The band straps keep every stack to the south strip's rails, where the north strip keeps one in four, so
       each south rail is fed every 53 um; the south strip is a placement blockage during global placement.
     - The IR drop check, and ``make cell-area`` (no own cell in the fourth row).
     - passed at ea282e6, e73c057, bae5349 and 29330f8: the south strip holds only the port cells, their diodes and
       the spares, and sign-off's IR check passed once the band straps kept every stack in the south strip (Runs,
       Release 1.3, first layout)
   * - A4
     - The own cells counted the 31 groups of release 1.2 while the plan had 45, the north and south cell areas
       did not add up, and the spare share stood above the stated 1 to 2%.
     - minor
     - The derivation counts the 47 groups of release 1.3 (7,500 um2, 1.81%).
     - The specification.
     - corrected
