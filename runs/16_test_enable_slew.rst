Runs 16 and 17: slew of the test-enable net
============================================

The whole sign-off of run 14 (the layout of run 15 less its routed clock
stage) failed the electrical check on five clock gates, in both modes::

  fail slew/func/slow_1p08V_125C: 5 pins over; worst u_correlator.g_lane[2].u_gate.u_cell/SCE
    2.537 ns (at most 2.507), u_solver.u_cordic.u_gate.u_cell/SCE 2.536 ns (at most 2.507)

Every other check of that run passed except ``rebuilt`` and ``record``, which
compared views and figures of run 08, and ``mutants``, which is open on its
pending row.

Cause
-----

The SCE pins of the clock gates hang on the test-enable net, the OR of
``scan_en`` and ``test_mode``, which spans the die. Both inputs are constants
under case analysis in both modes, and repair leaves constant nets alone. The
global placement stage therefore lifts the constants for one repair, which met
the Liberty limit on placement estimates. No later repair sees the net, and
the extracted slew came out 30 ps over the limit. The flow's own slew report,
made with the constants in place, showed no violation.

Run 16: a slew margin at placement
----------------------------------

Run 16 gave that repair a slew margin of 20%, so that the net would be buffered
well under the limit. It changed the placement, and the clock steps that
follow did not hold on the new one::

  func/slow      clk_core      2.418      1.659   0.865  0.495-0.972
  FAIL func/slow: clk_core register skew 0.865 ns, u_correlator.g_lane[1].u_lane.total_q[28]$_DFFE_PP_/CLK
    to u_renorm.u_nominal_mem.write_data_q[8]$_DF... (at most 0.3)

Four SRAM leads fell outside the window (0.495 to 0.972 ns), the final hold
slack was -0.072 ns at fast (TNS -0.945 ns) and setup +0.571 ns. The change was
dropped. The clock steps' dependence on the placement was not investigated
further, and remains a weakness of the flow: a change before the clock tree
has to be judged again on the clock check.

Run 17: repair on the routed tree
---------------------------------

Run 17 keeps the placement of run 15 and repairs the net where its slew is
known. The routed clock stage, after its clock passes, lifts the constants on
the extracted wires, runs the repair, legalizes only what it changed with every
other cell locked, and reroutes the touched nets incrementally. The finish
stage reads the constraints again. In run 17 the repair resized one driver and
added no buffer. The router ended with 0 violations and the antenna check with
0.

=====================================  ==============  ==============  ==============
figure                                 run 15          run 16          run 17
=====================================  ==============  ==============  ==============
SCE slew, slow (sign-off)              2.537 ns (14)   not run         within limit
electrical check                       fail (run 14)   not run         pass
setup WNS, slow (flow)                 +0.890 ns       +0.571 ns       +0.890 ns
hold WNS, fast (flow)                  +0.075 ns       -0.072 ns       +0.075 ns
shift setup WNS, slow (flow)           +2.173 ns       +2.102 ns       +2.169 ns
clock insertion, slow                  1.990 ns        2.418 ns        1.990 ns
register skew, slow                    0.191 ns        0.865 ns        0.191 ns
SRAM leads, slow                       0.636-0.747     0.495-0.972     0.636-0.747
design area                            1,605,854 um2                   1,605,856 um2
=====================================  ==============  ==============  ==============

The electrical and slack checks of sign-off on run 17 (``--only
electrical,slack``) passed 19 of 19 and 39 of 39 items. Run 17 is the base
that the whole sign-off of run 18 and the clip-handling revision start from.
