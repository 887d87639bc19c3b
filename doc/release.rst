Release 1.5
===========

Release 1.5 of ``merge_top`` is the block at the outline of 3.82:1 (4,886.4 x 1,277.6 um), with four hardened
``merge_slice`` partitions of 1,178.9 x 1,130.2 um, each level holding spare cells for metal-only fixes. Its layouts
are those that the flow builds from the sources of 29330f8. The slice's sources are those of release 1.4, so its
layout is that of release 1.4, and only the top was laid out again. The later commits of the release add bench cases
and change documents, records, the pin list and the list of pending targets, none of which the layouts are built
from. The figures of this release name their runs in the README's table and in Runs, Release 1.5.

Release 1.4 is the flow of bae5349, and ``make`` at bae5349 rebuilds its layouts (Runs, Release 1.4). Release 1.3 is
the flow of e73c057, release 1.2 the flow of 18a8ff3, and release 1.1 the flow of c55de16 with the GDS written without
its time at 1f223ea.

Changes from release 1.4
------------------------

The outline, the floorplans, the grids, the constraints, the limits and the slice are those of release 1.4.

- ``LATENCY``. The register reads 255 after any wait over 255 cycles in the ingress queue or at the lookup. The
  figure was the difference of 16-bit cycle stamps, so a sector that waited 65,536 cycles or more read low. The
  stamps now count modulo 256, and each queue slot, the head register and each slice's stamp keep a flag that is set
  once the stamp comes round again (Specification, Changes after RTL freeze). Interface no longer states the wrapped
  figure.
- Bench. ``test=config`` reads ``LATENCY`` after a write held at the lookup behind its unit's program credit and
  after a write whose header waits in the ingress queue, for waits from 40 to 131,200 cycles, and after a header that
  waits alone in each of the queue's four slots. The long waits fail on the RTL of release 1.4.
- Layout. The top was laid out again from the mended RTL. The host port's pins on the north edge follow the new
  placement of the ingress and the completion unit, so their positions differ from those of release 1.4 (Pin list).
  The west edge's TAP and scan pins moved within their span as well, and the channel pins did not move.

Contents
--------

- RTL of both levels (``rtl/``), frozen at 3d38725 with the four changes of Specification, Changes after RTL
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
a release of this size runs the DRC without the extra rules). A ``make signoff`` from a fresh clone of 3da6bf1 with an
empty HOME passed from 05:40 to 08:02 (exit 0): SIGNOFF PASS at both levels with their record checks (slice 29 checks,
top 30; the lock check does not apply outside this machine's project folder), every project check with its bad input and
the model accuracy check, on DEF and GDS byte for byte those of the record runs. CI on a clean clone of 77c67ff passed
48 of 48 steps. ``signoff/pending`` lists one target of this release, the top's setup on its repaired global routes
against its routed slack (Runs, Release 1.5).

Known weaknesses
----------------

- The top's setup on its repaired global routes (+0.224 ns) lies 0.38 ns under its slack on the routed wires
  before their repair (+0.600 ns), against 0.1 ns, so the repair on the routed wires sizes and pads 2,835 nets,
  most of them for hold. The estimate prices the clock trees at the per-layer figures of signal wires. The three
  attempts that missed it are in Runs, Causes of the top's area and routing margin.
- The grid generator builds no via stack from the rails to the 20 um TopMetal1 straps beneath the taps (185
  PDN-0110 warnings, ``pdn_failed_vias.rpt``); stacks added there by script raised the worst current density to
  61.5 to 65.0%, and were left out (Runs, Rail stacks of the top's north rows).
- The top's results move with small placement changes: across the trials of release 1.3 its worst flip-flop setup
  in the flow ran from +0.42 to +0.96 ns, and the global route at 10% less capacity held 0 to 9 edges over. In
  release 1.4 the top's chains in the slice's order gave its first global route one edge over. The top of release
  1.5, laid out on the same floorplan from the mended RTL, gave +0.828 ns to flip-flops in the flow against release
  1.4's +0.882 ns. Its routed Metal5 uses more than its adjusted capacity in 550 gcells of the north strip.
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
  checks keep +0.981 ns on this layout, and ranged from +0.53 to +2.36 ns across the trials of release 1.3.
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
  accept these positions (Integration notes, Pins). They follow the placement of that logic, so a new layout of the
  top moves them, as this release does.
- The ``LATENCY`` cases of ``test=config`` reach each of the four ingress queue slots only because a reset sets the
  queue's pointers and each case pushes the same beats ahead of its header, which the ports do not show. The flags
  of the slices' stamps see long waits on channel groups 1 and 2 only, and the short cases expect the figure that
  the design gives for a wait of 40 cycles (48), which the specification does not fix.
