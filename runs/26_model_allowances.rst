Derate and other mode over every arc
====================================

Two sources of the model accuracy allowances, the derate on the slice views' arcs and the other mode, had been
measured by hand on one arc each (Integration notes, Allowed difference). ``make model-allowances`` now measures
both over every arc. It was run at 576607b on 26 December 2026 from 07:52 to 07:54 (82 s, ``make -j 4``, one
thread a session), on release 1.2's layouts, parasitics and hand-off models from the build folder of the release
runs, named by ``MODEL_LAYOUTS``, ``MODEL_PARASITICS`` and ``MODEL_HANDOFF``. It passed.

.. code-block:: text

   slow slices derate on view arcs: 820 clock-to-output values of 205 pins match the slice's underated timing within 0.0044 ns (worst flash_prog_data[1] early fall), 0 its derated timing, 0 neither, 0 both; tolerance 0.0100 ns, the two timings 0.0958 ns apart or more
   slow slices derate on view arcs: 1128 check values of 282 pins match the slice's derated timing within 0.0010 ns (worst bist_addr[8] hold rise), 0 its underated timing, 0 neither, 0 both; tolerance 0.0100 ns, the two timings 0.0474 ns apart or more
   slow slices other mode: 768 func and 768 shift arcs paired, largest difference +0.00040 ns (flash_rd_cmd_tag[0] rising_edge cell_rise), allowed 0.0004 ns, most negative -0.00001 ns (flash_prog_crc[1] rising_edge cell_fall in func); 4 arcs added at scan_en scan_mode; rst_n apart, +4.22553 ns in func (rst_n setup_rising rise_constraint) and +0.00000 ns in shift (none)
   slow top other mode: 2103 func and 2125 shift arcs paired, largest difference +0.00019 ns (host_cpl_data[8] rising_edge cell_rise), allowed 0.0003 ns, most negative -0.00001 ns (host_cpl_data[11] rising_edge cell_rise in shift); 12 arcs added at scan_en scan_mode; rst_n apart, +1.23839 ns in func (rst_n setup_rising rise_constraint) and +0.00000 ns in shift (none)
   fast top other mode: 2103 func and 2125 shift arcs paired, largest difference +0.00004 ns (host_in_ready rising_edge cell_rise), allowed 0.0003 ns, most negative -0.00003 ns (jtag_tdo falling_edge cell_fall in shift); 12 arcs added at scan_en scan_mode; rst_n apart, +0.56819 ns in func (rst_n setup_rising rise_constraint) and +0.00000 ns in shift (none)

Both sources stand as the allowances state them, and no allowance changed. The views' clock-to-output arcs are
underated and their checks derated at both corners. The other mode's largest difference at the slices equals the
allowance of 0.0004 ns at the slow corner, with nothing to spare.

The first trial compared the views at 0.0234 pF alone, with a tolerance of 0.005 ns, and failed on the early
rising values of ``flash_prog_data[1]`` and ``flash_prog_data[24]`` at the slow corner, 0.0069 and 0.0064 ns from
the underated timing. Their load axes hold 0.039 pF and not 0.0234 pF, so the view was interpolated there. The tolerance was then set at 0.01 ns, under half the smallest distance
between the two timings (0.021 ns, checks at the fast corner) and over the largest difference between a view and
its timing (0.0044 ns). The session now times the outputs at both loads and each value is read at one on its
axis. The trial also found ``flash_prog_credit_tag[0]`` and ``[1]``, which drive nothing in the slice, given a
slack of zero by the timer's pin property; the session now asks for paths from each input, and those two have
none, as in the views.

The same run printed the other sources on release 1.2's layouts. At the slices they are larger than the figures of
c55de16 in the allowance tables (slow corner: pin load 0.074 against 0.037 ns, input slew 0.054 against 0.028 ns,
clock pin 0.049 against 0.039 ns, clock common path 0.158 against 0.150 ns). The allowances were not derived again
from them.

``make model-allowances-case`` failed on both bad inputs as it must, in 4 s. Neither ``make check-model-accuracy``,
CI nor a sign-off run was made.
