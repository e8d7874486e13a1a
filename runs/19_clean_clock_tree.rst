Run 19: one cell library and a clock tree without idle cells
=============================================================

Release 1.0 shipped 13 clock leaf buffers that drove nothing. The clock tree
stage's lead step moves each SRAM clock pin from its leaf to a net higher in
the tree, and a leaf that fed only SRAM clock pins was left behind. The clock
check of the routed design now lists every buffer, inverter, delay cell or
gate of the tree whose output has no sink, and fails on any. On the final
base of run 17 it fails in all six scenes::

  func/slow      clk_core      1.990      1.255   0.191  0.636-0.747          7       13  0.117 (0.595)
  FAIL func/slow: 13 clock tree cells drive no sink: clkbuf_leaf_23_clk_core (sg13g2_buf_8),
    clkbuf_leaf_63_clk_core (sg13g2_buf_2), clkbuf_leaf_64_clk_core (sg13g2_buf_2), ...

Synthesis and the equivalence check also read the kit's cell Liberty
(revision 0.1.4), while layout, the hand-off models' flat reference and the
sign-off read the platform's 0.1.3. Run 19 rebuilds the base from synthesis
with both changes: every step reads the 0.1.3 cell views, and the clock tree
stage removes the cells that its lead step leaves without load, with every
cell above that this empties.

Run 19a: the first pass
-----------------------

The lead step removed 25 tree cells: 13 leaves and 12 buffers above them
whose nets the removal emptied. The lead trim of the route stage removed
none. The routed tree, however, missed the insertion target::

  pass 0   latest register 2.055
  gate u_solver.u_datapath_gate.u_cell: from clknet_leaf_3_clk_core to clknet_2_1__f_clk_core
  pass 1   latest register 2.136
  FAIL func/slow: clk_core insertion 2.137 ns at u_capture.u_bank1.read_data[31]$_DFF_P_/CLK (at most 2.0)
  FAIL func/slow: clk_core register skew 0.309 ns, ... (at most 0.3)
  FAIL func/slow: 1 clock tree cells drive no sink: clkbuf_leaf_3_clk_core (sg13g2_buf_8)

The clock path of a late register showed the cause. Every ``clk_core``
register lies below ``clkbuf_1_0_0_clk_core``, which the tree builder had
sized as ``sg13g2_buf_4`` for its three buffers. The route stage's lead trim
then tapped two reference banks onto its net, whose long wires raised its
slew to 0.232 ns and its delay to 0.418 ns, against 0.244 ns for the
``sg13g2_buf_8`` in the same place in run 17. Raising clock gates did not
help: the gates loaded the upper nets and made the rest later still, and the
solver's gate was the only sink of its leaf, which it left without load.

Run 19b: strong drivers on tapped nets
--------------------------------------

Both lead steps now raise a tree buffer that drives a lead tap to the strong
cell (``sg13g2_buf_8``). In run 19b that changed ``clkbuf_3_3_0_clk_core`` in
the clock tree stage and ``clkbuf_1_0_0_clk_core`` in the route stage. The
routed clock stage no longer raises a gate that is the only sink of its leaf.
Insertion came to 1.909 ns and skew to 0.184 ns, but the correction memory
kept a lead of 0.808 ns: the trim had left it on its strong cell alone, and the
routed clock stage resized only a strong and trim cell pair::

  lead u_solver.u_corr_mem.u_sram 0.808: no lead cells to resize

Run 19c: a lone lead cell
-------------------------

The routed clock stage now resizes a lone strong cell among the strong and
trim cells. It took the correction memory's ``sg13g2_buf_8`` to
``sg13g2_buf_4`` (0.756 ns on the old wires, 0.783 ns after the reroute), and
the clock check passes in all six scenes. The router ended with 0 violations
and the antenna check with 0.

Before and after
----------------

The cell counts and the synthesis slack come from synthesis alone, the placed
figure from placement, and the rest from the flow's final reports and the
clock check on the extracted routes, at the slow corner unless marked.

=========================================  =====================  ===================
figure                                     run 17 (release 1.0)   run 19c
=========================================  =====================  ===================
cell Liberty in synthesis                  kit, 0.1.4             platform, 0.1.3
synthesized cells, logic / buffers         29,510 / 5,687         30,029 / 5,626
synthesis WNS (ideal clocks, fan-out)      -1.259 ns              -1.146 ns
placed setup WNS (ideal clocks)            +0.815 ns              +0.991 ns
setup WNS after the clock tree             +0.620 ns              +0.809 ns
final setup WNS, func / shift              +0.890 / +2.169 ns     +0.952 / +2.003 ns
final hold WNS, fast                       +0.075 ns              +0.080 ns
design area                                1,605,856 um2          1,602,677 um2
clock insertion, registers                 1.990 ns               1.909 ns
clock skew, registers                      0.191 ns               0.184 ns
SRAM leads                                 0.636 to 0.747 ns      0.654 to 0.783 ns
tree cells without load                    13                     0
free leaf sinks near capture / estimate    316 / 20               325 / 18
=========================================  =====================  ===================

The library change and the clock change were made in the same run, so their
effects on the final slack were not measured apart. The placed figure has the
library change alone. Shift setup fell by 0.17 ns. Its worst path, in both
releases, is the bound of one core period on ``rst_core_n``, which runs through
the test-mode bypass of the reset synchronizer and a chain of about 30 buffers
that repair built to spread the reset over the die. That chain differs with
the placement, and the path keeps 2.0 ns of its 8.333 ns bound, so it was left
as it is. The worst hold slack is still under the flow's 0.1 ns repair margin.
