Run 15: clock targets closed on the routed tree
===============================================

Run 14, the whole flow of the scripts of run 10b from synthesis, met its
setup and hold at every corner but missed two clock tree targets of the
implementation plan (Clocks, resets and test) at the slow corner, in both
modes::

  FAIL func/slow: clk_core insertion 2.008 ns at u_bridge.held_rdata[7]$_DFF_P_/CLK (at most 2.0)
  FAIL func/slow: u_estimate.u_mem.u_sram clock pin 0.815 ns ahead of its 140 registers (0.6 to 0.8)

Run 15 adds a stage between route and finish that measures the routed tree
on its extraction and changes only the cells behind these two misses.
Synthesis, placement, the clock tree and the route stage were rebuilt with
the scripts of run 14 and gave the same databases.

Cause
-----

The 32 ``u_bridge.held_rdata`` registers were the only ones over 2.0 ns
(2.005 to 2.008 ns). They sit behind the read data clock gate of the register
bridge, ``u_bridge.u_rdata_gate.u_cell``, whose clock input hung on a leaf of
the tree (about 1.33 ns), followed by the gate (0.217 ns), the root buffer of
the gated branch (0.152 ns) and a leaf buffer (0.112 ns). The tree builder
had balanced this branch about 0.09 ns later than the ungated leaves. The
next registers were the sums of lane 0 at 1.995 ns.

The estimate memory's clock pin is fed through a strong cell on a long wire
(0.137 pF) and a trim cell. The route stage trims every lead to 0.80 ns on
global-route parasitics, because these read the macro leads 1.14 times as long
as the extraction on the tree of run 08 (run 10 record). In run 14 that ratio
held for 14 macros (1.11 to 1.21), but it was 0.97 for the estimate memory:
0.793 ns on the global routes and 0.815 ns extracted.

Fix
---

The new stage (``make routed-clock``, database ``5_1_clock``) has OpenROAD
extract the routed DEF with the pattern rules of the final stage, reads it
with the corner scaling, and measures insertion and leads at the slow corner
as the clock check does. Cells are found from the registers, macros and
gates, never from buffer names. It then changes only what lies outside the
targets:

- A macro lead outside 0.6 to 0.8 ns has its strong cell and trim cell
  resized in place. Every pair of ``sg13g2_buf_4``, ``buf_8`` or ``buf_16``
  with one of the route stage's trim cells is timed on the extracted wires,
  and the pair nearest 0.05 ns inside the crossed edge is kept.
- Registers over 2.0 ns take their nearest clock gate one tree level up, onto
  the net that feeds the gate's own clock buffer, if that net has room for a
  load.

The changed cells are legalized with every other cell locked, the fill is
placed again, the wires of the touched nets are removed, and these nets are
routed again in an incremental global route and the detailed router. The
stage then extracts and measures once more, and repeats once if a change
pushed something else out. Its report of run 15::

  pass 0   latest register 2.008
  pass 0   lead u_estimate.u_mem.u_sram                  0.815
  lead u_estimate.u_mem.u_sram 0.815: sg13g2_buf_8 sg13g2_dlygate4sd2_1 to sg13g2_buf_4 sg13g2_dlygate4sd1_1, 0.752 on the old wires
  gate u_bridge.u_rdata_gate.u_cell: from clknet_leaf_7_clk_core to clknet_5_8__f_clk_core
  pass 1   latest register 1.990
  pass 1   lead u_estimate.u_mem.u_sram                  0.740
  leads outside 0.6 to 0.8 ns: 0, registers over 2.0 ns: 0

Five nets were routed again. The detailed router ended with no violation and
the antenna check with none, after one jumper. The clock check of run 15::

  func/slow      clk_core      1.990      1.255   0.191  0.636-0.747          7  0.117 (0.595)
  clock tree: 6 scenes, every target met

Results
-------

Clock tree at the slow corner, with derates, on extracted wires (ns). The
latest register of run 15 is ``u_correlator.g_lane[0].u_lane.result_i[15]``.

========================  ==============  ==============
Figure                    Run 14          Run 15
========================  ==============  ==============
insertion, ``clk_core``   2.008           1.990
register skew             0.204           0.191
insertion, ``clk_reg``    0.778           0.778
SRAM clock insertion      1.259           1.255
leads                     0.636 to 0.815  0.636 to 0.747
========================  ==============  ==============

Leads at the slow corner and the worst hold slack over the address, data and
enable pins of each macro, functional mode (ns):

===================================  ======  ======  ======  ======  ======  ======  ======  ======
Macro                                Lead            Hold, slow      Hold, typical   Hold, fast
-----------------------------------  --------------  --------------  --------------  --------------
\                                    14      15      14      15      14      15      14      15
===================================  ======  ======  ======  ======  ======  ======  ======  ======
``u_capture.u_bank0.u_sram``         0.747   0.747   0.350   0.350   0.201   0.201   0.114   0.114
``u_capture.u_bank1.u_sram``         0.737   0.737   0.312   0.312   0.177   0.177   0.100   0.100
``u_capture.u_bank2.u_sram``         0.636   0.636   0.254   0.254   0.142   0.142   0.075   0.075
``u_capture.u_bank3.u_sram``         0.729   0.729   0.355   0.355   0.203   0.203   0.112   0.112
``g_bank[0].u_ref.u_sram``           0.687   0.687   0.469   0.470   0.267   0.267   0.142   0.142
``g_bank[1].u_ref.u_sram``           0.699   0.699   0.429   0.429   0.252   0.252   0.142   0.142
``g_bank[2].u_ref.u_sram``           0.658   0.658   0.314   0.314   0.175   0.175   0.090   0.090
``g_bank[3].u_ref.u_sram``           0.651   0.651   0.341   0.341   0.190   0.190   0.096   0.096
``g_bank[4].u_ref.u_sram``           0.683   0.683   0.344   0.344   0.193   0.193   0.104   0.104
``g_bank[5].u_ref.u_sram``           0.638   0.638   0.315   0.315   0.170   0.170   0.089   0.089
``g_bank[6].u_ref.u_sram``           0.669   0.674   0.278   0.278   0.153   0.153   0.080   0.080
``g_bank[7].u_ref.u_sram``           0.708   0.714   0.323   0.323   0.180   0.180   0.100   0.100
``u_estimate.u_mem.u_sram``          0.815   0.740   0.422   0.348   0.224   0.191   0.105   0.093
``u_renorm.u_nominal_mem.u_sram``    0.736   0.736   0.460   0.460   0.249   0.249   0.138   0.138
``u_solver.u_corr_mem.u_sram``       0.709   0.709   0.391   0.391   0.234   0.234   0.139   0.139
===================================  ======  ======  ======  ======  ======  ======  ======  ======

Setup slack at the SRAM pin groups is at least +6.061 ns at slow, +6.835 ns
at typical and +7.267 ns at fast (enable of capture bank 3) in both runs.

Final timing from the flow's reports (ns):

==============================  =========  =========
Figure                          Run 14     Run 15
==============================  =========  =========
setup, slow, func               +0.890     +0.890
hold, fast, func                +0.075     +0.075
setup, slow, shift              +2.173     +2.173
hold, fast, shift               +0.076     +0.076
worst setup, ``u_bridge``       +6.409     +6.270
router violations               0          0
antenna violations              0          0
design area (um2)               1,605,863  1,605,854
==============================  =========  =========

The bridge's worst setup end is now the enable of the moved gate, which has
its clock 0.2 ns earlier.

The sign-off's slack check on the DEF of run 15 passed 39 of 39 items::

  figures: period_ns=8.333 setup_slack_ns=0.89037 hold_slack_ns=0.075605

Failed or not checked
---------------------

The first version of the stage aimed a lead at the middle of the window. It
took the estimate memory to 0.651 ns, and its data hold at fast fell from
0.105 to 0.049 ns, the worst hold of the layout (flow hold +0.049 ns). A lead
is therefore brought only 0.05 ns inside the window.

The latest register is 10 ps under the insertion limit, and lane 0's gate is
the next that the stage would move. The incremental global route of the
stage left one gcell edge one track over its adjusted capacity, which the
detailed router resolved. Why the estimate memory's global-route lead was not
longer than its extracted one, as for the other macros, was not established,
nor was the route stage's aim changed. The tree builder's balance of gated
branches was not changed either. Of the sign-off only the slack check was
run, so the kit's DRC deck, the antenna and electrical checks and the rest
were not run on this layout.
