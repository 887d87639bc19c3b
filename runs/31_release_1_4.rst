Release 1.4
===========

Release 1.4 mends two faults of the RTL that a test at the ports shows, clocks the macros' BIST port like their
functional one and times the March read, and takes both levels through a new layout to sign-off. The runs below
were made on 26 December 2026 from 22:13, in one build folder unless named, and the release run and CI on clean
clones.

Faults and their mends
----------------------

CTRL write behind a write. A slice registered the host CRC check of a sector in the cycle after the sector's last
beat, from the ``CTRL`` bit of that cycle. The bit reaches the slice in step with the dispatched beats, so in that
cycle it belonged to the packet behind the sector: a configuration write of ``CTRL`` taken in the cycle after a
write's last beat changed that write's check, and a corrupt sector was programmed with a good CRC and status 0 (or a
good one marked). The flash return check read its bit in the same way. Each check now keeps the bit that comes with
the sector's last beat (296761f). The bench's ``test=config`` sends eight such cases, in both directions, with no and
with one idle cycle between the packets, from an idle ingress and behind a close command (2dd1d32). On the RTL of
fae5f78 six of them fail:

.. code-block:: text

   ERROR cycle 21921: CTRL case 0: bad crc under CTRL 3, then CTRL 0 after 0 idle: status 0, expected 1
   ERROR cycle 23129: CTRL case 1: bad crc under CTRL 0, then CTRL 3 after 0 idle: status 1, expected 0

The two cases with one idle cycle from an idle ingress pass on the old RTL as well, since the fault needs the next
packet in the cycle after the last beat.

Reset during MBIST. The register that drives each macro's ``A_BIST_EN`` was cleared by the asynchronous reset with
the BIST enables, so an operation launched at the last edge before a reset was still in progress when ``A_BIST_EN``
fell, which the macro's datasheet forbids. The register now has no reset and takes the slice's BIST mode at each
edge, so ``A_BIST_EN`` falls at the first edge after the enables (1f11d0e). The bench's ``test=reset_clk`` asserts
``rst_n`` for 16 cycles at 40, 700 and 2,000 cycles into a MATS+ run, with the macro model's access rules on, and
then checks that no run starts, ``done`` and ``busy`` are clear and writes complete (3e45342). On the old RTL every
macro fails at the first reset:

.. code-block:: text

   ERROR: tb/sram_model.sv:92: merge_tb.dut.u_slice0.u_bank0.u_macro: A_MEN 0 and A_BIST_MEN 1 at the edge before
   A_BIST_EN changed to 0

BIST read path. In a March read the macro launches ``A_DOUT`` from ``A_BIST_CLK``, which the slice's tree stage left
on the tree as an ordinary sink while ``A_CLK`` took its early buffer, and the kit's Liberty times ``A_DOUT`` from
``A_CLK`` alone. Both pins now hang on the early buffer, the tree stage and the clock tree check hold both to the
0.2 ns lead, and ``make check-bist-read`` times the March read (147b295). The check takes each macro's worst read
path from ``A_CLK`` at the slow and fast corners and moves it by the arrival of ``A_BIST_CLK`` against ``A_CLK``,
late for setup and early for hold, with the clock-to-output of the Liberty's ``A_CLK`` arc for both clocks
(Specification, Memories). Its bad input, a ``A_BIST_CLK`` 0.97 ns after ``A_CLK``, fails at -0.340 ns.

=============================================== =========================== ===========================
figure                                          release 1.3 (83d6cfd)       release 1.4
=============================================== =========================== ===========================
``A_BIST_CLK`` after ``A_CLK``, slow corner     0.277 to 0.466 ns           0.000 ns
March read setup, worst (slow)                  +0.351 ns (``u_bank0``)     +0.775 ns (``u_bank1``)
March read hold, worst (fast)                   +2.164 ns                   +2.003 ns
macro lead at ``A_BIST_CLK`` (slow), worst      0.061 ns, under 0.2 ns      0.489 ns
=============================================== =========================== ===========================

The release 1.3 column is the check run on a rebuild of 83d6cfd from its sources (22:13 to 22:15), whose layouts
are those of release 1.3. The clock tree check of this release fails on them, on the leads at ``A_BIST_CLK``.

Layouts
-------

``make`` built both levels from their sources (22:17 to 22:19), the slice from the mended RTL with the new tree
stage, its views written again, and the top against them, eight threads at routing and four before. The four slices
are one layout.

Three layouts were made before the one that the release takes, and each showed a fault that the next mended.

- 147b295 (22:17 to 22:19): ``make`` from the sources, the slice with the mended RTL and the new tree stage. The
  slice's record run passed (22:35 to 22:45), but the top's (22:45 to 23:35) failed gatesim, and CI on a clean
  clone of c721da9 (17 minutes) failed the routed equivalence of the slice. Both causes are below.
- 7787250 (23:42): the scan chains of both levels end with their flip-flops of reset value 1. The slice's routed
  equivalence passed, but the top's first global route held one gcell edge over its adjusted capacity, by one
  track (GRT-9010), which CI refuses.
- bae5349 (00:17 to 00:18): that order in the slice only. The slice came out byte for byte that of 7787250 (DEF,
  GDS, LEF and Liberty), and the top's global routes hold no edge over, none at 10% less capacity.

Routed equivalence. On the slice of 147b295 the equivalence check of the routed netlist ended undecided:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): control-hazard u_fill.crc_state[29]$_DFFE_PP1P_ has no partner of its own in
   the golden; control_rule: off in a job file drops this rule, and pulses then go unseen

``u_fill.crc_state[29]`` resets to 1, so synthesis keeps it as its complement on a flip-flop with a clear, and its
output fed the scan input of ``u_fill.dispatch_data[26]``, behind the port's clock gate. On copies of the netlist the
check passed with that scan input tied low, failed the same way with another flip-flop of reset value 1 in its place,
and passed with a flip-flop of reset value 0; ``u_fill.crc_state[29]`` passed where it fed ``u_fill.dispatch_data[3]``.
The release 1.3 chains had 14 such links into flip-flops behind clock gates, which passed. With these flip-flops at
the chains' ends, the check passes on the slice; the cause inside the check is not known.

Gatesim. The top's record run of 147b295 failed the stuck cell run on the routed netlists at one random start state:

.. code-block:: text

   fail final/test=mbist,stuck_cell=1.2.183.41.7: fails from seed1: BENCH FAIL mbist: 2 errors, after: ERROR
   cycle 36178: MBIST_STAT 0x5bc80205 after the run, expected 0x00000001

The stuck cell showed in the sixth run and not the seventh. A trace of the model in that simulation showed the test
port enabled at the second edge (12 ns), with both enables low: the reset had not yet reached the slice's BIST mode
register at the first edge, which the unreset ``A_BIST_EN`` register copied, and the model counted that edge as a
run. The model now counts a run at its first access through the test port after the port was seen off (bf68aa3);
the netlist's simulation then passed at seeds 1 to 11 and from all-zero and all-one start states.

Figures of the delivered layout (bae5349):

====================================== ============================== ==============================
figure                                 slice                          top
====================================== ============================== ==============================
gcell edges over capacity, both global none, none                     none, none
routes
global route at 10% less capacity                                     no edge over
router DRC, antenna nets               0, 0                           0, 0
flow's last setup / hold               +0.775 / +0.096 ns             +0.882 ns to flip-flops / +0.158
setup to flip-flops, repaired global                                  +0.233 / +0.662 ns
routes / routed wires (before repair)
nets routed again by the repair on                                    2,023
routed wires
spare cells                            24 groups, 336 cells           47 groups, 618 cells
====================================== ============================== ==============================

Sign-off
--------

``signoff run --record`` passed at both levels on the delivered layouts: the slice from 00:05 to 00:14 (``-j 8``,
29 checks, at bf68aa3, whose slice is byte for byte that of bae5349) and the top from 00:18 to 00:52 (``-j 8``,
30 checks, at bae5349), with the kit's extra DRC rules in 2,015 s. Their figures are in ``runs/signoff.csv``
(7b9c589).

.. code-block:: text

   PASS  slack        45 of 45 items passed, 69 s
   PASS  gatesim      24 of 24 items passed, 466 s
   PASS  ir           2 of 2 items passed, 483 s
   PASS  drc          3 of 3 items passed, 2015 s
   SIGNOFF PASS merge_top: 30 passed; not applicable: frozen, rebuilt, faults, record

================================================ ======================== ========================
figure                                           release 1.3 (e73c057)    release 1.4 (bae5349)
================================================ ======================== ========================
slice setup / hold (sign-off)                    +0.629 / +0.124 ns       +0.771 / +0.094 ns
top setup, worst flip-flop (func, slow)          +0.903 ns                +0.920 ns
top setup into the slices' pins / recovery       +0.992 / +0.929 ns       +1.122 / +1.002 ns
top hold (fast)                                  +0.162 ns                +0.157 ns
March read setup / hold (check-bist-read)        +0.351 / +2.164 ns       +0.775 / +2.003 ns
sign-off static IR drop of the top, VDD / VSS    0.67% / 0.57%            0.66% / 0.58%
grid report at 1.25 x the measured peak          VDD 1.07%, VSS 0.93%     VDD 1.04%, VSS 0.92%
worst current density                            38.9%                    33.1%
top's own cells                                  430,140 um2              425,415 um2
wire length of the top (sign-off)                2,217,208 um             2,204,480 um
================================================ ======================== ========================

The slice's worst hold is into a macro's address pin (``g_bank2.u_bank2.u_macro/A_ADDR[7]``) and its worst setup the
read path of ``u_bank1``; the top's worst flip-flop runs from ``u_hazard.entry_valid[10]`` to ``u_ingress.head[24]``
and its worst hold into a scan input of ``u_dispatch3``. The release 1.3 column of the March read is the check run on
a rebuild of 83d6cfd, as above.

``signoff run --release`` then passed at both levels, each with its record check against ``runs/signoff.csv`` of
7b9c589: the slice from 00:55 to 01:10 (``-j 4``, 30 checks) and, after it, the top from 01:17 to 01:27 (``-j 8``,
31 checks). CI on a clean clone of 7b9c589 passed 48 of 48 steps from 00:56 to 01:17, beside these runs.

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS merge_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 482 s
   PASS  lvs          10 of 10 items passed, 488 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS merge_top: 31 passed; not applicable: frozen, rebuilt, faults

A ``make signoff`` from a fresh clone of 7b9c589 with an empty HOME passed from 00:54 to 02:40 (exit 0): SIGNOFF PASS at
both levels with their record checks (slice 29 checks, top 30; the lock check does not apply outside this machine's
project folder), every project check with its bad input and the model accuracy check, on DEF and GDS byte for byte those
of the record runs.

Project checks
--------------

``make -k`` of every project check of ``make signoff`` with its bad input ran on the delivered layouts from 00:18 to
00:50 and passed but one: ``check-pin-list`` failed on the pin list of release 1.3, 135 lines from what the new hand-off
abstract gives, since the channel pins follow the slice's layout. ``make pin-list`` wrote the list again and
``check-pin-list`` then passed (00:54); the list is committed at 7b9c589. ``check-latency-figures`` read the hazard run
of the first top record run (22:45, the same RTL and bench run) and passed again at 00:54 on the delivered top record's.
Among them: utilization (slice 64.2%, top 65.8%), the spare check (every one of 23,547 cells within 147.2 um of a
group), the wire figures' check (top +1.5%, slice 0.0%), the routing margin (no edge over) with its tight case (8,807
over), the equivalence of both routed netlists, flat timing in four sessions, peak power (MBIST 188.6 mW), the grid
report and the hand-off. ``make -j 4 check-model-accuracy check-model-accuracy-case`` passed in its four sessions with
the allowances of release 1.3, and its bad input failed as it must (00:55 to 01:19).

Runs
----

=================================== ================= ==================================================================
run                                 time              result
=================================== ================= ==================================================================
rebuild of 83d6cfd, release 1.3     22:13 to 22:15    the March read check on release 1.3's layouts: +0.351 ns
layouts, 147b295                    22:17 to 22:19    top +0.694 / +0.158 ns in the flow
slice sign-off, ``-j 8 --record``   22:35 to 22:45    SIGNOFF PASS, 29 checks (layout of 147b295)
top sign-off, ``-j 8 --record``     22:45 to 23:35    SIGNOFF FAIL: gatesim, the stuck cell a run early at seed 1
CI, clean clone of c721da9          23:03 to 23:20    47 of 48 steps; equivalence-routed undecided on the slice
layouts, 7787250                    23:42             slice's routed equivalence passed; top's first global route
                                                      one edge over
layouts, bae5349                    00:17 to 00:18    no edge over, none at 10% less capacity; +0.882 / +0.158 ns
slice sign-off, ``-j 8 --record``   00:05 to 00:14    SIGNOFF PASS, 29 checks (bf68aa3, the slice of bae5349)
top sign-off, ``-j 8 --record``     00:18 to 00:52    SIGNOFF PASS, 30 checks; extra DRC rules in 2,015 s
project checks, ``make -k``         00:18 to 00:50    every check and bad input passed but check-pin-list, which
                                                      passed at 00:54 on the list written again
model accuracy, ``-j 4``            00:55 to 01:19    four sessions passed; the bad input failed as it must
slice sign-off, ``-j 4 --release``  00:55 to 01:10    SIGNOFF PASS, 30 checks, record included
top sign-off, ``-j 8 --release``    01:17 to 01:27    SIGNOFF PASS, 31 checks, record included
CI, clean clone of 7b9c589          00:56 to 01:17    48 of 48 steps passed
``make signoff``, fresh clone of    00:54 to 02:40    exit 0: SIGNOFF PASS at both levels, every project check and the
7b9c589, ``SIGNOFF_JOBS=6``                           model accuracy check; DEF and GDS as the record runs'
=================================== ================= ==================================================================
