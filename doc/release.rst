Release 1.3
===========

Release 1.3 of ``merge_top`` is the block at the outline of 3.82:1 (4,886.4 x 1,277.6 um), with four hardened
``merge_slice`` partitions of 1,178.9 x 1,130.2 um, each level holding spare cells for metal-only fixes. Its layouts
are those that the flow builds from the sources of e73c057. The slice's layout is that of release 1.2, byte for
byte. The figures of this release name their runs in the README's table and in Runs, Rail stacks of the top's north
rows.

Release 1.2 is the flow of 18a8ff3, and ``make`` at 18a8ff3 rebuilds its layouts (Runs, Release 1.2). Release 1.1 is
the flow of c55de16 with the GDS written without its time at 1f223ea.

Changes from release 1.2
------------------------

The RTL, the constraints, the limits and the bench are those of release 1.2, and so is the slice's layout.

- Outline. The top's north strip has 31 rows (29 before) and its south strip 4 (3 before), so the die is 6,243,100
  um2 against the goal of 6,260,000 um2 (Specification, Floorplan, Outline of release 1.3). The top's own cells fill
  66.5% of its strips routed (70.4% before), the north strip 70.9% (74.0%). The floorplan check judges the north
  strip alone. The outline and the south strip's spare groups were reviewed before layout (Design review, Review of
  the outline of release 1.3).
- Routing margin. The top's placed database, globally routed with every signal layer's usable capacity 10% below
  the flow's, holds no gcell edge over capacity (14 before); ``make routing-margin`` holds the layout to this in CI.
  The top is placed at a density of 0.68, and its clock trunks keep the flow's own spacing.
- Spare cells. The top's south strip holds five groups in its fourth row beneath each slice, without a flip-flop,
  so that every cell of the top, port cells included, lies within 150 um of a group; the top has 47 groups (31
  before). ``make check-spares`` holds every cell of the top to the distance.
- Repairs. The repair after the tree aims at +0.7 ns, the global-route repair at zero, and the repair on the routed
  wires at +0.9 ns with the lockup latches left out, which it had taken for its worst ends. The top's wire figures
  were fitted again to its new layout (``make layer-rc-merge_top``).
- Channel ports. The inputs' delay cells are ``sg13g2_dlygate4sd2_1`` (``sg13g2_dlygate4sd3_1`` before), which
  gives the inputs 0.33 ns more of their 3.5 ns budget, and the outputs' port cells are ``sg13g2_dlygate4sd1_1``.
  The route stage times the routed top at the fast corner alone, as sign-off does, and gives each port path under
  its hold margin a longer port cell or a delay cell (Runs, Causes of the top's area and routing margin).
- Grid. The band straps keep every stack to the south strip's rails, which they fed at one in four before, and
  one in two to the rails of the top's four northmost rows, where the host ingress draws twice a row's power: the
  worst current density is 38.9% of the limit (40.1% before; Runs, Rail stacks of the top's north rows).
- Measurement. ``make cell-area`` gives the top's own cells by origin and by region, ``make gcell-usage`` the gcell
  usage per layer of both global routes and of the routed wires with pictures of the north strip, and ``make
  model-allowances`` measures every source of the model accuracy allowances, which were derived again.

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
record check; a release of this size runs the DRC without the extra rules). A ``make signoff`` from a
fresh clone of 83d6cfd began at 15:08 and ended with its session during the top's sign-off, after the slice's
SIGNOFF PASS; no ``make signoff`` from a clean checkout is recorded for this release.
``signoff/pending`` lists one target of this release, the top's setup on its repaired global routes against its
routed slack (Runs, Rail stacks of the top's north rows).

Known weaknesses
----------------

- The top's setup on its repaired global routes (+0.188 ns) lies 0.32 ns under its slack on the routed wires
  before their repair (+0.506 ns), against 0.1 ns, so the repair on the routed wires sizes and pads 2,014 nets,
  most of them for hold. The estimate prices the clock trees at the per-layer figures of signal wires. The three
  attempts that missed it are in Runs, Causes of the top's area and routing margin.
- The grid generator builds no via stack from the rails to the 20 um TopMetal1 straps beneath the taps (185
  PDN-0110 warnings, ``pdn_failed_vias.rpt``); stacks added there by script raised the worst current density to
  61.5 to 65.0%, and were left out (Runs, Rail stacks of the top's north rows).
- The top's results move with small placement changes: across the trials of release 1.3 its worst flip-flop setup
  in the flow ran from +0.42 to +0.96 ns, and the global route at 10% less capacity held 0 to 9 edges over, none at
  the layout of e73c057. The routed Metal5 uses more than its adjusted capacity in 583 gcells of the north strip.
- Every channel port carries a delay cell. The register that the port budgets count from moves between layouts and
  between the flow's extraction and sign-off's (0.053 ns at the fast corner), and no clock arrival of the slices
  leaves 0.124 ns of hold at both the inputs and the outputs with plain buffers. The port cells and the hold padding
  on the routed wires took the top's own cells 11,400 um2 above release 1.2's, of 13,800 um2 in all.
- The reset reaches the far registers through chains of up to 45 buffers that the repairs build; its recovery
  checks keep +0.929 ns on this layout, and ranged from +0.53 to +2.36 ns across the trials.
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
