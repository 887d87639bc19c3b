Release 1.1
===========

Release 1.1 of ``merge_top`` is the block at the outline of 3.86:1 (4,886.4 x 1,266.3 um), with four hardened
``merge_slice`` partitions of 1,178.9 x 1,130.2 um. Its layouts are those that the flow builds from the sources of
c55de16. Later commits change only checks' bad inputs, pictures, documents and, at 1f223ea, the GDS header,
which no longer carries the time of writing. The figures of this release name
their runs in the README's table and in Runs, Release 1.1.

Changes from release 1.0
------------------------

Release 1.0 (layouts of de8998d) left the top's global route with 5,662 gcell edges over their adjusted capacity
and the slice's with 274. Release 1.1 closes both (Runs, Global route without overflow at 3.86:1):

- The host inputs lie above the ingress, 1,100 to 2,350 um east of the centre of the north edge, and the
  completions above the completion unit, 100 to 800 um from the west end. ``clk`` and ``rst_n`` stay at the
  centre. The chip's host buffer manager must take these positions (Integration notes, Pins).
- Each slice's dispatch and event stage lies in 10 rows of 430 um above the slice's logic column, where the
  slice's north pins are.
- Global routing leaves the platform's 5% of each layer to detailed routing, at every stage of the top and in the
  slice's route stage; the slice's placement and clock tree keep their former reserve.
- The top's repair on the routed wires and the slice's timing views extract with the technology LEF's 20 ohm a
  cut on Via1 to Via4, where the platform's RC script gives 2 ohm.
- A buffer before each slice's clock pin brings the slices' registers within 0.3 ns of the mean of the top's.

The RTL, constraints, sign-off configurations and limits are those of release 1.0.

Contents
--------

- RTL of both levels (``rtl/``), frozen at 3d38725 with the one change of Specification, Changes after RTL
  freeze, and the bench (``tb/``) with its SRAM model.
- Constraints of both modes (``constraints/``), and the sign-off configurations and locked limits
  (``signoff/``).
- Synthesis, floorplan, power grid, placement, clock tree, routing, ECO and view scripts (``flow/``, with the tool
  commands in ``tools/``), and the project's own checks (``scripts/``) with their bad inputs (``tests/cases/``).
- The specification, interface, integration notes with the pin list, design review and protocol models
  (``doc/``), and the runs with their records (``runs/``).
- ``make handoff``, which builds the views of both levels from the routed databases into ``build/handoff/``: GDS
  (the top's with the slices merged in), LEF abstract, Liberty at the slow, typical and fast corners with area and
  leakage, the routed netlist and the netlist for LVS, SPEF at each corner, standalone SDC of func and shift mode,
  and a manifest with the size, SHA-256 sum and stage of each file and the commit it was built at. No GDS,
  netlist, SPEF or database is committed.

Sign-off
--------

``signoff run --record`` passes at both levels on these layouts as the flow builds them at 1f223ea, which writes
the GDS without its time of writing (SIGNOFF PASS, slice 29 checks, top 30). ``make signoff`` on a fresh clone of
1f223ea with an empty HOME gave SIGNOFF PASS at both levels with their record checks, passed every project check
with its bad input, the hand-off and the timing model check, and built the hand-off folder from a clean tree.
``signoff/pending`` is empty (Runs, Release 1.1).

Known weaknesses
----------------

- The top's setup margin is +0.223 ns to flip-flops in sign-off, its hold margin +0.059 ns, and the north strip is
  73.0% full after routing.
- The GDS holds no fill, and the kit's density rules fail on it (Integration notes, Fill). Sign-off does not
  check density.
- Sign-off's DRC and LVS of the top take the slices as black boxes, on the strength of the slice's own run.
- Sign-off simulates the macros with the bench's model, which is compared with the kit's model in function only.
- Sign-off prices the macros' power from the timer's view of their enables, about 8% under a count of accesses.
- The flow's own extraction is not sign-off's: beyond the repair on the top's routed wires and the slice's views,
  it counts 2 ohm a cut on the vias, and the slice's timing views read it at nominal capacitance at every corner
  (Integration notes, Model accuracy).
- Three mutants survive at the top and four at the slice (Specification, Mutants that survive).
- The Liberty models are written in func mode only and hold no dynamic power.
