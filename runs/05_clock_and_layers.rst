Run 05: clock tree and layer checks of the routed design
========================================================

The routed design of run 04 was measured against the clock tree targets of
the implementation plan (Clocks, resets and test, and SRAM timing) and held
to its layer and keep-out rules (Floorplan, Power grid). The layout was not
rebuilt. Its flow, constraints and RTL are those of commit ``8db9449``, and
the checks ran at commit ``e2226d9`` with ``make signoff-checks``.

The clock figures come from one session for each mode and corner, on the
final database with the extracted SPEF and propagated clocks. Arrivals are
the late rising arrivals at the clock pins, with the 5% late derate of the
constraints. Skew is the spread of those arrivals over the registers of one
clock, SRAM clock pins apart. The lead of an SRAM clock pin is taken against
the mean arrival at the registers that drive its address, data and enable
pins and capture its read data, traced through buffers and delay cells.

Results
-------

==============  ========  =========  =========  =====  ============  ======  ===========
Mode, corner    Clock     Insertion  SRAM pins  Skew   SRAM lead     Fanout  Slew, limit
==============  ========  =========  =========  =====  ============  ======  ===========
func, slow      clk_core  2.065      1.221      0.310  0.700-0.839   8       0.255, 0.595
func, slow      clk_reg   0.723                 0.011                8
func, typical   clk_core  1.356      0.811      0.199  0.443-0.536   8       0.179, 0.476
func, typical   clk_reg   0.467                 0.011                8
func, fast      clk_core  0.938      0.571      0.137  0.290-0.356   8       0.135, 0.380
func, fast      clk_reg   0.315                 0.008                8
shift, slow     clk_core  2.065      1.221      0.310  0.700-0.839   8       0.255, 0.595
shift, slow     clk_reg   0.723                 0.011                8
shift, typical  clk_core  1.356      0.811      0.199  0.443-0.536   8       0.179, 0.476
shift, typical  clk_reg   0.467                 0.011                8
shift, fast     clk_core  0.938      0.571      0.137  0.290-0.356   8       0.135, 0.380
shift, fast     clk_reg   0.315                 0.008                8
==============  ========  =========  =========  =====  ============  ======  ===========

Times are in ns. The slew column is the clock-tree pin with the least margin
to its limit (an SRAM clock pin at every corner), over 7,459 pins on 1,283
clock nets. The constraints set no clock-path ``max_transition``, so clock
slew was judged against the Liberty limits alone, and no pin is over. Both
modes give the same tree figures, since shift only holds the clock gates
open.

At the slow corner three targets are missed::

  FAIL func/slow: clk_core insertion 2.065 ns at u_correlator.g_lane[2].u_lane.total_q[31]$_DFFE_PP_/CLK (at most 2.0)
  FAIL func/slow: clk_core register skew 0.310 ns, u_renorm.high_q[14]$_DFF_P_/CLK to u_correlator.g_lane[2].u_lane.total_q[31]$_DFFE_PP_/CLK (at most 0.3)
  FAIL func/slow: u_correlator.g_bank[0].u_ref.u_sram clock pin 0.839 ns ahead of its 44 registers (0.6 to 0.8)

Six macros lie above the lead window: capture banks 0 and 2 (0.805 and
0.807 ns) and reference banks 0, 3, 4 and 5 (0.839, 0.828, 0.803 and
0.801 ns). The same failures stand in shift at the slow corner, 16 lines in
all. The fanout and slew bounds hold at every corner.

What limits it
--------------

The derate scales every clock arrival by 1.05, and with it the insertion
delay, the spread and the lead. The same slow-corner session with the
derates set to 1.0 gave an insertion delay of 1.967 ns, a register skew of
0.295 ns and leads from 0.666 to 0.799 ns, all inside the targets. The tree
builder's skew bound and the flow's lead aim of 0.7 ns work on nominal
delays and placement wire estimates, so the margin they leave is smaller
than the derate takes. The lead step also averages over every flip-flop on
the nets at a macro's pins, so the next flop of a scan chain counts too (84
registers at capture bank 0 against the 76 traced here). The latest register is a lane
accumulator behind the lane clock gate, and the earliest a renormalizer
register on an ungated leaf, so the gated lane branches set both the
insertion delay and the skew.

The flow was left as it is. The plan does not say whether its tree targets
include the derate, and the judged figures above do.

Hold at the SRAM pins
---------------------

Hold slack is positive on every pin group of the 15 macros. The worst
groups are:

==========  ==============================  ==========  ==========
Group       Macro                           Slow (ns)   Fast (ns)
==========  ==============================  ==========  ==========
data        ``u_solver.u_corr_mem``         0.042       0.050
address     ``u_capture.u_bank3``           0.239       0.087
enable      ``u_correlator.g_bank[2]``      0.490       0.168
enable      ``u_correlator.g_bank[7]``      0.504       0.153
==========  ==============================  ==========  ==========

Between the pin registers and the macro pins lie 352 buffers and 222 delay
cells. The correction memory has the most buffers (67, with 19 delay cells)
and the estimate memory the most delay cells (62, with 27 buffers). The
figures for every macro and group are in the summary of
``make signoff-checks``.

Layers and the other checks
---------------------------

The GDS has no shape on TopMetal2, TopVia2, Passiv or dfpad, so the kit's
rule TM2.bR has nothing to act on. No shape of the 35 layers in the GDS lies
inside the keep-out (1458.72, 1043.28 to 2133.12, 1523.34 um, read from the
DEF's blockages), and the top cell's boundary equals the die. The floorplan
check on the final DEF, the scan shift through all 16 chains, the four-state
reset check on the RTL and both netlists, and the SRAM pin register check on
the final netlist passed::

  FAIL  check-clock  1 s  clock tree: 16 failures
  PASS  check-gds  1 s  GDS: every check passed
  PASS  check-floorplan-final  7 s  0 faults
  PASS  scan-sim  2 s  pass  scan shift 6_final.v  0.6 s
  PASS  xcheck  1 s  pass  xcheck 6_final  0.4 s
  PASS  sram-pins  1 s  pass 593 address, data and enable pins of 15 SRAMs come from flip-flops without reset

``make signoff-checks-bad`` showed each check failing on a doctored input:
a clock report with one fault at a time (insertion, skew, lead, fanout,
slew, a missing corner, a missing section, an unparsed line) after a cleaned
copy had passed, and GDS copies with one TopMetal2 rectangle and with one
Metal3 shape inside the keep-out.

Not checked
-----------

The SPEF was extracted with the kit's nominal pattern rules and is used at
every corner, while sign-off scales the capacitance by 1.12 at the slow
corner and 0.88 at the fast one, so the slow figures here are slightly
optimistic. Skew is taken without clock reconvergence credit. The shift mode
was also measured at the typical corner, which the flow does not time. The
underated figures above come from a single session outside the make target.
