Release 1.0
===========

Release 1.0 of ``merge_top`` is the block at the outline of 3.86:1 (4,886.4 x 1,266.3 um), with four hardened
``merge_slice`` partitions of 1,178.9 x 1,130.2 um. Its layouts are those that the flow builds from the sources of
de8998d. Later commits change only scripts, hand-off views and documents, and CI rebuilds the same final DEF,
netlists and databases of both levels byte for byte, and GDS that differ only in the dates in their records. The
figures of this release name their runs in the README's table and in Runs, Release 1.0.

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

``signoff run --record`` passes at both levels on these layouts (SIGNOFF PASS, slice 29 checks, top 30 checks, the
kit's extra DRC rules included), and so does ``signoff run --release`` with nothing open (slice 30 checks, top 31).
A release of over 10,000 cells leaves the kit's extra DRC rules out; the record runs include them.
``signoff/pending`` is empty. ``make signoff`` from a fresh clone with an empty home folder is recorded in Runs,
Release 1.0.

Known weaknesses
----------------

- The top's global route uses tracks that its layer adjustments hold back, on 5,662 gcell edges, each with a free
  track, and detailed routing ends without violations. The slice does so on 274 edges at its pin channels. The
  host nets run along the north strip from the centre of the north edge to units that the placer puts at its
  ends (Runs, Cause of the top's overflow at 3.86:1). At other placement seeds the same flow holds up to 15,013
  tracks over, and one seed stops at global route; the released layout is built at the flow's fixed seed.
- The top's setup margin is +0.046 ns in sign-off and +0.048 ns in flat timing, both on the dispatch trunk to
  slice 0, and the north strip is 74.1% full after routing.
- The GDS holds no fill, and the kit's density rules fail on it (Integration notes, Fill). Sign-off does not
  check density.
- Sign-off's DRC and LVS of the top take the slices as black boxes, on the strength of the slice's own run.
- Sign-off simulates the macros with the bench's model, which is compared with the kit's model in function only.
- Sign-off prices the macros' power from the timer's view of their enables, about 8% under a count of accesses.
- The flow's own extraction is not sign-off's; the slice's timing views read it at nominal capacitance at every
  corner (Integration notes, Model accuracy).
- Three mutants survive at the top and four at the slice (Specification, Mutants that survive).
- The Liberty models are written in func mode only and hold no dynamic power.
