Release 1.4
===========

Release 1.4 of ``merge_top`` is the block at the outline of 3.82:1 (4,886.4 x 1,277.6 um), with four hardened
``merge_slice`` partitions of 1,178.9 x 1,130.2 um, each level holding spare cells for metal-only fixes. Its layouts
are those that the flow builds from the sources of c721da9; the later commits of the release change documents,
records and the list of pending targets only. The figures of this release name their runs in the README's table and
in Runs, Release 1.4.

Release 1.3 is the flow of e73c057, and ``make`` at e73c057 rebuilds its layouts (Runs, Rail stacks of the top's north
rows). Release 1.2 is the flow of 18a8ff3, and release 1.1 the flow of c55de16 with the GDS written without its
time at 1f223ea.

Changes from release 1.3
------------------------

The outline, the floorplans, the grids, the constraints and the limits are those of release 1.3. Both levels were
laid out again, since the RTL of the slice changed.

- CRC checks. Each slice checks a host sector, and a returned flash sector, under the ``CTRL`` bit that comes with
  the sector's last beat. A configuration write of ``CTRL`` taken in the cycle after a write's last beat changed
  that write's check before (Interface, Configuration registers).
- Reset during MBIST. The register that drives each macro's ``A_BIST_EN`` has no reset and clears at the first
  ``clk`` edge after the BIST enables, so that a ``rst_n`` during a run keeps the macro's access rule
  (Specification, Resets).
- BIST read path. Each macro's ``A_BIST_CLK`` shares the early buffer of its ``A_CLK`` and is held to the same
  0.2 ns lead, and ``make check-bist-read`` times the March read from ``A_BIST_CLK``, which the kit's Liberty does not
  (Specification, Memories).
- Bench. ``test=config`` holds eight cases of a ``CTRL`` write right behind a write with a bad CRC, and
  ``test=reset_clk`` three resets during a MATS+ run with the macro model's access rules on. Both fail on the RTL of
  release 1.3.
- Scan chains. The slice's chains end with its flip-flops of reset value 1, which synthesis keeps as their
  complement, since the routed slice's equivalence check left such a flip-flop undecided where it fed the scan
  input of a flip-flop behind a clock gate.
- Documents. Interface and the integration notes settle the host port's open points: idle cycles between beats,
  kind 1 packets, configuration reads and writes at the lookup stage, the ingress queue's effect on latency and on
  ``host_in_ready``, held outputs, the cycles after a reset and the MBIST request's first ``jtag_tck`` edge.

Contents
--------

- RTL of both levels (``rtl/``), frozen at 3d38725 with the three changes of Specification, Changes after RTL
  freeze, and the bench (``tb/``) with its SRAM model.
- Constraints of both modes (``constraints/``), and the sign-off configurations and locked limits
  (``signoff/``).
- Synthesis, floorplan, spare cells, power grid, placement, clock tree, routing and view scripts (``flow/``,
  with the tool commands in ``tools/``), the flow's wire figures and their generator, and the project's own
  checks (``scripts/``) with their bad inputs (``tests/cases/``).
- The specification, interface, integration notes with the pin list, design review and protocol models
  (``doc/``), and the runs with their records (``runs/``).
- ``make handoff``, which builds the views of both levels from the routed databases into ``build/handoff/``: GDS
  (the top's with the slices merged in), LEF abstract, Liberty of both modes at the slow, typical and fast corners
  with area and leakage, the routed netlist and the netlist for LVS, SPEF at each corner, standalone SDC of func
  and shift mode, and a manifest with the size, SHA-256 sum and stage of each file and the commit it was built at.
  No GDS, netlist, SPEF or database is committed.

Sign-off
--------

``signoff run --record`` passes at both levels on these layouts (SIGNOFF PASS, slice 29 checks, top 30, the top's DRC
with the kit's extra rules), and so does ``signoff run --release`` (slice 30 checks, top 31, each with its record check;
a release of this size runs the DRC without the extra rules). A ``make signoff`` from a fresh clone of 7b9c589 with an
empty HOME passed from 00:54 to 02:40 (exit 0): SIGNOFF PASS at both levels with their record checks (slice 29 checks,
top 30; the lock check does not apply outside this machine's project folder), every project check with its bad input and
the model accuracy check, on DEF and GDS byte for byte those of the record runs. CI on a clean clone of 7b9c589 passed
48 of 48 steps. ``signoff/pending`` lists one target of this release, the top's setup on its repaired global routes
against its routed slack (Runs, Release 1.4).

Known weaknesses
----------------

- The top's setup on its repaired global routes (+0.233 ns) lies 0.43 ns under its slack on the routed wires
  before their repair (+0.662 ns), against 0.1 ns, so the repair on the routed wires sizes and pads 2,023 nets,
  most of them for hold. The estimate prices the clock trees at the per-layer figures of signal wires. The three
  attempts that missed it are in Runs, Causes of the top's area and routing margin.
- The grid generator builds no via stack from the rails to the 20 um TopMetal1 straps beneath the taps (185
  PDN-0110 warnings, ``pdn_failed_vias.rpt``); stacks added there by script raised the worst current density to
  61.5 to 65.0%, and were left out (Runs, Rail stacks of the top's north rows).
- The top's results move with small placement changes: across the trials of release 1.3 its worst flip-flop setup
  in the flow ran from +0.42 to +0.96 ns, and the global route at 10% less capacity held 0 to 9 edges over. In
  release 1.4 the top's chains in the slice's order gave its first global route one edge over. The routed Metal5
  uses more than its adjusted capacity in 475 gcells of the north strip.
- The March read is timed by the project's check on the assumption that the macro's clock-to-output from
  ``A_BIST_CLK`` equals the Liberty's arc from ``A_CLK``, since the kit gives no figure for it.
- The slice's equivalence check of release 1.4 left one scan link undecided for a cause inside the check that is not
  known; the slice's chains now end with its flip-flops of reset value 1 to avoid such links.
- The bench's reference model takes the flash check setting at a write's first beat, so it does not predict a
  returned sector with a bad CRC while a ``CTRL`` write changes the setting during the write's read; no run sends
  such a return.
- In a netlist's simulation from a random start state the macro's test port can be enabled for one edge before the
  reset reaches the slice's BIST mode register, with both enables low; the bench's macro model counts MBIST runs from
  their first access for this reason.
- Every channel port carries a delay cell. The register that the port budgets count from moves between layouts and
  between the flow's extraction and sign-off's (0.053 ns at the fast corner), and no clock arrival of the slices
  leaves 0.124 ns of hold at both the inputs and the outputs with plain buffers. The port cells and the hold padding
  on the routed wires took the top's own cells 11,400 um2 above release 1.2's, of 13,800 um2 in all.
- The reset reaches the far registers through chains of up to 45 buffers that the repairs build; its recovery
  checks keep +1.002 ns on this layout, and ranged from +0.53 to +2.36 ns across the trials of release 1.3.
- The GDS holds no fill, and the kit's density rules fail on it (Integration notes, Fill). Sign-off does not
  check density.
- Sign-off's DRC and LVS of the top take the slices as black boxes, on the strength of the slice's own run.
- Sign-off simulates the macros with the bench's model, which is compared with the kit's model in function only.
- Sign-off prices the macros' power from the timer's view of their enables, about 8% under a count of accesses.
- The Liberty models hold no dynamic power. In func mode they time the resets through the scan-mode path to every
  register's clear, which is pessimistic, and the resets' maximum delays are to be taken from the hand-off
  constraints.
- No metal-only fix has been made with the spares. In the slice's through band a fix keeps to Metal1 to Metal3.
- Three mutants survive at the top and four at the slice (Specification, Mutants that survive).
- The host port's pins lie above the ingress and the completion unit, and the chip's host buffer manager must
  accept these positions (Integration notes, Pins).
