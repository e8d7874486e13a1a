Run 04: both modes, port buffers and test-control slew
======================================================

The sign-off timing and electrical checks on the layout of run 03 failed on
three counts that the layout's own reports did not show::

  fail hold/shift/fast_1p32V_m40C: -0.059301 ns (at least 0), scan_in[6] to u_correlator.g_bank[5].u_ref.write_data_q[3]$_DFF_P_/SCD
  fail port_buffers: 74 ports meet logic with no buffer or pad between
  fail slew/func/slow_1p08V_125C: 7 pins over; worst u_correlator.g_lane[1].u_gate.u_cell/SCE 2.809 ns (at most 2.507)

The layout was timed and repaired in the functional mode alone, so the scan
inputs' hold in shift was never repaired. Every stage now reads both modes,
with shift timed on the slow and fast corners, and hold repair covers both.

Port buffers are placed after the chains are stitched, so that the scan inputs
and the scan output gates get theirs too.

The test-control net (``scan_en`` or ``test_mode``) that enables the clock
gates is a constant in both modes, and repair leaves constant nets alone: one
small buffer drove it across 1 mm. Repair now runs with the constants lifted
in the global placement stage, and the next stage reads them back.

With more nets filled to the fanout limit, reference bank 7 found no tree net
with room within reach of its clock lead (0.494 ns). The tree is now built
one load under the limit, so that every net can take one macro clock pin, and
the largest clock fanout stays 8.

==============================  ===========  ===========
Figure                          Run 03       Run 04
==============================  ===========  ===========
Sign-off setup slack            +0.587 ns    +0.192 ns
Sign-off hold slack             -0.059 ns    +0.016 ns
Ports without buffer            74           0
Pins over their slew limit      7            0
Macros outside 0.6 to 0.8 ns    0            0
Final setup WNS, slow           +0.425 ns    +0.475 ns
==============================  ===========  ===========

The sign-off figures in the table were taken before the tree was built one
load under the limit, the last change of this run. The finished layout then
passed every sign-off check of the layout, deck and timing groups (17 checks,
40 minutes on six cores)::

  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          13 of 13 items passed
  PASS  drc          3 of 3 items passed
  figures: ... power_mw=22.08 period_ns=8.333 setup_slack_ns=0.50811 hold_slack_ns=0.032133

The static drop is 1.1 mV (0.09% of 1.08 V) at the workload's 22 mW, far under
the 32 mV budget. Within 50 um of the capture writer 148 clock leaves have 418
free sinks, and within 50 um of the estimate write enable 6 leaves have 21, so
the clip flags find room without a new leaf.

Worst paths by unit
-------------------

After routing the worst path of each unit has positive slack at the slow
corner. The three to watch are::

  u_solver          0.475    0.000      0  u_solver.u_cordic.front_value[79]$_DFF_P_/D
  u_renorm          0.547    0.000      0  u_renorm.low_q[24]$_DFF_P_/D
  u_correlator      0.552    0.000      0  u_correlator.g_lane[2].u_lane.product_qq[22]$_DFF_P_/D

Between layouts the solver also showed a path from ``fit_theta`` to
``word_start_x`` of 7.7 ns through a chain of 20 two-input gates, which met by
26 ps. It is the first path that a slower corner or a tighter clock will break.

Not checked
-----------

The lead of the macro clock pins is measured at the slow corner only. Sign-off
left the macros' insides to their own views (black boxes in DRC and LVS) and
did not check metal density. The function, logic and project groups of
sign-off were not run with this layout.
