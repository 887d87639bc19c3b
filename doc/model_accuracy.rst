Model accuracy
--------------

Sign-off times the top with each slice as its Liberty view, and chip integration will time the block as the top's
own Liberty view. ``make -j 4 check-model-accuracy`` measures how far both models stand from the timing that they
replace, at the slow and fast corners and in func and shift mode, and fails where a difference is over the allowance
derived below, where a pin or port has a path in one timing and none in the other, or where a session, file or line
is missing or can't be read. It reads the routed levels, the corner parasitics of ``make flat-timing`` and the
hand-off's top models as they are, and builds none of them. It writes every compared pin and port with both slacks
to ``build/checks/model_accuracy/table.tsv``. ``make check-model-accuracy-case`` shows it failing on a slice view
whose ``bist_res_valid`` arcs are 0.5 ns faster.

How the check times
~~~~~~~~~~~~~~~~~~~

Each session is one corner and one mode in OpenROAD, with ``constraints/merge_top.sdc`` and ``TIMING_MODE``.

======= ================================================================== =====================================================
session design                                                             parasitics
======= ================================================================== =====================================================
models  the top's routed netlist, each slice as ``merge_slice_CORNER.lib`` the top's, as sign-off extracts them
flat    both routed netlists in one network                                the top's and the slice's, joined at the slices' pins
wrapper an empty level with ``merge_top`` as ``merge_top_CORNER.lib``      none but the model's own
======= ================================================================== =====================================================

For each slice pin the check takes the worst setup and hold slack of the paths through it. Through the model a path
ends at the check of a slice input or starts at the clock-to-output arc of a slice output. In the flat session the
same figure is the worst slack at the pin's loads inside the slice (for an input) or outside it (for an output). The
difference is the model's slack minus the true one, so a positive difference is optimistic.

Two steps keep the flat session comparable. OpenROAD's ``read_spef -path`` keeps one network a net, so the slice's
file, read after the top's, replaces the top's wire on every net across a slice's edge (0.125 pF of the top's wire
on ``u_dispatch0.slice_bist_en`` was lost). The check therefore joins both files at the slices' pins into one SPEF
first, which gives that net the 0.1287 pF of wire that the flat sessions of ``make flat-timing`` read. The port
budgets count from the register nearest the mean clock arrival, and chosen in the flat session that register would
be a slice's (``u_slice0/u_fill.final_crc[0]`` in func mode at the slow corner). The flat session therefore counts
from the register that the models session chose, so that paths from the ports differ only by the model.

The wrapper session compares each port of ``merge_top`` with its slack in the models session, the context that the
top's models are written in. The wrapper counts the budgets from the clock at the model's pin and the top from its
reference register, so that register's clock arrival (late in setup, early in hold) is taken off the wrapper's
slack. The top's models are written in func mode only, and so are the slice's views, so the top's model is compared
in func mode only, and shift mode is timed against the slices' func views, as sign-off times it.

Lockup latches and resets
~~~~~~~~~~~~~~~~~~~~~~~~~

The 32 slice pins whose worst path starts or ends at a scan lockup latch are given apart as ``lockup``. A latch that
borrows ends its setup path with zero slack in both timings, and the difference moves into the borrowed time, so
their setup is shown and not judged. Their hold has no borrowing and is judged like the other pins.

``rst_n`` and ``jtag_trst_n`` are bounded by a maximum delay that ignores clock latency. A model's arc against its
clock pin can't carry that, and keeps the latency that the constraint leaves out, so the resets are shown and not
judged at either level.

Allowed difference
~~~~~~~~~~~~~~~~~~

The slice's views are written from the flow's nominal extraction at every corner, while sign-off and the flat
session scale every capacitance by 1.12 at the slow corner and by 0.88 at the fast one. The delay of a stage scales
with its load in about half of its value (a ``sg13g2_buf_16`` of the slice's tree gives 0.183 ns at 0.278 pF, of
which about 0.09 ns is its own), and wire delay scales whole, so the slice's own delay on a crossing path is taken
to change by 0.12 x 0.55 = 6.6%. For an input that delay is the slice's clock insertion less its input stage
(1.28 ns early and 1.42 ns late to ``u_slice0/u_bist.test_enable`` at the slow corner and 0.44 times as much at the
fast corner, less about 0.35 ns through the input buffer). For an output it is the whole clock-to-output arc, up to
3.3 ns at the slow corner and 1.4 ns at the fast one (``bist_res_fail[0]`` at the 0.178 pF that the top puts on it).
A longer true delay makes an input's hold and an output's setup worse than the model says at the slow corner, and
the reverse holds at the fast corner.

The views carry the slice's 5% OCV derate in their clock-to-output arcs, and the top derates those arcs again, which
is pessimistic by 5% of the arc. A path that leaves a slice and comes back into the same slice shares the slice's
clock tree, whose early and late arrivals (10% apart) a model can't bring together, so the model keeps their
difference as pessimism. NLDM interpolation between the tables' points and the clock pin's load are taken as
0.01 ns each, and the input slew at a slice pin, which reaches 0.58 ns from the long wires of the dispatch stage,
as 0.03 ns, each way. Output load is not counted apart, because the models session drives the same top wires as the
flat one.

=============================== ========== ========= ========== =========
source, ns                      slow setup slow hold fast setup fast hold
=============================== ========== ========= ========== =========
capacitance, optimistic         0.218 out  0.070 in  0.027 in   0.092 out
capacitance, pessimistic        0.060 in   0.218 out 0.092 out  0.031 in
double OCV derate, pessimistic  0.165 out  0.165 out 0.070 out  0.070 out
clock common path, pessimistic  0.130      0.130     0.060      0.060
interpolation, slew, clock load 0.050      0.050     0.050      0.050
**allowed optimistic**          **0.27**   **0.12**  **0.08**   **0.14**
**allowed pessimistic**         **0.35**   **0.56**  **0.27**   **0.18**
=============================== ========== ========= ========== =========

Each allowance adds the sources of its direction at the worse kind of pin (in or out), and the last source counts in
both directions.

The top's models and the top share netlist, parasitics and slice views, so what remains is the input slew and load.
The models are written without the ports' driving cells, so the wire of each input net is folded into the arcs at
the tables' input slews, and the model gives the pin the net's whole capacitance (up to 0.37 pF on ``scan_in[9]`` and
0.359 pF on ``host_in_hdr[9]``, whose wire runs to the ingress). The port's driving cell ``sg13g2_buf_4`` then drives
that capacitance as one lump, while in the top it drives the RC network (0.334 ns against 0.687 ns on
``host_in_hdr[9]`` at the slow corner). The error is bounded by the driving cell's load slope (1.09 ns/pF at the
slow corner and 0.44 ns/pF at the fast one) on a third of the largest pin capacitance, 0.14 ns and 0.06 ns. It makes
the model late, which is pessimistic in setup and optimistic in hold. The models leave out exceptions with
``-through`` or ``-to`` (Integration notes, Hand-off views), which can only make them tighter.

================================ ========== ========= ========== =========
top's model, ns                  slow setup slow hold fast setup fast hold
================================ ========== ========= ========== =========
input load, pessimistic          0.14                 0.06
input load, optimistic                      0.14                 0.06
exceptions left out, pessimistic 0.05                 0.05
interpolation                    0.02       0.02      0.02       0.02
**allowed optimistic**           **0.02**   **0.16**  **0.02**   **0.08**
**allowed pessimistic**          **0.21**   **0.02**  **0.13**   **0.02**
================================ ========== ========= ========== =========

Results
~~~~~~~

``make -j 4 check-model-accuracy`` at 190f67f passed on the layouts of de8998d, with the parasitics of
``make flat-timing`` and the hand-off's models. It took 13 minutes. Every slice pin and every port had a path in both
timings or in neither. The largest differences, model minus true, were the following.

====== ===== ====== ===== ==================================== ==================================== ===========
level  mode  corner check largest optimistic, ns               largest pessimistic, ns              allowed, ns
====== ===== ====== ===== ==================================== ==================================== ===========
slices func  slow   setup +0.219 ``u_slice3/bist_res_fail[0]`` -0.089 ``u_slice3/bist_bg[1]``       0.27 / 0.35
slices func  slow   hold  +0.099 ``u_slice1/bist_bg[1]``       -0.182 ``u_slice2/bist_res_fail[0]`` 0.12 / 0.56
slices func  fast   setup +0.036 ``u_slice3/bist_res_fail[2]`` -0.083 ``u_slice3/bist_write``       0.08 / 0.27
slices func  fast   hold  +0.080 ``u_slice3/bist_write``       -0.037 ``u_slice3/bist_res_fail[2]`` 0.14 / 0.18
slices shift slow   setup +0.219 ``u_slice1/bist_res_fail[0]`` -0.089 ``u_slice1/bist_bg[1]``       0.27 / 0.35
slices shift slow   hold  +0.099 ``u_slice1/bist_bg[1]``       -0.182 ``u_slice2/bist_res_fail[0]`` 0.12 / 0.56
slices shift fast   setup +0.036 ``u_slice3/bist_res_fail[2]`` -0.083 ``u_slice3/bist_write``       0.08 / 0.27
slices shift fast   hold  +0.080 ``u_slice3/bist_write``       -0.037 ``u_slice3/bist_res_fail[2]`` 0.14 / 0.18
top    func  slow   setup +0.008 ``host_in_crc[20]``           -0.155 ``host_in_hdr[9]``            0.02 / 0.21
top    func  slow   hold  +0.115 ``host_in_hdr[9]``            -0.010 ``host_in_data[41]``          0.16 / 0.02
top    func  fast   setup +0.006 ``host_in_crc[10]``           -0.053 ``host_in_hdr[9]``            0.02 / 0.13
top    func  fast   hold  +0.038 ``scan_in[15]``               -0.006 ``host_in_data[37]``          0.08 / 0.02
====== ===== ====== ===== ==================================== ==================================== ===========

The flat sessions agree with ``make flat-timing`` at de8998d, which reads the two SPEF files in another tool, on
the worst path across the slices' edges at both corners: 3.466 against 3.465 ns of setup at
``u_slice1/bist_res_fail[0]`` and 0.785 ns of hold at ``u_slice2/bist_op_valid`` at the slow corner, and 6.049 ns
of setup at ``u_slice0/disp_valid`` and 0.272 ns of hold at ``u_slice3/disp_sector[2]`` at the fast corner.

Three paths were read by hand in reports of the same sessions. On ``u_slice1/bist_res_fail[0]`` (func, slow, setup)
the view's arc gives 3.419 ns from the slice's clock pin at 0.178 pF, and the flat path 3.633 ns (1.456 ns of
insertion, 1.018 ns from the register into 0.159 pF of the slice's own wire and 1.159 ns through its output buffer),
so the model is 0.220 ns optimistic (3.686 against 3.466 ns of slack). That is the capacitance source at an output.
On ``u_slice3/bist_write`` (func, fast, hold) the view's hold requirement is 0.166 ns after the clock pin, and the
flat one 0.246 ns (0.641 ns of insertion, less 0.258 ns through the slice's input buffer and wire, less 0.137 ns of
hold), so the model is 0.080 ns optimistic. That input lies beyond the input sources of the derivation (0.05 ns at
the fast corner) and within the allowance, which the outputs set. On ``host_in_hdr[9]`` (func, slow, hold) the
wrapper gives -0.221 ns against the clock at the model's pin, and 2.013 ns once the reference register's 2.234 ns
are added, against 1.898 ns in the top.

The resets were optimistic through the models at every corner, by 1.198 ns at a slice's ``rst_n`` and by 0.495 ns
at the top's ``rst_n`` (func, slow), and by 6.08 ns at a slice's ``rst_n`` in shift mode, where ``scan_mode`` takes
every register's clear straight from the pin, which the func views don't hold. Chip timing must take the resets'
maximum delays from the hand-off constraints and not from either model. The lockup latches' setup differed by at
most 0.056 ns where a latch does not borrow.
