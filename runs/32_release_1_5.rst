Release 1.5
===========

Release 1.5 mends the measurement of ``LATENCY`` after a long wait and takes the top through a new layout to
sign-off. The slice's sources did not change, so its layout is that of release 1.4. The runs below were made on 27
December 2026 from 03:35, in one build folder unless named, and CI on a clean clone.

Fault and mend
--------------

``LATENCY`` was the difference of 16-bit cycle stamps, one taken with each beat as it entered the ingress queue and
one kept for each slice at dispatch, and only that 16-bit difference was limited to 255. A sector that waited 65,536
cycles or more at the lookup or in the queue therefore read its wait modulo 65,536: a write held behind its unit's
program credit for 65,600 cycles read 76. Wider stamps would only move the wrap. The stamps now count modulo 256, and
a flag beside each queue slot, the head register and each slice's stamp is set in the cycle in which the count
returns to the stamp, that is after 256 cycles of waiting; the flag travels with the stamp from slot to head to the
slice's stamp, and ``LATENCY`` reads 255 when it is set (29330f8). The sentence of Interface that stated the wrapped
figure was removed.

The bench's ``test=config`` holds three groups of cases, each written before its RTL was run:

- a one-sector write held at the lookup behind its unit's program credit for 40 cycles, for two holds derived from
  that figure, which must read 254 and 255, and for 65,600 cycles, which must read 255 (31f1d9d);
- a one-sector write whose header waits in the ingress queue behind a configuration read that waits at the lookup
  while the host holds the completion port, for the same short waits and for 131,200 cycles, longer than 16-bit or
  17-bit stamps count (d949271);
- after a reset, which sets the queue's pointers, a header that waits alone in each of the four queue slots, for 40
  cycles with nothing pushed behind it and for 300 cycles with the sector's next beats pushed behind it (fadf99a).

On the RTL of 31f1d9d the first two fail:

.. code-block:: text

   ERROR cycle 107687: LATENCY reads 76 after a hold of 65600 cycles, expected 255
   ERROR cycle 244269: LATENCY reads 136 after a queue wait of 131200 cycles, expected 255

The third group passes on that RTL, whose stamps wrap only after 65,536 cycles. It was written for a mutant of the
mended RTL that the first top record run left alive, in which queue slot 3 cleared its flag on a push into any other
slot and kept it on a push into its own:

.. code-block:: text

   survivor 2 (all): rtl/top/host_ingress.sv:210: 'write_pointer == 2'(slot)' inverted in 'push_queue &&
   write_pointer == 2'(slot)', in the logic of u_ingress.g_late[3].late

With that change made by hand to each slot in turn, the run fails at seeds 1, 2 and 3, for slot 3 at seed 1 with

.. code-block:: text

   ERROR cycle 249359: LATENCY reads 255 after a lone queue wait of 40 cycles (case 1), expected 48 as above
   ERROR cycle 251205: LATENCY reads 52 after a lone queue wait of 300 cycles (case 1), expected 255

The config run grew from 32,478 to 258,164 cycles at seed 1, within its watchdog of 300,000.

Layout
------

``make all`` built the top from the mended RTL at 03:35, synthesis to GDS in a minute, with the outline, floorplan,
grid, constraints and settings of release 1.4; the slice's sources are unchanged, so the flow kept its layout and
views. The routed top proves equal to the RTL (``make equivalence-routed-merge_top``, 03:37). No other layout was
made for the release.

=============================================== ========================== ==========================
figure of the top, flow                         release 1.4 (bae5349)      release 1.5 (29330f8)
=============================================== ========================== ==========================
cells synthesized                               14,471                     14,312
gcell edges over capacity, both global routes   none, none                 none, none
global route at 10% less capacity               no edge over               no edge over
router DRC, antenna nets                        0, 0                       0, 0
setup to flip-flops, first global route         \-                         -0.290 ns
setup to flip-flops, repaired global routes /   +0.233 / +0.662 ns         +0.224 / +0.600 ns
routed wires before repair
nets routed again by the repair on routed wires 2,023                      2,835
flow's last setup / hold (``make report``)      +0.882 / +0.158 ns         +0.828 / +0.146 ns
own cells without spares (``make cell-area``)   425,415 um2                421,173 um2
=============================================== ========================== ==========================

The repair on the routed wires inserted 563 hold buffers and resized 144 cells for hold, and resized 40 cells for
setup. The host port's pins follow the new placement of the ingress and the completion unit, so ``make
check-pin-list`` failed on the list of release 1.4 (63 lines of difference) and passed once ``make pin-list`` had
written it again from the new abstract. The west edge's TAP and scan pins moved within their span too, and the
channel pins did not move.

Sign-off
--------

The first top record run of the mended RTL (03:43 to 04:28, at d949271) left the survivor of slot 3 above alive in
its mutant run, beside the three of release 1.4, and failed its levels check, since the slice's report was older
than the RTL of the top, which the slice's bench also reads:

.. code-block:: text

   fail merge_slice: build/signoff/merge_slice/report.json says PASS, but changed since: rtl/top/config_registers.sv,
   rtl/top/host_ingress.sv, rtl/top/merge_top.sv

A second pair started side by side at 04:28 was stopped at 04:42, because the top's LVS read the slice's report while
the slice's run had emptied its folder. The slice's record run then passed from 04:42 to 04:53 (``-j 8``, 29
checks) and the top's from 04:53 to 05:40 (``-j 8``, 30 checks, at a380258), with the kit's extra DRC rules in 2,807 s
and 28 of 30 mutants caught. Their figures are in ``runs/signoff.csv`` (3da6bf1).

.. code-block:: text

   PASS  slack        45 of 45 items passed, 114 s
   PASS  gatesim      24 of 24 items passed, 649 s
   PASS  mutants      2 of 2 items passed, 905 s
   PASS  drc          3 of 3 items passed, 2807 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS merge_top: 30 passed; not applicable: frozen, rebuilt, faults, record

================================================ ======================== ========================
figure                                           release 1.4 (bae5349)    release 1.5 (29330f8)
================================================ ======================== ========================
slice setup / hold (sign-off)                    +0.771 / +0.094 ns       +0.771 / +0.094 ns
top setup, worst flip-flop (func, slow)          +0.920 ns                +0.911 ns
top setup into the slices' pins / recovery       +1.122 / +1.002 ns       +0.920 / +0.981 ns
top hold (fast)                                  +0.157 ns                +0.145 ns
sign-off static IR drop of the top, VDD / VSS    0.66% / 0.58%            0.61% / 0.63%
grid report at 1.25 x the measured peak          VDD 1.04%, VSS 0.92%     VDD 1.02%, VSS 1.07%
worst current density                            33.1%                    30.5%
top's own cells, spares apart                    425,415 um2              421,173 um2
wire length of the top (sign-off)                2,204,480 um             2,306,027 um
================================================ ======================== ========================

The top's worst flip-flop path runs from ``u_ingress.head[15]`` to ``u_completion.slot_data[1]``, its worst path
into a slice's pin from ``ch2_prog_ready`` through the port cell, its worst recovery check into
``u_ingress.g_late[2].late`` and its worst hold into the scan input of ``u_dispatch3.disp_crc[6]``. The wire length
grew by 4.6% and the routed Metal5 of the north strip holds 550 gcells over its adjusted capacity, against 475.

``signoff run --release`` then passed at both levels, each with its record check against ``runs/signoff.csv`` of
3da6bf1: the slice from 05:40 to 05:56 (``-j 4``, 30 checks) and, after it, the top from 05:56 to 06:11 (``-j 8``,
31 checks).

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS merge_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS merge_top: 31 passed; not applicable: frozen, rebuilt, faults

A ``make signoff`` from a fresh clone of 3da6bf1 with an empty HOME passed from 05:40 to 08:02 (exit 0): SIGNOFF PASS
at both levels with their record checks (slice 29 checks, top 30, the top's DRC with the extra rules in 3,380 s; the
lock check does not apply outside this machine's project folder), every project check with its bad input and the
model accuracy check, on DEF and GDS byte for byte those of the record runs. CI on a clean clone of 77c67ff passed
48 of 48 steps from 06:12 to 06:33, beside it.

Project checks
--------------

``make -k`` of every project check of ``make signoff`` with its bad input ran on the delivered layouts from 04:43 to
05:23 and passed but one: ``check-pin-list`` failed on the pin list of release 1.4, as above, and passed at 05:25 on the
list written again. ``check-latency-figures`` passed again at 06:04 on the hazard run of the top's release run. Among
them: utilization (slice 64.2%, top 65.1%), the spare check (every register within 192.4 um of a group in the slice),
the wire figures' check (top +1.3%, slice 0.0%), the routing margin (no edge over) with its tight case (9,204 over), the
equivalence of both routed netlists, flat timing in four sessions, peak power (MBIST 188.65 mW), the grid report, the
strict antenna check (no violation) and the hand-off. ``make -j 4 check-model-accuracy check-model-accuracy-case``
passed in its four sessions with the allowances of release 1.3, and its bad input failed as it must (05:25 to 05:50).

Runs
----

=================================== ================= ==================================================================
run                                 time              result
=================================== ================= ==================================================================
layout of the top, 29330f8          03:35 to 03:36    +0.828 / +0.146 ns in the flow; no edge over, none at 10% less
                                                      capacity; routed netlist equal to the RTL
top sign-off, ``-j 8 --record``     03:43 to 04:28    SIGNOFF FAIL: levels, the slice's report older than the top's
                                                      RTL; the slot 3 mutant survived
slice and top record runs together  04:28 to 04:42    stopped: the top's LVS read the slice's emptied folder
slice sign-off, ``-j 8 --record``   04:42 to 04:53    SIGNOFF PASS, 29 checks (a380258, the slice of bae5349)
project checks, ``make -k``         04:43 to 05:23    every check and bad input passed but check-pin-list, which
                                                      passed at 05:25 on the list written again
top sign-off, ``-j 8 --record``     04:53 to 05:40    SIGNOFF PASS, 30 checks; extra DRC rules in 2,807 s
model accuracy, ``-j 4``            05:25 to 05:50    four sessions passed; the bad input failed as it must
slice sign-off, ``-j 4 --release``  05:40 to 05:56    SIGNOFF PASS, 30 checks, record included
top sign-off, ``-j 8 --release``    05:56 to 06:11    SIGNOFF PASS, 31 checks, record included
CI, clean clone of 77c67ff          06:12 to 06:33    48 of 48 steps passed
``make signoff``, fresh clone of    05:40 to 08:02    exit 0: SIGNOFF PASS at both levels, every project check and the
3da6bf1, ``SIGNOFF_JOBS=6``                           model accuracy check; DEF and GDS as the record runs'
=================================== ================= ==================================================================

Not checked
-----------

The slice was not laid out again, and its figures of release 1.4 stand; its sign-off runs were made again because
its bench reads the top's RTL. No ECO was made: the top's layout is the flow's from the mended sources. The cases
of the third group rest on the queue's pointers after a reset, which the ports do not show, and the slices' stamp
flags see long waits on channel groups 1 and 2 only.
