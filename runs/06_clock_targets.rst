Run 06: clock tree targets with the sign-off derates
====================================================

This run rebuilt the clock tree, the routes and the extraction of the placed
design that run 05 measured (four lanes), to bring the tree inside the targets
of the implementation plan (Clocks, resets and test, and SRAM timing) as the
clock report times them, with the 5% derates on extracted wires. Synthesis,
floorplan and placement were taken over unchanged. The tree met all three
targets and the check passed in every scene, but the final setup slack fell from +0.475 to
+0.303 ns and the spare leaf slots shrank, so the flow was left as it is.

Cause
-----

The lead step moves an SRAM clock pin up its tree after the builder has
balanced it. In run 04 the pin was wired straight to the upper net, so that
net also drove a wire of up to 700 um to the macro. Timed on the same
placement, the lead step alone moved the tree from 1.943 to 2.166 ns of
insertion delay and from 0.122 to 0.324 ns of skew (placement estimates,
slow corner, no derate). The latest register, a lane 2 accumulator, lies
below two such nets::

  clknet_leaf_2_clk_core    sg13g2_buf_8  loads 4  in 0.854  out 1.112
  clknet_leaf_0_clk_core    sg13g2_buf_8  loads 8  in 0.473  out 0.792

The first carries the clock pins of reference banks 0 and 1, the second the
delay cells of capture banks 1 and 3 and of the estimate memory, which is
700 um away. Lane 2's clock gate ends up one level deeper than those of
lanes 0 and 3, and 0.27 ns later.

Three further gaps lie between the step and the check:

- The step averages over every flip-flop on the nets at the macro pins, which
  takes in scan-chain neighbours (84 registers at capture bank 0 against the
  76 that the check traces).
- The flow's timer gives arrivals without derates. Setting the late derate to
  1.0 in the CTS session moved a data arrival from 5.664869 to 5.664826 ns,
  and 1.3 moved it to 7.014 ns, so the derates that the flow sets for each
  mode do not take effect on these arrivals.
- The builder's skew bound of 0.3 ns includes its reserve for routing. It
  reported 281.7 ps of skew in its own tree and 106.6 ps more to come from
  routing, over the bound before any derate.

Changes
-------

All of the following went into the run:

- The builder's skew bound is 0.2 ns. The builder then used stronger leaves
  (522 ``sg13g2_buf_4`` against 95) and a shallower tree, with an estimated
  insertion delay of 1.697 ns against 1.943 ns.
- The lead step measures each macro against the registers that the clock
  report traces (back from the address, data and enable pins, forward from
  the read data, through buffers, inverters and delay cells) and scales the
  lead by the late derate of 1.05.
- A pin whose lead is already in the window stays on its leaf. Any other pin
  taps an upper net through an ``sg13g2_buf_8`` placed 40 um from that net's
  driver towards the macro, with a trim cell at the pin (none,
  ``sg13g2_buf_1``, ``_2``, ``_4``, ``sg13g2_dlygate4sd1_1`` or ``sd2_1``).
  The tapped net only gains one input pin. Nets are tried nearest first, and
  the search stops at the first that brings the lead within 0.05 ns of the
  aim.
- The aim is 0.65 ns, 0.05 ns under the middle of the window, because leads on
  placement estimates came out 0.06 ns shorter on average than the extracted
  ones in an earlier version of this run.
- Every lead is read again after the last macro has moved, since a tap shifts
  the registers of the macros handled before it.

The versions that led there, all on the same placement:

=========================================  ==============================================================
Lead step                                  Result at the slow corner
=========================================  ==============================================================
Latencies on the pins, built as skew        ignored by the builder, leads 0.014 to 0.044 ns
One cell at the tapped driver              five SRAM clock pins over the slew limit of 0.595 ns (up to 0.863 ns), eight leads of 0.858 to 0.993 ns
The same within 400 um of the pin          eleven leads outside the window (0.026 to 0.836 ns)
``sg13g2_buf_8`` within 1200 um, aim 0.7   two leads outside (0.485 and 0.827 ns), setup WNS +0.406 ns
``sg13g2_buf_8``, nearest net first        every target met, setup WNS +0.218 ns
One ``sg13g2_buf_8`` for each tapped net   seven leads of 0.445 to 0.599 ns, setup WNS -0.012 ns
=========================================  ==============================================================

The placement estimate misjudged long lead wires most: with a weak cell at the
driver, the error grew to 0.28 ns at 1.5 to 2 mm, against 0.02 to 0.06 ns
under 300 um.

Results
-------

The clock figures come from ``make check-clock`` on the final database and
extracted SPEF. Both modes give the same tree figures, so only the functional
mode is listed.

========  ========  =================  =================  ===============  ==============  ===========
Corner    Clock     Insertion (ns)     SRAM pins (ns)     Skew (ns)        SRAM lead (ns)  Slew (ns)
                    run 04 / run 06    run 04 / run 06    run 04 / run 06  run 06          run 06
========  ========  =================  =================  ===============  ==============  ===========
slow      clk_core  2.065 / 1.745      1.221 / 1.036      0.310 / 0.209    0.620-0.757     0.162
slow      clk_reg   0.723 / 0.724                         0.011 / 0.009
typical   clk_core  1.356 / 1.156      0.811 / 0.673      0.199 / 0.150    0.412-0.495     0.121
typical   clk_reg   0.467 / 0.468                         0.011 / 0.009
fast      clk_core  0.938 / 0.813      0.571 / 0.465      0.137 / 0.127    0.284-0.335     0.098
fast      clk_reg   0.315 / 0.316                         0.008 / 0.007
========  ========  =================  =================  ===============  ==============  ===========

The leads of run 04 were 0.700 to 0.839 ns at the slow corner, 0.443 to
0.536 ns at the typical one and 0.290 to 0.356 ns at the fast one, with slews
of 0.255, 0.179 and 0.135 ns. The check passed::

  clock tree: 6 scenes, every target met

=====================================  ============  ============
Figure                                 Run 04        Run 06
=====================================  ============  ============
Setup WNS, clock tree stage            +0.490 ns     +0.508 ns
Setup WNS, final                       +0.475 ns     +0.303 ns
Hold WNS, final, both modes            +0.050 ns     +0.064 ns
Shift setup WNS, final                 +2.069 ns     +2.224 ns
Largest clock fanout                   8             8
Router violations, overflow            0, 0          0, 0
Free sinks (leaves), capture writer    418 (148)     348 (140)
Free sinks (leaves), estimate enable   21 (6)        10 (5)
Design area                            1,652,005     1,653,563
=====================================  ============  ============

Setup after routing
-------------------

The tree gained slack at its own stage, and the placement was unchanged, yet
after routing the data paths of the worst ends were up to 0.7 ns slower, each
through one or two nets::

  u_solver.weighted_sum[25]        0.629 ns in run 04, 0.303 ns in run 06
  u_correlator.g_lane[2].u_lane.product_qq[22]   0.552 ns, 0.311 ns

On the same path from ``u_solver.phase[3]`` the clock cost 0.038 ns in run 04
and 0.025 ns here, while one net of the data path went from 0.085 to
0.145 pF. The Q net of ``u_correlator.g_lane[2].u_lane.chip_lane[0]`` was
routed over 1,616 um instead of 540 um between the same cell positions,
while the total routed length grew by only 0.14%. The same step without the
offset gave a setup WNS of +0.218 ns, with a similar detour
(``sample_lane[7]``, 459 to 1,766 um). The cause of the detours was not
established.

The spare slots fell with the new tree, and both sites still have free
sinks.

Failed or not checked
---------------------

The final setup slack and the spare leaf slots are worse than in run 04, so
the changes above were not taken into the flow. No GDS was written and
sign-off was not run. The run used the four-lane placement. The three-lane
netlist was not tried. The 0.05 ns offset of the lead aim was derived on this
placement alone.
