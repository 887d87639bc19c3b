Release 1.2
===========

Release 1.2 of ``merge_top`` is the block at the outline of 3.86:1 (4,886.4 x 1,266.3 um), with four hardened
``merge_slice`` partitions of 1,178.9 x 1,130.2 um, each level holding spare cells for metal-only fixes. Its layouts
are those that the flow builds from the sources of 18a8ff3. The figures of this release name their runs in the
README's table and in Runs, Release 1.2.

Release 1.1 is the flow of c55de16 with the GDS written without its time at 1f223ea; ``make`` at 1f223ea rebuilds
its layouts byte for byte (Runs, Release 1.1).

Changes from release 1.1
------------------------

The outline, the floorplan, the RTL, the constraints and the limits are those of release 1.1.

- Wire parasitics. The flow's estimates and extraction take sign-off's figures: per-layer resistance from the
  kit's extraction rules, 20 ohm a cut from the technology LEF, per-layer capacitance fitted to the kit's
  extraction of each level's routed layout, and every capacitance 12% up at the slow corner and 12% down at the
  fast one (Specification, Wire parasitics). The platform's RC script is no longer read. ``make check-layer-rc``
  holds each routed level within 5% of its figures, and ``make report-LEVEL`` gives the flow's last slack for each
  mode and corner beside sign-off's.
- Timing views. Each corner's Liberty view of both levels is written in a session of its own from that corner's
  parasitics as sign-off extracts them, and holds the arcs of func and shift mode, so that sign-off times the
  slices' scan paths in shift mode through the views (Integration notes, Hand-off views). The model accuracy
  allowances were derived from their sources before the check ran on the new views, and the check compares shift
  mode too (Integration notes, Model accuracy).
- Spare cells. 24 groups of 14 cells in each slice and 31 in the top, 1.94% and 1.42% of the cell area of release
  1.1, with a scan flip-flop, a mux, an XOR, AOI and OAI gates, a NAND, a NOR, two inverters and a hold delay cell
  in each (Specification, Floorplan, Spare cells). ``make check-spares`` holds both routed levels to the plan.
- Closure with the new parasitics. The slice is placed routability-driven and repairs hold to 0.15 ns. The top's
  channel inputs take a delay cell and its outputs a plain buffer, its placement density is 0.72, its placement
  repair keeps its buffers and stops 0.35 ns short, area is recovered after the tree and the global-route repair,
  the global-route repair stops at -0.3 ns, and the repair on the routed wires closes the rest (Runs, Flow
  parasitics of sign-off).
- The slice's port budget for the scan ports in shift mode stands ahead of the catch-all entry, and the make
  targets of equivalence are named by the step (``equivalence``, ``equivalence-routed``).

Contents
--------

- RTL of both levels (``rtl/``), frozen at 3d38725 with the one change of Specification, Changes after RTL
  freeze, and the bench (``tb/``) with its SRAM model.
- Constraints of both modes (``constraints/``), and the sign-off configurations and locked limits
  (``signoff/``).
- Synthesis, floorplan, spare cells, power grid, placement, clock tree, routing, ECO and view scripts (``flow/``,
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

``signoff run --record`` passes at both levels on these layouts (SIGNOFF PASS, slice 29 checks, top 30, the top's
DRC with the kit's extra rules), and so does ``signoff run --release`` (slice 30 checks, top 31, each with its
record check; a release of this size runs the DRC without the extra rules). ``make signoff`` on a fresh clone of
a2c826d with an empty HOME gave SIGNOFF PASS at both levels with their record checks, passed every project check
with its bad input, the hand-off and the timing model check, and built the hand-off folder from a clean tree.
``signoff/pending`` is empty (Runs, Release 1.2).

Known weaknesses
----------------

- The top's routing sits near its capacity: placed at a density of 0.70 instead of 0.72, its first global route
  held 10 gcell edges one track over, over the north band of ``u_slice1``. Its own cells fill 70.4% of its strips
  against 68% within 3 points.
- The global routes read the top's long nets that detour into the slices' band 40 to 60% above their extraction,
  so the top's last setup repair is made on the routed wires, which costs a second detailed route of the nets it
  touches.
- The GDS holds no fill, and the kit's density rules fail on it (Integration notes, Fill). Sign-off does not
  check density.
- Sign-off's DRC and LVS of the top take the slices as black boxes, on the strength of the slice's own run.
- Sign-off simulates the macros with the bench's model, which is compared with the kit's model in function only.
- Sign-off prices the macros' power from the timer's view of their enables, about 8% under a count of accesses.
- The Liberty models hold no dynamic power. In func mode they time the resets through the scan-mode path to every
  register's clear, which is pessimistic, and the resets' maximum delays are to be taken from the hand-off
  constraints. Two sources of the model accuracy allowances (the derate on the views' arcs and the other mode's
  arcs) were measured by hand, not by a committed script.
- No metal-only fix has been made with the spares. In the slice's through band a fix keeps to Metal1 to Metal3, and
  a port cell beneath the middle of a slice lies 589 um from the nearest spare group of the south strip.
- Three mutants survive at the top and four at the slice (Specification, Mutants that survive).
- The host port's pins lie above the ingress and the completion unit, and the chip's host buffer manager must
  accept these positions (Integration notes, Pins).
