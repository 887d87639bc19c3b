Spare cells
===========

Both levels were laid out with the spare cells of Specification, Floorplan, Spare cells, and compared with the
layouts of release 1.1 (the flow of c55de16, as main builds them at b20769f). The runs were made on 26 December
2026 from 02:08 to 02:45 in a build folder of their own, with four threads at every stage, the route stage included
(release 1.1 routed with eight). The layouts were built from the working tree after b20769f. The flow of 9408168
built both levels again at 02:18, and that of the record's commit the top at 02:40, and each gave the same final
DEF, byte for byte.

Global route of the slice
-------------------------

The first trial placed each group in three rows. The slice's first global route then held 16 gcell edges over
their adjusted capacity, each by one track, and the route after its repair 13. Every edge lay at the east end of a
pin channel, from x = 756 to 821 um, where the 300 nets of a facing pair leave the channel for the logic column
(y = 237 to 381 um, and one at 756 um). No group stands there. The nearest, ``spare_column_2``, lies 90 um east
of the column's edge. Trials without some of the groups showed that the overflow follows the change of the
placement as a whole rather than any one group.

================================================== =============================== ===============================
groups of the slice                                first global route              after its repair
================================================== =============================== ===============================
none (release 1.1)                                 none over                       none over
24, three rows each                                16 edges by 16 tracks           13 edges by 13 tracks
the same without the two channels' 6 groups        12 edges                        4 edges
the same without the 2 column groups beside them   8 edges                         6 edges
the same without the 12 column groups              1 edge                          1 edge
24, one row each                                   1 edge                          none over
24, two rows each                                  none over                       none over
================================================== =============================== ===============================

The slice's groups therefore lie in two rows. The top's global routes held no edge over capacity with groups of
three rows, in the first route, after its repair and in both incremental routes.

Before and after
----------------

Setup is at the slow corner. The slice's setup is the worst path of its reports at each stage, the macros' read
paths throughout. The top's setup is its worst flip-flop path of ``clk`` (the lockup latches borrow and read
0.000 ns). At placement, with the flow's estimate, and at the tree, from a session on that stage's database; after
routing, on its extraction with the capacitance 12% up at the slow corner and 12% down at the fast one, as the route
stage repairs it. Hold is the worst of the corners that the stage times.

============================================= ========================= =========================
slice                                         release 1.1               with spares
============================================= ========================= =========================
placement, setup / hold (ideal clocks)        +0.36 / -0.70 ns          +0.36 / -0.70 ns
tree, latency and skew                        1,265 to 1,316 ps, 51 ps  1,411 to 1,486 ps, 75 ps
tree, macros clocked ahead of their capture   0.489 to 0.518 ns         0.240 to 0.493 ns
tree, setup / hold (fast, slow)               +0.77 / +0.10, +0.26 ns   +0.53 / +0.10, +0.21 ns
global routes, edges over capacity            none, none                none, none
routed, setup / hold (fast, slow)             +0.78 / +0.06, +0.25 ns   +0.52 / +0.08, +0.16 ns
router DRC, antenna nets                      0, 0                      0, 0
design area, routed                           852,794 um2               858,330 um2
cells and macros over the outline, routed     64.0%                     64.1%, 64.4% with spares
spare cells                                                             336, 3,963 um2
============================================= ========================= =========================

============================================= ========================= =========================
top                                           release 1.1               with spares
============================================= ========================= =========================
placement, setup to flip-flops / hold         -0.07 / +0.28 ns          +0.72 / +0.28 ns
tree, setup to flip-flops / hold (fast, slow) +0.91 / +0.05, +0.07 ns   +0.41 / +0.05, +0.20 ns
global routes, edges over capacity            none in all four          none in all four
routed wires before their repair, setup WNS   -0.22 ns                  -1.14 ns
routed, setup to flip-flops / hold            +0.19 / +0.09 ns          +0.14 / +0.10 ns
router DRC, antenna nets                      0, 0                      0, 0
design area, routed                           5,742,480 um2             5,748,364 um2
own cells over the strips, routed             69.9%                     70.0%, 70.9% with spares
spare cells                                                             434, 5,118 um2
============================================= ========================= =========================

The slice loses 0.26 ns of setup on the macros' read paths. Its clock tree came out 150 ps later, and the buffer at
each macro's clock pin found a tree net only 0.24 ns ahead of the capture registers for three of the four macros,
against the settings' least lead of 0.2 ns. With groups of three rows the tree gave 1,207 to 1,290 ps and leads of
0.49 to 0.53 ns, so the loss follows the placement and not the spares themselves. The slices' later clock reaches
the top through their timing views, whose internal latency rose from 1.434 to 1.680 ns, and the top's tree
balanced them again (offsets of +0.03 to +0.08 ns). The repair on the top's routed wires met the flip-flops but
stopped short of its setup margin of 0.15 ns ("Unable to repair all setup violations", RSZ-0062), which release 1.1
had not done.

The clock tree took 2,388 sinks in the slice with and without the spares, so no spare flip-flop joined it. The
scan chains have the same lengths as before (slice 4 x 596, top 942, 942, 942, 943 and 59 flip-flops). The top's
tie grouping made 631 tie cells for the design's tied pins, against 636, and passed over the spares' 93.

Checks
------

``make check-spares`` passes at both levels (slice: 2,411 registers, the furthest 192.4 um from a group; top:
3,870 registers, the furthest 146.0 um), and ``make check-spares-case`` fails all seven checks on its bad input.
``make check-floorplan`` and its cases pass, and so do ``make own-checks-cases`` and ``make -k own-checks`` but for
``check-latency-figures``, which reads the log of the bench's hazard run, absent from this build folder. At the
specification's estimate of peak power the drop is 1.16% on VSS (release 1.1: 1.17%) and the worst current density
35.5% of the DC limit (33.4%).

Sign-off was run on the layouts with spares in parts, one run at a time, with ``-j 4``:

================================================ ============================== ==============================
run                                              slice                          top
================================================ ============================== ==============================
``--only lock,design,equiv,timing,layout``       18 checks passed, 02:13 to     18 checks passed, 02:27 to
                                                 02:16                          02:31
setup, sign-off (release 1.1)                    +0.519 ns (+0.556 ns)          +0.161 ns to flip-flops
                                                                                (+0.223 ns), 0.000 ns on the
                                                                                lockup latches
hold, sign-off (release 1.1)                     +0.066 ns (+0.062 ns)          +0.067 ns (+0.059 ns)
``--only structure,rtl,size,crossings``          4 checks passed                not run
``--only drc,lvs``                               both passed, 02:17 to 02:26    ``--only lvs`` passed, 02:34
                                                                                to 02:39
``--early`` on the placed DEF (``make early``)   4 checks passed                4 checks passed
================================================ ============================== ==============================

The top's worst flip-flop path runs from ``u_events3.prog_entry[3]`` to ``u_hazard.entry_done[26]``, where
release 1.1 had ``u_ingress.head[17]`` to ``u_dispatch.busy[9]``. The constrained check raised nothing on the
spare flip-flops, whose clock pins are on tie nets, and the structure check nothing on their open outputs. The
slice's GDS was written again at 02:18, from the same DEF, while its DRC and LVS ran. The top's LVS takes the slices
as black boxes on the strength of that run.

Equivalence of the routed netlists with the RTL (``make equivalence-routed-merge_slice`` and
``equivalence-routed-merge_top``) held at both levels with the spares in place. ``make flat-timing`` passed its four sessions: every flip-flop path has +0.162 ns of setup (func, slow,
from ``u_events3.prog_entry[3]`` to ``u_hazard.entry_done[26]``) and +0.066 ns of hold (fast), and the paths
across the slices' ports +4.766 ns of setup (release 1.1: +0.222, +0.087 and +5.196 ns).

Not run on these layouts: the top's DRC, the bench on the netlists (gatesim), the bench's hazard run, peak power,
the hand-off views and the model accuracy check, and CI.
