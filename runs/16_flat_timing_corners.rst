Flat timing at sign-off's corners
=================================

Flat timing read the flow's nominal extraction (``final.spef``) of both levels at the slow and the fast corner,
where sign-off times the slow corner with maximum RC and the fast corner with minimum RC. Its summary also put the
lockup latches among the register paths, so its worst setup across the slices' ports was the 0.000 ns of a latch
that borrows time (``edge_setup_wns 0.000 u_slice0/u_fill.dispatch_data[63]$_DFF_P_/Q -> scan_lockup_out_0/D``),
and no flip-flop path across the ports was shown.

Sign-off extracts each level from its routed DEF with the platform's rules and the technology LEF's cut
resistances, and makes its slow and fast files from that extraction with every capacitance 12% higher and lower
and the resistance unchanged. Flat timing now extracts both levels the same way in OpenROAD. On the layouts signed
off at 190001e its four files equal sign-off's own of the release build of 9e32a6d (total capacitance within 1e-7,
resistance equal). The flow's own extraction differs net by net: sign-off's nominal capacitance of a net lies
between 0.34 and 1.71 times the flow's in the slice (median 0.96) and between 0.41 and 1.82 in the top (median
0.94), 2% less in total in both.

The session now reports flip-flop paths across the slices' ports, all flip-flop paths, and the paths into and out
of the 32 scan lockup latches, with each side's borrowed time parsed from the latch setup report. A judge fails on
a negative slack, a latch past its borrow, an unparsed line or a missing section, and fails as it should on its two
bad inputs.

``make flat-timing`` at 61f03b5, 25 December, on the layouts of 190001e, 48 s, passed:

.. code-block:: text

   func slow register_setup 0.167 u_ingress.head[56]$_DFFE_PP_/Q -> u_hazard.close_unit[26]$_DFFE_PP_/D
   func fast register_hold 0.080 u_slice3/g_bank3.u_bank3.write_data[52]$_DFF_P_/Q -> u_slice3/g_bank3.u_bank3.u_macro/A_DIN[52]
   func slow lockup_borrow leaving 1.574 of 3.582 at scan_lockup_out_2, 16 of 16 latches borrow
   shift slow lockup_borrow entering 3.653 of 19.721 at u_scan_lockup_14.u_cell, 16 of 16 latches borrow
   pass flat timing: 4 sessions

Slack in ns, nominal (the flow's extraction at both corners) against the corners' parasitics:

======= ====== ================== ================== ================== ==================
mode    corner boundary setup     boundary hold      all flops setup    all flops hold
======= ====== ================== ================== ================== ==================
func    slow   +4.142 / +3.897    +0.635 / +0.676    +0.641 / +0.167    +0.226 / +0.239
func    fast   +6.160 / +6.272    +0.244 / +0.239    +4.649 / +4.692    +0.088 / +0.080
shift   slow   +36.450 / +36.205  +0.635 / +0.676    +21.990 / +21.942  +0.226 / +0.239
shift   fast   +38.468 / +38.580  +0.244 / +0.239    +23.611 / +23.639  +0.088 / +0.080
======= ====== ================== ================== ================== ==================

The latches borrow at most 1.574 of 3.582 ns leaving the slices (func, slow) and 3.653 of 19.721 ns entering them
(shift, slow). The largest change is the top's own ingress-to-hazard path at the slow corner, 0.47 ns worse at
maximum RC. Top sign-off gives +0.169 ns on the same path, and the slice's sign-off hold of +0.080 ns (fast) and
+0.239 ns (slow) recurs flat on the same paths. In function mode the entering latches get no setup path, since setup
from ``scan_in`` is a false path there. Paths from or to the block's ports are shown and not judged: flat timing
counts their budgets from a mean clock arrival that includes the slices' registers, and gives hold from
``scan_in[19]`` as -0.031 ns where top sign-off gives +0.139 ns. The slice's timing views and the clock slew and
tree checks still read the nominal extraction at both corners, and were not run again.
